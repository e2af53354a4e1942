// ==========================================================================
// correlate.rs
// Predicted against signed-off slack per bus
// ==========================================================================

use crate::outputs::write_all;
use grouper_db::bus_table::BusTable;
use grouper_db::error::{read_text, Error, Result};
use grouper_db::exchange::{self, read_signed_off_file};
use grouper_db::settings::{CornerRole, Settings};
use grouper_plan as plan;
use grouper_plan::correlate::{correlate, Check, Correlation, Predicted, SignedOff};
use grouper_plan::names::{parse, Added};
use serde::Deserialize;
use serde_json::json;
use std::collections::{BTreeMap, BTreeSet};
use std::fmt::Write as _;
use std::path::{Path, PathBuf};

#[derive(Deserialize)]
struct ReportBus {
    name: String,
    stages: u32,
    segments: Vec<plan::SegmentReport>,
}

#[derive(Deserialize)]
struct Report {
    bus_table_sha256: String,
    settings: String,
    buses: Vec<ReportBus>,
}

// Receiver endpoint names of every bus bit, as a timer prints them
fn receiver_endpoints(table: &BusTable) -> BTreeMap<String, String> {
    let mut endpoints = BTreeMap::new();
    for bus in &table.buses {
        for bit in 0..bus.width {
            let pin = format!("{}[{}]", bus.to.port, bus.to.bit_index(bit));
            let mut names = vec![pin.clone()];
            if bus.width == 1 && bus.to.range.is_none() {
                names.push(bus.to.port.clone());
            }
            for name in names {
                let full = match &bus.to.instance {
                    Some(instance) => format!("{}/{}", instance, name),
                    None => name,
                };
                endpoints.insert(full, bus.name.clone());
            }
        }
    }
    endpoints
}

pub fn run(report_path: &Path, signed_off_path: &Path, out: &Path) -> Result<()> {
    let rows = read_signed_off_file(signed_off_path)?;
    let text = read_text(report_path)?;
    let report: Report = serde_json::from_str(&text)
        .map_err(|e| Error::at(report_path, e.line().max(1), e.to_string()))?;

    // the bus table and corner roles come through the run's settings
    let settings_path = PathBuf::from(&report.settings);
    let settings = Settings::read_file(&settings_path)?;
    let table = BusTable::read_file(&settings.inputs.bus_table)?;
    if table.sha256 != report.bus_table_sha256 {
        return Err(Error::in_file(
            report_path,
            format!(
                "bus table {} has changed since the plan (SHA-256 {})",
                table.file, table.sha256
            ),
        ));
    }
    let corner_of = |name: &str| -> Option<plan::Corner> {
        settings
            .corners
            .iter()
            .find(|c| {
                c.name == name
                    || (name == "slow" && c.role == CornerRole::Slow)
                    || (name == "fast" && c.role == CornerRole::Fast)
            })
            .map(|c| {
                if c.role == CornerRole::Slow {
                    plan::Corner::Slow
                } else {
                    plan::Corner::Fast
                }
            })
    };

    // predictions from the report's segments
    let mut predicted = Vec::new();
    let mut stages: BTreeMap<&str, u32> = BTreeMap::new();
    for bus in &report.buses {
        stages.insert(&bus.name, bus.stages);
        for segment in &bus.segments {
            for slack in &segment.slack {
                for (check, value) in [(Check::Setup, slack.setup_ps), (Check::Hold, slack.hold_ps)]
                {
                    predicted.push(Predicted {
                        bus: bus.name.clone(),
                        segment: segment.index,
                        mode: slack.mode.clone(),
                        corner: slack.corner,
                        check,
                        slack_ps: value,
                        at_partition: segment.at_partition,
                    });
                }
            }
        }
    }

    let file = signed_off_path.display().to_string();
    let corner_of_row = |row: &exchange::SignedOffSlack| {
        corner_of(&row.corner).ok_or_else(|| {
            Error::at(
                &file,
                row.line,
                format!(
                    "corner {} is not a corner of {}",
                    row.corner,
                    settings_path.display()
                ),
            )
        })
    };
    let (signed_off, unmapped) = map_endpoints(&rows, &table, &stages, corner_of_row)?;

    let correlation = correlate(&predicted, &signed_off, &[]);
    let mut not_on_a_bus = unmapped;
    not_on_a_bus.sort();
    not_on_a_bus.dedup();
    let files = vec![
        (
            "correlation.json".to_string(),
            correlation_json(&correlation, &not_on_a_bus, report_path, signed_off_path),
        ),
        (
            "correlation.txt".to_string(),
            correlation_text(&correlation, not_on_a_bus.len()),
        ),
    ];
    write_all(out, &files)
}

