// ==========================================================================
// problem_build.rs
// Planner problem from the checked design inputs
// ==========================================================================

use grouper_db::buses::{BusNets, IoRegister, PortBuffer};
use grouper_db::def::BlockageKind;
use grouper_db::design::Terminal;
use grouper_db::error::{Error, Result};
use grouper_db::geometry::{self, LayerRect, Orientation};
use grouper_db::inputs::{CornerData, Inputs};
use grouper_db::lef::{LayerKind, RoutingDirection};
use grouper_db::liberty::{CellRole, LibCell, LibPin, Table, TimingArc, Variable};
use grouper_db::sdc::{ObjectKind, Sdc};
use grouper_db::settings::CornerRole;
use grouper_plan as plan;
use std::collections::{BTreeMap, BTreeSet};

// Fan-out assumed on a clock tree leaf when the clock transition is
// estimated before any tree exists
const CLOCK_LEAF_FANOUT: f64 = 10.0;

fn point(p: geometry::Point) -> plan::Point {
    plan::Point { x: p.x, y: p.y }
}

fn rect(r: geometry::Rect) -> plan::Rect {
    plan::Rect {
        xl: r.x_low,
        yl: r.y_low,
        xh: r.x_high,
        yh: r.y_high,
    }
}

fn orient(o: Orientation) -> plan::Orient {
    match o {
        Orientation::N => plan::Orient::N,
        Orientation::S => plan::Orient::S,
        Orientation::E => plan::Orient::E,
        Orientation::W => plan::Orient::W,
        Orientation::FN => plan::Orient::FN,
        Orientation::FS => plan::Orient::FS,
        Orientation::FE => plan::Orient::FE,
        Orientation::FW => plan::Orient::FW,
    }
}

// Island rectangles of one instance in master coordinates
type IslandSet = BTreeSet<(i64, i64, i64, i64)>;

struct Builder<'a> {
    inputs: &'a Inputs,
    dbu: i64,
    settings_file: String,
}

// ==========================================================================
// Tables
// ==========================================================================

// Turn a Liberty table so that index 1 follows 'first' and index 2 'second'.
// A missing axis becomes a single point.
fn table2(
    table: &Table,
    first: &[Variable],
    second: &[Variable],
) -> std::result::Result<plan::Table2, String> {
    let position = |wanted: &[Variable]| table.variables.iter().position(|v| wanted.contains(v));
    let (a, b) = (position(first), position(second));
    let rows = &table.values;
    let cell = |i: usize, j: usize| -> f64 {
        if table.index_2.is_empty() {
            rows[0][i.max(j)]
        } else {
            rows[i][j]
        }
    };
    let axis = |k: usize| -> &Vec<f64> {
        if k == 0 {
            &table.index_1
        } else {
            &table.index_2
        }
    };

    match (a, b) {
        (Some(0), Some(1)) => Ok(plan::Table2 {
            index_1: table.index_1.clone(),
            index_2: table.index_2.clone(),
            values: rows.clone(),
        }),
        (Some(1), Some(0)) => {
            let values = (0..table.index_2.len())
                .map(|j| (0..table.index_1.len()).map(|i| rows[i][j]).collect())
                .collect();
            Ok(plan::Table2 {
                index_1: table.index_2.clone(),
                index_2: table.index_1.clone(),
                values,
            })
        }
        (Some(k), None) if table.variables.len() == 1 => {
            let index = axis(k).clone();
            let values = (0..index.len()).map(|i| vec![cell(i, 0)]).collect();
            Ok(plan::Table2 {
                index_1: index,
                index_2: vec![0.0],
                values,
            })
        }
        (None, Some(k)) if table.variables.len() == 1 => {
            let index = axis(k).clone();
            Ok(plan::Table2 {
                index_1: vec![0.0],
                index_2: index.clone(),
                values: vec![(0..index.len()).map(|j| cell(0, j)).collect()],
            })
        }
        (None, None) if table.variables.is_empty() => Ok(plan::Table2 {
            index_1: vec![0.0],
            index_2: vec![0.0],
            values: vec![vec![rows[0][0]]],
        }),
        _ => Err(format!(
            "table template {} has axes {:?}",
            table.template, table.variables
        )),
    }
}

const TRANSITION: &[Variable] = &[Variable::InputTransition, Variable::RelatedPinTransition];
const LOAD: &[Variable] = &[Variable::OutputLoad];
const DATA: &[Variable] = &[Variable::ConstrainedPinTransition];
const CLOCK: &[Variable] = &[Variable::RelatedPinTransition];

fn arc_tables(arc: &TimingArc) -> std::result::Result<plan::ArcTables, String> {
    let pick = |a: &Option<Table>,
                b: &Option<Table>,
                what: &str|
     -> std::result::Result<plan::Table2, String> {
        let table = a
            .as_ref()
            .or(b.as_ref())
            .ok_or_else(|| format!("arc from {} has no {} table", arc.related_pin, what))?;
        table2(table, TRANSITION, LOAD)
    };
    Ok(plan::ArcTables {
        cell_rise: pick(&arc.cell_rise, &arc.cell_fall, "delay")?,
        cell_fall: pick(&arc.cell_fall, &arc.cell_rise, "delay")?,
        rise_transition: pick(&arc.rise_transition, &arc.fall_transition, "transition")?,
        fall_transition: pick(&arc.fall_transition, &arc.rise_transition, "transition")?,
    })
}

fn constraint_tables(arc: &TimingArc) -> std::result::Result<plan::ConstraintTables, String> {
    let rise = arc
        .rise_constraint
        .as_ref()
        .or(arc.fall_constraint.as_ref());
    let fall = arc
        .fall_constraint
        .as_ref()
        .or(arc.rise_constraint.as_ref());
    let (Some(rise), Some(fall)) = (rise, fall) else {
        return Err(format!(
            "{} arc from {} has no constraint table",
            arc.timing_type, arc.related_pin
        ));
    };
    Ok(plan::ConstraintTables {
        rise: table2(rise, DATA, CLOCK)?,
        fall: table2(fall, DATA, CLOCK)?,
    })
}

fn edge_arc(pin: &LibPin) -> Option<&TimingArc> {
    pin.timing
        .iter()
        .find(|arc| arc.timing_type == "rising_edge")
        .or_else(|| {
            pin.timing
                .iter()
                .find(|arc| arc.timing_type == "falling_edge")
        })
}

fn check_arc(pin: &LibPin, hold: bool) -> Option<&TimingArc> {
    pin.timing
        .iter()
        .find(|arc| if hold { arc.is_hold() } else { arc.is_setup() })
}

fn setup_arc(pin: &LibPin) -> Option<&TimingArc> {
    check_arc(pin, false)
}

fn hold_arc(pin: &LibPin) -> Option<&TimingArc> {
    check_arc(pin, true)
}

/// Net between a chip port and its buffer.
struct PortNet {
    master: String,
    pin: String,
    wire_ff: f64,
}

impl<'a> Builder<'a> {
    fn um(&self, value: f64) -> i64 {
        geometry::microns_to_dbu(value, self.dbu)
    }

