// ==========================================================================
// mod.rs
// Synthetic floorplans, cells and buses for tests
// ==========================================================================

#![allow(dead_code)]

use grouper_plan::interconnect::LN_9;
use grouper_plan::*;

pub const DBU_PER_UM: i64 = 1000;
pub const SITE_WIDTH: i64 = 54;
pub const ROW_HEIGHT: i64 = 270;

pub fn um(value: f64) -> i64 {
    (value * DBU_PER_UM as f64).round() as i64
}

pub fn point(x: f64, y: f64) -> Point {
    Point { x: um(x), y: um(y) }
}

pub fn rect(xl: f64, yl: f64, xh: f64, yh: f64) -> Rect {
    Rect {
        xl: um(xl),
        yl: um(yl),
        xh: um(xh),
        yh: um(yh),
    }
}

// ==========================================================================
// Cells
// ==========================================================================

const TRANSITIONS: [f64; 7] = [5.0, 10.0, 20.0, 40.0, 80.0, 160.0, 320.0];
const LOADS: [f64; 7] = [0.5, 1.0, 2.0, 4.0, 8.0, 16.0, 32.0];

/// `a + b * index_1 + c * index_2` on the usual NLDM grid.
pub fn plane(a: f64, b: f64, c: f64, index_1: &[f64], index_2: &[f64]) -> Table2 {
    Table2 {
        index_1: index_1.to_vec(),
        index_2: index_2.to_vec(),
        values: index_1
            .iter()
            .map(|&x| index_2.iter().map(|&y| a + b * x + c * y).collect())
            .collect(),
    }
}

/// Linear driver: delay = intrinsic + slope x input + R x load, transition
/// = its own intrinsic + a share of the input + ln(9) R x load. Fall is a
/// little faster than rise.
pub fn arc(intrinsic: f64, slope: f64, resistance: f64, scale: f64) -> ArcTables {
    let delay = |k: f64| {
        plane(
            k * scale * intrinsic,
            slope,
            k * scale * resistance,
            &TRANSITIONS,
            &LOADS,
        )
    };
    let transition = |k: f64| {
        plane(
            k * scale * 0.6 * intrinsic,
            0.1,
            k * scale * LN_9 * resistance,
            &TRANSITIONS,
            &LOADS,
        )
    };
    ArcTables {
        cell_rise: delay(1.0),
        cell_fall: delay(0.9),
        rise_transition: transition(1.0),
        fall_transition: transition(0.9),
    }
}

pub fn constraint(value: f64, slope: f64) -> ConstraintTables {
    let table = plane(value, slope, 0.02, &TRANSITIONS, &[5.0, 20.0, 80.0]);
    ConstraintTables {
        rise: table.clone(),
        fall: table,
    }
}

fn repeater(
    name: &str,
    inverting: bool,
    cap: f64,
    intrinsic: f64,
    resistance: f64,
    sites: i64,
) -> RepeaterModel {
    let timing = |scale: f64| RepeaterTiming {
        input_cap_ff: cap,
        arc: arc(intrinsic, 0.15, resistance, scale),
        max_capacitance_ff: Some(120.0),
        input_max_transition_ps: Some(320.0),
        output_max_transition_ps: Some(320.0),
    };
    RepeaterModel {
        name: name.into(),
        input_pin: "A".into(),
        output_pin: "Y".into(),
        inverting,
        width: sites * SITE_WIDTH,
        height: ROW_HEIGHT,
        area_um2: (sites * SITE_WIDTH) as f64 * ROW_HEIGHT as f64 / 1e6,
        timing: PerCorner {
            slow: timing(1.0),
            fast: timing(0.6),
        },
        pins: Vec::new(),
    }
}

/// Slow non-inverting buffer for hold, as the platform's HB cells are.
pub fn hold_buffer() -> RepeaterModel {
    repeater("HB1xp67_ASAP7_75t_R", false, 0.6, 30.0, 2.5, 4)
}

/// Flop clock-to-output arc, also used for partition outputs.
pub fn flop_arc(scale: f64) -> ArcTables {
    arc(48.0, 0.1, 1.1, scale)
}

pub fn capture_pin(scale: f64) -> CapturePin {
    CapturePin {
        cap_ff: 0.6,
        setup: constraint(20.0 * scale, 0.05),
        hold: constraint(4.0 * scale, 0.02),
    }
}

