// ==========================================================================
// check.rs
// Structural trace of every bus bit through stages and repeaters
// ==========================================================================

use crate::bus_table::{Bus, BusTable};
use crate::buses::endpoint_terminal;
use crate::cells::Catalog;
use crate::design::{Design, Terminal};
use crate::liberty::CellRole;
use std::collections::{BTreeMap, BTreeSet};
use std::fmt::Write as _;

#[derive(Debug, Clone, Copy, PartialEq, Eq)]
pub enum CellKind {
    Buffer,
    Inverter,
    Flop,
}

#[derive(Debug, Clone, PartialEq)]
pub struct BitTrace {
    pub index: u32,
    pub stages: u32,
    // Inversions per segment, the launching flop's own output included
    pub segment_inversions: Vec<u32>,
    pub cells: Vec<(String, CellKind)>,
    pub error: Option<String>,
}

#[derive(Debug, Clone, PartialEq)]
pub struct BusCheck {
    pub name: String,
    pub max_stages: u32,
    pub bits: Vec<BitTrace>,
    // Stage count when every bit agrees
    pub stages: Option<u32>,
    pub round_trip: Option<(u32, u32)>,
    pub reported_stages: Option<u32>,
    pub added_cells: usize,
    pub repair_buffers: usize,
    pub failures: Vec<String>,
}

impl BusCheck {
    pub fn passed(&self) -> bool {
        self.failures.is_empty()
    }
}

// Owner of a gbp_ name: the longest bus name that prefixes it
fn owner<'a>(name: &str, buses: &'a [Bus]) -> Option<&'a str> {
    let rest = name.strip_prefix("gbp_")?;
    buses
        .iter()
        .map(|b| b.name.as_str())
        .filter(|bus| rest.starts_with(&format!("{}_", bus)))
        .max_by_key(|bus| bus.len())
}

fn trace_bit(
    design: &Design,
    catalog: &Catalog,
    bus: &Bus,
    clock_nets: &BTreeSet<usize>,
    bit: u32,
) -> BitTrace {
    let mut trace = BitTrace {
        index: bit,
        stages: 0,
        segment_inversions: Vec::new(),
        cells: Vec::new(),
        error: None,
    };
    if let Err(message) = walk(design, catalog, bus, clock_nets, bit, &mut trace) {
        trace.error = Some(message);
    }
    trace
}

fn walk(
    design: &Design,
    catalog: &Catalog,
    bus: &Bus,
    clock_nets: &BTreeSet<usize>,
    bit: u32,
    trace: &mut BitTrace,
) -> Result<(), String> {
    let from = endpoint_terminal(design, &bus.from, bus.width, bit)?;
    let to = endpoint_terminal(design, &bus.to, bus.width, bit)?;
    let mut driver = from;
    let mut inversions = 0;

    for _ in 0..10_000 {
        let net = match driver {
            Terminal::Port(port) => design.ports[port].net,
            Terminal::Pin { instance, pin } => design.instances[instance].pins[pin]
                .net
                .ok_or_else(|| format!("{} is open", design.terminal_name(driver)))?,
        };
        let loads: Vec<Terminal> = design.nets[net]
            .terminals
            .iter()
            .copied()
            .filter(|&t| t != driver)
            .collect();
        let load = match loads.as_slice() {
            [] => return Err(format!("net {} has no load", design.nets[net].name)),
            [one] => *one,
            many => {
                let names: Vec<String> = many.iter().map(|&t| design.terminal_name(t)).collect();
                return Err(format!(
                    "net {} fans out to {}",
                    design.nets[net].name,
                    names.join(", ")
                ));
            }
        };
        if load == to {
            trace.segment_inversions.push(inversions);
            return Ok(());
        }
        let Terminal::Pin { instance, pin } = load else {
            return Err(format!(
                "net {} reaches {} instead of {}",
                design.nets[net].name,
                design.terminal_name(load),
                design.terminal_name(to)
            ));
        };
        let cell = &design.instances[instance];
        let pin_name = &cell.pins[pin].name;
        let role = catalog.role(&cell.master).ok_or_else(|| {
            format!(
                "passes {} ({}), which is not a buffer, inverter or flop",
                cell.name, cell.master
            )
        })?;
        let (input, output, kind) = match &role {
            CellRole::Buffer { input, output } => (input.clone(), output.clone(), CellKind::Buffer),
            CellRole::Inverter { input, output } => {
                (input.clone(), output.clone(), CellKind::Inverter)
            }
            CellRole::Flop { data, output, .. } => (data.clone(), output.clone(), CellKind::Flop),
        };
        if *pin_name != input {
            return Err(format!(
                "reaches {}/{} instead of its {} pin",
                cell.name, pin_name, input
            ));
        }
        match role {
            CellRole::Inverter { .. } => inversions += 1,
            CellRole::Flop {
                clock, inverting, ..
            } => {
                let clock_net = design
                    .pin_id(instance, &clock)
                    .and_then(|p| cell.pins[p].net);
                if !clock_net.is_some_and(|n| clock_nets.contains(&n)) {
                    return Err(format!(
                        "stage {} has its {} pin off the bus clock net",
                        cell.name, clock
                    ));
                }
                trace.stages += 1;
                trace.segment_inversions.push(inversions);
                inversions = u32::from(inverting);
            }
            CellRole::Buffer { .. } => {}
        }
        trace.cells.push((cell.name.clone(), kind));
        let output_pin = design
            .pin_id(instance, &output)
            .ok_or_else(|| format!("{}/{} is not connected", cell.name, output))?;
        driver = Terminal::Pin {
            instance,
            pin: output_pin,
        };
    }
    Err("trace does not end; the path loops".to_string())
}