    fn corner(&self, role: CornerRole) -> &CornerData {
        self.inputs.corner(role)
    }

    fn liberty_cell(&self, role: CornerRole, master: &str) -> Result<&LibCell> {
        let corner = self.corner(role);
        corner.cell(master).map(|(_, cell)| cell).ok_or_else(|| {
            Error::in_file(
                &self.settings_file,
                format!(
                    "master {} is in no Liberty of corner {}",
                    master, corner.name
                ),
            )
        })
    }

    fn per_corner<T>(
        &self,
        mut make: impl FnMut(CornerRole) -> Result<T>,
    ) -> Result<plan::PerCorner<T>> {
        Ok(plan::PerCorner {
            slow: make(CornerRole::Slow)?,
            fast: make(CornerRole::Fast)?,
        })
    }

    fn cell_error(&self, role: CornerRole, master: &str, message: String) -> Error {
        let corner = self.corner(role);
        let file = corner
            .cell(master)
            .map(|(library, _)| library.file.clone())
            .unwrap_or_else(|| self.settings_file.clone());
        let line = corner.cell(master).map(|(_, cell)| cell.line).unwrap_or(0);
        if line > 0 {
            Error::at(file, line, format!("cell {}: {}", master, message))
        } else {
            Error::in_file(file, format!("cell {}: {}", master, message))
        }
    }

    // Centre of each signal pin's largest routing shape
    fn pin_spots(&self, master: &str) -> Vec<plan::PinSpot> {
        let Some(lef_macro) = self.inputs.library.macro_named(master) else {
            return Vec::new();
        };
        let routing = |layer: &str| {
            self.inputs
                .library
                .layer(layer)
                .is_some_and(|l| l.kind == LayerKind::Routing)
        };
        lef_macro
            .pins
            .iter()
            .filter_map(|pin| {
                let shape = pin
                    .shapes
                    .iter()
                    .filter(|s| routing(&s.layer))
                    .max_by_key(|s| s.rect.to_dbu(self.dbu).area())?;
                Some(plan::PinSpot {
                    name: pin.name.clone(),
                    offset: point(shape.rect.to_dbu(self.dbu).center()),
                    layer: shape.layer.clone(),
                })
            })
            .collect()
    }

    fn footprint(&self, master: &str) -> Result<(i64, i64)> {
        let lef_macro = self.inputs.library.macro_named(master).ok_or_else(|| {
            Error::in_file(
                &self.settings_file,
                format!("master {} is in no LEF", master),
            )
        })?;
        Ok(lef_macro.size_dbu(self.dbu))
    }

    // ----------------------------------------------------------------------
    // Cells
    // ----------------------------------------------------------------------

    fn repeater(&self, master: &str) -> Result<plan::RepeaterModel> {
        let cell = self.liberty_cell(CornerRole::Slow, master)?;
        let (input, output, inverting) = match cell.role() {
            Some(CellRole::Buffer { input, output }) => (input, output, false),
            Some(CellRole::Inverter { input, output }) => (input, output, true),
            _ => {
                return Err(self.cell_error(
                    CornerRole::Slow,
                    master,
                    "is not a buffer or inverter".to_string(),
                ))
            }
        };
        let (width, height) = self.footprint(master)?;
        let timing = self.per_corner(|role| {
            let cell = self.liberty_cell(role, master)?;
            let in_pin = cell
                .pin(&input)
                .ok_or_else(|| self.cell_error(role, master, format!("has no pin {}", input)))?;
            let out_pin = cell
                .pin(&output)
                .ok_or_else(|| self.cell_error(role, master, format!("has no pin {}", output)))?;
            let arc = out_pin
                .timing
                .iter()
                .find(|arc| arc.related_pin == input)
                .ok_or_else(|| {
                    self.cell_error(
                        role,
                        master,
                        format!("has no arc from {} to {}", input, output),
                    )
                })?;
            Ok(plan::RepeaterTiming {
                input_cap_ff: in_pin.capacitance_ff.unwrap_or(0.0),
                arc: arc_tables(arc).map_err(|m| self.cell_error(role, master, m))?,
                max_capacitance_ff: out_pin.max_capacitance_ff,
                input_max_transition_ps: self.liberty_limit(role, master, in_pin),
                output_max_transition_ps: self.liberty_limit(role, master, out_pin),
            })
        })?;
        Ok(plan::RepeaterModel {
            name: master.to_string(),
            input_pin: input,
            output_pin: output,
            inverting,
            width,
            height,
            area_um2: cell.area,
            timing,
            pins: self.pin_spots(master),
        })
    }

    fn flop(&self, master: &str) -> Result<plan::FlopModel> {
        let cell = self.liberty_cell(CornerRole::Slow, master)?;
        let Some(CellRole::Flop {
            data,
            clock,
            output,
            inverting,
        }) = cell.role()
        else {
            return Err(self.cell_error(
                CornerRole::Slow,
                master,
                "is not a single-output D flop".to_string(),
            ));
        };
        let (width, height) = self.footprint(master)?;
        let timing = self.per_corner(|role| {
            let cell = self.liberty_cell(role, master)?;
            let pin = |name: &str| {
                cell.pin(name)
                    .ok_or_else(|| self.cell_error(role, master, format!("has no pin {}", name)))
            };
            let (data_pin, clock_pin, output_pin) = (pin(&data)?, pin(&clock)?, pin(&output)?);
            let launch = edge_arc(output_pin).ok_or_else(|| {
                self.cell_error(role, master, "has no clock-to-output arc".to_string())
            })?;
            let setup = check_arc(data_pin, false)
                .ok_or_else(|| self.cell_error(role, master, "has no setup arc".to_string()))?;
            let hold = check_arc(data_pin, true)
                .ok_or_else(|| self.cell_error(role, master, "has no hold arc".to_string()))?;
            let wrap = |m: String| self.cell_error(role, master, m);
            Ok(plan::FlopTiming {
                data_cap_ff: data_pin.capacitance_ff.unwrap_or(0.0),
                clock_cap_ff: clock_pin.capacitance_ff.unwrap_or(0.0),
                clock_to_output: arc_tables(launch).map_err(wrap)?,
                setup: constraint_tables(setup).map_err(wrap)?,
                hold: constraint_tables(hold).map_err(wrap)?,
                max_capacitance_ff: output_pin.max_capacitance_ff,
                data_max_transition_ps: self.liberty_limit(role, master, data_pin),
                output_max_transition_ps: self.liberty_limit(role, master, output_pin),
            })
        })?;
        Ok(plan::FlopModel {
            name: master.to_string(),
            data_pin: data,
            clock_pin: clock,
            output_pin: output,
            output_inverting: inverting,
            width,
            height,
            area_um2: cell.area,
            timing,
            pins: self.pin_spots(master),
        })
    }

    fn first_liberty_scales(&self) -> (f64, f64) {
        match self.corner(CornerRole::Slow).libraries.first() {
            Some(library) => (library.time_scale_ps, library.capacitance_scale_ff),
            None => (1.0, 1.0),
        }
    }