pub fn library() -> CellLibrary {
    let flop_timing = |scale: f64| FlopTiming {
        data_cap_ff: 0.6,
        clock_cap_ff: 0.5,
        clock_to_output: flop_arc(scale),
        setup: constraint(20.0 * scale, 0.05),
        hold: constraint(4.0 * scale, 0.02),
        max_capacitance_ff: Some(60.0),
        data_max_transition_ps: Some(320.0),
        output_max_transition_ps: Some(320.0),
    };
    CellLibrary {
        site_width: SITE_WIDTH,
        site_height: ROW_HEIGHT,
        flop: FlopModel {
            name: "DFFHQNx1_ASAP7_75t_R".into(),
            data_pin: "D".into(),
            clock_pin: "CLK".into(),
            output_pin: "QN".into(),
            output_inverting: true,
            width: 20 * SITE_WIDTH,
            height: ROW_HEIGHT,
            area_um2: 0.2916,
            timing: PerCorner {
                slow: flop_timing(1.0),
                fast: flop_timing(0.6),
            },
            pins: Vec::new(),
        },
        repeaters: vec![
            repeater("INVx4_ASAP7_75t_R", true, 2.0, 10.0, 0.9, 5),
            repeater("INVx8_ASAP7_75t_R", true, 3.0, 11.0, 0.5, 9),
            repeater("BUFx4_ASAP7_75t_R", false, 1.0, 22.0, 0.9, 7),
            repeater("BUFx8_ASAP7_75t_R", false, 1.2, 24.0, 0.5, 11),
        ],
        port_buffers: vec![repeater("BUFx4f_ASAP7_75t_R", false, 1.0, 22.0, 0.9, 7)],
        io_registers: vec![FlopModel {
            name: "DFFHQx4_ASAP7_75t_R".into(),
            data_pin: "D".into(),
            clock_pin: "CLK".into(),
            output_pin: "Q".into(),
            output_inverting: false,
            width: 25 * SITE_WIDTH,
            height: ROW_HEIGHT,
            area_um2: 0.3645,
            timing: PerCorner {
                slow: flop_timing(1.0),
                fast: flop_timing(0.6),
            },
            pins: Vec::new(),
        }],
        hold: Vec::new(),
        max_transition_ps: PerCorner {
            slow: 320.0,
            fast: 320.0,
        },
        clock_transition_ps: PerCorner {
            slow: 20.0,
            fast: 15.0,
        },
        input_transition_ps: PerCorner {
            slow: 20.0,
            fast: 15.0,
        },
    }
}

// ==========================================================================
// Technology
// ==========================================================================

/// Layer RC of the platform's set_layer_rc lines (kohm/um, fF/um), M1
/// given M2's capacitance.
pub fn layers() -> Vec<RoutingLayer> {
    let layer = |name: &str, direction, pitch, r, c| RoutingLayer {
        name: String::from(name),
        direction,
        pitch,
        resistance_kohm_per_um: r,
        capacitance_ff_per_um: c,
    };
    use Direction::{Horizontal, Vertical};
    vec![
        layer("M1", Vertical, 36, 0.0704, 0.1845),
        layer("M2", Horizontal, 36, 0.0462, 0.1845),
        layer("M3", Vertical, 36, 0.0363, 0.1540),
        layer("M4", Horizontal, 48, 0.0203, 0.1894),
        layer("M5", Vertical, 48, 0.0193, 0.1716),
        layer("M6", Horizontal, 64, 0.0119, 0.1761),
        layer("M7", Vertical, 64, 0.0125, 0.1470),
    ]
}

pub fn vias() -> Vec<ViaLayer> {
    let names = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"];
    let resistance = [0.0172, 0.0172, 0.0172, 0.0118, 0.0118, 0.0082];
    (0..6)
        .map(|i| ViaLayer {
            name: format!("V{}", i + 1),
            below: names[i].into(),
            above: names[i + 1].into(),
            resistance_kohm: resistance[i],
        })
        .collect()
}

pub fn settings() -> Settings {
    Settings {
        setup_guard_ps: 40.0,
        hold_margin_ps: 5.0,
        derate: 0.05,
        skew_ps: 20.0,
        tile_um: 10.0,
        channel_layers: ["M4", "M5", "M6", "M7"]
            .iter()
            .map(|s| s.to_string())
            .collect(),
        over_block_layers: vec!["M6".into(), "M7".into()],
        track_share: 0.6,
        congestion_weight: 5.0,
        iterations: 4,
        plan_short_ends: false,
    }
}

pub fn mode(name: &str, period_ps: f64) -> Mode {
    Mode {
        name: name.into(),
        clocks: vec![ModeClock {
            name: "core_clk".into(),
            period_ps,
            uncertainty_setup_ps: 25.0,
            uncertainty_hold_ps: 10.0,
        }],
        io_delays: Vec::new(),
        derate: None,
    }
}

// ==========================================================================
// Floorplan
// ==========================================================================

#[derive(Clone, Debug)]
pub struct Floorplan {
    pub die: Rect,
    pub partitions: Vec<Partition>,
    pub blockages: Vec<Blockage>,
    /// Island rectangles in die coordinates, by partition instance.
    pub islands: Vec<(String, Rect)>,
    pub occupied: Vec<Rect>,
}

impl Floorplan {
    pub fn new(width_um: f64, height_um: f64) -> Floorplan {
        Floorplan {
            die: rect(0.0, 0.0, width_um, height_um),
            partitions: Vec::new(),
            blockages: Vec::new(),
            islands: Vec::new(),
            occupied: Vec::new(),
        }
    }

    /// A hardened block whose own routing fills M1 to M5.
    pub fn partition(&mut self, name: &str, outline: Rect, orient: Orient) -> &mut Floorplan {
        self.partitions.push(Partition {
            name: name.into(),
            master: "block".into(),
            orient,
            outline,
        });
        for layer in ["M1", "M2", "M3", "M4", "M5"] {
            self.blockages.push(Blockage {
                layer: layer.into(),
                rect: outline,
            });
        }
        self
    }

