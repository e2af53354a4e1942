// ==========================================================================
// main.rs
// grouper command line: plan, apply, check, correlate, eco
// ==========================================================================

mod correlate;
mod eco;
mod outputs;
mod problem_build;

use clap::{Parser, Subcommand};
use grouper_db::bus_table::BusTable;
use grouper_db::cells::Catalog;
use grouper_db::changes::{apply, edit_shapes, to_json_lines, Change, ChangeList, Numbered};
use grouper_db::check::{check_buses, format_checks};
use grouper_db::def::Def;
use grouper_db::design::{find_top, Design};
use grouper_db::error::{line_of, read_text, Error, Result};
use grouper_db::inputs;
use grouper_db::liberty::LibertyLibrary;
use grouper_db::settings::Settings;
use grouper_db::verilog::{Netlist, PortShapes};
use outputs::RunInfo;
use std::collections::BTreeMap;
use std::path::{Path, PathBuf};
use std::process::ExitCode;
use std::time::Instant;

#[derive(Parser)]
#[command(name = "grouper", version, about = "Top-level bus planner")]
struct Cli {
    #[command(subcommand)]
    command: Command,
}

#[derive(Subcommand)]
enum Command {
    /// Plan every bus and write the edited Verilog and DEF, change list and report
    Plan {
        /// Settings file of the planning run
        settings: PathBuf,
        #[arg(long)]
        out: PathBuf,
        /// Also write the planner's input problem as JSON to this file
        #[arg(long)]
        problem: Option<PathBuf>,
    },
    /// Replay a change list onto a Verilog and DEF pair
    Apply {
        #[arg(long)]
        changes: PathBuf,
        #[arg(long)]
        verilog: PathBuf,
        #[arg(long)]
        def: PathBuf,
        #[arg(long)]
        out: PathBuf,
    },
    /// Trace each bus bit in a netlist and count its flops against the table
    Check {
        #[arg(long)]
        table: PathBuf,
        #[arg(long)]
        verilog: PathBuf,
        /// Planning report whose stages plus fixed stages must match
        #[arg(long)]
        report: Option<PathBuf>,
        /// Liberty files that give every cell on a bus its function
        #[arg(long)]
        liberty: Vec<PathBuf>,
        /// Top module, when the netlist holds more than one root
        #[arg(long)]
        top: Option<String>,
    },
    /// Join predicted and signed-off slack, write offsets and causes
    Correlate {
        #[arg(long)]
        report: PathBuf,
        #[arg(long = "signed-off")]
        signed_off: PathBuf,
        #[arg(long)]
        out: PathBuf,
    },
    /// Plan or judge one ECO round on the routed chip
    Eco(eco::EcoArgs),
}

fn plan(settings_path: &Path, out: &Path, problem_path: Option<&Path>) -> Result<()> {
    let start = Instant::now();
    let settings = Settings::read_file(settings_path)?;
    let inputs = inputs::load(settings)?;
    let problem = problem_build::build(&inputs)?;
    if let Some(path) = problem_path {
        let text = serde_json::to_string_pretty(&problem).expect("problem serializes");
        std::fs::write(path, text)
            .map_err(|e| Error::in_file(path, format!("cannot write: {}", e)))?;
    }
    let result = grouper_plan::plan(&problem)
        .map_err(|e| Error::in_file(settings_path, format!("planner: {}", e)))?;

    let top = inputs.design.name.clone();
    // correlate finds the bus table through this path, from any folder
    let settings_text = std::fs::canonicalize(settings_path)
        .unwrap_or_else(|_| settings_path.to_path_buf())
        .display()
        .to_string();
    let mut info = RunInfo {
        design: &top,
        dbu_per_um: inputs.design.dbu_per_micron,
        bus_table_sha256: &inputs.bus_table.sha256,
        settings: &settings_text,
        runtime_s: 0.0,
    };
    let changes = outputs::change_list(&result, &info);
    let changes_text = to_json_lines(&changes);

    // the outputs are the replay of the change list on the start files
    let list = ChangeList {
        file: out.join("changes.jsonl").display().to_string(),
        changes: changes
            .into_iter()
            .enumerate()
            .map(|(i, change)| Numbered {
                change,
                line: i + 1,
            })
            .collect(),
    };
    let mut netlist = inputs.netlist.clone();
    let mut def = inputs.def.clone();
    let shapes = edit_shapes(&netlist, &top, &def);
    apply(&list, &mut netlist, &top, &mut def, &shapes)?;

    info.runtime_s = (start.elapsed().as_secs_f64() * 10.0).round() / 10.0;
    let report = serde_json::to_string_pretty(&outputs::report_json(&result, &info))
        .expect("report serializes")
        + "\n";
    let files = vec![
        (format!("{}.v", top), netlist.to_text()),
        (format!("{}.def", top), def.to_text()),
        ("changes.jsonl".to_string(), changes_text),
        ("guides.txt".to_string(), outputs::guides_text(&result)),
        ("report.json".to_string(), report),
        (
            "report.txt".to_string(),
            outputs::report_text(&result, &info),
        ),
    ];
    outputs::write_all(out, &files)
}

fn replay(changes: &Path, verilog: &Path, def_path: &Path, out: &Path) -> Result<()> {
    let list = ChangeList::read_file(changes)?;
    let Change::Header { design, .. } = list.header().clone() else {
        unreachable!("read_str checks the header")
    };
    let mut netlist = Netlist::read_file(verilog)?;
    let mut def = Def::read_file(def_path)?;
    if netlist.module(&design).is_none() {
        return Err(Error::at(
            &list.file,
            1,
            format!("design {} is not a module of {}", design, verilog.display()),
        ));
    }
    let shapes = edit_shapes(&netlist, &design, &def);
    apply(&list, &mut netlist, &design, &mut def, &shapes)?;
    outputs::write_all(
        out,
        &[
            (format!("{}.v", design), netlist.to_text()),
            (format!("{}.def", design), def.to_text()),
        ],
    )
}