    // Time and capacitance units of an SDC: its set_units, else those of
    // the first Liberty read, as the timer takes them.
    fn sdc_scales(&self, sdc: &Sdc) -> (f64, f64) {
        let (time, capacitance) = self.first_liberty_scales();
        (
            sdc.time_unit_ps.unwrap_or(time),
            sdc.capacitance_unit_ff.unwrap_or(capacitance),
        )
    }

    // A clock's data-path limit is taken as design-wide, which is tighter
    // than the timer only on buses of other clocks.
    fn max_transition(&self, role: CornerRole) -> Result<f64> {
        let mut limit = f64::INFINITY;
        let master = &self.inputs.settings.cells.flop;
        if let Some((library, _)) = self.corner(role).cell(master) {
            if let Some(value) = library.default_max_transition_ps {
                limit = limit.min(value);
            }
        }
        for mode in &self.inputs.modes {
            let (time, _) = self.sdc_scales(&mode.sdc);
            for entry in &mode.sdc.max_transitions {
                let data = entry.data_path || !entry.clock_path;
                let applies = match entry.objects.kind {
                    ObjectKind::Design => true,
                    ObjectKind::Clocks | ObjectKind::AllClocks => data,
                    _ => false,
                };
                if applies {
                    limit = limit.min(entry.value * time);
                }
            }
        }
        if !limit.is_finite() {
            return Err(Error::in_file(
                &self.settings_file,
                "no max transition in the Liberty or the SDC",
            ));
        }
        Ok(limit)
    }

    // Liberty limit of a cell pin: its own max_transition, else the default
    // of the library the cell came from
    fn liberty_limit(&self, role: CornerRole, master: &str, pin: &LibPin) -> Option<f64> {
        pin.max_transition_ps.or_else(|| {
            self.corner(role)
                .cell(master)
                .and_then(|(library, _)| library.default_max_transition_ps)
        })
    }

    // Liberty limit of a bus pin, per corner. The SDC's design and clock
    // limits come in through the design-wide limit, and the timer takes no
    // limit on an instance pin.
    fn bus_pin_limit(&self, master: &str, pin: &str) -> Result<plan::PerCorner<Option<f64>>> {
        self.per_corner(|role| {
            Ok(self
                .liberty_cell(role, master)?
                .pin(pin)
                .and_then(|p| self.liberty_limit(role, master, p)))
        })
    }

    // Transition of the strongest repeater driving a clock tree leaf
    fn clock_transition(
        &self,
        role: CornerRole,
        repeaters: &[plan::RepeaterModel],
        flop: &plan::FlopModel,
    ) -> f64 {
        let timing = |r: &plan::RepeaterModel| {
            if role == CornerRole::Slow {
                r.timing.slow.clone()
            } else {
                r.timing.fast.clone()
            }
        };
        let flop_timing = if role == CornerRole::Slow {
            &flop.timing.slow
        } else {
            &flop.timing.fast
        };
        let strongest = repeaters
            .iter()
            .filter(|r| !r.inverting)
            .max_by(|a, b| a.area_um2.total_cmp(&b.area_um2));
        let Some(strongest) = strongest else {
            return 0.0;
        };
        let arc = timing(strongest).arc;
        let load = CLOCK_LEAF_FANOUT * flop_timing.clock_cap_ff;
        let slew = arc.rise_transition.index_1.first().copied().unwrap_or(0.0);
        lookup(&arc.rise_transition, slew, load).max(lookup(&arc.fall_transition, slew, load))
    }

    // Every chip port's net to its buffer, with the wire as a Manhattan run
    // at the channel layers' mean capacitance
    fn port_nets(&self, layers: &[plan::RoutingLayer]) -> BTreeMap<String, PortNet> {
        let design = &self.inputs.design;
        let channel: Vec<f64> = layers
            .iter()
            .filter(|l| self.inputs.settings.route.channel_layers.contains(&l.name))
            .map(|l| l.capacitance_ff_per_um)
            .collect();
        let per_um = channel.iter().sum::<f64>() / channel.len().max(1) as f64;
        let mut nets = BTreeMap::new();
        for buffer in self
            .inputs
            .buses
            .iter()
            .flat_map(|b| &b.bits)
            .filter_map(|bit| bit.port_buffer.as_ref())
        {
            let port = &design.ports[buffer.port];
            let input = port.direction == grouper_db::verilog::DeclKind::Input;
            let instance = &design.instances[buffer.instance];
            let pin = if input { &buffer.input } else { &buffer.output };
            let pin_index = instance.pins.iter().position(|p| &p.name == pin);
            let ends = (
                self.pin_place(Terminal::Port(buffer.port)),
                pin_index.and_then(|pin| {
                    self.pin_place(Terminal::Pin {
                        instance: buffer.instance,
                        pin,
                    })
                }),
            );
            let wire_ff = match ends {
                (Some(a), Some(b)) => {
                    let (a, b) = (a.rect.center(), b.rect.center());
                    let dbu = (a.x - b.x).abs() + (a.y - b.y).abs();
                    dbu as f64 / self.dbu as f64 * per_um
                }
                _ => 0.0,
            };
            nets.insert(
                port.name.clone(),
                PortNet {
                    master: instance.master.clone(),
                    pin: pin.clone(),
                    wire_ff,
                },
            );
        }
        nets
    }

    fn cells(
        &self,
        port_buffer_masters: &BTreeSet<String>,
        register_masters: &BTreeSet<String>,
        port_wire_ff: f64,
    ) -> Result<plan::CellLibrary> {
        let site = self
            .inputs
            .library
            .site(&self.inputs.settings.cells.site)
            .ok_or_else(|| {
                Error::in_file(
                    &self.settings_file,
                    format!("site {} is in no LEF", self.inputs.settings.cells.site),
                )
            })?;
        let flop = self.flop(&self.inputs.settings.cells.flop)?;
        let io_registers = register_masters
            .iter()
            .map(|m| self.flop(m))
            .collect::<Result<Vec<_>>>()?;
        let hold = self
            .inputs
            .settings
            .cells
            .hold
            .iter()
            .map(|m| self.repeater(m))
            .collect::<Result<Vec<_>>>()?;
        if let Some(cell) = hold.iter().find(|cell| cell.inverting) {
            return Err(Error::in_file(
                &self.settings_file,
                format!(
                    "hold cell {} is an inverter; cells.hold takes buffers",
                    cell.name
                ),
            ));
        }
        let repeaters = self
            .inputs
            .settings
            .cells
            .repeaters
            .iter()
            .map(|m| self.repeater(m))
            .collect::<Result<Vec<_>>>()?;
        let port_buffers = port_buffer_masters
            .iter()
            .map(|m| self.repeater(m))
            .collect::<Result<Vec<_>>>()?;
        let clock_transition_ps = plan::PerCorner {
            slow: self.clock_transition(CornerRole::Slow, &repeaters, &flop),
            fast: self.clock_transition(CornerRole::Fast, &repeaters, &flop),
        };
        let input_transition_ps = self.per_corner(|role| {
            self.input_transition(role, &port_buffers, port_wire_ff, &clock_transition_ps)
        })?;
        Ok(plan::CellLibrary {
            site_width: self.um(site.width),
            site_height: self.um(site.height),
            max_transition_ps: self.per_corner(|role| self.max_transition(role))?,
            flop,
            repeaters,
            port_buffers,
            io_registers,
            hold,
            clock_transition_ps,
            input_transition_ps,
        })
    }

