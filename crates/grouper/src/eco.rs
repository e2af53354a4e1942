// ==========================================================================
// eco.rs
// ECO round edits and the round's keep rule
// ==========================================================================

use crate::outputs::write_all;
use crate::problem_build;
use clap::{Args, Subcommand};
use grouper_db::changes::{to_json_lines, Change, ChangeList};
use grouper_db::def::Def;
use grouper_db::error::{read_text, Error, Result};
use grouper_db::exchange::{self, read_signed_off_file};
use grouper_db::inputs;
use grouper_db::settings::{CornerRole, Settings};
use grouper_plan as plan;
use grouper_plan::correlate::Check;
use grouper_plan::eco::{self as round, BusOutcome, Edit, EndpointSlack, RoutedBus, RoutedCell};
use grouper_plan::names;
use serde::Deserialize;
use serde_json::json;
use std::collections::{BTreeMap, BTreeSet, HashMap};
use std::fmt::Write as _;
use std::path::{Path, PathBuf};

#[derive(Args)]
pub struct EcoArgs {
    #[command(subcommand)]
    command: EcoCommand,
}

#[derive(Subcommand)]
enum EcoCommand {
    /// Choose one round's resizes and moves on the failing buses
    Plan {
        #[arg(long)]
        report: PathBuf,
        #[arg(long)]
        changes: PathBuf,
        /// Signed-off slack files, one a mode and corner
        #[arg(long = "signed-off", required = true, num_args = 1..)]
        signed_off: Vec<PathBuf>,
        #[arg(long)]
        arrivals: PathBuf,
        /// DEF of the routed chip
        #[arg(long)]
        def: PathBuf,
        #[arg(long)]
        round: u32,
        #[arg(long)]
        out: PathBuf,
    },
    /// Keep or reject an applied round by the slack of its unedited endpoints
    Judge {
        #[arg(long = "round-report")]
        round_report: PathBuf,
        #[arg(long, required = true, num_args = 1..)]
        before: Vec<PathBuf>,
        #[arg(long, required = true, num_args = 1..)]
        after: Vec<PathBuf>,
        #[arg(long)]
        out: PathBuf,
    },
}

pub fn run(args: &EcoArgs) -> Result<()> {
    match &args.command {
        EcoCommand::Plan {
            report,
            changes,
            signed_off,
            arrivals,
            def,
            round,
            out,
        } => plan_round(&RoundPaths {
            report,
            changes,
            signed_off,
            arrivals,
            def,
            round: *round,
            out,
        }),
        EcoCommand::Judge {
            round_report,
            before,
            after,
            out,
        } => judge(round_report, before, after, out),
    }
}

// ==========================================================================
// Inputs
// ==========================================================================

#[derive(Deserialize)]
struct ReportBus {
    name: String,
    status: plan::BusStatus,
    stages: u32,
    layers: plan::LayerRange,
}

#[derive(Deserialize)]
struct Report {
    design: String,
    bus_table_sha256: String,
    settings: String,
    buses: Vec<ReportBus>,
}

fn read_json<T: serde::de::DeserializeOwned>(path: &Path) -> Result<T> {
    let text = read_text(path)?;
    serde_json::from_str(&text).map_err(|e| Error::at(path, e.line().max(1), e.to_string()))
}

/// Corner of a slack file: a corner name of the settings or a role.
fn corner_of(settings: &Settings, name: &str) -> Option<plan::Corner> {
    let role = match settings.corners.iter().find(|c| c.name == name) {
        Some(corner) => corner.role,
        None if name == "slow" => CornerRole::Slow,
        None if name == "fast" => CornerRole::Fast,
        None => return None,
    };
    Some(match role {
        CornerRole::Slow => plan::Corner::Slow,
        CornerRole::Fast => plan::Corner::Fast,
    })
}

fn read_slack(settings: &Settings, paths: &[PathBuf]) -> Result<Vec<EndpointSlack>> {
    let mut rows = Vec::new();
    for path in paths {
        for row in read_signed_off_file(path)? {
            let corner = corner_of(settings, &row.corner).ok_or_else(|| {
                Error::at(
                    path,
                    row.line,
                    format!(
                        "corner {} is not a corner of {}",
                        row.corner,
                        settings.file.display()
                    ),
                )
            })?;
            rows.push(EndpointSlack {
                mode: row.mode,
                corner,
                check: match row.check {
                    exchange::Check::Setup => Check::Setup,
                    exchange::Check::Hold => Check::Hold,
                },
                endpoint: row.endpoint,
                slack_ps: row.slack_ps,
            });
        }
    }
    Ok(rows)
}

struct RoundPaths<'a> {
    report: &'a Path,
    changes: &'a Path,
    signed_off: &'a [PathBuf],
    arrivals: &'a Path,
    def: &'a Path,
    round: u32,
    out: &'a Path,
}

// ==========================================================================
// Plan a round
// ==========================================================================