    /// SRAM area that blocks M1 to M7.
    pub fn sram(&mut self, area: Rect) -> &mut Floorplan {
        for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7"] {
            self.blockages.push(Blockage {
                layer: layer.into(),
                rect: area,
            });
        }
        self
    }

    pub fn island(&mut self, instance: &str, area: Rect) -> &mut Floorplan {
        self.islands.push((instance.into(), area));
        self
    }

    /// Rows over the whole die, cut where they cross a partition and put
    /// back inside islands.
    pub fn rows(&self) -> Vec<RowSegment> {
        let mut rows = Vec::new();
        let mut y = self.die.yl;
        let mut index = 0;
        while y + ROW_HEIGHT <= self.die.yh {
            let orient = if index % 2 == 0 {
                Orient::N
            } else {
                Orient::FS
            };
            let mut cuts: Vec<(i64, i64)> = self
                .partitions
                .iter()
                .map(|p| p.outline)
                .filter(|o| o.yl < y + ROW_HEIGHT && o.yh > y)
                .map(|o| (o.xl, o.xh))
                .collect();
            cuts.sort_unstable();
            let mut x = self.die.xl;
            for (xl, xh) in cuts.iter().copied().chain([(self.die.xh, self.die.xh)]) {
                if xl > x {
                    push_row(&mut rows, x, xl, y, orient, None);
                }
                x = x.max(xh);
            }
            for (instance, area) in &self.islands {
                if area.yl <= y && area.yh >= y + ROW_HEIGHT {
                    push_row(
                        &mut rows,
                        area.xl,
                        area.xh,
                        y,
                        orient,
                        Some(instance.clone()),
                    );
                }
            }
            y += ROW_HEIGHT;
            index += 1;
        }
        rows
    }
}

fn push_row(
    rows: &mut Vec<RowSegment>,
    xl: i64,
    xh: i64,
    y: i64,
    orient: Orient,
    island_of: Option<String>,
) {
    let first = (xl + SITE_WIDTH - 1) / SITE_WIDTH * SITE_WIDTH;
    let count = (xh - first) / SITE_WIDTH;
    if count > 0 {
        rows.push(RowSegment {
            origin: Point { x: first, y },
            site_width: SITE_WIDTH,
            site_height: ROW_HEIGHT,
            count: count as u32,
            orient,
            island_of,
        });
    }
}

// ==========================================================================
// Buses
// ==========================================================================

#[derive(Clone, Debug)]
pub struct BusSpec {
    pub name: String,
    pub width: u32,
    pub from: String,
    pub to: String,
    /// First bit's pin, and the step from one bit's pin to the next, um.
    pub from_pin: (f64, f64),
    pub from_step: (f64, f64),
    pub to_pin: (f64, f64),
    pub to_step: (f64, f64),
    pub max_stages: u32,
    pub credit: Option<String>,
    pub round_trip_max: Option<u32>,
    /// The driver or receiver is a chip port's buffer, not a partition.
    pub from_port: bool,
    pub to_port: bool,
    /// A chip port end passes an I/O register on this clock net.
    pub register_clock: Option<String>,
}

impl BusSpec {
    pub fn new(
        name: &str,
        width: u32,
        from: &str,
        from_pin: (f64, f64),
        to: &str,
        to_pin: (f64, f64),
    ) -> BusSpec {
        BusSpec {
            name: name.into(),
            width,
            from: from.into(),
            to: to.into(),
            from_pin,
            from_step: (0.0, 0.5),
            to_pin,
            to_step: (0.0, 0.5),
            max_stages: 3,
            credit: None,
            round_trip_max: None,
            from_port: false,
            to_port: false,
            register_clock: None,
        }
    }

    /// The chip port end passes an I/O register clocked from `net`.
    pub fn io_register(mut self, net: &str) -> BusSpec {
        self.register_clock = Some(net.into());
        self
    }

    pub fn port_driver(mut self) -> BusSpec {
        self.from_port = true;
        self
    }

    pub fn port_receiver(mut self) -> BusSpec {
        self.to_port = true;
        self
    }

    pub fn port_name(&self, bit: u32) -> String {
        format!("{}_pad[{}]", self.name, bit)
    }

    pub fn steps(mut self, from_step: (f64, f64), to_step: (f64, f64)) -> BusSpec {
        self.from_step = from_step;
        self.to_step = to_step;
        self
    }

    pub fn max_stages(mut self, max_stages: u32) -> BusSpec {
        self.max_stages = max_stages;
        self
    }

    pub fn credit(mut self, partner: &str, round_trip_max: Option<u32>) -> BusSpec {
        self.credit = Some(partner.into());
        self.round_trip_max = round_trip_max;
        self
    }