    // Transition at a chip input port: the SDC driving cell into a port
    // buffer, or the clock leaf estimate without one.
    fn input_transition(
        &self,
        role: CornerRole,
        port_buffers: &[plan::RepeaterModel],
        port_wire_ff: f64,
        fallback: &plan::PerCorner<f64>,
    ) -> Result<f64> {
        let load = port_buffers
            .iter()
            .map(|b| {
                if role == CornerRole::Slow {
                    b.timing.slow.input_cap_ff
                } else {
                    b.timing.fast.input_cap_ff
                }
            })
            .fold(0.0, f64::max)
            + port_wire_ff;
        let mut worst: Option<f64> = None;
        for mode in &self.inputs.modes {
            let (time, _) = self.sdc_scales(&mode.sdc);
            for driving in &mode.sdc.driving_cells {
                let Some((_, cell)) = self.corner(role).cell(&driving.lib_cell) else {
                    return Err(Error::at(
                        &mode.sdc.file,
                        driving.line,
                        format!(
                            "driving cell {} is in no Liberty of corner {}",
                            driving.lib_cell,
                            self.corner(role).name
                        ),
                    ));
                };
                let output = match &driving.pin {
                    Some(pin) => cell.pin(pin),
                    None => cell.pins.iter().find(|p| p.is_output()),
                };
                let Some(arc) =
                    output.and_then(|p| p.timing.iter().find(|a| a.rise_transition.is_some()))
                else {
                    continue;
                };
                let input = driving
                    .transition_rise
                    .unwrap_or(0.0)
                    .max(driving.transition_fall.unwrap_or(0.0))
                    * time;
                let tables =
                    arc_tables(arc).map_err(|m| Error::at(&mode.sdc.file, driving.line, m))?;
                let value = lookup(&tables.rise_transition, input, load).max(lookup(
                    &tables.fall_transition,
                    input,
                    load,
                ));
                worst = Some(worst.map_or(value, |w: f64| w.max(value)));
            }
        }
        Ok(worst.unwrap_or(if role == CornerRole::Slow {
            fallback.slow
        } else {
            fallback.fast
        }))
    }

    // ----------------------------------------------------------------------
    // Floorplan
    // ----------------------------------------------------------------------

    fn partitions(&self) -> Result<Vec<(usize, plan::Partition)>> {
        let design = &self.inputs.design;
        let mut partitions = Vec::new();
        for (id, instance) in design.instances.iter().enumerate() {
            let Some(lef_macro) = self.inputs.library.macro_named(&instance.master) else {
                continue;
            };
            let Some(placement) = instance.placement else {
                continue;
            };
            if !lef_macro.is_block() {
                continue;
            }
            let outline = design.placed_box(id, &self.inputs.library).unwrap();
            partitions.push((
                id,
                plan::Partition {
                    name: instance.name.clone(),
                    master: instance.master.clone(),
                    orient: orient(placement.orient),
                    outline: rect(outline),
                },
            ));
        }
        Ok(partitions)
    }

    // Islands are DEF regions inside a partition. Every instance of a
    // master must carry the same islands in master coordinates.
    fn islands(
        &self,
        partitions: &[(usize, plan::Partition)],
    ) -> Result<Vec<(String, geometry::Rect)>> {
        let design = &self.inputs.design;
        let library = &self.inputs.library;
        let mut islands = Vec::new();
        let mut per_instance: BTreeMap<&str, IslandSet> = BTreeMap::new();
        for region in &self.inputs.def.regions {
            for region_rect in &region.rects {
                let owner = partitions.iter().find(|(_, p)| {
                    let o = &p.outline;
                    region_rect.x_low >= o.xl
                        && region_rect.x_high <= o.xh
                        && region_rect.y_low >= o.yl
                        && region_rect.y_high <= o.yh
                });
                let Some((id, partition)) = owner else {
                    continue;
                };
                let local = design.to_master(*id, region_rect, library).unwrap();
                per_instance
                    .entry(partition.name.as_str())
                    .or_default()
                    .insert((local.x_low, local.y_low, local.x_high, local.y_high));
                islands.push((partition.name.clone(), *region_rect));
            }
        }
        let mut per_master: BTreeMap<&str, (&str, &IslandSet)> = BTreeMap::new();
        let empty = BTreeSet::new();
        for (_, partition) in partitions {
            let mine = per_instance.get(partition.name.as_str()).unwrap_or(&empty);
            match per_master.get(partition.master.as_str()) {
                None => {
                    per_master.insert(&partition.master, (&partition.name, mine));
                }
                Some((first, theirs)) if *theirs != mine => {
                    return Err(Error::in_file(
                        &self.inputs.def.file,
                        format!("islands of {} do not match those of {} (master {}) after the instance transform", partition.name, first, partition.master),
                    ));
                }
                _ => {}
            }
        }
        Ok(islands)
    }

    fn rows(
        &self,
        partitions: &[(usize, plan::Partition)],
        islands: &[(String, geometry::Rect)],
    ) -> Result<Vec<plan::RowSegment>> {
        let site_name = &self.inputs.settings.cells.site;
        let site = self.inputs.library.site(site_name).unwrap();
        let site_height = self.um(site.height);
        let hard_blockages: Vec<geometry::Rect> = self
            .inputs
            .def
            .blockages
            .iter()
            .filter(|b| b.kind == BlockageKind::Placement && !b.soft && b.partial.is_none())
            .flat_map(|b| b.rects.iter().copied())
            .collect();

        let mut segments = Vec::new();
        for row in self.inputs.def.rows.iter().filter(|r| r.site == *site_name) {
            let step = if row.step_x > 0 {
                row.step_x
            } else {
                self.um(site.width)
            };
            for j in 0..row.count_y.max(1) {
                let y = row.origin.y + j * row.step_y;
                let x0 = row.origin.x;
                let x1 = x0 + row.count_x * step;
                let covers = |r: &geometry::Rect| r.y_low < y + site_height && r.y_high > y;

                let mut blocked: Vec<(i64, i64)> = partitions
                    .iter()
                    .map(|(_, p)| {
                        geometry::Rect::new(p.outline.xl, p.outline.yl, p.outline.xh, p.outline.yh)
                    })
                    .chain(hard_blockages.iter().copied())
                    .filter(|r| covers(r))
                    .map(|r| (r.x_low, r.x_high))
                    .collect();
                for (start, end) in subtract((x0, x1), &blocked) {
                    segments.extend(self.segment(row, y, step, site_height, x0, start, end, None));
                }

                // island rows: only where the island spans the whole row height
                blocked = hard_blockages
                    .iter()
                    .filter(|r| covers(r))
                    .map(|r| (r.x_low, r.x_high))
                    .collect();
                for (owner, island) in islands {
                    if island.y_low > y || island.y_high < y + site_height {
                        continue;
                    }
                    let low = island.x_low.max(x0);
                    let high = island.x_high.min(x1);
                    if low >= high {
                        continue;
                    }
                    for (start, end) in subtract((low, high), &blocked) {
                        segments.extend(self.segment(
                            row,
                            y,
                            step,
                            site_height,
                            x0,
                            start,
                            end,
                            Some(owner.clone()),
                        ));
                    }
                }
            }
        }
        Ok(segments)
    }

