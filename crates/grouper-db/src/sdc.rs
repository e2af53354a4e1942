// ==========================================================================
// sdc.rs
// Flat SDC reader for the commands write_sdc prints
// ==========================================================================

use crate::error::{read_text, Error, Result};
use crate::tcl::{list_elements, split_commands, TclCommand, TclWord};
use std::path::Path;

#[derive(Debug, Clone, Copy, PartialEq, Eq)]
pub enum ObjectKind {
    Ports,
    Pins,
    Clocks,
    Nets,
    Cells,
    LibCells,
    Design,
    AllInputs,
    AllOutputs,
    AllClocks,
    // A bare name list, as in "set_clock_uncertainty 25 core_clk"
    Names,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Objects {
    pub kind: ObjectKind,
    pub patterns: Vec<String>,
}

#[derive(Debug, Clone, PartialEq)]
pub enum Argument {
    Word(String),
    Objects(Objects),
}

// One command with its flags split from its positional arguments
#[derive(Debug, Clone, PartialEq)]
pub struct SdcCommand {
    pub name: String,
    pub line: usize,
    pub flags: Vec<(String, Option<Argument>)>,
    pub positional: Vec<Argument>,
}

#[derive(Debug, Clone, PartialEq)]
pub struct GeneratedClock {
    pub source: Objects,
    pub master: Option<String>,
    pub divide_by: Option<f64>,
    pub multiply_by: Option<f64>,
    pub edges: Vec<f64>,
    pub invert: bool,
    pub combinational: bool,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Clock {
    pub name: String,
    pub period: Option<f64>,
    pub waveform: Vec<f64>,
    pub sources: Vec<Objects>,
    pub generated: Option<GeneratedClock>,
    pub add: bool,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Uncertainty {
    pub value: f64,
    pub objects: Option<Objects>,
    pub from: Option<Objects>,
    pub to: Option<Objects>,
    pub setup: bool,
    pub hold: bool,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Latency {
    pub value: f64,
    pub objects: Objects,
    pub source: bool,
    pub min: bool,
    pub max: bool,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub struct PortDelay {
    pub input: bool,
    pub value: f64,
    pub clock: Option<String>,
    pub clock_fall: bool,
    pub min: bool,
    pub max: bool,
    pub rise: bool,
    pub fall: bool,
    pub objects: Objects,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Load {
    pub value: f64,
    pub objects: Objects,
    pub min: bool,
    pub max: bool,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub struct DrivingCell {
    pub lib_cell: String,
    pub pin: Option<String>,
    pub from_pin: Option<String>,
    pub transition_rise: Option<f64>,
    pub transition_fall: Option<f64>,
    pub objects: Objects,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub struct CaseAnalysis {
    // "0", "1", "rising" or "falling"
    pub value: String,
    pub objects: Objects,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub struct TimingDerate {
    pub value: f64,
    pub early: bool,
    pub late: bool,
    pub clock: bool,
    pub data: bool,
    pub cell_delay: bool,
    pub net_delay: bool,
    pub objects: Option<Objects>,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub enum ExceptionKind {
    FalsePath,
    MaxDelay(f64),
    MinDelay(f64),
    Multicycle(f64),
}

#[derive(Debug, Clone, PartialEq)]
pub struct Exception {
    pub kind: ExceptionKind,
    pub from: Vec<Objects>,
    pub to: Vec<Objects>,
    pub through: Vec<Objects>,
    pub setup: bool,
    pub hold: bool,
    pub start: bool,
    pub end: bool,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Limit {
    pub value: f64,
    pub objects: Objects,
    pub clock_path: bool,
    pub data_path: bool,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub struct ClockGroups {
    pub name: Option<String>,
    pub relation: String,
    pub groups: Vec<Vec<String>>,
    pub line: usize,
}

#[derive(Debug, Clone, PartialEq)]
pub struct DontTouch {
    pub objects: Objects,
    pub value: bool,
    pub line: usize,
}

#[derive(Debug, Clone, Default)]
pub struct Sdc {
    pub file: String,
    pub design: Option<String>,
    // From set_units -time, when present
    pub time_unit_ps: Option<f64>,
    pub capacitance_unit_ff: Option<f64>,
    pub clocks: Vec<Clock>,
    pub uncertainties: Vec<Uncertainty>,
    pub latencies: Vec<Latency>,
    pub propagated: Vec<Objects>,
    pub port_delays: Vec<PortDelay>,
    pub loads: Vec<Load>,
    pub driving_cells: Vec<DrivingCell>,
    pub case_analysis: Vec<CaseAnalysis>,
    pub derates: Vec<TimingDerate>,
    pub exceptions: Vec<Exception>,
    pub max_transitions: Vec<Limit>,
    pub max_capacitances: Vec<Limit>,
    pub max_fanouts: Vec<Limit>,
    pub clock_groups: Vec<ClockGroups>,
    pub dont_touch: Vec<DontTouch>,
    pub commands: Vec<SdcCommand>,
}

// Flags of every accepted command: (name, takes a value)
fn command_flags(name: &str) -> Option<&'static [(&'static str, bool)]> {
    const PATH: &[(&str, bool)] = &[
        ("-from", true),
        ("-to", true),
        ("-through", true),
        ("-rise_from", true),
        ("-fall_from", true),
        ("-rise_to", true),
        ("-fall_to", true),
        ("-rise_through", true),
        ("-fall_through", true),
        ("-comment", true),
        ("-setup", false),
        ("-hold", false),
        ("-rise", false),
        ("-fall", false),
        ("-start", false),
        ("-end", false),
        ("-ignore_clock_latency", false),
        ("-reset_path", false),
    ];
    Some(match name {
        "create_clock" => &[
            ("-name", true),
            ("-period", true),
            ("-waveform", true),
            ("-comment", true),
            ("-add", false),
        ],
        "create_generated_clock" => &[
            ("-name", true),
            ("-source", true),
            ("-divide_by", true),
            ("-multiply_by", true),
            ("-duty_cycle", true),
            ("-edges", true),
            ("-edge_shift", true),
            ("-master_clock", true),
            ("-comment", true),
            ("-add", false),
            ("-invert", false),
            ("-combinational", false),
        ],
        "set_clock_uncertainty" => &[
            ("-from", true),
            ("-to", true),
            ("-rise_from", true),
            ("-fall_from", true),
            ("-rise_to", true),
            ("-fall_to", true),
            ("-setup", false),
            ("-hold", false),
            ("-rise", false),
            ("-fall", false),
        ],
        "set_clock_latency" => &[
            ("-clock", true),
            ("-rise", false),
            ("-fall", false),
            ("-min", false),
            ("-max", false),
            ("-source", false),
            ("-early", false),
            ("-late", false),
        ],
        "set_propagated_clock"
        | "set_max_capacitance"
        | "set_max_fanout"
        | "set_case_analysis"
        | "set_dont_touch"
        | "current_design" => &[],
        "set_input_delay" | "set_output_delay" => &[
            ("-clock", true),
            ("-reference_pin", true),
            ("-clock_fall", false),
            ("-level_sensitive", false),
            ("-rise", false),
            ("-fall", false),
            ("-max", false),
            ("-min", false),
            ("-add_delay", false),
            ("-network_latency_included", false),
            ("-source_latency_included", false),
        ],
        "set_load" => &[
            ("-min", false),
            ("-max", false),
            ("-pin_load", false),
            ("-wire_load", false),
            ("-rise", false),
            ("-fall", false),
            ("-subtract_pin_load", false),
        ],
        "set_driving_cell" => &[
            ("-lib_cell", true),
            ("-library", true),
            ("-pin", true),
            ("-from_pin", true),
            ("-input_transition_rise", true),
            ("-input_transition_fall", true),
            ("-multiply_by", true),
            ("-rise", false),
            ("-fall", false),
            ("-min", false),
            ("-max", false),
            ("-no_design_rule", false),
            ("-dont_scale", false),
        ],
        "set_timing_derate" => &[
            ("-early", false),
            ("-late", false),
            ("-clock", false),
            ("-data", false),
            ("-net_delay", false),
            ("-cell_delay", false),
            ("-cell_check", false),
            ("-rise", false),
            ("-fall", false),
        ],
        "set_false_path" | "set_max_delay" | "set_min_delay" | "set_multicycle_path" => PATH,
        "set_max_transition" => &[
            ("-clock_path", false),
            ("-data_path", false),
            ("-rise", false),
            ("-fall", false),
        ],
        "set_clock_groups" => &[
            ("-name", true),
            ("-group", true),
            ("-comment", true),
            ("-logically_exclusive", false),
            ("-physically_exclusive", false),
            ("-asynchronous", false),
            ("-allow_paths", false),
        ],
        "set_units" => &[
            ("-time", true),
            ("-capacitance", true),
            ("-resistance", true),
            ("-voltage", true),
            ("-current", true),
            ("-power", true),
            ("-distance", true),
        ],
        _ => return None,
    })
}

impl SdcCommand {
    pub fn has(&self, flag: &str) -> bool {
        self.flags.iter().any(|(name, _)| name == flag)
    }

    pub fn values(&self, flag: &str) -> Vec<&Argument> {
        self.flags
            .iter()
            .filter(|(name, _)| name == flag)
            .filter_map(|(_, value)| value.as_ref())
            .collect()
    }

    pub fn value(&self, flag: &str) -> Option<&Argument> {
        self.values(flag).into_iter().next()
    }
}

impl Argument {
    pub fn word(&self) -> Option<&str> {
        match self {
            Argument::Word(text) => Some(text),
            Argument::Objects(_) => None,
        }
    }

    // Any argument read as object patterns; a bare word is a name list
    pub fn objects(&self) -> Objects {
        match self {
            Argument::Objects(objects) => objects.clone(),
            Argument::Word(text) => Objects {
                kind: ObjectKind::Names,
                patterns: list_elements(text),
            },
        }
    }
}

impl Sdc {
    pub fn read_file(path: &Path) -> Result<Sdc> {
        let text = read_text(path)?;
        Sdc::read_str(&path.display().to_string(), &text)
    }

    pub fn read_str(file: &str, text: &str) -> Result<Sdc> {
        let mut sdc = Sdc {
            file: file.to_string(),
            ..Sdc::default()
        };
        for command in split_commands(file, text)? {
            let parsed = parse_command(file, &command)?;
            sdc.add(file, parsed)?;
        }
        Ok(sdc)
    }

    pub fn clock(&self, name: &str) -> Option<&Clock> {
        self.clocks.iter().find(|c| c.name == name)
    }

    // Period of a clock, following a generated clock to its master
    pub fn period(&self, name: &str) -> Option<f64> {
        self.period_depth(name, 0)
    }

    fn period_depth(&self, name: &str, depth: usize) -> Option<f64> {
        let clock = self.clock(name)?;
        if let Some(period) = clock.period {
            return Some(period);
        }
        let generated = clock.generated.as_ref()?;
        if depth > 8 {
            return None;
        }
        let master = match &generated.master {
            Some(master) => master.clone(),
            None => self
                .clocks
                .iter()
                .find(|other| {
                    other.name != clock.name
                        && other
                            .sources
                            .iter()
                            .any(|s| s.patterns == generated.source.patterns)
                })?
                .name
                .clone(),
        };
        let base = self.period_depth(&master, depth + 1)?;
        let divide = generated.divide_by.unwrap_or(1.0);
        let multiply = generated.multiply_by.unwrap_or(1.0);
        Some(base * divide / multiply)
    }

    // Setup or hold uncertainty of a clock: its own value, else the global one
    pub fn uncertainty(&self, clock: &str, hold: bool) -> f64 {
        let applies = |u: &&Uncertainty| {
            let check = if hold {
                u.hold || !u.setup
            } else {
                u.setup || !u.hold
            };
            check && u.from.is_none() && u.to.is_none()
        };
        let own = self.uncertainties.iter().filter(applies).rfind(|u| {
            u.objects
                .as_ref()
                .is_some_and(|o| o.patterns.iter().any(|p| p == clock))
        });
        let global = self
            .uncertainties
            .iter()
            .filter(applies)
            .rfind(|u| u.objects.is_none());
        own.or(global).map(|u| u.value).unwrap_or(0.0)
    }

    fn add(&mut self, file: &str, command: SdcCommand) -> Result<()> {
        let line = command.line;
        let bad = |message: String| Error::at(file, line, message);
        let number = |argument: Option<&Argument>, what: &str| -> Result<f64> {
            let text = argument
                .and_then(|a| a.word())
                .ok_or_else(|| bad(format!("{} needs {}", command.name, what)))?;
            text.trim().parse::<f64>().map_err(|_| {
                bad(format!(
                    "{} of {} is not a number: '{}'",
                    what, command.name, text
                ))
            })
        };
        let objects_at = |index: usize| -> Result<Objects> {
            command
                .positional
                .get(index)
                .map(Argument::objects)
                .ok_or_else(|| bad(format!("{} needs an object list", command.name)))
        };

        match command.name.as_str() {
            "current_design" => {
                self.design = command
                    .positional
                    .first()
                    .and_then(|a| a.word())
                    .map(str::to_string);
            }
            "set_units" => {
                if let Some(time) = command.value("-time").and_then(|a| a.word()) {
                    self.time_unit_ps = Some(
                        unit_scale(time, &[("fs", 1e-3), ("ps", 1.0), ("ns", 1e3), ("us", 1e6)])
                            .ok_or_else(|| bad(format!("unknown time unit '{}'", time)))?,
                    );
                }
                if let Some(capacitance) = command.value("-capacitance").and_then(|a| a.word()) {
                    self.capacitance_unit_ff = Some(
                        unit_scale(capacitance, &[("ff", 1.0), ("pf", 1e3), ("nf", 1e6)])
                            .ok_or_else(|| {
                                bad(format!("unknown capacitance unit '{}'", capacitance))
                            })?,
                    );
                }
            }
            "create_clock" => {
                let name = match command.value("-name").and_then(|a| a.word()) {
                    Some(name) => name.to_string(),
                    None => command
                        .positional
                        .first()
                        .and_then(|a| a.objects().patterns.first().cloned())
                        .ok_or_else(|| bad("create_clock needs -name or a source".to_string()))?,
                };
                let period = number(command.value("-period"), "-period")?;
                let waveform = match command.value("-waveform") {
                    Some(argument) => {
                        numbers(argument).ok_or_else(|| bad("bad -waveform".to_string()))?
                    }
                    None => vec![0.0, period / 2.0],
                };
                self.clocks.push(Clock {
                    name,
                    period: Some(period),
                    waveform,
                    sources: command.positional.iter().map(Argument::objects).collect(),
                    generated: None,
                    add: command.has("-add"),
                    line,
                });
            }
            "create_generated_clock" => {
                let name = command
                    .value("-name")
                    .and_then(|a| a.word())
                    .map(str::to_string)
                    .ok_or_else(|| bad("create_generated_clock needs -name".to_string()))?;
                let source = command
                    .value("-source")
                    .map(Argument::objects)
                    .ok_or_else(|| bad("create_generated_clock needs -source".to_string()))?;
                let optional = |flag: &str| -> Result<Option<f64>> {
                    match command.value(flag) {
                        Some(argument) => Ok(Some(number(Some(argument), flag)?)),
                        None => Ok(None),
                    }
                };
                let edges = match command.value("-edges") {
                    Some(argument) => {
                        numbers(argument).ok_or_else(|| bad("bad -edges".to_string()))?
                    }
                    None => Vec::new(),
                };
                self.clocks.push(Clock {
                    name,
                    period: None,
                    waveform: Vec::new(),
                    sources: command.positional.iter().map(Argument::objects).collect(),
                    generated: Some(GeneratedClock {
                        source,
                        master: command
                            .value("-master_clock")
                            .map(|a| a.objects().patterns.join(" ")),
                        divide_by: optional("-divide_by")?,
                        multiply_by: optional("-multiply_by")?,
                        edges,
                        invert: command.has("-invert"),
                        combinational: command.has("-combinational"),
                    }),
                    add: command.has("-add"),
                    line,
                });
            }
            "set_clock_uncertainty" => self.uncertainties.push(Uncertainty {
                value: number(command.positional.first(), "a value")?,
                objects: command.positional.get(1).map(Argument::objects),
                from: command
                    .value("-from")
                    .or(command.value("-rise_from"))
                    .or(command.value("-fall_from"))
                    .map(Argument::objects),
                to: command
                    .value("-to")
                    .or(command.value("-rise_to"))
                    .or(command.value("-fall_to"))
                    .map(Argument::objects),
                setup: command.has("-setup"),
                hold: command.has("-hold"),
                line,
            }),
            "set_clock_latency" => self.latencies.push(Latency {
                value: number(command.positional.first(), "a value")?,
                objects: objects_at(1)?,
                source: command.has("-source"),
                min: command.has("-min"),
                max: command.has("-max"),
                line,
            }),
            "set_propagated_clock" => self.propagated.push(objects_at(0)?),
            "set_input_delay" | "set_output_delay" => self.port_delays.push(PortDelay {
                input: command.name == "set_input_delay",
                value: number(command.positional.first(), "a delay")?,
                clock: command
                    .value("-clock")
                    .map(|a| a.objects().patterns.join(" ")),
                clock_fall: command.has("-clock_fall"),
                min: command.has("-min"),
                max: command.has("-max"),
                rise: command.has("-rise"),
                fall: command.has("-fall"),
                objects: objects_at(1)?,
                line,
            }),
            "set_load" => self.loads.push(Load {
                value: number(command.positional.first(), "a value")?,
                objects: objects_at(1)?,
                min: command.has("-min"),
                max: command.has("-max"),
                line,
            }),
            "set_driving_cell" => {
                let optional = |flag: &str| -> Result<Option<f64>> {
                    match command.value(flag) {
                        Some(argument) => Ok(Some(number(Some(argument), flag)?)),
                        None => Ok(None),
                    }
                };
                self.driving_cells.push(DrivingCell {
                    lib_cell: command
                        .value("-lib_cell")
                        .map(|a| a.objects().patterns.join(" "))
                        .ok_or_else(|| bad("set_driving_cell needs -lib_cell".to_string()))?,
                    pin: command
                        .value("-pin")
                        .map(|a| a.objects().patterns.join(" ")),
                    from_pin: command
                        .value("-from_pin")
                        .map(|a| a.objects().patterns.join(" ")),
                    transition_rise: optional("-input_transition_rise")?,
                    transition_fall: optional("-input_transition_fall")?,
                    objects: objects_at(0)?,
                    line,
                });
            }
            "set_case_analysis" => {
                let value = command
                    .positional
                    .first()
                    .and_then(|a| a.word())
                    .ok_or_else(|| bad("set_case_analysis needs a value".to_string()))?;
                let value = match value {
                    "0" | "zero" => "0",
                    "1" | "one" => "1",
                    "rising" | "rise" => "rising",
                    "falling" | "fall" => "falling",
                    other => {
                        return Err(bad(format!(
                            "set_case_analysis value '{}' is not 0, 1, rising or falling",
                            other
                        )))
                    }
                };
                self.case_analysis.push(CaseAnalysis {
                    value: value.to_string(),
                    objects: objects_at(1)?,
                    line,
                });
            }
            "set_timing_derate" => self.derates.push(TimingDerate {
                value: number(command.positional.first(), "a value")?,
                early: command.has("-early"),
                late: command.has("-late"),
                clock: command.has("-clock"),
                data: command.has("-data"),
                cell_delay: command.has("-cell_delay"),
                net_delay: command.has("-net_delay"),
                objects: command.positional.get(1).map(Argument::objects),
                line,
            }),
            "set_false_path" | "set_max_delay" | "set_min_delay" | "set_multicycle_path" => {
                let kind = match command.name.as_str() {
                    "set_false_path" => ExceptionKind::FalsePath,
                    "set_max_delay" => {
                        ExceptionKind::MaxDelay(number(command.positional.first(), "a delay")?)
                    }
                    "set_min_delay" => {
                        ExceptionKind::MinDelay(number(command.positional.first(), "a delay")?)
                    }
                    _ => ExceptionKind::Multicycle(number(
                        command.positional.first(),
                        "a multiplier",
                    )?),
                };
                let collect = |flags: &[&str]| -> Vec<Objects> {
                    flags
                        .iter()
                        .flat_map(|f| command.values(f))
                        .map(Argument::objects)
                        .collect()
                };
                self.exceptions.push(Exception {
                    kind,
                    from: collect(&["-from", "-rise_from", "-fall_from"]),
                    to: collect(&["-to", "-rise_to", "-fall_to"]),
                    through: collect(&["-through", "-rise_through", "-fall_through"]),
                    setup: command.has("-setup"),
                    hold: command.has("-hold"),
                    start: command.has("-start"),
                    end: command.has("-end"),
                    line,
                });
            }
            "set_max_transition" | "set_max_capacitance" | "set_max_fanout" => {
                let limit = Limit {
                    value: number(command.positional.first(), "a value")?,
                    objects: objects_at(1)?,
                    clock_path: command.has("-clock_path"),
                    data_path: command.has("-data_path"),
                    line,
                };
                match command.name.as_str() {
                    "set_max_transition" => self.max_transitions.push(limit),
                    "set_max_capacitance" => self.max_capacitances.push(limit),
                    _ => self.max_fanouts.push(limit),
                }
            }
            "set_clock_groups" => {
                let relation = [
                    "-asynchronous",
                    "-logically_exclusive",
                    "-physically_exclusive",
                ]
                .iter()
                .find(|f| command.has(f))
                .map(|f| f.trim_start_matches('-').to_string())
                .ok_or_else(|| {
                    bad("set_clock_groups needs -asynchronous or an exclusive flag".to_string())
                })?;
                self.clock_groups.push(ClockGroups {
                    name: command
                        .value("-name")
                        .and_then(|a| a.word())
                        .map(str::to_string),
                    relation,
                    groups: command
                        .values("-group")
                        .into_iter()
                        .map(|a| a.objects().patterns)
                        .collect(),
                    line,
                });
            }
            "set_dont_touch" => {
                let value = match command.positional.get(1).and_then(|a| a.word()) {
                    None | Some("true") | Some("1") => true,
                    Some("false") | Some("0") => false,
                    Some(other) => {
                        return Err(bad(format!(
                            "set_dont_touch value '{}' is not true or false",
                            other
                        )))
                    }
                };
                self.dont_touch.push(DontTouch {
                    objects: objects_at(0)?,
                    value,
                    line,
                });
            }
            _ => unreachable!("command table and handler disagree"),
        }
        self.commands.push(command);
        Ok(())
    }
}

fn numbers(argument: &Argument) -> Option<Vec<f64>> {
    let text = argument.word()?;
    list_elements(text)
        .iter()
        .map(|s| s.parse::<f64>().ok())
        .collect()
}

fn unit_scale(text: &str, units: &[(&str, f64)]) -> Option<f64> {
    let lower = text.trim().to_ascii_lowercase();
    for (suffix, scale) in units {
        if let Some(number) = lower.strip_suffix(suffix) {
            let value: f64 = if number.is_empty() {
                1.0
            } else {
                number.trim().parse().ok()?
            };
            return Some(value * scale);
        }
    }
    None
}

fn object_query(file: &str, command: &TclCommand) -> Result<Argument> {
    let name = command.name();
    if name == "list" {
        return object_list(file, command);
    }
    let kind = match name {
        "get_ports" => ObjectKind::Ports,
        "get_pins" => ObjectKind::Pins,
        "get_clocks" => ObjectKind::Clocks,
        "get_nets" => ObjectKind::Nets,
        "get_cells" => ObjectKind::Cells,
        "get_lib_cells" => ObjectKind::LibCells,
        "current_design" => ObjectKind::Design,
        "all_inputs" => ObjectKind::AllInputs,
        "all_outputs" => ObjectKind::AllOutputs,
        "all_clocks" => ObjectKind::AllClocks,
        _ => {
            return Err(Error::at(
                file,
                command.line,
                format!("unsupported command [{}] in a flat SDC", name),
            ))
        }
    };
    let mut patterns = Vec::new();
    for word in &command.words[1..] {
        let text = word.text().ok_or_else(|| {
            Error::at(
                file,
                command.line,
                format!("nested command inside [{}]", name),
            )
        })?;
        match text {
            "-hierarchical" | "-hier" | "-quiet" | "-nocase" | "-regexp" => continue,
            _ if text.starts_with('-') && !matches!(word, TclWord::Braced(_)) => {
                return Err(Error::at(
                    file,
                    command.line,
                    format!("unsupported option {} of {}", text, name),
                ))
            }
            _ => patterns.extend(list_elements(text)),
        }
    }
    Ok(Argument::Objects(Objects { kind, patterns }))
}

// write_sdc joins two queries of one kind in [list ...]
fn object_list(file: &str, command: &TclCommand) -> Result<Argument> {
    let mut kind = None;
    let mut patterns = Vec::new();
    for word in &command.words[1..] {
        let objects = match argument(file, word)? {
            Argument::Objects(objects) => objects,
            Argument::Word(text) => Objects {
                kind: ObjectKind::Names,
                patterns: list_elements(&text),
            },
        };
        if kind.is_some_and(|kind| kind != objects.kind) {
            return Err(Error::at(
                file,
                command.line,
                "objects of different kinds in one [list]",
            ));
        }
        kind = Some(objects.kind);
        patterns.extend(objects.patterns);
    }
    let kind = kind.ok_or_else(|| Error::at(file, command.line, "empty [list]"))?;
    Ok(Argument::Objects(Objects { kind, patterns }))
}

fn argument(file: &str, word: &TclWord) -> Result<Argument> {
    match word {
        TclWord::Text(text) | TclWord::Braced(text) => Ok(Argument::Word(text.clone())),
        TclWord::Command(inner) => object_query(file, inner),
    }
}

fn parse_command(file: &str, command: &TclCommand) -> Result<SdcCommand> {
    let name = match command.words.first() {
        Some(TclWord::Text(name)) => name.clone(),
        _ => {
            return Err(Error::at(
                file,
                command.line,
                "a command must start with its name",
            ))
        }
    };
    let flags = command_flags(&name).ok_or_else(|| {
        Error::at(
            file,
            command.line,
            format!("unsupported SDC command {}", name),
        )
    })?;

    let mut parsed = SdcCommand {
        name: name.clone(),
        line: command.line,
        flags: Vec::new(),
        positional: Vec::new(),
    };
    let mut i = 1;
    while i < command.words.len() {
        let word = &command.words[i];
        let flag = match word {
            TclWord::Text(text) if text.starts_with('-') && text.parse::<f64>().is_err() => {
                Some(text.as_str())
            }
            _ => None,
        };
        match flag {
            Some(flag) => {
                let &(_, takes_value) =
                    flags
                        .iter()
                        .find(|(known, _)| *known == flag)
                        .ok_or_else(|| {
                            Error::at(
                                file,
                                command.line,
                                format!("unsupported option {} of {}", flag, name),
                            )
                        })?;
                if takes_value {
                    let value = command.words.get(i + 1).ok_or_else(|| {
                        Error::at(
                            file,
                            command.line,
                            format!("option {} of {} needs a value", flag, name),
                        )
                    })?;
                    parsed
                        .flags
                        .push((flag.to_string(), Some(argument(file, value)?)));
                    i += 2;
                } else {
                    parsed.flags.push((flag.to_string(), None));
                    i += 1;
                }
            }
            None => {
                parsed.positional.push(argument(file, word)?);
                i += 1;
            }
        }
    }
    Ok(parsed)
}

// Patterns match with '*' and '?' wildcards, as get_* does
pub fn matches_pattern(pattern: &str, name: &str) -> bool {
    if !pattern.contains(['*', '?']) {
        return pattern == name;
    }
    let pattern: Vec<char> = pattern.chars().collect();
    let name: Vec<char> = name.chars().collect();
    let (mut p, mut n) = (0, 0);
    let (mut star, mut mark) = (None, 0);
    while n < name.len() {
        if p < pattern.len() && (pattern[p] == '?' || pattern[p] == name[n]) {
            p += 1;
            n += 1;
        } else if p < pattern.len() && pattern[p] == '*' {
            star = Some(p);
            mark = n;
            p += 1;
        } else if let Some(s) = star {
            p = s + 1;
            mark += 1;
            n = mark;
        } else {
            return false;
        }
    }
    while p < pattern.len() && pattern[p] == '*' {
        p += 1;
    }
    p == pattern.len()
}

impl Objects {
    pub fn matches(&self, name: &str) -> bool {
        self.patterns.iter().any(|p| matches_pattern(p, name))
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    // As OpenSTA's write_sdc prints it
    const WRITTEN: &str = "###############################################################################
# Created by write_sdc
###############################################################################
current_design top
create_clock -name core_clk -period 400.0000 [get_ports {clk}]
set_clock_uncertainty 25.0000 core_clk
set_clock_uncertainty -hold 10.0000 [get_clocks {core_clk}]
create_generated_clock -name div2 -source [get_ports {clk}] -divide_by 2 [get_pins {f1/QN}]
set_input_delay 100.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {bus_in[0]}]
set_output_delay 100.0000 -clock [get_clocks {core_clk}] -add_delay [get_ports {y}]
set_multicycle_path -setup\\
    -from [get_pins {f1/CLK}] 2
set_false_path\\
    -from [get_ports {a}]\\
    -to [get_ports {y}]
set_load -pin_load 5.0000 [get_ports {y}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a}]
set_case_analysis 0 [get_ports {sel}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_max_transition 320.0000 [current_design]
set_clock_groups -name async -asynchronous -group [get_clocks {core_clk}] -group [get_clocks {port_clk}]
set_dont_touch [get_nets {core_rst_n}]
";

    #[test]
    fn reads_write_sdc_output() {
        let sdc = Sdc::read_str("mode.sdc", WRITTEN).unwrap();
        assert_eq!(sdc.design.as_deref(), Some("top"));
        assert_eq!(sdc.clocks.len(), 2);
        assert_eq!(sdc.clock("core_clk").unwrap().waveform, vec![0.0, 200.0]);
        assert_eq!(
            sdc.clock("core_clk").unwrap().sources[0].patterns,
            vec!["clk"]
        );
        assert_eq!(sdc.period("div2"), Some(800.0));
        assert_eq!(sdc.uncertainty("core_clk", false), 25.0);
        assert_eq!(sdc.uncertainty("core_clk", true), 10.0);
        assert_eq!(sdc.port_delays.len(), 2);
        assert_eq!(sdc.port_delays[0].clock.as_deref(), Some("core_clk"));
        assert_eq!(sdc.port_delays[0].objects.patterns, vec!["bus_in[0]"]);
        assert_eq!(sdc.exceptions.len(), 2);
        assert_eq!(sdc.exceptions[0].kind, ExceptionKind::Multicycle(2.0));
        assert!(sdc.exceptions[0].setup);
        assert_eq!(sdc.exceptions[1].to[0].patterns, vec!["y"]);
        assert_eq!(sdc.loads[0].value, 5.0);
        assert_eq!(sdc.driving_cells[0].pin.as_deref(), Some("Y"));
        assert_eq!(sdc.case_analysis[0].value, "0");
        assert_eq!(sdc.derates.len(), 2);
        assert_eq!(sdc.max_transitions[0].objects.kind, ObjectKind::Design);
        assert_eq!(sdc.clock_groups[0].groups.len(), 2);
        assert_eq!(sdc.dont_touch[0].objects.kind, ObjectKind::Nets);
    }

    #[test]
    fn a_list_of_queries_is_one_object_set() {
        let text = "set_false_path -hold\\\n    -from [list [get_ports {core_rst_n}]\\\n           [get_ports {port_rst_n}]]\n";
        let sdc = Sdc::read_str("mode.sdc", text).unwrap();
        let from = &sdc.exceptions[0].from[0];
        assert_eq!(from.kind, ObjectKind::Ports);
        assert_eq!(from.patterns, vec!["core_rst_n", "port_rst_n"]);

        let mixed = "set_false_path -from [list [get_ports {a}] [get_pins {f1/CLK}]]\n";
        let error = Sdc::read_str("mode.sdc", mixed).unwrap_err();
        assert!(error.to_string().contains("different kinds"));
    }

    #[test]
    fn other_commands_name_file_and_line() {
        let text = "create_clock -name c -period 1 [get_ports clk]\n\nset_input_transition 5 [get_ports a]\n";
        let error = Sdc::read_str("mode.sdc", text).unwrap_err();
        assert_eq!(
            error.to_string(),
            "mode.sdc:3: unsupported SDC command set_input_transition"
        );
    }

    #[test]
    fn unknown_options_and_queries_are_errors() {
        let error = Sdc::read_str("m.sdc", "set_load -magic 5 [get_ports y]\n").unwrap_err();
        assert_eq!(error.line, Some(1));
        let error = Sdc::read_str("m.sdc", "\nset_load 5 [get_ports -filter {x} y]\n").unwrap_err();
        assert_eq!(error.line, Some(2));
        let error = Sdc::read_str("m.sdc", "set_load 5 [all_fanout -from x]\n").unwrap_err();
        assert!(error.message.contains("all_fanout"));
    }

    #[test]
    fn wildcards_match() {
        assert!(matches_pattern("bus_in[*]", "bus_in[3]"));
        assert!(matches_pattern("u_*/clk", "u_bank0/clk"));
        assert!(!matches_pattern("u_*/clk", "u_bank0/rst"));
    }
}