// Planned plus fixed stages of every bus in a planning report
fn reported_stages(path: &Path) -> Result<BTreeMap<String, u32>> {
    let text = read_text(path)?;
    let report: serde_json::Value =
        serde_json::from_str(&text).map_err(|e| Error::at(path, e.line().max(1), e.to_string()))?;
    let buses = report
        .get("buses")
        .and_then(|b| b.as_array())
        .ok_or_else(|| Error::in_file(path, "no buses array"))?;
    let mut stages = BTreeMap::new();
    for bus in buses {
        let name = bus.get("name").and_then(|n| n.as_str());
        let count = |key: &str| bus.get(key).and_then(|s| s.as_u64());
        match (name, count("stages"), count("fixed_stages")) {
            (Some(name), Some(planned), Some(fixed)) => {
                stages.insert(name.to_string(), (planned + fixed) as u32);
            }
            _ => {
                let line = name
                    .and_then(|n| text.find(&format!("\"{}\"", n)))
                    .map(|o| line_of(&text, o))
                    .unwrap_or(1);
                return Err(Error::at(
                    path,
                    line,
                    "bus entry without name, stages or fixed_stages",
                ));
            }
        }
    }
    Ok(stages)
}

struct CheckArgs<'a> {
    table: &'a Path,
    verilog: &'a Path,
    report: Option<&'a Path>,
    liberty: &'a [PathBuf],
    top: Option<&'a str>,
}

fn check(args: CheckArgs) -> Result<bool> {
    let table = BusTable::read_file(args.table)?;
    let netlist = Netlist::read_file(args.verilog)?;
    if args.liberty.is_empty() {
        return Err(Error::in_file(
            "grouper check",
            "no --liberty given; every cell on a bus takes its function from Liberty",
        ));
    }
    let top = match args.top {
        Some(top) => top.to_string(),
        None => find_top(&netlist, Some(&table.name))?,
    };

    // cell functions from Liberty only, never from master names
    let mut catalog = Catalog::new();
    for path in args.liberty {
        catalog.add_liberty(&LibertyLibrary::read_file(path)?);
    }
    let mut shapes = PortShapes::default();
    shapes.add_modules(&netlist);
    catalog.port_shapes(&mut shapes);
    let design = Design::from_netlist(&netlist, &top, &shapes)?;

    let reported = match args.report {
        Some(path) => reported_stages(path)?,
        None => BTreeMap::new(),
    };
    if let Some(path) = args.report {
        if let Some(bus) = table.buses.iter().find(|b| !reported.contains_key(&b.name)) {
            return Err(Error::in_file(
                path,
                format!("bus {} of the table is not in the report", bus.name),
            ));
        }
    }
    let checks = check_buses(&table, &design, &catalog, &reported);
    print!("{}", format_checks(&checks));
    let failed = checks.iter().filter(|c| !c.passed()).count();
    if failed > 0 {
        eprintln!(
            "{}: {} of {} buses fail the check",
            args.verilog.display(),
            failed,
            checks.len()
        );
    }
    Ok(failed == 0)
}

fn main() -> ExitCode {
    let cli = match Cli::try_parse() {
        Ok(cli) => cli,
        Err(error) => {
            use clap::error::ErrorKind;
            if matches!(
                error.kind(),
                ErrorKind::DisplayHelp
                    | ErrorKind::DisplayVersion
                    | ErrorKind::DisplayHelpOnMissingArgumentOrSubcommand
            ) {
                let _ = error.print();
                return if error.kind() == ErrorKind::DisplayHelpOnMissingArgumentOrSubcommand {
                    ExitCode::from(1)
                } else {
                    ExitCode::SUCCESS
                };
            }
            // clap lists missing arguments on the lines under its first
            let text = error.to_string();
            let mut lines = text.lines();
            let mut message = lines
                .next()
                .unwrap_or("bad arguments")
                .trim_start_matches("error: ")
                .to_string();
            if message.ends_with(':') {
                let named: Vec<&str> = lines
                    .take_while(|line| line.starts_with(' '))
                    .map(str::trim)
                    .collect();
                message = format!("{} {}", message, named.join(", "));
            }
            eprintln!("grouper: {}", message);
            return ExitCode::from(1);
        }
    };

    let result = match &cli.command {
        Command::Plan {
            settings,
            out,
            problem,
        } => plan(settings, out, problem.as_deref()).map(|_| true),
        Command::Apply {
            changes,
            verilog,
            def,
            out,
        } => replay(changes, verilog, def, out).map(|_| true),
        Command::Check {
            table,
            verilog,
            report,
            liberty,
            top,
        } => check(CheckArgs {
            table,
            verilog,
            report: report.as_deref(),
            liberty,
            top: top.as_deref(),
        }),
        Command::Correlate {
            report,
            signed_off,
            out,
        } => correlate::run(report, signed_off, out).map(|_| true),
        Command::Eco(args) => eco::run(args).map(|_| true),
    };
    match result {
        Ok(true) => ExitCode::SUCCESS,
        Ok(false) => ExitCode::from(1),
        Err(error) => {
            eprintln!("{}", error);
            ExitCode::from(1)
        }
    }
}