    #[allow(clippy::too_many_arguments)]
    fn segment(
        &self,
        row: &grouper_db::def::Row,
        y: i64,
        step: i64,
        site_height: i64,
        x0: i64,
        start: i64,
        end: i64,
        island_of: Option<String>,
    ) -> Option<plan::RowSegment> {
        // snap inwards to the row's site grid
        let first = x0 + (start - x0 + step - 1).div_euclid(step) * step;
        let last = x0 + (end - x0).div_euclid(step) * step;
        if last <= first {
            return None;
        }
        Some(plan::RowSegment {
            origin: plan::Point { x: first, y },
            site_width: step,
            site_height,
            count: ((last - first) / step) as u32,
            orient: orient(row.orient),
            island_of,
        })
    }

    fn occupied(&self) -> Vec<plan::Rect> {
        let design = &self.inputs.design;
        let mut occupied = Vec::new();
        for (id, instance) in design.instances.iter().enumerate() {
            let block = self
                .inputs
                .library
                .macro_named(&instance.master)
                .is_some_and(|m| m.is_block());
            if block {
                continue;
            }
            if let Some(placed) = design.placed_box(id, &self.inputs.library) {
                occupied.push(rect(placed));
            }
        }
        for blockage in &self.inputs.def.blockages {
            if blockage.kind == BlockageKind::Placement
                && !blockage.soft
                && blockage.partial.is_none()
            {
                occupied.extend(blockage.rects.iter().map(|r| rect(*r)));
            }
        }
        occupied
    }

    fn layers(&self) -> Result<(Vec<plan::RoutingLayer>, Vec<plan::ViaLayer>)> {
        let library = &self.inputs.library;
        let rc = &self.inputs.layer_rc;
        // set_layer_rc values are in the units of the first Liberty read,
        // which makes the asap7 capacitances fF per um.
        let (_, capacitance_scale) = self.first_liberty_scales();
        let mut layers = Vec::new();
        for layer in library.routing_layers() {
            let Some(layer_rc) = rc.layer(&layer.name) else {
                continue;
            };
            let direction = match layer.direction {
                Some(RoutingDirection::Horizontal) => plan::Direction::Horizontal,
                Some(RoutingDirection::Vertical) => plan::Direction::Vertical,
                None => {
                    return Err(Error::in_file(
                        &self.settings_file,
                        format!("layer {} has no DIRECTION in the LEF", layer.name),
                    ))
                }
            };
            let (x_pitch, y_pitch) = layer.pitch.ok_or_else(|| {
                Error::in_file(
                    &self.settings_file,
                    format!("layer {} has no PITCH in the LEF", layer.name),
                )
            })?;
            let pitch = if direction == plan::Direction::Horizontal {
                y_pitch
            } else {
                x_pitch
            };
            layers.push(plan::RoutingLayer {
                name: layer.name.clone(),
                direction,
                pitch: self.um(pitch),
                resistance_kohm_per_um: layer_rc.resistance,
                capacitance_ff_per_um: layer_rc.capacitance * capacitance_scale,
            });
        }
        let used: BTreeSet<&String> = self
            .inputs
            .settings
            .route
            .channel_layers
            .iter()
            .chain(&self.inputs.settings.route.over_block_layers)
            .collect();
        for name in used {
            if !layers.iter().any(|l| &l.name == name) {
                return Err(Error::in_file(
                    &self.settings_file,
                    format!(
                        "route layer {} has no routing layer with RC in the LEF and {}",
                        name, rc.file
                    ),
                ));
            }
        }

        let mut vias = Vec::new();
        let all = &library.layers;
        for (i, layer) in all.iter().enumerate() {
            if layer.kind != LayerKind::Cut {
                continue;
            }
            let below = all[..i].iter().rev().find(|l| l.kind == LayerKind::Routing);
            let above = all[i + 1..].iter().find(|l| l.kind == LayerKind::Routing);
            let (Some(below), Some(above), Some(via_rc)) = (below, above, rc.via(&layer.name))
            else {
                continue;
            };
            if layers.iter().any(|l| l.name == below.name)
                && layers.iter().any(|l| l.name == above.name)
            {
                vias.push(plan::ViaLayer {
                    name: layer.name.clone(),
                    below: below.name.clone(),
                    above: above.name.clone(),
                    resistance_kohm: via_rc.resistance,
                });
            }
        }
        Ok((layers, vias))
    }

    fn blockages(
        &self,
        partitions: &[(usize, plan::Partition)],
        layers: &[plan::RoutingLayer],
    ) -> Vec<plan::Blockage> {
        let known = |name: &str| layers.iter().any(|l| l.name == name);
        let design = &self.inputs.design;
        let library = &self.inputs.library;
        let mut blockages = Vec::new();
        for (id, _) in partitions {
            let lef_macro = library.macro_named(&design.instances[*id].master).unwrap();
            for shape in &lef_macro.obstructions {
                if !known(&shape.layer) {
                    continue;
                }
                if let Some(die) = design.to_die(*id, &shape.rect.to_dbu(self.dbu), library) {
                    blockages.push(plan::Blockage {
                        layer: shape.layer.clone(),
                        rect: rect(die),
                    });
                }
            }
        }
        for blockage in &self.inputs.def.blockages {
            if let BlockageKind::Layer(layer) = &blockage.kind {
                if known(layer) {
                    blockages.extend(blockage.rects.iter().map(|r| plan::Blockage {
                        layer: layer.clone(),
                        rect: rect(*r),
                    }));
                }
            }
        }
        for (layer, shape) in &self.inputs.def.special_shapes {
            if known(layer) {
                blockages.push(plan::Blockage {
                    layer: layer.clone(),
                    rect: rect(*shape),
                });
            }
        }
        blockages
    }

    // ----------------------------------------------------------------------
    // Modes
    // ----------------------------------------------------------------------