fn plan_round(paths: &RoundPaths) -> Result<()> {
    let report: Report = read_json(paths.report)?;

    // the start's inputs through the plan's settings, with the given taps
    let mut settings = Settings::read_file(Path::new(&report.settings))?;
    settings.inputs.clock_arrivals = Some(paths.arrivals.to_path_buf());
    let inputs = inputs::load(settings)?;
    if inputs.bus_table.sha256 != report.bus_table_sha256 {
        return Err(Error::in_file(
            paths.report,
            format!(
                "bus table {} has changed since the plan (SHA-256 {})",
                inputs.bus_table.file, inputs.bus_table.sha256
            ),
        ));
    }
    let problem = problem_build::build(&inputs)?;

    // the plan's change list names every added cell
    let list = ChangeList::read_file(paths.changes)?;
    let header = list.header().clone();
    if let Change::Header {
        design,
        bus_table_sha256,
        ..
    } = &header
    {
        if *design != report.design || *bus_table_sha256 != report.bus_table_sha256 {
            return Err(Error::at(
                &list.file,
                1,
                format!(
                    "change list is not of the plan in {}",
                    paths.report.display()
                ),
            ));
        }
    }
    let mut added: BTreeMap<&str, Vec<&str>> = BTreeMap::new();
    for numbered in &list.changes {
        if let Change::AddInst { inst, bus, .. } = &numbered.change {
            added.entry(bus.as_str()).or_default().push(inst.as_str());
        }
    }

    // the routed chip
    let def = Def::read_file(paths.def)?;
    if grouper_db::def::plain_name(&def.design) != report.design {
        return Err(Error::in_file(
            paths.def,
            format!("design {} is not {}", def.design, report.design),
        ));
    }
    if def.dbu_per_micron != problem.dbu_per_um {
        return Err(Error::in_file(
            paths.def,
            format!(
                "{} dbu per um, the plan {}",
                def.dbu_per_micron, problem.dbu_per_um
            ),
        ));
    }
    let clock_pin = &problem.cells.flop.clock_pin;
    let mut clock_nets: HashMap<String, String> = HashMap::new();
    for net in &def.nets {
        for connection in &net.connections {
            if connection.pin == *clock_pin && connection.instance.starts_with(names::PREFIX) {
                clock_nets.insert(
                    grouper_db::def::plain_name(&connection.instance),
                    grouper_db::def::plain_name(&net.name),
                );
            }
        }
    }

    let mut buses = Vec::new();
    for bus in report
        .buses
        .iter()
        .filter(|b| b.status != plan::BusStatus::Refused)
    {
        let mut cells = Vec::new();
        for &name in added.get(bus.name.as_str()).into_iter().flatten() {
            let component = def.component(name).ok_or_else(|| {
                Error::in_file(
                    paths.def,
                    format!(
                        "{} of the change list is not placed in the routed chip",
                        name
                    ),
                )
            })?;
            let location = component
                .location
                .ok_or_else(|| Error::in_file(paths.def, format!("{} has no placement", name)))?;
            cells.push(RoutedCell {
                name: name.to_string(),
                master: component.master.clone(),
                location: plan::Point {
                    x: location.x,
                    y: location.y,
                },
                orient: component
                    .orient
                    .map(|o| o.name().to_string())
                    .unwrap_or_default(),
                clock_net: clock_nets.get(name).cloned(),
            });
        }
        buses.push(RoutedBus {
            name: bus.name.clone(),
            stages: bus.stages,
            layers: bus.layers.clone(),
            cells,
        });
    }

    // footprints of every placed cell but the fillers
    let mut occupied = Vec::new();
    for component in &def.components {
        let Some(location) = component.location else {
            continue;
        };
        let cell = inputs
            .library
            .macro_named(&component.master)
            .ok_or_else(|| {
                Error::at(
                    paths.def,
                    component.line,
                    format!(
                        "master {} of {} is in no LEF",
                        component.master, component.name
                    ),
                )
            })?;
        // fillers and decaps give way to an edit, as the refill after it puts them back
        if cell.class == "CORE SPACER" {
            continue;
        }
        let (mut width, mut height) = cell.size_dbu(problem.dbu_per_um);
        if matches!(
            component.orient.map(|o| o.name()),
            Some("E" | "W" | "FE" | "FW")
        ) {
            std::mem::swap(&mut width, &mut height);
        }
        occupied.push(plan::Rect {
            xl: location.x,
            yl: location.y,
            xh: location.x + width,
            yh: location.y + height,
        });
    }

    let slack = read_slack(&inputs.settings, paths.signed_off)?;
    let result = round::plan_round(&round::RoundInput {
        problem: &problem,
        buses,
        occupied,
        slack,
        round: paths.round,
    })
    .map_err(|e| Error::in_file(paths.report, format!("eco: {}", e)))?;

    let mut changes = vec![header];
    for edit in &result.edits {
        changes.push(match edit {
            Edit::Resize {
                inst, bus, master, ..
            } => Change::Resize {
                inst: inst.clone(),
                master: master.clone(),
                bus: bus.clone(),
            },
            Edit::Move {
                inst,
                bus,
                to,
                orient,
                ..
            } => Change::Move {
                inst: inst.clone(),
                x: to.x,
                y: to.y,
                orient: orient.clone(),
                bus: bus.clone(),
            },
        });
    }
    let inputs_json = json!({
        "report": paths.report.display().to_string(),
        "changes": paths.changes.display().to_string(),
        "def": paths.def.display().to_string(),
        "arrivals": paths.arrivals.display().to_string(),
        "signed_off": paths.signed_off.iter().map(|p| p.display().to_string()).collect::<Vec<_>>(),
    });
    let value = json!({
        "version": 1,
        "design": report.design,
        "round": result.round,
        "last": result.last,
        "bus_table_sha256": report.bus_table_sha256,
        "settings": report.settings,
        "inputs": inputs_json,
        "summary": summary(&result),
        "edited_endpoints": result.edited_endpoints,
        "buses": result.buses,
    });
    let files = vec![
        ("eco_changes.jsonl".to_string(), to_json_lines(&changes)),
        (
            "eco_report.json".to_string(),
            serde_json::to_string_pretty(&value).expect("round report serializes") + "\n",
        ),
        ("eco_report.txt".to_string(), report_text(&result)),
    ];
    write_all(paths.out, &files)
}