    pub fn build(&self) -> Bus {
        let bits = (0..self.width)
            .map(|i| {
                let k = i as f64;
                let location = |pin: (f64, f64), step: (f64, f64)| {
                    point(pin.0 + k * step.0, pin.1 + k * step.1)
                };
                let register = |at: Point| (format!("u_ioreg_{}_{}", self.name, i), at);
                let driver = if let (true, Some(net)) = (self.from_port, &self.register_clock) {
                    let at = location(self.from_pin, self.from_step);
                    let (instance, origin) = register(at);
                    DriverPin {
                        instance,
                        pin: "Q".into(),
                        location: at,
                        layer: "M1".into(),
                        max_transition_ps: PerCorner::default(),
                        model: DriverModel::Register {
                            port: self.port_name(i),
                            cell: "DFFHQx4_ASAP7_75t_R".into(),
                            clock_net: net.clone(),
                            origin,
                        },
                    }
                } else if self.from_port {
                    DriverPin {
                        instance: format!("u_pbuf_{}_{}", self.name, i),
                        pin: "Y".into(),
                        location: point(
                            self.from_pin.0 + k * self.from_step.0,
                            self.from_pin.1 + k * self.from_step.1,
                        ),
                        layer: "M1".into(),
                        max_transition_ps: PerCorner::default(),
                        model: DriverModel::PortBuffer {
                            port: self.port_name(i),
                            cell: "BUFx4f_ASAP7_75t_R".into(),
                        },
                    }
                } else {
                    DriverPin {
                        instance: self.from.clone(),
                        pin: format!("{}_o[{}]", self.name, i),
                        location: point(
                            self.from_pin.0 + k * self.from_step.0,
                            self.from_pin.1 + k * self.from_step.1,
                        ),
                        layer: "M4".into(),
                        max_transition_ps: PerCorner::default(),
                        model: DriverModel::Partition {
                            timing: PerCorner {
                                slow: DriveModel::Tables { arc: flop_arc(1.0) },
                                fast: DriveModel::Tables { arc: flop_arc(0.6) },
                            },
                        },
                    }
                };
                let receiver = if let (true, Some(net)) = (self.to_port, &self.register_clock) {
                    let at = location(self.to_pin, self.to_step);
                    let (instance, origin) = register(at);
                    ReceiverPin {
                        instance,
                        pin: "D".into(),
                        location: at,
                        layer: "M1".into(),
                        max_transition_ps: PerCorner::default(),
                        model: ReceiverModel::Register {
                            port: self.port_name(i),
                            cell: "DFFHQx4_ASAP7_75t_R".into(),
                            clock_net: net.clone(),
                            origin,
                        },
                    }
                } else if self.to_port {
                    ReceiverPin {
                        instance: format!("u_pbuf_{}_{}", self.name, i),
                        pin: "A".into(),
                        location: point(
                            self.to_pin.0 + k * self.to_step.0,
                            self.to_pin.1 + k * self.to_step.1,
                        ),
                        layer: "M1".into(),
                        max_transition_ps: PerCorner::default(),
                        model: ReceiverModel::PortBuffer {
                            port: self.port_name(i),
                            cell: "BUFx4f_ASAP7_75t_R".into(),
                        },
                    }
                } else {
                    ReceiverPin {
                        instance: self.to.clone(),
                        pin: format!("{}_i[{}]", self.name, i),
                        location: point(
                            self.to_pin.0 + k * self.to_step.0,
                            self.to_pin.1 + k * self.to_step.1,
                        ),
                        layer: "M4".into(),
                        max_transition_ps: PerCorner::default(),
                        model: ReceiverModel::Partition {
                            timing: PerCorner {
                                slow: capture_pin(1.0),
                                fast: capture_pin(0.6),
                            },
                        },
                    }
                };
                BusBit {
                    index: i,
                    net: format!("{}[{}]", self.name, i),
                    driver,
                    receiver,
                }
            })
            .collect();
        Bus {
            name: self.name.clone(),
            class: "test".into(),
            width: self.width,
            clocks: vec![
                BusClock {
                    mode: "func".into(),
                    net: "core_clk".into(),
                    clock: "core_clk".into(),
                },
                BusClock {
                    mode: "coresync".into(),
                    net: "core_clk".into(),
                    clock: "core_clk".into(),
                },
            ],
            max_stages: self.max_stages,
            credit: self.credit.clone(),
            round_trip_max: self.round_trip_max,
            fixed_stages: u32::from(
                self.register_clock.is_some() && (self.from_port || self.to_port),
            ),
            bits,
        }
    }
}

pub fn problem(floorplan: &Floorplan, buses: &[BusSpec], period_ps: f64) -> Problem {
    let mut modes = vec![mode("func", period_ps), mode("coresync", period_ps)];
    for mode in &mut modes {
        for spec in buses {
            for i in 0..spec.width {
                let delay = |direction| IoDelay {
                    port: spec.port_name(i),
                    direction,
                    clock: "core_clk".into(),
                    max_ps: 0.25 * period_ps,
                    min_ps: 0.05 * period_ps,
                    load_ff: 4.0,
                    drive_ps: PerCorner::default(),
                };
                if spec.from_port {
                    mode.io_delays.push(delay(PortDirection::Input));
                }
                if spec.to_port {
                    mode.io_delays.push(delay(PortDirection::Output));
                }
            }
        }
    }
    Problem {
        design: "synthetic".into(),
        dbu_per_um: DBU_PER_UM,
        die: floorplan.die,
        corner_names: PerCorner {
            slow: "ss".into(),
            fast: "ff".into(),
        },
        partitions: floorplan.partitions.clone(),
        rows: floorplan.rows(),
        occupied: floorplan.occupied.clone(),
        layers: layers(),
        vias: vias(),
        blockages: floorplan.blockages.clone(),
        cells: library(),
        modes,
        clock_arrivals: Vec::new(),
        buses: buses.iter().map(BusSpec::build).collect(),
        settings: settings(),
    }
}