    // Delay of an input port's SDC driving cell into its net, late and
    // early, per corner; zero without set_driving_cell. The timer adds only
    // the part that grows with the load, so the zero-load delay is taken
    // off.
    fn driving_delay(
        &self,
        sdc: &Sdc,
        port: &str,
        port_net: &PortNet,
    ) -> Result<plan::PerCorner<[f64; 2]>> {
        let Some(driving) = sdc
            .driving_cells
            .iter()
            .rev()
            .find(|d| d.objects.matches(port))
        else {
            return Ok(plan::PerCorner::default());
        };
        let (time, _) = self.sdc_scales(sdc);
        self.per_corner(|role| {
            let Some((_, cell)) = self.corner(role).cell(&driving.lib_cell) else {
                return Err(Error::at(
                    &sdc.file,
                    driving.line,
                    format!(
                        "driving cell {} is in no Liberty of corner {}",
                        driving.lib_cell,
                        self.corner(role).name
                    ),
                ));
            };
            let output = match &driving.pin {
                Some(pin) => cell.pin(pin),
                None => cell.pins.iter().find(|p| p.is_output()),
            };
            let arc = output.and_then(|p| {
                p.timing.iter().find(|a| {
                    a.cell_rise.is_some()
                        && driving
                            .from_pin
                            .as_ref()
                            .is_none_or(|from| &a.related_pin == from)
                })
            });
            let Some(arc) = arc else {
                return Ok([0.0, 0.0]);
            };
            let load = self.port_net_load(role, port_net);
            let tables = arc_tables(arc).map_err(|m| Error::at(&sdc.file, driving.line, m))?;
            let grown = |table: &plan::Table2, transition: Option<f64>| {
                let transition = transition.unwrap_or(0.0) * time;
                lookup(table, transition, load) - lookup(table, transition, 0.0)
            };
            let rise = grown(&tables.cell_rise, driving.transition_rise);
            let fall = grown(&tables.cell_fall, driving.transition_fall);
            Ok([rise.max(fall), rise.min(fall)])
        })
    }

    // Port buffer input capacitance and the wire to the port
    fn port_net_load(&self, role: CornerRole, port_net: &PortNet) -> f64 {
        let pin = self
            .corner(role)
            .cell(&port_net.master)
            .and_then(|(_, cell)| cell.pin(&port_net.pin))
            .and_then(|p| p.capacitance_ff)
            .unwrap_or(0.0);
        pin + port_net.wire_ff
    }

    fn modes(&self, chip_ports: &BTreeMap<String, PortNet>) -> Result<Vec<plan::Mode>> {
        let design = &self.inputs.design;
        let mut modes = Vec::new();
        for mode in &self.inputs.modes {
            let sdc = &mode.sdc;
            let (time, capacitance) = self.sdc_scales(sdc);
            let mut clocks = Vec::new();
            for clock in &sdc.clocks {
                let period = sdc.period(&clock.name).ok_or_else(|| {
                    Error::at(
                        &sdc.file,
                        clock.line,
                        format!("cannot find the period of clock {}", clock.name),
                    )
                })?;
                clocks.push(plan::ModeClock {
                    name: clock.name.clone(),
                    period_ps: period * time,
                    uncertainty_setup_ps: sdc.uncertainty(&clock.name, false) * time,
                    uncertainty_hold_ps: sdc.uncertainty(&clock.name, true) * time,
                });
            }

            let mut io_delays = Vec::new();
            for (port_name, port_net) in chip_ports {
                let port = &design.ports[design.port_id(port_name).unwrap()];
                let input = port.direction == grouper_db::verilog::DeclKind::Input;
                let delays: Vec<_> = sdc
                    .port_delays
                    .iter()
                    .filter(|d| d.input == input && d.objects.matches(port_name))
                    .collect();
                if delays.is_empty() {
                    continue;
                }
                let clock = delays[0].clock.clone().ok_or_else(|| {
                    Error::at(
                        &sdc.file,
                        delays[0].line,
                        format!("delay on {} has no -clock", port_name),
                    )
                })?;
                let max = delays
                    .iter()
                    .filter(|d| !d.min || d.max)
                    .map(|d| d.value)
                    .fold(f64::NEG_INFINITY, f64::max);
                let min = delays
                    .iter()
                    .filter(|d| !d.max || d.min)
                    .map(|d| d.value)
                    .fold(f64::INFINITY, f64::min);
                let load = sdc
                    .loads
                    .iter()
                    .filter(|l| l.objects.matches(port_name))
                    .map(|l| l.value)
                    .fold(0.0, f64::max);
                let drive_ps = if input {
                    self.driving_delay(sdc, port_name, port_net)?
                } else {
                    plan::PerCorner::default()
                };
                io_delays.push(plan::IoDelay {
                    drive_ps,
                    port: port_name.clone(),
                    direction: if input {
                        plan::PortDirection::Input
                    } else {
                        plan::PortDirection::Output
                    },
                    clock,
                    max_ps: if max.is_finite() { max * time } else { 0.0 },
                    min_ps: if min.is_finite() { min * time } else { 0.0 },
                    load_ff: load * capacitance + if input { 0.0 } else { port_net.wire_ff },
                });
            }

            let global: Vec<_> = sdc.derates.iter().filter(|d| d.objects.is_none()).collect();
            let late = global
                .iter()
                .filter(|d| d.late)
                .map(|d| d.value)
                .next_back();
            let early = global
                .iter()
                .filter(|d| d.early)
                .map(|d| d.value)
                .next_back();
            let derate_setting = self.inputs.settings.margins.derate;
            let derate = match (late, early) {
                (None, None) => None,
                (late, early) => Some(plan::Derate {
                    late: late.unwrap_or(1.0 + derate_setting),
                    early: early.unwrap_or(1.0 - derate_setting),
                }),
            };
            modes.push(plan::Mode {
                name: mode.name.clone(),
                clocks,
                io_delays,
                derate,
            });
        }
        Ok(modes)
    }

    fn clock_arrivals(&self) -> Vec<plan::ClockArrival> {
        let Some(arrivals) = &self.inputs.clock_arrivals else {
            return Vec::new();
        };
        let design = &self.inputs.design;
        // sinks already on a tap's net: every pin but its driver's
        let sinks = |net: &str| -> u32 {
            design.net_id(net).map_or(0, |id| {
                design.nets[id]
                    .terminals
                    .iter()
                    .filter(|&&t| {
                        design.terminal_direction(t, &self.inputs.catalog)
                            != grouper_db::cells::Direction::Output
                    })
                    .count() as u32
            })
        };
        arrivals
            .arrivals
            .iter()
            .map(|arrival| {
                let role = self
                    .inputs
                    .settings
                    .corners
                    .iter()
                    .find(|c| c.name == arrival.corner)
                    .map(|c| c.role)
                    .unwrap();
                plan::ClockArrival {
                    clock: arrival.clock.clone(),
                    mode: arrival.mode.clone(),
                    corner: if role == CornerRole::Slow {
                        plan::Corner::Slow
                    } else {
                        plan::Corner::Fast
                    },
                    aim_ps: arrival.aim_ps,
                    trunk_ps: arrival.trunk_ps,
                    instances: arrival.instances.clone(),
                    local_tree: arrival.local_tree.iter().map(|&[n, ps]| (n, ps)).collect(),
                    taps: arrival
                        .taps
                        .iter()
                        .map(|tap| plan::Tap {
                            name: tap.name.clone(),
                            net: tap.net.clone(),
                            location: plan::Point {
                                x: self.um(tap.x_um),
                                y: self.um(tap.y_um),
                            },
                            arrival_ps: tap.arrival_ps,
                            sinks: sinks(&tap.net),
                        })
                        .collect(),
                }
            })
            .collect()
    }

    // ----------------------------------------------------------------------
    // Buses
    // ----------------------------------------------------------------------