// Endpoints to buses: a stage flop by its name, a receiver by the table.
// A chip-pin receiver sits behind its I/O register, the bus's fixed last
// stage, so that bus ends at the register's data pin. The register-to-pin
// path is timed by the port budget, which no plan predicts, so it is left
// on no bus.
fn map_endpoints(
    rows: &[exchange::SignedOffSlack],
    table: &BusTable,
    stages: &BTreeMap<&str, u32>,
    corner_of: impl Fn(&exchange::SignedOffSlack) -> Result<plan::Corner>,
) -> Result<(Vec<SignedOff>, Vec<String>)> {
    let receivers = receiver_endpoints(table);
    let bus_names: Vec<&str> = table.buses.iter().map(|b| b.name.as_str()).collect();
    let instance_of = |pin: &str| {
        pin.rsplit_once('/')
            .map(|(instance, _)| instance.to_string())
    };
    let partitions: BTreeSet<&str> = table
        .buses
        .iter()
        .flat_map(|b| [b.from.instance.as_deref(), b.to.instance.as_deref()])
        .flatten()
        .collect();
    let to_chip_pin: BTreeSet<&str> = table
        .buses
        .iter()
        .filter(|b| b.to.instance.is_none())
        .map(|b| b.name.as_str())
        .collect();

    // I/O registers, as the startpoints of chip-pin receivers
    let mut io_registers: BTreeMap<String, String> = BTreeMap::new();
    for row in rows {
        let Some(bus) = receivers.get(&row.endpoint) else {
            continue;
        };
        if !to_chip_pin.contains(bus.as_str()) {
            continue;
        }
        let Some(register) = instance_of(&row.startpoint) else {
            continue;
        };
        let staged = parse(&register, bus_names.iter().copied()).is_some();
        if !staged && !partitions.contains(register.as_str()) {
            io_registers.insert(register, bus.clone());
        }
    }

    let last_segment = |bus: &str| stages.get(bus).copied();
    let mut signed_off = Vec::new();
    let mut unmapped = Vec::new();
    for row in rows {
        let corner = corner_of(row)?;
        let check = match row.check {
            exchange::Check::Setup => Check::Setup,
            exchange::Check::Hold => Check::Hold,
        };
        let instance = instance_of(&row.endpoint).unwrap_or_else(|| row.endpoint.clone());
        let behind_register = instance_of(&row.startpoint)
            .map(|start| io_registers.contains_key(&start))
            .unwrap_or(false);
        let mapped = match parse(&instance, bus_names.iter().copied()) {
            Some(added) => match added.object {
                Added::Stage { stage } => Some((added.bus, Some(stage.saturating_sub(1)))),
                _ => Some((added.bus, None)),
            },
            None => match io_registers.get(&instance) {
                Some(bus) => Some((bus.clone(), last_segment(bus))),
                None if behind_register => None,
                None => receivers
                    .get(&row.endpoint)
                    .map(|bus| (bus.clone(), last_segment(bus))),
            },
        };
        match mapped {
            Some((bus, segment)) => signed_off.push(SignedOff {
                bus,
                segment,
                mode: row.mode.clone(),
                corner,
                check,
                endpoint: row.endpoint.clone(),
                slack_ps: row.slack_ps,
            }),
            None => unmapped.push(row.endpoint.clone()),
        }
    }
    Ok((signed_off, unmapped))
}

fn correlation_json(
    correlation: &Correlation,
    not_on_a_bus: &[String],
    report: &Path,
    signed_off: &Path,
) -> String {
    let value = json!({
        "version": 1,
        "report": report.display().to_string(),
        "signed_off": signed_off.display().to_string(),
        "guard_band_ps": correlation.guard_band_ps,
        "samples": correlation.samples,
        "buses": correlation.buses,
        "unmatched": correlation.unmatched,
        "not_on_a_bus": not_on_a_bus,
    });
    serde_json::to_string_pretty(&value).expect("correlation serializes") + "\n"
}

fn correlation_text(correlation: &Correlation, not_on_a_bus: usize) -> String {
    let mut text = String::new();
    let _ = writeln!(
        text,
        "{:<16} {:<10} {:<5} {:<6} {:>12} {:>13} {:>9} {:>9} {:<8} cause",
        "bus",
        "mode",
        "corner",
        "check",
        "predicted_ps",
        "signed_off_ps",
        "error_ps",
        "offset_ps",
        "failing"
    );
    for bus in &correlation.buses {
        let corner = if bus.corner == plan::Corner::Slow {
            "slow"
        } else {
            "fast"
        };
        let check = if bus.check == Check::Setup {
            "setup"
        } else {
            "hold"
        };
        let cause = bus
            .cause
            .map(|c| {
                serde_json::to_value(c)
                    .unwrap()
                    .as_str()
                    .unwrap_or("")
                    .to_string()
            })
            .unwrap_or_default();
        let _ = writeln!(
            text,
            "{:<16} {:<10} {:<5} {:<6} {:>12.1} {:>13.1} {:>9.1} {:>9.1} {:<8} {}",
            bus.bus,
            bus.mode,
            corner,
            check,
            bus.predicted_ps,
            bus.signed_off_ps,
            bus.error_ps,
            bus.offset_ps,
            if bus.failing { "yes" } else { "no" },
            cause
        );
    }
    let _ = writeln!(
        text,
        "guard band {:.1} ps over {} setup samples; {} endpoints without a prediction, {} on no bus",
        correlation.guard_band_ps,
        correlation.samples,
        correlation.unmatched.len(),
        not_on_a_bus
    );
    text
}