// ==========================================================================
// Clock arrivals
// ==========================================================================

/// Arrival entries of core_clk in both modes from one entry per corner,
/// which `entry` fills in beside the clock, mode and corner.
pub fn core_clock_arrivals(problem: &mut Problem, entry: impl Fn(Corner) -> ClockArrival) {
    for mode in ["func", "coresync"] {
        for corner in [Corner::Slow, Corner::Fast] {
            problem.clock_arrivals.push(ClockArrival {
                clock: "core_clk".into(),
                mode: mode.into(),
                corner,
                ..entry(corner)
            });
        }
    }
}

/// An entry with the tree divided at `trunk_ps`, partition pins and taps.
pub fn clock_entry(
    aim_ps: f64,
    trunk_ps: f64,
    instances: &[(&str, f64)],
    taps: &[(&str, Point, f64)],
) -> ClockArrival {
    ClockArrival {
        clock: String::new(),
        mode: String::new(),
        corner: Corner::Slow,
        aim_ps,
        trunk_ps,
        instances: instances
            .iter()
            .map(|(name, ps)| (name.to_string(), *ps))
            .collect(),
        local_tree: vec![(1.0, 4.0), (16.0, 12.0), (64.0, 24.0)],
        taps: taps
            .iter()
            .map(|(name, location, arrival_ps)| Tap {
                name: name.to_string(),
                net: format!("{name}_net"),
                location: *location,
                arrival_ps: *arrival_ps,
                sinks: 0,
            })
            .collect(),
    }
}

/// A 400 x 240 um die with two blocks and a 60 um channel between them: a
/// short bus across the channel with its credit return, and a long bus from
/// the far edge of one block to the far edge of the other.
pub fn two_partitions() -> Problem {
    let mut floorplan = Floorplan::new(400.0, 240.0);
    floorplan
        .partition("u_west", rect(20.0, 30.0, 170.0, 210.0), Orient::N)
        .partition("u_east", rect(230.0, 30.0, 380.0, 210.0), Orient::FN);
    let buses = [
        BusSpec::new(
            "fwd",
            16,
            "u_west",
            (170.0, 100.0),
            "u_east",
            (230.0, 100.0),
        )
        .credit("fwd_cr", Some(4)),
        BusSpec::new(
            "fwd_cr",
            2,
            "u_east",
            (230.0, 130.0),
            "u_west",
            (170.0, 130.0),
        )
        .credit("fwd", None),
        BusSpec::new("span", 8, "u_west", (20.0, 120.0), "u_east", (380.0, 120.0)),
    ];
    problem(&floorplan, &buses, 400.0)
}