    fn pin_place(&self, terminal: Terminal) -> Option<LayerRect> {
        let design = &self.inputs.design;
        let shapes = match terminal {
            Terminal::Pin { instance, pin } => design.pin_shapes(
                instance,
                &design.instances[instance].pins[pin].name,
                &self.inputs.library,
            ),
            Terminal::Port(port) => design.ports[port].shapes.clone(),
        };
        let routing = |s: &LayerRect| {
            self.inputs
                .library
                .layer(&s.layer)
                .is_some_and(|l| l.kind == LayerKind::Routing)
        };
        shapes
            .iter()
            .filter(|s| routing(s))
            .max_by_key(|s| s.rect.area())
            .or(shapes.first())
            .cloned()
    }

    fn partition_pin(&self, role: CornerRole, master: &str, pin: &str) -> Result<&LibPin> {
        let cell = self.liberty_cell(role, master)?;
        cell.pin(pin)
            .ok_or_else(|| self.cell_error(role, master, format!("has no pin {}", pin)))
    }

    // A partition pin without an arc (an input that the block never reads,
    // an output tied off inside it) is timed with the arc of the first bit
    // of the same bus and master that has one, so that every bit keeps its
    // stages and its timing stays on the safe side.
    fn sibling_arc(
        &self,
        role: CornerRole,
        master: &str,
        nets: &BusNets,
        output: bool,
        find: fn(&LibPin) -> Option<&TimingArc>,
    ) -> Option<&TimingArc> {
        let design = &self.inputs.design;
        nets.bits.iter().find_map(|bit| {
            let terminal = if output { bit.driver } else { bit.receiver };
            let Terminal::Pin { instance, .. } = terminal else {
                return None;
            };
            if design.instances[instance].master != master {
                return None;
            }
            let (_, pin) = pin_names(design, terminal);
            self.partition_pin(role, master, &pin).ok().and_then(find)
        })
    }

    // The pin's own arc, else a sibling bit's, else an error naming it
    fn partition_arc<'p>(
        &'p self,
        role: CornerRole,
        master: &str,
        nets: &BusNets,
        pin: &'p LibPin,
        output: bool,
        find: fn(&LibPin) -> Option<&TimingArc>,
        missing: &str,
    ) -> Result<&'p TimingArc> {
        find(pin)
            .or_else(|| self.sibling_arc(role, master, nets, output, find))
            .ok_or_else(|| {
                let direction = if output { "output" } else { "input" };
                let message = format!("{} {} has no {} arc", direction, pin.name, missing);
                self.cell_error(role, master, message)
            })
    }

    fn bus(
        &self,
        nets: &BusNets,
        port_buffers: &mut BTreeSet<String>,
        registers: &mut BTreeSet<String>,
    ) -> Result<plan::Bus> {
        let design = &self.inputs.design;
        let table_bus = self.inputs.bus_table.bus(&nets.name).unwrap();
        let table_file = &self.inputs.bus_table.file;
        let fail = |message: String| {
            Error::at(
                table_file,
                table_bus.line,
                format!("bus {}: {}", table_bus.name, message),
            )
        };

        let mut clocks = Vec::new();
        for clock in &nets.clocks {
            let [name] = clock.clocks.as_slice() else {
                return Err(fail(format!(
                    "mode {}: net {} carries clocks {}",
                    clock.mode,
                    design.nets[clock.net].name,
                    clock.clocks.join(", ")
                )));
            };
            clocks.push(plan::BusClock {
                mode: clock.mode.clone(),
                net: design.nets[clock.net].name.clone(),
                clock: name.clone(),
            });
        }

        let mut bits = Vec::new();
        for bit in &nets.bits {
            let place = |terminal: Terminal| -> Result<LayerRect> {
                self.pin_place(terminal).ok_or_else(|| {
                    fail(format!(
                        "bit {}: {} has no placed shape",
                        bit.index,
                        design.terminal_name(terminal)
                    ))
                })
            };
            let (driver_shape, receiver_shape) = (place(bit.driver)?, place(bit.receiver)?);
            let buffer_of = |buffer: &PortBuffer| {
                (
                    design.ports[buffer.port].name.clone(),
                    design.instances[buffer.instance].master.clone(),
                )
            };

            let register_of = |register: &IoRegister| {
                let instance = &design.instances[register.instance];
                let origin = instance
                    .placement
                    .map(|p| point(p.location))
                    .unwrap_or_default();
                let clock_net = register
                    .clock_net
                    .map(|n| design.nets[n].name.clone())
                    .unwrap_or_default();
                (instance.master.clone(), clock_net, origin)
            };
            let port_of = |buffer: &Option<PortBuffer>| {
                buffer
                    .as_ref()
                    .map(|b| design.ports[b.port].name.clone())
                    .unwrap_or_default()
            };

            let (driver_instance, driver_pin) = pin_names(design, bit.driver);
            let driver_model = match (&bit.port_buffer, &bit.io_register, bit.driver) {
                (_, Some(register), Terminal::Pin { instance, .. })
                    if instance == register.instance =>
                {
                    let (cell, clock_net, origin) = register_of(register);
                    registers.insert(cell.clone());
                    plan::DriverModel::Register {
                        port: port_of(&bit.port_buffer),
                        cell,
                        clock_net,
                        origin,
                    }
                }
                (Some(buffer), _, Terminal::Pin { instance, .. })
                    if instance == buffer.instance =>
                {
                    let (port, cell) = buffer_of(buffer);
                    port_buffers.insert(cell.clone());
                    plan::DriverModel::PortBuffer { port, cell }
                }
                _ => {
                    let master =
                        &design.instances[design.instance_id(&driver_instance).unwrap()].master;
                    let timing = self.per_corner(|role| {
                        let pin = self.partition_pin(role, master, &driver_pin)?;
                        let arc = self.partition_arc(
                            role,
                            master,
                            nets,
                            pin,
                            true,
                            edge_arc,
                            "clock-to-output",
                        )?;
                        Ok(plan::DriveModel::Tables {
                            arc: arc_tables(arc).map_err(|m| self.cell_error(role, master, m))?,
                        })
                    })?;
                    plan::DriverModel::Partition { timing }
                }
            };

            let driver_master =
                &design.instances[design.instance_id(&driver_instance).unwrap()].master;
            let driver_limit = self.bus_pin_limit(driver_master, &driver_pin)?;

            let (receiver_instance, receiver_pin) = pin_names(design, bit.receiver);
            let receiver_master =
                &design.instances[design.instance_id(&receiver_instance).unwrap()].master;
            let receiver_limit = self.bus_pin_limit(receiver_master, &receiver_pin)?;
            let receiver_model = match (&bit.port_buffer, &bit.io_register, bit.receiver) {
                (_, Some(register), Terminal::Pin { instance, .. })
                    if instance == register.instance =>
                {
                    let (cell, clock_net, origin) = register_of(register);
                    registers.insert(cell.clone());
                    plan::ReceiverModel::Register {
                        port: port_of(&bit.port_buffer),
                        cell,
                        clock_net,
                        origin,
                    }
                }
                (Some(buffer), _, Terminal::Pin { instance, .. })
                    if instance == buffer.instance =>
                {
                    let (port, cell) = buffer_of(buffer);
                    port_buffers.insert(cell.clone());
                    plan::ReceiverModel::PortBuffer { port, cell }
                }
                _ => {
                    let master =
                        &design.instances[design.instance_id(&receiver_instance).unwrap()].master;
                    let timing = self.per_corner(|role| {
                        let pin = self.partition_pin(role, master, &receiver_pin)?;
                        let setup =
                            self.partition_arc(role, master, nets, pin, false, setup_arc, "setup")?;
                        let hold =
                            self.partition_arc(role, master, nets, pin, false, hold_arc, "hold")?;
                        let wrap = |m: String| self.cell_error(role, master, m);
                        Ok(plan::CapturePin {
                            cap_ff: pin.capacitance_ff.unwrap_or(0.0),
                            setup: constraint_tables(setup).map_err(wrap)?,
                            hold: constraint_tables(hold).map_err(wrap)?,
                        })
                    })?;
                    plan::ReceiverModel::Partition { timing }
                }
            };

            bits.push(plan::BusBit {
                index: bit.index,
                net: design.nets[bit.net].name.clone(),
                driver: plan::DriverPin {
                    instance: driver_instance,
                    pin: driver_pin,
                    location: point(driver_shape.rect.center()),
                    layer: driver_shape.layer,
                    model: driver_model,
                    max_transition_ps: driver_limit,
                },
                receiver: plan::ReceiverPin {
                    instance: receiver_instance,
                    pin: receiver_pin,
                    location: point(receiver_shape.rect.center()),
                    layer: receiver_shape.layer,
                    model: receiver_model,
                    max_transition_ps: receiver_limit,
                },
            });
        }

        Ok(plan::Bus {
            name: table_bus.name.clone(),
            class: table_bus.class.clone(),
            width: table_bus.width,
            clocks,
            max_stages: table_bus.max_stages,
            credit: table_bus.credit.clone(),
            round_trip_max: table_bus.round_trip_max,
            fixed_stages: u32::from(nets.bits.iter().any(|b| b.io_register.is_some())),
            bits,
        })
    }
}