// ==========================================================================
// Tests
// ==========================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use grouper_db::bus_table::{Bus, Endpoint};

    fn bus(
        name: &str,
        from: Option<&str>,
        from_port: &str,
        to: Option<&str>,
        to_port: &str,
    ) -> Bus {
        let end = |instance: Option<&str>, port: &str| Endpoint {
            instance: instance.map(str::to_string),
            port: port.to_string(),
            range: Some((1, 0)),
        };
        Bus {
            name: name.to_string(),
            class: name.to_string(),
            from: end(from, from_port),
            to: end(to, to_port),
            width: 2,
            clock: BTreeMap::new(),
            max_stages: 3,
            credit: None,
            round_trip_max: None,
            line: 1,
        }
    }

    fn row(endpoint: &str, startpoint: &str, slack_ps: f64) -> exchange::SignedOffSlack {
        exchange::SignedOffSlack {
            mode: "func".to_string(),
            corner: "slow".to_string(),
            check: exchange::Check::Setup,
            endpoint: endpoint.to_string(),
            startpoint: startpoint.to_string(),
            slack_ps,
            line: 2,
        }
    }

    // A chip-pin bus ends at its I/O register, a partition bus at the pin
    #[test]
    fn chip_pin_bus_ends_at_its_io_register() {
        let table = BusTable {
            file: "buses.toml".to_string(),
            name: "swc".to_string(),
            version: "1".to_string(),
            loop_latency: 12,
            sha256: String::new(),
            buses: vec![
                bus("tx0", Some("u_sched"), "tx_o", None, "tx0_o"),
                bus("wr0", Some("u_parser_0"), "wr_o", Some("u_bank_0"), "wr_i"),
            ],
        };
        let stages = BTreeMap::from([("tx0", 1), ("wr0", 0)]);
        let rows = vec![
            row("tx0_o[0]", "u_io_tx0_o_0/Q", 250.0),
            row("tx0_o[1]", "u_io_tx0_o_1/Q", 240.0),
            row("u_io_tx0_o_0/D", "gbp_tx0_s1_0/QN", 12.0),
            row("u_io_tx0_o_1/D", "gbp_tx0_s1_1/QN", 15.0),
            row("gbp_tx0_s1_0/D", "u_sched/tx_o[0]", 30.0),
            row("u_bank_0/wr_i[1]", "u_parser_0/wr_o[1]", 44.0),
        ];
        let (mapped, unmapped) =
            map_endpoints(&rows, &table, &stages, |_| Ok(plan::Corner::Slow)).unwrap();

        let segment_of = |endpoint: &str| {
            mapped
                .iter()
                .find(|s| s.endpoint == endpoint)
                .map(|s| (s.bus.as_str(), s.segment))
        };
        assert_eq!(segment_of("u_io_tx0_o_0/D"), Some(("tx0", Some(1))));
        assert_eq!(segment_of("u_io_tx0_o_1/D"), Some(("tx0", Some(1))));
        assert_eq!(segment_of("gbp_tx0_s1_0/D"), Some(("tx0", Some(0))));
        assert_eq!(segment_of("u_bank_0/wr_i[1]"), Some(("wr0", Some(0))));
        assert_eq!(
            unmapped,
            vec!["tx0_o[0]".to_string(), "tx0_o[1]".to_string()]
        );
    }

    // Without an I/O register the chip pin itself is the receiver
    #[test]
    fn chip_pin_without_register_is_the_receiver() {
        let table = BusTable {
            file: "buses.toml".to_string(),
            name: "mini".to_string(),
            version: "1".to_string(),
            loop_latency: 12,
            sha256: String::new(),
            buses: vec![bus("tx0", Some("u_sched"), "tx_o", None, "tx0_o")],
        };
        let stages = BTreeMap::from([("tx0", 1)]);
        let rows = vec![row("tx0_o[0]", "gbp_tx0_s1_0/QN", -3.0)];
        let (mapped, unmapped) =
            map_endpoints(&rows, &table, &stages, |_| Ok(plan::Corner::Slow)).unwrap();
        assert_eq!(mapped.len(), 1);
        assert_eq!(mapped[0].segment, Some(1));
        assert!(unmapped.is_empty());
    }
}