fn summary(result: &round::Round) -> serde_json::Value {
    let count = |outcome: BusOutcome| result.buses.iter().filter(|b| b.outcome == outcome).count();
    json!({
        "buses": result.buses.len(),
        "passing": count(BusOutcome::Passing),
        "edited": count(BusOutcome::Edited),
        "unimproved": count(BusOutcome::Unimproved),
        "no_cells": count(BusOutcome::NoCells),
        "untimed": count(BusOutcome::Untimed),
        "resized": result.buses.iter().map(|b| b.resized).sum::<u32>(),
        "moved": result.buses.iter().map(|b| b.moved).sum::<u32>(),
        "added_area_um2": result.added_area_um2,
        "edited_endpoints": result.edited_endpoints.len(),
    })
}

fn report_text(result: &round::Round) -> String {
    let figure = |value: Option<f64>| value.map_or("-".to_string(), |v| format!("{:.1}", v));
    let mut text = String::new();
    let _ = writeln!(
        text,
        "round {} of {}{}",
        result.round,
        round::MAX_ROUNDS,
        if result.last {
            ", ends with hold repair"
        } else {
            ""
        }
    );
    let _ = writeln!(
        text,
        "{:<16} {:<10} {:>6} {:>12} {:>12} {:>7} {:>5} {:>8}  reason",
        "bus", "outcome", "stages", "signed_off", "predicted", "resized", "moved", "area_um2"
    );
    for bus in &result.buses {
        let outcome = serde_json::to_value(bus.outcome)
            .ok()
            .and_then(|v| v.as_str().map(str::to_string))
            .unwrap_or_default();
        let _ = writeln!(
            text,
            "{:<16} {:<10} {:>6} {:>12} {:>12} {:>7} {:>5} {:>8.3}  {}",
            bus.name,
            outcome,
            bus.stages,
            figure(bus.signed_off_setup_ps),
            figure(bus.predicted_setup_ps),
            bus.resized,
            bus.moved,
            bus.added_area_um2,
            bus.reason.as_deref().unwrap_or("")
        );
    }
    let _ = writeln!(
        text,
        "{} edits, {} edited endpoints, {:.3} um2 added",
        result.edits.len(),
        result.edited_endpoints.len(),
        result.added_area_um2
    );
    text
}

// ==========================================================================
// Keep rule
// ==========================================================================

#[derive(Deserialize)]
struct RoundReport {
    settings: String,
    round: u32,
    edited_endpoints: Vec<String>,
}

fn judge(round_report: &Path, before: &[PathBuf], after: &[PathBuf], out: &Path) -> Result<()> {
    let report: RoundReport = read_json(round_report)?;
    let settings = Settings::read_file(Path::new(&report.settings))?;
    let edited: BTreeSet<String> = report.edited_endpoints.into_iter().collect();
    let verdict = round::judge(
        &read_slack(&settings, before)?,
        &read_slack(&settings, after)?,
        &edited,
    )
    .map_err(|e| Error::in_file(round_report, format!("eco judge: {}", e)))?;
    let mut value = serde_json::to_value(&verdict).expect("verdict serializes");
    value["round"] = json!(report.round);
    let text = serde_json::to_string_pretty(&value).expect("verdict serializes") + "\n";
    std::fs::write(out, text).map_err(|e| Error::in_file(out, format!("cannot write: {}", e)))?;
    println!(
        "round {}: {}{}",
        report.round,
        if verdict.keep { "keep" } else { "reject" },
        verdict
            .reasons
            .first()
            .map(|r| format!(", {}", r))
            .unwrap_or_default()
    );
    Ok(())
}