fn pin_names(design: &grouper_db::design::Design, terminal: Terminal) -> (String, String) {
    match terminal {
        Terminal::Pin { instance, pin } => (
            design.instances[instance].name.clone(),
            design.instances[instance].pins[pin].name.clone(),
        ),
        Terminal::Port(port) => ("PIN".to_string(), design.ports[port].name.clone()),
    }
}

// Parts of an interval outside the given intervals
fn subtract(span: (i64, i64), cuts: &[(i64, i64)]) -> Vec<(i64, i64)> {
    let mut pieces = vec![span];
    for &(low, high) in cuts {
        let mut next = Vec::new();
        for (start, end) in pieces {
            if high <= start || low >= end {
                next.push((start, end));
                continue;
            }
            if low > start {
                next.push((start, low));
            }
            if high < end {
                next.push((high, end));
            }
        }
        pieces = next;
    }
    pieces
}

fn lookup(table: &plan::Table2, x1: f64, x2: f64) -> f64 {
    let liberty = Table {
        template: String::new(),
        variables: Vec::new(),
        index_1: table.index_1.clone(),
        index_2: table.index_2.clone(),
        values: table.values.clone(),
    };
    liberty.lookup(x1, x2)
}

pub fn build(inputs: &Inputs) -> Result<plan::Problem> {
    let builder = Builder {
        inputs,
        dbu: inputs.design.dbu_per_micron,
        settings_file: inputs.settings.file.display().to_string(),
    };

    let partitions = builder.partitions()?;
    let islands = builder.islands(&partitions)?;
    let rows = builder.rows(&partitions, &islands)?;
    let (layers, vias) = builder.layers()?;
    let blockages = builder.blockages(&partitions, &layers);

    let mut port_buffers = BTreeSet::new();
    let mut registers = BTreeSet::new();
    let mut buses = Vec::new();
    for nets in &inputs.buses {
        buses.push(builder.bus(nets, &mut port_buffers, &mut registers)?);
    }
    let chip_ports = builder.port_nets(&layers);
    let port_wire = chip_ports.values().map(|p| p.wire_ff).fold(0.0, f64::max);

    let margins = &inputs.settings.margins;
    let route = &inputs.settings.route;
    Ok(plan::Problem {
        design: inputs.design.name.clone(),
        dbu_per_um: builder.dbu,
        die: rect(inputs.design.die),
        corner_names: plan::PerCorner {
            slow: inputs.corner(CornerRole::Slow).name.clone(),
            fast: inputs.corner(CornerRole::Fast).name.clone(),
        },
        occupied: builder.occupied(),
        partitions: partitions.into_iter().map(|(_, p)| p).collect(),
        rows,
        layers,
        vias,
        blockages,
        cells: builder.cells(&port_buffers, &registers, port_wire)?,
        modes: builder.modes(&chip_ports)?,
        clock_arrivals: builder.clock_arrivals(),
        buses,
        settings: plan::Settings {
            setup_guard_ps: margins.setup_guard_ps,
            hold_margin_ps: margins.hold_margin_ps,
            derate: margins.derate,
            skew_ps: margins.skew_ps,
            plan_short_ends: margins.plan_short_ends,
            tile_um: inputs.settings.grid.tile_um,
            channel_layers: route.channel_layers.clone(),
            over_block_layers: route.over_block_layers.clone(),
            track_share: route.track_share,
            congestion_weight: route.congestion_weight,
            iterations: route.iterations,
        },
    })
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn tables_turn_to_transition_then_load() {
        let table = Table {
            template: "t".into(),
            variables: vec![Variable::OutputLoad, Variable::InputTransition],
            index_1: vec![1.0, 2.0],
            index_2: vec![10.0, 20.0, 40.0],
            values: vec![vec![1.0, 2.0, 3.0], vec![4.0, 5.0, 6.0]],
        };
        let turned = table2(&table, TRANSITION, LOAD).unwrap();
        assert_eq!(turned.index_1, vec![10.0, 20.0, 40.0]);
        assert_eq!(turned.index_2, vec![1.0, 2.0]);
        assert_eq!(
            turned.values,
            vec![vec![1.0, 4.0], vec![2.0, 5.0], vec![3.0, 6.0]]
        );

        let load_only = Table {
            template: "s".into(),
            variables: vec![Variable::OutputLoad],
            index_1: vec![5.0, 500.0],
            index_2: vec![],
            values: vec![vec![9.0, 227.0]],
        };
        let turned = table2(&load_only, TRANSITION, LOAD).unwrap();
        assert_eq!(turned.index_1, vec![0.0]);
        assert_eq!(turned.values, vec![vec![9.0, 227.0]]);
    }

    #[test]
    fn intervals_subtract() {
        assert_eq!(
            subtract((0, 100), &[(10, 20), (50, 120)]),
            vec![(0, 10), (20, 50)]
        );
        assert_eq!(subtract((0, 100), &[(-5, 200)]), vec![]);
    }
}