// Nets of a clock tree
// After the tree is built a stage flop hangs on a leaf net, so the bus
// clock net stands for every net that it reaches through buffers and
// inverters.
fn clock_tree_nets(design: &Design, catalog: &Catalog, roots: &BTreeSet<usize>) -> BTreeSet<usize> {
    let mut found = roots.clone();
    let mut pending: Vec<usize> = roots.iter().copied().collect();
    while let Some(net) = pending.pop() {
        for terminal in &design.nets[net].terminals {
            let Terminal::Pin { instance, pin } = *terminal else {
                continue;
            };
            let cell = &design.instances[instance];
            let output = match catalog.role(&cell.master) {
                Some(CellRole::Buffer { input, output })
                | Some(CellRole::Inverter { input, output })
                    if cell.pins[pin].name == input =>
                {
                    output
                }
                _ => continue,
            };
            let next = design
                .pin_id(instance, &output)
                .and_then(|p| cell.pins[p].net);
            if let Some(next) = next {
                if found.insert(next) {
                    pending.push(next);
                }
            }
        }
    }
    found
}

// Trace every bus. 'reported' holds the stage count of each bus in a
// planning report, when one is given.
pub fn check_buses(
    table: &BusTable,
    design: &Design,
    catalog: &Catalog,
    reported: &BTreeMap<String, u32>,
) -> Vec<BusCheck> {
    let mut checks: Vec<BusCheck> = Vec::new();
    for bus in &table.buses {
        let roots: BTreeSet<usize> = bus
            .clock
            .values()
            .filter_map(|name| design.net_id(name))
            .collect();
        let clock_nets = clock_tree_nets(design, catalog, &roots);
        let bits: Vec<BitTrace> = (0..bus.width)
            .map(|bit| trace_bit(design, catalog, bus, &clock_nets, bit))
            .collect();
        let mut check = BusCheck {
            name: bus.name.clone(),
            max_stages: bus.max_stages,
            stages: None,
            round_trip: None,
            reported_stages: reported.get(&bus.name).copied(),
            added_cells: 0,
            repair_buffers: 0,
            failures: Vec::new(),
            bits,
        };

        for trace in &check.bits {
            if let Some(error) = &trace.error {
                check
                    .failures
                    .push(format!("bit {}: {}", trace.index, error));
                continue;
            }
            for (segment, count) in trace.segment_inversions.iter().enumerate() {
                if count % 2 == 1 {
                    check.failures.push(format!(
                        "bit {}: segment {} inverts the data",
                        trace.index, segment
                    ));
                }
            }

            // the cell beside a chip port is its port buffer
            let mut port_buffers = Vec::new();
            if bus.from.is_chip_port() {
                port_buffers.push(0);
            }
            if bus.to.is_chip_port() && !trace.cells.is_empty() {
                port_buffers.push(trace.cells.len() - 1);
            }
            for &position in &port_buffers {
                match trace.cells.get(position) {
                    Some((name, CellKind::Buffer)) if !name.starts_with("gbp_") => {}
                    _ => check.failures.push(format!(
                        "bit {}: no port buffer beside the chip port",
                        trace.index
                    )),
                }
            }
            for (position, (name, kind)) in trace.cells.iter().enumerate() {
                if port_buffers.contains(&position) {
                    continue;
                }
                if name.starts_with("gbp_") {
                    match owner(name, &table.buses) {
                        Some(found) if found == bus.name => check.added_cells += 1,
                        Some(found) => check.failures.push(format!(
                            "bit {}: {} is named for bus {}",
                            trace.index, name, found
                        )),
                        None => check
                            .failures
                            .push(format!("bit {}: {} is named for no bus", trace.index, name)),
                    }
                } else if *kind == CellKind::Buffer {
                    check.repair_buffers += 1;
                } else {
                    check.failures.push(format!(
                        "bit {}: {} is neither a gbp_ cell nor a repair buffer",
                        trace.index, name
                    ));
                }
            }
        }

        let mut groups: BTreeMap<u32, Vec<u32>> = BTreeMap::new();
        for trace in check.bits.iter().filter(|t| t.error.is_none()) {
            groups.entry(trace.stages).or_default().push(trace.index);
        }
        if check.bits.iter().all(|t| t.error.is_none()) && groups.len() == 1 {
            check.stages = groups.keys().next().copied();
        } else if groups.len() > 1 {
            // name the bits outside the largest group
            let (&common, _) = groups.iter().max_by_key(|(_, bits)| bits.len()).unwrap();
            for (count, bits) in groups.iter().filter(|(count, _)| **count != common) {
                let list: Vec<String> = bits.iter().map(u32::to_string).collect();
                check.failures.push(format!(
                    "bit {} has {} stages where the other bits have {}",
                    list.join(", "),
                    count,
                    common
                ));
            }
        }
        if let Some(stages) = check.stages {
            if stages > bus.max_stages {
                check.failures.push(format!(
                    "{} stages exceed max_stages {}",
                    stages, bus.max_stages
                ));
            }
            if let Some(reported) = check.reported_stages {
                if reported != stages {
                    check.failures.push(format!(
                        "{} stages found but the report says {}",
                        stages, reported
                    ));
                }
            }
        }
        checks.push(check);
    }

    // round trip of each credit pair, judged on the data bus
    for bus in &table.buses {
        let (Some(limit), Some(partner)) = (bus.round_trip_max, &bus.credit) else {
            continue;
        };
        let stages_of = |name: &str| {
            checks
                .iter()
                .find(|c| c.name == name)
                .and_then(|c| c.stages)
        };
        let (Some(forward), Some(back)) = (stages_of(&bus.name), stages_of(partner)) else {
            continue;
        };
        let check = checks.iter_mut().find(|c| c.name == bus.name).unwrap();
        check.round_trip = Some((forward + back, limit));
        if forward + back > limit {
            check.failures.push(format!(
                "round trip {} + {} with {} exceeds round_trip_max {}",
                forward, back, partner, limit
            ));
        }
    }
    checks
}