/// Switch-chip arrangement at full width: a scheduler in the middle, two
/// columns of banks beside it (the east pair mirrored), four parsers at the
/// west and east edges, and every bus class with its credit return, about
/// 2,100 bits in all.
pub fn chip(period_ps: f64) -> Problem {
    let mut floorplan = Floorplan::new(1400.0, 1200.0);
    floorplan.partition("u_sched", rect(560.0, 440.0, 840.0, 760.0), Orient::N);
    let banks = [
        ("u_bank0", rect(260.0, 180.0, 500.0, 480.0), Orient::N),
        ("u_bank1", rect(260.0, 720.0, 500.0, 1020.0), Orient::N),
        ("u_bank2", rect(900.0, 180.0, 1140.0, 480.0), Orient::FN),
        ("u_bank3", rect(900.0, 720.0, 1140.0, 1020.0), Orient::FN),
    ];
    for (name, outline, orient) in banks {
        floorplan.partition(name, outline, orient);
        // SRAMs fill the half away from the scheduler
        let sram = if orient == Orient::N {
            Rect {
                xh: (outline.xl + outline.xh) / 2,
                ..outline
            }
        } else {
            Rect {
                xl: (outline.xl + outline.xh) / 2,
                ..outline
            }
        };
        floorplan.sram(sram);
    }
    let parsers = [
        ("u_parser0", rect(20.0, 200.0, 200.0, 420.0)),
        ("u_parser1", rect(20.0, 780.0, 200.0, 1000.0)),
        ("u_parser2", rect(1200.0, 200.0, 1380.0, 420.0)),
        ("u_parser3", rect(1200.0, 780.0, 1380.0, 1000.0)),
    ];
    for (name, outline) in parsers {
        floorplan.partition(name, outline, Orient::N);
    }

    let mut buses = Vec::new();
    let mut pair = |spec: BusSpec, credit: BusSpec, round_trip: u32| {
        let forward = spec.credit(&credit.name, Some(round_trip));
        let back = credit.credit(&forward.name, None);
        buses.push(forward);
        buses.push(back);
    };
    for i in 0..4 {
        let west = i < 2;
        let (parser, p_outline) = parsers[i];
        let (bank, b_outline, _) = banks[i];
        let px = |o: Rect, east: bool| {
            if east {
                o.xh as f64 / 1000.0
            } else {
                o.xl as f64 / 1000.0
            }
        };
        let py = |o: Rect, share: f64| (o.yl as f64 + share * (o.yh - o.yl) as f64) / 1000.0;
        let toward_core = west;

        // parser to its bank and credits
        let parser_core_x = px(p_outline, toward_core);
        let bank_far_x = px(b_outline, !toward_core);
        let bank_core_x = px(b_outline, toward_core);
        let sched = rect(560.0, 440.0, 840.0, 760.0);
        let sched_x = px(sched, !toward_core);
        let step = (0.0, 0.4);
        pair(
            BusSpec::new(
                &format!("wr{i}"),
                140,
                parser,
                (parser_core_x, py(p_outline, 0.1)),
                bank,
                (bank_far_x, py(b_outline, 0.1)),
            )
            .steps(step, step),
            BusSpec::new(
                &format!("wr{i}_cr"),
                4,
                bank,
                (bank_far_x, py(b_outline, 0.8)),
                parser,
                (parser_core_x, py(p_outline, 0.8)),
            ),
            6,
        );
        pair(
            BusSpec::new(
                &format!("desc{i}"),
                40,
                parser,
                (parser_core_x, py(p_outline, 0.6)),
                "u_sched",
                (sched_x, py(sched, 0.05 + 0.2 * i as f64)),
            )
            .steps(step, step),
            BusSpec::new(
                &format!("desc{i}_cr"),
                2,
                "u_sched",
                (sched_x, py(sched, 0.12 + 0.2 * i as f64)),
                parser,
                (parser_core_x, py(p_outline, 0.9)),
            ),
            6,
        );
        pair(
            BusSpec::new(
                &format!("enq{i}"),
                20,
                bank,
                (bank_core_x, py(b_outline, 0.2)),
                "u_sched",
                (sched_x, py(sched, 0.15 + 0.2 * i as f64)),
            )
            .steps(step, step),
            BusSpec::new(
                &format!("enq{i}_cr"),
                2,
                "u_sched",
                (sched_x, py(sched, 0.17 + 0.2 * i as f64)),
                bank,
                (bank_core_x, py(b_outline, 0.3)),
            ),
            6,
        );
        pair(
            BusSpec::new(
                &format!("rdreq{i}"),
                24,
                "u_sched",
                (sched_x, py(sched, 0.02 + 0.24 * i as f64)),
                bank,
                (bank_core_x, py(b_outline, 0.4)),
            )
            .steps(step, step),
            BusSpec::new(
                &format!("rdreq{i}_cr"),
                2,
                bank,
                (bank_core_x, py(b_outline, 0.45)),
                "u_sched",
                (sched_x, py(sched, 0.06 + 0.24 * i as f64)),
            ),
            6,
        );
        pair(
            BusSpec::new(
                &format!("rddata{i}"),
                136,
                bank,
                (bank_core_x, py(b_outline, 0.5)),
                "u_sched",
                (sched_x, py(sched, 0.01 + 0.24 * i as f64)),
            )
            .steps((0.0, 0.2), (0.0, 0.1)),
            BusSpec::new(
                &format!("rddata{i}_cr"),
                4,
                "u_sched",
                (sched_x, py(sched, 0.2 + 0.2 * i as f64)),
                bank,
                (bank_core_x, py(b_outline, 0.9)),
            ),
            6,
        );
        // scheduler to the north and south edges
        let north = i % 2 == 1;
        let edge_y = if north { 1195.0 } else { 5.0 };
        let sched_y = if north { 760.0 } else { 440.0 };
        let x0 = 580.0 + 65.0 * i as f64;
        pair(
            BusSpec::new(
                &format!("tx{i}"),
                72,
                "u_sched",
                (x0, sched_y),
                "",
                (x0, edge_y),
            )
            .steps((0.5, 0.0), (0.5, 0.0))
            .port_receiver(),
            BusSpec::new(
                &format!("tx{i}_cr"),
                2,
                "",
                (x0 + 40.0, edge_y),
                "u_sched",
                (x0 + 40.0, sched_y),
            )
            .steps((0.5, 0.0), (0.5, 0.0))
            .port_driver(),
            6,
        );
        // edge pins into the parser
        let edge_x = if west { 5.0 } else { 1395.0 };
        let parser_edge_x = px(p_outline, !toward_core);
        pair(
            BusSpec::new(
                &format!("rx{i}"),
                72,
                "",
                (edge_x, py(p_outline, 0.1)),
                parser,
                (parser_edge_x, py(p_outline, 0.1)),
            )
            .steps(step, step)
            .port_driver(),
            BusSpec::new(
                &format!("rx{i}_cr"),
                2,
                parser,
                (parser_edge_x, py(p_outline, 0.9)),
                "",
                (edge_x, py(p_outline, 0.9)),
            )
            .port_receiver(),
            6,
        );
    }
    problem(&floorplan, &buses, period_ps)
}

// ==========================================================================
// Plan checks
// ==========================================================================

fn cell_width(problem: &Problem, master: &str) -> Option<i64> {
    let library = &problem.cells;
    if library.flop.name == master {
        return Some(library.flop.width);
    }
    library
        .repeaters
        .iter()
        .chain(&library.hold)
        .find(|r| r.name == master)
        .map(|r| r.width)
}

fn inverting(problem: &Problem, master: &str) -> bool {
    let library = &problem.cells;
    if library.flop.name == master {
        return library.flop.output_inverting;
    }
    library
        .repeaters
        .iter()
        .chain(&library.hold)
        .any(|r| r.name == master && r.inverting)
}

fn overlaps(a: &Rect, b: &Rect) -> bool {
    a.xl < b.xh && b.xl < a.xh && a.yl < b.yh && b.yl < a.yh
}

/// Left-hand normal of the route leg nearest a point.
fn normal_near(route: &Route, at: Point) -> (i64, i64) {
    let mut best = (i64::MAX, (0, 1));
    for leg in route.points.windows(2) {
        let (a, b) = (leg[0], leg[1]);
        let (dx, dy) = (b.x - a.x, b.y - a.y);
        if dx == 0 && dy == 0 {
            continue;
        }
        let (xl, xh) = (a.x.min(b.x), a.x.max(b.x));
        let (yl, yh) = (a.y.min(b.y), a.y.max(b.y));
        let distance = (at.x.clamp(xl, xh) - at.x).abs() + (at.y.clamp(yl, yh) - at.y).abs();
        let normal = if dx.abs() >= dy.abs() {
            (0, dx.signum())
        } else {
            (-dy.signum(), 0)
        };
        if distance < best.0 {
            best = (distance, normal);
        }
    }
    best.1
}