pub fn format_checks(checks: &[BusCheck]) -> String {
    let mut text = String::new();
    let _ = writeln!(
        text,
        "{:<16} {:>5} {:>6} {:>4} {:>6} {:>10} {:>6} {:>6}  {}",
        "bus", "bits", "stages", "max", "within", "round_trip", "added", "repair", "result"
    );
    for check in checks {
        let stages = check
            .stages
            .map(|s| s.to_string())
            .unwrap_or_else(|| "-".to_string());
        let within = match check.stages {
            Some(s) if s <= check.max_stages => "yes",
            Some(_) => "no",
            None => "-",
        };
        let round_trip = check
            .round_trip
            .map(|(n, m)| format!("{}/{}", n, m))
            .unwrap_or_else(|| "-".to_string());
        let _ = writeln!(
            text,
            "{:<16} {:>5} {:>6} {:>4} {:>6} {:>10} {:>6} {:>6}  {}",
            check.name,
            check.bits.len(),
            stages,
            check.max_stages,
            within,
            round_trip,
            check.added_cells,
            check.repair_buffers,
            if check.passed() { "pass" } else { "FAIL" }
        );
    }
    for check in checks {
        for failure in &check.failures {
            let _ = writeln!(text, "{}: {}", check.name, failure);
        }
    }
    text
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::cells::asap7_patterns;
    use crate::verilog::{Netlist, PortShapes};

    const TABLE: &str = r#"name = "t"
version = 1
loop_latency = 6

[[bus]]
name = "d0"
class = "wr"
from = "u_a/q[1:0]"
to = "u_b/d[1:0]"
width = 2
clock = { func = "clk" }
max_stages = 2
credit = "d0_cr"
round_trip_max = 3

[[bus]]
name = "d0_cr"
class = "wr_cr"
from = "u_b/cr"
to = "u_a/cr"
width = 1
clock = { func = "clk" }
max_stages = 1
credit = "d0"
"#;

    // Bit 0: two QN stages (even parity each, with an inverter after the
    // first). Bit 1: the same with a hold buffer.
    const PLANNED: &str = "module top (clk);
  input clk;
  wire [1:0] q;
  wire [1:0] d;
  wire a0, b0, c0, a1, b1, c1, h1, cr;
  src u_a (.q(q), .clk(clk), .cr(cr));
  dst u_b (.d(d), .clk(clk), .cr(cr));
  DFFHQNx1_ASAP7_75t_R gbp_d0_s1_b0 (.D(q[0]), .CLK(clk), .QN(a0));
  INVx2_ASAP7_75t_R gbp_d0_r1_b0 (.A(a0), .Y(b0));
  DFFHQNx1_ASAP7_75t_R gbp_d0_s2_b0 (.D(b0), .CLK(clk), .QN(c0));
  INVx2_ASAP7_75t_R gbp_d0_r2_b0 (.A(c0), .Y(d[0]));
  DFFHQNx1_ASAP7_75t_R gbp_d0_s1_b1 (.D(q[1]), .CLK(clk), .QN(a1));
  INVx2_ASAP7_75t_R gbp_d0_r1_b1 (.A(a1), .Y(b1));
  DFFHQNx1_ASAP7_75t_R gbp_d0_s2_b1 (.D(b1), .CLK(clk), .QN(c1));
  INVx2_ASAP7_75t_R gbp_d0_r2_b1 (.A(c1), .Y(h1));
  HB1xp67_ASAP7_75t_R hold12 (.A(h1), .Y(d[1]));
endmodule
";

    fn run(verilog: &str) -> Vec<BusCheck> {
        let table = BusTable::read_str("buses.toml", TABLE).unwrap();
        let netlist = Netlist::read_str("planned.v", verilog).unwrap();
        let mut shapes = PortShapes::default();
        shapes.insert("src", "q", Some((1, 0)));
        shapes.insert("dst", "d", Some((1, 0)));
        let design = Design::from_netlist(&netlist, "top", &shapes).unwrap();
        let mut catalog = Catalog::new();
        catalog.add_patterns(asap7_patterns());
        check_buses(&table, &design, &catalog, &BTreeMap::new())
    }

    #[test]
    fn counts_stages_and_accepts_hold_buffers() {
        let checks = run(PLANNED);
        assert!(checks[0].passed(), "{}", format_checks(&checks));
        assert_eq!(checks[0].stages, Some(2));
        assert_eq!(checks[0].added_cells, 8);
        assert_eq!(checks[0].repair_buffers, 1);
        assert_eq!(checks[0].round_trip, Some((2, 3)));
        assert_eq!(checks[1].stages, Some(0));
    }

    #[test]
    fn unequal_stages_and_odd_parity_fail() {
        let verilog = PLANNED.replace(
            "DFFHQNx1_ASAP7_75t_R gbp_d0_s2_b1 (.D(b1), .CLK(clk), .QN(c1));",
            "BUFx2_ASAP7_75t_R gbp_d0_x_b1 (.A(b1), .Y(c1));",
        );
        let checks = run(&verilog);
        let text = format_checks(&checks);
        assert!(!checks[0].passed());
        assert!(
            text.contains("bit 1 has 1 stages where the other bits have 2"),
            "{}",
            text
        );
        assert!(
            text.contains("bit 1: segment 1 inverts the data"),
            "{}",
            text
        );
    }

    #[test]
    fn a_foreign_cell_is_not_accounted_for() {
        let verilog = PLANNED.replace("gbp_d0_r2_b0", "extra_inv");
        let checks = run(&verilog);
        assert!(
            format_checks(&checks).contains("extra_inv is neither a gbp_ cell nor a repair buffer")
        );
        let verilog = PLANNED.replace("gbp_d0_r2_b0", "gbp_d0_cr_r2_b0");
        let checks = run(&verilog);
        assert!(format_checks(&checks).contains("is named for bus d0_cr"));
    }

    #[test]
    fn stage_flops_on_clock_tree_leaves_pass() {
        let verilog = PLANNED
            .replace("  wire a0,", "  wire leaf, other, a0,")
            .replace(
                "  src u_a",
                "  BUFx12_ASAP7_75t_R clkbuf_leaf_1 (.A(clk), .Y(leaf));\n  src u_a",
            )
            .replace(".D(q[0]), .CLK(clk)", ".D(q[0]), .CLK(leaf)");
        let checks = run(&verilog);
        assert!(checks[0].passed(), "{}", format_checks(&checks));

        let verilog = verilog.replace(".D(b1), .CLK(clk)", ".D(b1), .CLK(other)");
        let text = format_checks(&run(&verilog));
        assert!(
            text.contains("stage gbp_d0_s2_b1 has its CLK pin off the bus clock net"),
            "{}",
            text
        );
    }

    #[test]
    fn too_many_stages_fail_the_round_trip() {
        let table = TABLE.replace("round_trip_max = 3", "round_trip_max = 1");
        let table = BusTable::read_str("buses.toml", &table).unwrap();
        let netlist = Netlist::read_str("planned.v", PLANNED).unwrap();
        let mut shapes = PortShapes::default();
        shapes.insert("src", "q", Some((1, 0)));
        shapes.insert("dst", "d", Some((1, 0)));
        let design = Design::from_netlist(&netlist, "top", &shapes).unwrap();
        let mut catalog = Catalog::new();
        catalog.add_patterns(asap7_patterns());
        let checks = check_buses(&table, &design, &catalog, &BTreeMap::new());
        assert!(format_checks(&checks).contains("exceeds round_trip_max 1"));
    }
}