/// Every structural rule a plan must keep. Returns the first broken one.
pub fn verify(problem: &Problem, plan: &Plan) -> Result<(), String> {
    let mut placed: Vec<(Rect, String)> = Vec::new();
    let mut running = 0.0;
    for (entry, bus) in plan.buses.iter().zip(&problem.buses) {
        if entry.name != bus.name {
            return Err(format!("bus {} out of table order", entry.name));
        }
        running += entry.added_area_um2;
        if (entry.running_area_um2 - running).abs() > 1e-6 {
            return Err(format!(
                "{}: running area {} against {}",
                bus.name, entry.running_area_um2, running
            ));
        }
        if entry.status != BusStatus::Planned
            && (!entry.cells.is_empty() || !entry.connections.is_empty())
        {
            return Err(format!("{}: {:?} bus adds cells", bus.name, entry.status));
        }
        if entry.status == BusStatus::Refused && entry.reason.is_none() {
            return Err(format!("{}: refused without a reason", bus.name));
        }
        if entry.stages > bus.max_stages {
            return Err(format!(
                "{}: {} stages over the maximum {}",
                bus.name, entry.stages, bus.max_stages
            ));
        }
        if let (Some(limit), Some(trip)) = (bus.round_trip_max, entry.round_trip) {
            if entry.status == BusStatus::Planned && trip > limit {
                return Err(format!("{}: round trip {} over {}", bus.name, trip, limit));
            }
        }
        for net in &entry.nets {
            if net.layers != entry.layers {
                return Err(format!(
                    "{}: net {} has layers {:?}",
                    bus.name, net.name, net.layers
                ));
            }
        }

        // placement
        for cell in &entry.cells {
            if !cell.name.starts_with(&format!("gbp_{}_", bus.name)) {
                return Err(format!("{}: cell name {}", bus.name, cell.name));
            }
            let width = cell_width(problem, &cell.master)
                .ok_or(format!("unknown master {}", cell.master))?;
            let row = problem
                .rows
                .iter()
                .find(|row| {
                    row.origin.y == cell.location.y
                        && cell.location.x >= row.origin.x
                        && cell.location.x + width
                            <= row.origin.x + row.count as i64 * row.site_width
                })
                .ok_or(format!("{}: {} is on no row", bus.name, cell.name))?;
            if (cell.location.x - row.origin.x) % row.site_width != 0 {
                return Err(format!("{}: {} is off the site grid", bus.name, cell.name));
            }
            if cell.orient != row.orient {
                return Err(format!(
                    "{}: {} has orientation {:?} in a {:?} row",
                    bus.name, cell.name, cell.orient, row.orient
                ));
            }
            let footprint = Rect {
                xl: cell.location.x,
                yl: cell.location.y,
                xh: cell.location.x + width,
                yh: cell.location.y + row.site_height,
            };
            if row.island_of.is_none()
                && problem
                    .partitions
                    .iter()
                    .any(|p| overlaps(&p.outline, &footprint))
            {
                return Err(format!("{}: {} sits on a partition", bus.name, cell.name));
            }
            if problem.occupied.iter().any(|o| overlaps(o, &footprint)) {
                return Err(format!(
                    "{}: {} overlaps an existing cell",
                    bus.name, cell.name
                ));
            }
            if let Some((_, other)) = placed.iter().find(|(r, _)| overlaps(r, &footprint)) {
                return Err(format!("{}: {} overlaps {}", bus.name, cell.name, other));
            }
            placed.push((footprint, cell.name.clone()));
        }
        if entry.status != BusStatus::Planned {
            continue;
        }

        // connectivity, stage count and polarity per bit
        let mut driver_of: std::collections::BTreeMap<&str, &str> =
            std::collections::BTreeMap::new();
        let mut load_of: std::collections::BTreeMap<&str, Vec<(&str, &str)>> =
            std::collections::BTreeMap::new();
        for change in &entry.connections {
            if change.action != PinAction::Connect {
                continue;
            }
            let cell = entry.cells.iter().find(|c| c.name == change.instance);
            let is_output = cell.is_some_and(|c| {
                let output = if c.role == CellRole::Stage {
                    &problem.cells.flop.output_pin
                } else {
                    "Y"
                };
                change.pin == *output
            });
            if is_output {
                if driver_of.insert(&change.net, &change.instance).is_some() {
                    return Err(format!("{}: net {} has two drivers", bus.name, change.net));
                }
            } else if change.pin != problem.cells.flop.clock_pin {
                load_of
                    .entry(&change.net)
                    .or_default()
                    .push((&change.instance, &change.pin));
            }
        }
        for bit in &bus.bits {
            let disconnected = entry.connections.iter().any(|c| {
                c.action == PinAction::Disconnect
                    && c.instance == bit.receiver.instance
                    && c.pin == bit.receiver.pin
                    && c.net == bit.net
            });
            if !disconnected {
                return Err(format!(
                    "{}: bit {} receiver is not taken off its net",
                    bus.name, bit.index
                ));
            }
            let mut net = bit.net.as_str();
            let mut flops = 0;
            let mut inversions = 0;
            let mut steps = 0;
            loop {
                let loads = load_of
                    .get(net)
                    .ok_or(format!("{}: net {} has no load", bus.name, net))?;
                if loads.len() != 1 {
                    return Err(format!(
                        "{}: net {} has {} loads",
                        bus.name,
                        net,
                        loads.len()
                    ));
                }
                let (instance, pin) = loads[0];
                if instance == bit.receiver.instance && pin == bit.receiver.pin {
                    break;
                }
                let cell = entry
                    .cells
                    .iter()
                    .find(|c| c.name == instance)
                    .ok_or(format!("{}: {} is not added", bus.name, instance))?;
                if cell.bit != bit.index {
                    return Err(format!(
                        "{}: {} of bit {} on bit {}",
                        bus.name, cell.name, cell.bit, bit.index
                    ));
                }
                if cell.role == CellRole::Stage {
                    if inversions % 2 != 0 {
                        return Err(format!(
                            "{}: bit {} segment before {} is inverted",
                            bus.name, bit.index, cell.name
                        ));
                    }
                    flops += 1;
                    inversions = 0;
                }
                inversions += inverting(problem, &cell.master) as u32;
                net = entry
                    .connections
                    .iter()
                    .find(|c| {
                        c.action == PinAction::Connect
                            && c.instance == cell.name
                            && driver_of.get(c.net.as_str()) == Some(&cell.name.as_str())
                    })
                    .map(|c| c.net.as_str())
                    .ok_or(format!("{}: {} drives nothing", bus.name, cell.name))?;
                steps += 1;
                if steps > 1000 {
                    return Err(format!("{}: bit {} loops", bus.name, bit.index));
                }
            }
            if inversions % 2 != 0 {
                return Err(format!(
                    "{}: bit {} reaches its receiver inverted",
                    bus.name, bit.index
                ));
            }
            if flops != entry.stages {
                return Err(format!(
                    "{}: bit {} has {} flops, the bus {} stages",
                    bus.name, bit.index, flops, entry.stages
                ));
            }
        }

        // bits keep the receivers' order across the trunk in every block
        let last_leg = entry.route.points.windows(2).last().map(|w| (w[0], w[1]));
        let receiver_normal = match last_leg {
            Some((a, b)) if a != b => normal_near(
                &Route {
                    points: vec![a, b],
                    ..Route::default()
                },
                b,
            ),
            _ => (0, 1),
        };
        let mut order: Vec<&BusBit> = bus.bits.iter().collect();
        order.sort_by_key(|b| {
            (
                b.receiver.location.x * receiver_normal.0
                    + b.receiver.location.y * receiver_normal.1,
                b.index,
            )
        });
        let mut blocks: std::collections::BTreeMap<(u32, u32, String), Vec<&PlacedCell>> =
            std::collections::BTreeMap::new();
        for cell in &entry.cells {
            let tag = cell
                .name
                .rsplit_once('_')
                .map(|(head, _)| head.to_string())
                .unwrap_or_default();
            blocks
                .entry((cell.stage, cell.segment, tag))
                .or_default()
                .push(cell);
        }
        for ((_, _, tag), cells) in blocks {
            let centre = Point {
                x: cells.iter().map(|c| c.location.x).sum::<i64>() / cells.len() as i64,
                y: cells.iter().map(|c| c.location.y).sum::<i64>() / cells.len() as i64,
            };
            let normal = normal_near(&entry.route, centre);
            let mut previous = i64::MIN;
            for bit in &order {
                let cell = cells.iter().find(|c| c.bit == bit.index).ok_or(format!(
                    "{}: block {} misses bit {}",
                    bus.name, tag, bit.index
                ))?;
                let lateral = cell.location.x * normal.0 + cell.location.y * normal.1;
                if lateral < previous {
                    return Err(format!("{}: bits cross in block {}", bus.name, tag));
                }
                previous = lateral;
            }
        }
    }
    Ok(())
}
