// ==========================================================================
// stage.rs
// Stage and repeater dynamic programming along a trunk
// ==========================================================================

use std::cell::RefCell;
use std::collections::HashMap;
use std::hash::{BuildHasherDefault, Hasher};

use crate::interconnect::{drive_net, NetDrive};
use crate::problem::*;
use crate::timing::{
    ClockAt, ClockPoint, Drive, Edges, ModeContext, SegmentBase, Signal, StageDelay,
};
use crate::trunk::WireTable;

const SLOW: usize = 0;
const FAST: usize = 1;

/// Labels closer than these are treated as equal: arrival and transition,
/// ps, and area, um2.
const ARRIVAL_RESOLUTION: f64 = 1.0;
const TRANSITION_RESOLUTION: f64 = 3.0;
const AREA_RESOLUTION: f64 = 1e-3;

/// Labels kept per state. The area-arrival front of a long trunk grows with
/// every repeater combination, so it is thinned evenly in arrival, always
/// keeping the fastest and the smallest label.
const FRONT: usize = 6;

// ==========================================================================
// Inputs
// ==========================================================================

/// Cells the planner may add, with the corner figures it needs.
#[derive(Clone, Debug)]
pub struct CellSet<'a> {
    pub repeaters: Vec<&'a RepeaterModel>,
    pub flop: &'a FlopModel,
    /// Delay cells for hold, numbered after the flop: `cells.hold`, or the
    /// non-inverting repeaters where the settings give none.
    pub hold: Vec<&'a RepeaterModel>,
    pub site_width: i64,
    pub max_transition: [f64; 2],
    pub clock_transition: [f64; 2],
    pub input_transition: [f64; 2],
    /// Transition limit at each kind's input and output pin, slow and
    /// fast, with the design-wide limit folded in.
    input_limits: Vec<[f64; 2]>,
    output_limits: Vec<[f64; 2]>,
}

impl<'a> CellSet<'a> {
    pub fn from_library(library: &'a CellLibrary) -> CellSet<'a> {
        let design = [
            library.max_transition_ps.slow,
            library.max_transition_ps.fast,
        ];
        let limit = |pin: [Option<f64>; 2]| {
            [
                pin[0].map_or(design[0], |v| v.min(design[0])),
                pin[1].map_or(design[1], |v| v.min(design[1])),
            ]
        };
        let mut input_limits: Vec<[f64; 2]> = library
            .repeaters
            .iter()
            .map(|r| {
                limit([
                    r.timing.slow.input_max_transition_ps,
                    r.timing.fast.input_max_transition_ps,
                ])
            })
            .collect();
        let mut output_limits: Vec<[f64; 2]> = library
            .repeaters
            .iter()
            .map(|r| {
                limit([
                    r.timing.slow.output_max_transition_ps,
                    r.timing.fast.output_max_transition_ps,
                ])
            })
            .collect();
        let flop = &library.flop.timing;
        input_limits.push(limit([
            flop.slow.data_max_transition_ps,
            flop.fast.data_max_transition_ps,
        ]));
        output_limits.push(limit([
            flop.slow.output_max_transition_ps,
            flop.fast.output_max_transition_ps,
        ]));
        // Without cells of their own for hold, the plan delays with its
        // buffers
        let hold: Vec<&RepeaterModel> = if library.hold.is_empty() {
            library.repeaters.iter().filter(|r| !r.inverting).collect()
        } else {
            library.hold.iter().collect()
        };
        for cell in &hold {
            input_limits.push(limit([
                cell.timing.slow.input_max_transition_ps,
                cell.timing.fast.input_max_transition_ps,
            ]));
            output_limits.push(limit([
                cell.timing.slow.output_max_transition_ps,
                cell.timing.fast.output_max_transition_ps,
            ]));
        }
        CellSet {
            repeaters: library.repeaters.iter().collect(),
            flop: &library.flop,
            hold,
            site_width: library.site_width,
            max_transition: design,
            clock_transition: [
                library.clock_transition_ps.slow,
                library.clock_transition_ps.fast,
            ],
            input_transition: [
                library.input_transition_ps.slow,
                library.input_transition_ps.fast,
            ],
            input_limits,
            output_limits,
        }
    }

    pub fn input_limit(&self, kind: usize, corner: usize) -> f64 {
        self.input_limits[kind][corner]
    }

    pub fn output_limit(&self, kind: usize, corner: usize) -> f64 {
        self.output_limits[kind][corner]
    }

    /// Kinds the staging search chooses from: the repeaters, then the flop.
    pub fn kinds(&self) -> usize {
        self.repeaters.len() + 1
    }

    /// Every kind, hold cells included.
    pub fn all_kinds(&self) -> usize {
        self.kinds() + self.hold.len()
    }

    pub fn flop_kind(&self) -> usize {
        self.repeaters.len()
    }

    pub fn hold_kind(&self, index: usize) -> usize {
        self.kinds() + index
    }

    /// The repeater or hold cell of a kind other than the flop.
    pub fn buffer(&self, kind: usize) -> &'a RepeaterModel {
        if kind < self.repeaters.len() {
            self.repeaters[kind]
        } else {
            self.hold[kind - self.kinds()]
        }
    }

    pub fn kind_of(&self, element: Element) -> usize {
        match element {
            Element::Flop => self.flop_kind(),
            Element::Repeater(kind) => kind,
            Element::Hold(index) => self.hold_kind(index),
        }
    }

    /// Far-end loads of the wire table: every kind at the slow corner, then
    /// every kind at the fast corner.
    pub fn loads(&self) -> Vec<f64> {
        let mut loads = Vec::with_capacity(2 * self.all_kinds());
        for corner in [Corner::Slow, Corner::Fast] {
            loads.extend(
                self.repeaters
                    .iter()
                    .map(|r| r.timing.get(corner).input_cap_ff),
            );
            loads.push(self.flop.timing.get(corner).data_cap_ff);
            loads.extend(self.hold.iter().map(|r| r.timing.get(corner).input_cap_ff));
        }
        loads
    }

    pub fn load_index(&self, kind: usize, corner: usize) -> usize {
        corner * self.all_kinds() + kind
    }

    pub fn width(&self, kind: usize) -> i64 {
        if kind == self.flop_kind() {
            self.flop.width
        } else {
            self.buffer(kind).width
        }
    }

    pub fn sites(&self, kind: usize) -> u32 {
        ((self.width(kind) + self.site_width - 1) / self.site_width.max(1)) as u32
    }

    pub fn area(&self, kind: usize) -> f64 {
        if kind == self.flop_kind() {
            self.flop.area_um2
        } else {
            self.buffer(kind).area_um2
        }
    }

    pub fn inverting(&self, kind: usize) -> bool {
        if kind == self.flop_kind() {
            self.flop.output_inverting
        } else {
            self.buffer(kind).inverting
        }
    }

    fn max_capacitance(&self, kind: usize, corner: usize) -> Option<f64> {
        let corner = if corner == SLOW {
            Corner::Slow
        } else {
            Corner::Fast
        };
        if kind == self.flop_kind() {
            self.flop.timing.get(corner).max_capacitance_ff
        } else {
            self.buffer(kind).timing.get(corner).max_capacitance_ff
        }
    }
}

#[derive(Clone, Copy, Debug)]
pub enum Launch<'a> {
    Partition(&'a PerCorner<DriveModel>),
    PortBuffer(&'a RepeaterModel),
    Register(&'a FlopModel),
}

#[derive(Clone, Copy, Debug)]
pub enum Capture<'a> {
    Partition(&'a PerCorner<CapturePin>),
    PortBuffer(&'a RepeaterModel),
    Register(&'a FlopModel),
}

impl<'a> Capture<'a> {
    pub fn cap(&self, corner: Corner) -> f64 {
        match self {
            Capture::Partition(pin) => pin.get(corner).cap_ff,
            Capture::PortBuffer(cell) => cell.timing.get(corner).input_cap_ff,
            Capture::Register(flop) => flop.timing.get(corner).data_cap_ff,
        }
    }
}

/// Driver and receiver of a bus. Setup uses the slowest bit's models, hold
/// the fastest.
#[derive(Clone, Debug)]
pub struct Ends<'a> {
    pub setup_launch: Launch<'a>,
    pub hold_launch: Launch<'a>,
    pub setup_capture: Capture<'a>,
    pub hold_capture: Capture<'a>,
    pub launch_point: ClockPoint,
    pub capture_point: ClockPoint,
    pub modes: &'a [ModeContext],
    /// Transition limits at the driver and receiver pins, slow and fast.
    pub launch_limit: [f64; 2],
    pub capture_limit: [f64; 2],
}

impl<'a> Ends<'a> {
    /// Receiver loads of the wire table, slow then fast.
    pub fn receiver_loads(&self) -> Vec<f64> {
        vec![
            self.setup_capture.cap(Corner::Slow),
            self.hold_capture.cap(Corner::Fast),
        ]
    }
}

#[derive(Clone, Debug)]
pub struct Limits {
    pub stage_limit: u32,
    pub setup_guard: f64,
    pub hold_margin: f64,
    pub skew: f64,
    pub enforce_hold: bool,
    /// Added to every setup budget to measure a shortfall in ps.
    pub relax: f64,
    /// Added to the setup budget of the segment that the driver launches
    /// and of the one that the receiver captures, ps.
    pub end_relax: [f64; 2],
    /// Shortest wire between two repeaters and longest wire into a
    /// repeater, um.
    pub min_spacing_um: f64,
    pub max_spacing_um: f64,
}

/// Candidate positions along one trunk: index 0 is the driver, the last the
/// receiver, and the rest are slots with their free sites.
#[derive(Clone, Debug)]
pub struct Slots<'a> {
    pub positions: &'a [f64],
    /// Clock of a register at each position, `[position][mode][corner]`:
    /// the driver and receiver at the ends, a stage flop between.
    pub clocks: &'a [Vec<[ClockAt; 2]>],
    pub free_sites: &'a [u32],
    /// False where a flop block would straddle two taps' areas.
    pub flop_slots: &'a [bool],
    /// Extra near-end load of a stage flop's edge bit at each position, fF,
    /// taken at the slow corner, where the edge bit sets setup.
    pub flop_jog_ff: &'a [f64],
    pub wires: &'a WireTable,
    pub drives: &'a DriveCache,
}

// ==========================================================================
// Drive cache
// ==========================================================================

/// Input transition step of the cache grid, ps.
const TRANSITION_STEP: f64 = 8.0;

/// Grid key marking a launch, whose input transition is fixed.
const LAUNCH: u32 = u32::MAX;

/// Wire as (near cap, resistance, far cap, Elmore delay) in steps of
/// 1e-4 fF, 1e-6 kohm and 1e-4 ps, then (node, corner, late, output edge,
/// grid point). Equal wires along a straight trunk share their entries.
type DriveKey = (i64, i64, i64, i64, u16, u8, u8, u8, u32);

/// Multiplicative hash of the packed key; the keys are small integers and
/// never come from outside.
#[derive(Default)]
struct KeyHasher(u64);

impl Hasher for KeyHasher {
    fn finish(&self) -> u64 {
        self.0
    }

    fn write(&mut self, bytes: &[u8]) {
        for &byte in bytes {
            self.write_u64(byte as u64);
        }
    }

    fn write_u64(&mut self, value: u64) {
        self.0 = (self.0.rotate_left(5) ^ value).wrapping_mul(0x51_7c_c1_b7_27_22_0a_95);
    }

    fn write_u32(&mut self, value: u32) {
        self.write_u64(value as u64);
    }

    fn write_u16(&mut self, value: u16) {
        self.write_u64(value as u64);
    }

    fn write_u8(&mut self, value: u8) {
        self.write_u64(value as u64);
    }
}

/// Drives over the wires of one trunk, kept across every staging run on
/// it. A repeater's drive is taken at input transitions on a fixed grid and
/// interpolated between, so labels with nearby transitions share it.
#[derive(Debug, Default)]
pub struct DriveCache {
    entries: RefCell<HashMap<DriveKey, NetDrive, BuildHasherDefault<KeyHasher>>>,
}

impl DriveCache {
    pub fn new() -> DriveCache {
        DriveCache::default()
    }

    fn get(&self, key: DriveKey, compute: impl FnOnce() -> NetDrive) -> NetDrive {
        if let Some(found) = self.entries.borrow().get(&key) {
            return *found;
        }
        let value = compute();
        self.entries.borrow_mut().insert(key, value);
        value
    }
}

fn lerp(a: &NetDrive, b: &NetDrive, weight: f64) -> NetDrive {
    let mix = |x: f64, y: f64| x + (y - x) * weight;
    NetDrive {
        gate: mix(a.gate, b.gate),
        driver_slew: mix(a.driver_slew, b.driver_slew),
        wire: mix(a.wire, b.wire),
        load_slew: mix(a.load_slew, b.load_slew),
        effective_load: mix(a.effective_load, b.effective_load),
    }
}

// ==========================================================================
// Results
// ==========================================================================

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Element {
    Flop,
    Repeater(usize),
    /// Delay cell for hold, by its index in the hold list.
    Hold(usize),
}

#[derive(Clone, Debug, PartialEq)]
pub struct Solution {
    pub stages: u32,
    pub area_per_bit: f64,
    /// Added cells in signal order with their slot positions.
    pub elements: Vec<(usize, Element)>,
    /// Worst setup slack at the slow corner less the guard band, ps.
    pub setup_margin: f64,
}

/// Best solution for each stage count up to the limit.
#[derive(Clone, Debug, Default)]
pub struct Staging {
    pub by_stages: Vec<Option<Solution>>,
    /// Captures turned down for polarity, to name a cause.
    pub polarity_rejections: u64,
}

impl Staging {
    pub fn fewest(&self) -> Option<&Solution> {
        self.by_stages.iter().flatten().next()
    }
}

/// Per-segment timing of a solution.
#[derive(Clone, Debug, PartialEq)]
pub struct SegmentTiming {
    pub start: usize,
    pub end: usize,
    pub repeaters: Vec<usize>,
    /// Hold cells by index in the hold list.
    pub hold: Vec<usize>,
    /// (mode index, corner, setup slack, hold slack), before the guard band
    /// and hold margin.
    pub slack: Vec<(usize, Corner, f64, f64)>,
}

// ==========================================================================
// Dynamic programming
// ==========================================================================

#[derive(Clone, Copy, Debug)]
enum Node {
    Driver,
    Cell(usize),
}

#[derive(Clone, Copy, Debug)]
struct Label {
    position: u32,
    node: Node,
    parity: u8,
    from_driver: bool,
    /// Position of the driver or stage flop that launched this segment.
    launch: u32,
    stages: u32,
    area: f64,
    /// Slow late data arrival of each edge at this cell's input from the
    /// launching clock pin, not derated, and its transition.
    signal: Edges,
    /// Smallest setup margin over the segments closed so far.
    margin: f64,
    parent: u32,
}

struct Context<'s, 'a> {
    slots: &'s Slots<'s>,
    cells: &'s CellSet<'a>,
    ends: &'s Ends<'a>,
    limits: &'s Limits,
    width: u32,
    /// Kind with the smallest input capacitance. Once it cannot be reached
    /// within the transition limit, no farther slot can.
    lightest: usize,
    /// Latest slow arrival from which a capture can still meet setup, by
    /// launch (driver, stage flop).
    arrival_bound: [f64; 2],
    /// Loosest input transition limit of any kind or the receiver, slow.
    loosest_input: f64,
}

fn corner_of(index: usize) -> Corner {
    if index == SLOW {
        Corner::Slow
    } else {
        Corner::Fast
    }
}

/// References of the segment launched at position `launch` and captured
/// at position `capture`, in one mode and corner.
#[allow(clippy::too_many_arguments)]
pub fn segment_base(
    ends: &Ends,
    slots: &Slots,
    launch: usize,
    capture: usize,
    mode: usize,
    corner: usize,
    skew: f64,
) -> SegmentBase {
    let last = slots.positions.len() - 1;
    let launch_point = if launch == 0 {
        ends.launch_point
    } else {
        ClockPoint::Channel
    };
    let capture_point = if capture == last {
        ends.capture_point
    } else {
        ClockPoint::Channel
    };
    ends.modes[mode].base(
        (launch_point, slots.clocks[launch][mode][corner]),
        (capture_point, slots.clocks[capture][mode][corner]),
        corner,
        skew,
    )
}

/// Drive of a launch or a cell at one corner, from the edges at its input.
/// The driver uses its setup or hold model as `late` asks.
#[allow(clippy::too_many_arguments)]
pub(crate) fn drive_from(
    cells: &CellSet,
    ends: &Ends,
    slots: &Slots,
    node: Option<usize>,
    corner: usize,
    late: bool,
    input: &Edges,
    from: usize,
    to: usize,
    load: usize,
) -> StageDelay {
    let mut wire = *slots.wires.get(from, to, load);
    if node == Some(cells.flop_kind()) && corner == SLOW {
        wire.pi.near_cap += slots.flop_jog_ff[from];
        wire.total_cap += slots.flop_jog_ff[from];
    }
    let c = corner_of(corner);
    let (drive, inverting, launch) = match node {
        None => match if late {
            ends.setup_launch
        } else {
            ends.hold_launch
        } {
            Launch::Partition(model) => (
                Drive::from_model(model.get(c)),
                false,
                Some(cells.clock_transition[corner]),
            ),
            Launch::PortBuffer(cell) => (
                Drive::Arc(&cell.timing.get(c).arc),
                cell.inverting,
                Some(cells.input_transition[corner]),
            ),
            Launch::Register(flop) => (
                Drive::Arc(&flop.timing.get(c).clock_to_output),
                false,
                Some(cells.clock_transition[corner]),
            ),
        },
        Some(kind) if kind == cells.flop_kind() => (
            Drive::Arc(&cells.flop.timing.get(c).clock_to_output),
            false,
            Some(cells.clock_transition[corner]),
        ),
        Some(kind) => (
            Drive::Arc(&cells.buffer(kind).timing.get(c).arc),
            cells.buffer(kind).inverting,
            None,
        ),
    };
    let node_code = node.map_or(0, |kind| kind as u16 + 1);
    let step = |value: f64, scale: f64| (value * scale + 0.5) as i64;
    let wire_key = (
        step(wire.pi.near_cap, 1e4),
        step(wire.pi.resistance, 1e6),
        step(wire.pi.far_cap, 1e4),
        step(wire.m1, 1e4),
    );
    let key = |rise: bool, point: u32| -> DriveKey {
        (
            wire_key.0,
            wire_key.1,
            wire_key.2,
            wire_key.3,
            node_code,
            corner as u8,
            u8::from(late && node.is_none()),
            u8::from(rise),
            point,
        )
    };
    let net_at = |rise: bool, transition: f64| {
        let curve = drive.curve(rise, transition);
        drive_net(&wire.pi, wire.m1, |cap| curve.at(cap))
    };

    let mut stage = StageDelay::default();
    for rise in [true, false] {
        let (arrival, net) = match launch {
            Some(transition) => (
                0.0,
                slots
                    .drives
                    .get(key(rise, LAUNCH), || net_at(rise, transition)),
            ),
            None => {
                let from_edge = input.get(rise != inverting);
                let grid = (from_edge.transition.max(0.0) / TRANSITION_STEP).min(1e6);
                let point = grid.floor();
                let low_transition = point * TRANSITION_STEP;
                let low = slots
                    .drives
                    .get(key(rise, point as u32), || net_at(rise, low_transition));
                let high = slots.drives.get(key(rise, point as u32 + 1), || {
                    net_at(rise, low_transition + TRANSITION_STEP)
                });
                (from_edge.arrival, lerp(&low, &high, grid - point))
            }
        };
        let signal = Signal {
            arrival: arrival + net.gate + net.wire,
            transition: net.load_slew,
        };
        if rise {
            stage.far.rise = signal;
        } else {
            stage.far.fall = signal;
        }
        stage.driver_transition = stage.driver_transition.max(net.driver_slew);
        stage.effective_load = stage.effective_load.max(net.effective_load);
    }
    stage
}

/// Check of one data edge at a capture, as (constraint, extra data delay).
/// A port buffer adds its own delay to the data instead of a constraint.
#[allow(clippy::too_many_arguments)]
pub(crate) fn requirement(
    cells: &CellSet,
    ends: &Ends,
    at_receiver: bool,
    corner: usize,
    setup: bool,
    rise: bool,
    data: Signal,
    mode: &ModeContext,
) -> (f64, f64) {
    let c = corner_of(corner);
    let clock = cells.clock_transition[corner];
    let check = |tables: &ConstraintTables| {
        let table = if rise { &tables.rise } else { &tables.fall };
        table.lookup(data.transition, clock)
    };
    if !at_receiver {
        let flop = cells.flop.timing.get(c);
        return (check(if setup { &flop.setup } else { &flop.hold }), 0.0);
    }
    let capture = if setup {
        ends.setup_capture
    } else {
        ends.hold_capture
    };
    match capture {
        Capture::Partition(pin) => {
            let pin = pin.get(c);
            (check(if setup { &pin.setup } else { &pin.hold }), 0.0)
        }
        Capture::PortBuffer(cell) => {
            let output = rise != cell.inverting;
            let drive = Drive::Arc(&cell.timing.get(c).arc);
            (0.0, drive.edge(output, data.transition, mode.output_load).0)
        }
        Capture::Register(flop) => {
            let timing = flop.timing.get(c);
            (check(if setup { &timing.setup } else { &timing.hold }), 0.0)
        }
    }
}

/// Setup slack of both edges at a capture, worst edge, before the guard
/// band: `base` less the derated data and the requirement.
#[allow(clippy::too_many_arguments)]
pub(crate) fn setup_slack(
    cells: &CellSet,
    ends: &Ends,
    at_receiver: bool,
    corner: usize,
    base: &SegmentBase,
    mode: &ModeContext,
    data: &Edges,
) -> f64 {
    [true, false]
        .into_iter()
        .map(|rise| {
            let signal = data.get(rise);
            let (constraint, extra) =
                requirement(cells, ends, at_receiver, corner, true, rise, signal, mode);
            base.setup_base - mode.late * (signal.arrival + extra) - constraint
        })
        .fold(f64::INFINITY, f64::min)
}

/// Hold slack of both edges at a capture, worst edge.
#[allow(clippy::too_many_arguments)]
pub(crate) fn hold_slack(
    cells: &CellSet,
    ends: &Ends,
    at_receiver: bool,
    corner: usize,
    base: &SegmentBase,
    mode: &ModeContext,
    data: &Edges,
) -> f64 {
    [true, false]
        .into_iter()
        .map(|rise| {
            let signal = data.get(rise);
            let (constraint, extra) =
                requirement(cells, ends, at_receiver, corner, false, rise, signal, mode);
            base.hold_base + mode.early * (signal.arrival + extra) - constraint
        })
        .fold(f64::INFINITY, f64::min)
}

impl<'s, 'a> Context<'s, 'a> {
    fn base(&self, launch: usize, capture: usize, mode: usize, corner: usize) -> SegmentBase {
        segment_base(
            self.ends,
            self.slots,
            launch,
            capture,
            mode,
            corner,
            self.limits.skew,
        )
    }

    /// Worst setup slack at the slow corner over the modes, before the
    /// guard band.
    fn setup(&self, launch: usize, to: usize, at_receiver: bool, data: &Edges) -> f64 {
        let mut setup = f64::INFINITY;
        for (m, mode) in self.ends.modes.iter().enumerate() {
            let base = self.base(launch, to, m, SLOW);
            setup = setup.min(setup_slack(
                self.cells,
                self.ends,
                at_receiver,
                SLOW,
                &base,
                mode,
                data,
            ));
        }
        setup
    }

    /// Hold slack at the fast corner over the modes for the launch driving
    /// the capture through the bare trunk. Repeaters only add delay over the
    /// short distances where hold binds, so this sets the least distance of
    /// a stage flop from the receiver (and from the flop before it).
    fn hold(
        &self,
        launch: usize,
        from_driver: bool,
        to: usize,
        at_receiver: bool,
        load: usize,
    ) -> Option<f64> {
        let wires = self.slots.wires;
        if to > wires.reach(launch) {
            return None;
        }
        let node = if from_driver {
            None
        } else {
            Some(self.cells.flop_kind())
        };
        let stage = drive_from(
            self.cells,
            self.ends,
            self.slots,
            node,
            FAST,
            false,
            &Edges::default(),
            launch,
            to,
            load,
        );
        let mut hold = f64::INFINITY;
        for (m, mode) in self.ends.modes.iter().enumerate() {
            let base = self.base(launch, to, m, FAST);
            hold = hold.min(hold_slack(
                self.cells,
                self.ends,
                at_receiver,
                FAST,
                &base,
                mode,
                &stage.far,
            ));
        }
        Some(hold)
    }
}

fn dominates(a: &Label, b: &Label) -> bool {
    let (x, y) = (&a.signal, &b.signal);
    a.area <= b.area + AREA_RESOLUTION
        && x.rise.arrival <= y.rise.arrival + ARRIVAL_RESOLUTION
        && x.fall.arrival <= y.fall.arrival + ARRIVAL_RESOLUTION
        && x.rise.transition <= y.rise.transition + TRANSITION_RESOLUTION
        && x.fall.transition <= y.fall.transition + TRANSITION_RESOLUTION
}

fn smallest(tables: &ConstraintTables) -> f64 {
    tables
        .rise
        .values
        .iter()
        .chain(&tables.fall.values)
        .flatten()
        .copied()
        .fold(f64::INFINITY, f64::min)
}

/// Any label later than this has already missed setup at every capture it
/// could still reach. A port buffer's own delay only adds to the data.
fn arrival_bounds(cells: &CellSet, ends: &Ends, slots: &Slots, limits: &Limits) -> [f64; 2] {
    let flop_requirement = smallest(&cells.flop.timing.slow.setup);
    let receiver_requirement = match ends.setup_capture {
        Capture::Partition(pin) => smallest(&pin.slow.setup),
        Capture::Register(flop) => smallest(&flop.timing.slow.setup),
        Capture::PortBuffer(_) => 0.0,
    };
    let last = slots.positions.len() - 1;

    // the earliest flop clock along the trunk launches the latest data
    let earliest_flop: Vec<Option<usize>> = (0..ends.modes.len())
        .map(|m| {
            (1..last).min_by(|&a, &b| {
                slots.clocks[a][m][SLOW]
                    .late
                    .total_cmp(&slots.clocks[b][m][SLOW].late)
            })
        })
        .collect();
    let mut bounds = [f64::NEG_INFINITY; 2];
    for capture in 1..=last {
        let requirement = if capture == last {
            receiver_requirement
        } else {
            flop_requirement
        };
        for (kind, bound) in bounds.iter_mut().enumerate() {
            let latest = ends
                .modes
                .iter()
                .enumerate()
                .map(|(m, mode)| {
                    let launch = if kind == 0 { Some(0) } else { earliest_flop[m] };
                    launch.map_or(f64::NEG_INFINITY, |launch| {
                        let base = segment_base(ends, slots, launch, capture, m, SLOW, limits.skew);
                        let mut relax = limits.relax;
                        if kind == 0 {
                            relax += limits.end_relax[0];
                        }
                        if capture == last {
                            relax += limits.end_relax[1];
                        }
                        (base.setup_base - requirement - limits.setup_guard + relax) / mode.late
                    })
                })
                .fold(f64::INFINITY, f64::min);
            *bound = bound.max(latest);
        }
    }
    bounds
}

/// States are kept per position, kind, parity, launch and stage count.
struct StateLayout {
    kinds: usize,
    stages: usize,
}

impl StateLayout {
    fn per_position(&self) -> usize {
        self.kinds * 4 * self.stages
    }

    fn index(
        &self,
        position: usize,
        kind: usize,
        parity: u8,
        from_driver: bool,
        stages: u32,
    ) -> usize {
        position * self.per_position()
            + ((kind * 2 + parity as usize) * 2 + from_driver as usize) * self.stages
            + stages as usize
    }
}

struct Sink<'x> {
    arena: &'x mut Vec<Label>,
    states: &'x mut Vec<Vec<u32>>,
    finals: &'x mut Vec<Option<(f64, f64, u32)>>,
    staging: &'x mut Staging,
}

/// Minimum stages, then minimum area, for every stage count up to the
/// limit, subject to setup, transition, capacitance, polarity and (when
/// enforced) hold on every segment that has a stage flop at one end.
pub fn stage(slots: &Slots, cells: &CellSet, ends: &Ends, limits: &Limits, width: u32) -> Staging {
    let loads = cells.loads();
    let lightest = (0..cells.kinds())
        .min_by(|&a, &b| {
            loads[cells.load_index(a, SLOW)].total_cmp(&loads[cells.load_index(b, SLOW)])
        })
        .unwrap_or(0);
    let arrival_bound = arrival_bounds(cells, ends, slots, limits);
    let loosest_input = (0..cells.kinds())
        .map(|kind| cells.input_limit(kind, SLOW))
        .fold(ends.capture_limit[SLOW], f64::max);
    let context = Context {
        slots,
        cells,
        ends,
        limits,
        width,
        lightest,
        arrival_bound,
        loosest_input,
    };
    let last = slots.positions.len() - 1;
    let flop = cells.flop_kind();
    let stage_count = limits.stage_limit as usize + 1;
    let layout = StateLayout {
        kinds: cells.kinds(),
        stages: stage_count,
    };
    let mut states: Vec<Vec<u32>> = vec![Vec::new(); (last + 1) * layout.per_position()];
    let mut arena: Vec<Label> = vec![Label {
        position: 0,
        node: Node::Driver,
        parity: 0,
        from_driver: true,
        launch: 0,
        stages: 0,
        area: 0.0,
        signal: Edges::default(),
        margin: f64::INFINITY,
        parent: u32::MAX,
    }];
    let mut finals: Vec<Option<(f64, f64, u32)>> = vec![None; stage_count];
    let mut staging = Staging::default();

    let mut frontier: Vec<u32> = vec![0];
    for position in 0..last {
        if position > 0 {
            frontier.clear();
            let base = position * layout.per_position();
            for set in &states[base..base + layout.per_position()] {
                frontier.extend_from_slice(set);
            }
        }
        for &id in &frontier {
            let mut sink = Sink {
                arena: &mut arena,
                states: &mut states,
                finals: &mut finals,
                staging: &mut staging,
            };
            expand(&context, &mut sink, &layout, id, last);
        }
    }

    staging.by_stages = finals
        .iter()
        .enumerate()
        .map(|(stages, entry)| {
            entry.map(|(area, margin, parent)| {
                let mut elements = Vec::new();
                let mut id = parent;
                while id != u32::MAX {
                    let label = arena[id as usize];
                    if let Node::Cell(kind) = label.node {
                        let element = if kind == flop {
                            Element::Flop
                        } else {
                            Element::Repeater(kind)
                        };
                        elements.push((label.position as usize, element));
                    }
                    id = label.parent;
                }
                elements.reverse();
                Solution {
                    stages: stages as u32,
                    area_per_bit: area,
                    elements,
                    setup_margin: margin,
                }
            })
        })
        .collect();
    staging
}

fn expand(context: &Context, sink: &mut Sink, layout: &StateLayout, id: u32, last: usize) {
    let label = sink.arena[id as usize];
    let from = label.position as usize;
    let cells = context.cells;
    let limits = context.limits;
    let wires = context.slots.wires;
    let positions = context.slots.positions;
    let flop = cells.flop_kind();
    let node = match label.node {
        Node::Driver => None,
        Node::Cell(kind) => Some(kind),
    };
    let after_repeater = node.is_some_and(|k| k != flop);
    let max_cap = node.and_then(|kind| cells.max_capacitance(kind, SLOW));
    let output_limit = match node {
        None => context.ends.launch_limit[SLOW],
        Some(kind) => cells.output_limit(kind, SLOW),
    };
    let bound = context.arrival_bound[usize::from(!label.from_driver)];

    for to in from + 1..=wires.reach(from) {
        let at_receiver = to == last;
        let spacing = positions[to] - positions[from];

        // Repeaters far off the best spacing are skipped, but the next slot is
        // always open, so a trunk can still cross a gap in its slots.
        let far = to > from + 1 && spacing > limits.max_spacing_um;
        let kinds: Vec<usize> = if at_receiver {
            vec![flop]
        } else {
            (0..cells.kinds()).collect()
        };
        let mut any_within = false;

        for kind in kinds {
            let capture = at_receiver || kind == flop;
            let too_close = after_repeater && !capture && spacing < limits.min_spacing_um;
            let useful = !too_close && (!far || capture);
            let fits = useful
                && (at_receiver
                    || (context.slots.free_sites[to] >= context.width * cells.sites(kind)
                        && (kind != flop || context.slots.flop_slots[to])));
            if !fits && kind != context.lightest {
                continue;
            }
            let load = if at_receiver {
                0
            } else {
                cells.load_index(kind, SLOW)
            };
            let slow = drive_from(
                cells,
                context.ends,
                context.slots,
                node,
                SLOW,
                true,
                &label.signal,
                from,
                to,
                load,
            );
            let far_transition = slow.far.worst_transition();
            if slow.driver_transition > output_limit
                || far_transition > context.loosest_input
                || slow.far.latest() > bound
            {
                continue;
            }
            any_within = true;
            let input_limit = if at_receiver {
                context.ends.capture_limit[SLOW]
            } else {
                cells.input_limit(kind, SLOW)
            };
            if !fits
                || far_transition > input_limit
                || max_cap.is_some_and(|limit| wires.get(from, to, load).total_cap > limit)
            {
                continue;
            }

            if !capture {
                let parity = label.parity ^ cells.inverting(kind) as u8;
                let next = Label {
                    position: to as u32,
                    node: Node::Cell(kind),
                    parity,
                    area: label.area + cells.area(kind),
                    signal: slow.far,
                    parent: id,
                    ..label
                };
                insert(
                    sink,
                    layout.index(to, kind, parity, label.from_driver, label.stages),
                    next,
                    false,
                );
                continue;
            }

            // segment ends here
            if label.parity != 0 {
                sink.staging.polarity_rejections += 1;
                continue;
            }
            let stages = label.stages + u32::from(!at_receiver);
            if stages > limits.stage_limit {
                continue;
            }
            let setup = context.setup(label.launch as usize, to, at_receiver, &slow.far);
            // a segment from driver to receiver takes the larger end's relaxation
            let end = match (label.from_driver, at_receiver) {
                (true, true) => limits.end_relax[0].max(limits.end_relax[1]),
                (true, false) => limits.end_relax[0],
                (false, true) => limits.end_relax[1],
                (false, false) => 0.0,
            };
            let margin = setup - limits.setup_guard + limits.relax + end;
            if margin < 0.0 {
                continue;
            }
            let fixed_ends = label.from_driver && at_receiver;
            if limits.enforce_hold && !fixed_ends {
                let fast_load = if at_receiver {
                    1
                } else {
                    cells.load_index(kind, FAST)
                };
                let hold = context.hold(
                    label.launch as usize,
                    label.from_driver,
                    to,
                    at_receiver,
                    fast_load,
                );
                if hold.is_some_and(|slack| slack < limits.hold_margin) {
                    continue;
                }
            }
            let margin = margin.min(label.margin);
            if at_receiver {
                let slot = &mut sink.finals[stages as usize];
                let better = match slot {
                    None => true,
                    Some((best_area, best_margin, _)) => {
                        label.area < *best_area - 1e-9
                            || (label.area <= *best_area + 1e-9 && margin > *best_margin)
                    }
                };
                if better {
                    *slot = Some((label.area, margin, id));
                }
            } else {
                let parity = cells.inverting(flop) as u8;
                let next = Label {
                    position: to as u32,
                    node: Node::Cell(flop),
                    parity,
                    from_driver: false,
                    launch: to as u32,
                    stages,
                    area: label.area + cells.area(flop),
                    signal: Edges::default(),
                    margin,
                    parent: id,
                };
                insert(
                    sink,
                    layout.index(to, flop, parity, false, stages),
                    next,
                    true,
                );
            }
        }
        if !any_within {
            break;
        }
    }
}

fn insert(sink: &mut Sink, index: usize, label: Label, flop: bool) {
    let arena = &mut *sink.arena;
    let set = &mut sink.states[index];
    let dominated = |a: &Label, b: &Label| {
        if flop {
            a.area <= b.area + AREA_RESOLUTION
        } else {
            dominates(a, b)
        }
    };
    if set
        .iter()
        .any(|&other| dominated(&arena[other as usize], &label))
    {
        return;
    }
    set.retain(|&other| !dominated(&label, &arena[other as usize]));
    set.push(arena.len() as u32);
    arena.push(label);

    if set.len() > FRONT {
        set.sort_by(|&a, &b| {
            arena[a as usize]
                .signal
                .latest()
                .total_cmp(&arena[b as usize].signal.latest())
        });
        let smallest = *set
            .iter()
            .min_by(|&&a, &&b| arena[a as usize].area.total_cmp(&arena[b as usize].area))
            .expect("front is not empty");
        let count = set.len();
        let mut kept: Vec<u32> = (0..FRONT - 1)
            .map(|j| set[j * (count - 1) / (FRONT - 2)])
            .collect();
        kept.dedup();
        if !kept.contains(&smallest) {
            kept.push(smallest);
        }
        *set = kept;
    }
}

// ==========================================================================
// Evaluation
// ==========================================================================

/// Slack of every segment of a solution in every mode and corner: setup
/// from late values with the slowest bit's models, hold from early values
/// with the fastest.
pub fn evaluate(
    slots: &Slots,
    cells: &CellSet,
    ends: &Ends,
    skew: f64,
    solution: &Solution,
) -> Vec<SegmentTiming> {
    let last = slots.positions.len() - 1;
    let flop = cells.flop_kind();
    let mut chain: Vec<(usize, Option<usize>)> = vec![(0, None)];
    for &(position, element) in &solution.elements {
        chain.push((position, Some(cells.kind_of(element))));
    }
    chain.push((last, None));

    // segment outline
    let mut segments: Vec<SegmentTiming> = Vec::new();
    let mut start = 0;
    let mut repeaters = Vec::new();
    let mut hold = Vec::new();
    for &(position, kind) in &chain[1..] {
        match kind {
            Some(kind) if kind < flop => repeaters.push(kind),
            Some(kind) if kind > flop => hold.push(kind - cells.kinds()),
            _ => {
                segments.push(SegmentTiming {
                    start,
                    end: position,
                    repeaters: std::mem::take(&mut repeaters),
                    hold: std::mem::take(&mut hold),
                    slack: Vec::new(),
                });
                start = position;
            }
        }
    }

    // walks per corner, with the setup models and with the hold models
    for corner in [SLOW, FAST] {
        let mut captures: [Vec<Edges>; 2] = [Vec::new(), Vec::new()];
        for (walk, late) in [(0, true), (1, false)] {
            let mut signal = Edges::default();
            for pair in chain.windows(2) {
                let (from, node) = pair[0];
                let (to, next) = pair[1];
                let at_receiver = to == last && next.is_none();
                let load = if at_receiver {
                    corner
                } else {
                    cells.load_index(next.unwrap_or(flop), corner)
                };
                let stage = drive_from(
                    cells, ends, slots, node, corner, late, &signal, from, to, load,
                );
                signal = stage.far;
                if at_receiver || next == Some(flop) {
                    captures[walk].push(signal);
                }
            }
        }
        for (index, segment) in segments.iter_mut().enumerate() {
            let at_receiver = index + 1 == captures[0].len();
            for (m, mode) in ends.modes.iter().enumerate() {
                let base = segment_base(ends, slots, segment.start, segment.end, m, corner, skew);
                let setup = setup_slack(
                    cells,
                    ends,
                    at_receiver,
                    corner,
                    &base,
                    mode,
                    &captures[0][index],
                );
                let hold = hold_slack(
                    cells,
                    ends,
                    at_receiver,
                    corner,
                    &base,
                    mode,
                    &captures[1][index],
                );
                segment.slack.push((m, corner_of(corner), setup, hold));
            }
        }
    }
    segments
}

/// True when every net of a solution keeps the transition limits of its
/// driver and its load and the driver's capacitance limit at the slow
/// corner, as the search does.
pub fn within_limits(slots: &Slots, cells: &CellSet, ends: &Ends, solution: &Solution) -> bool {
    let last = slots.positions.len() - 1;
    let mut chain: Vec<(usize, Option<usize>)> = vec![(0, None)];
    for &(position, element) in &solution.elements {
        chain.push((position, Some(cells.kind_of(element))));
    }
    chain.push((last, None));
    let mut signal = Edges::default();
    for pair in chain.windows(2) {
        let (from, node) = pair[0];
        let (to, next) = pair[1];
        let (load, input_limit) = match next {
            None => (SLOW, ends.capture_limit[SLOW]),
            Some(kind) => (cells.load_index(kind, SLOW), cells.input_limit(kind, SLOW)),
        };
        let stage = drive_from(
            cells, ends, slots, node, SLOW, true, &signal, from, to, load,
        );
        let output_limit = match node {
            None => ends.launch_limit[SLOW],
            Some(kind) => cells.output_limit(kind, SLOW),
        };
        if stage.driver_transition > output_limit || stage.far.worst_transition() > input_limit {
            return false;
        }
        let capacitance = node.and_then(|kind| cells.max_capacitance(kind, SLOW));
        if capacitance.is_some_and(|limit| slots.wires.get(from, to, load).total_cap > limit) {
            return false;
        }
        signal = stage.far;
    }
    true
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::common::*;
    use crate::timing::FlopClock;
    use crate::trunk::{Piece, Profile};

    fn context(receiver_delay: f64) -> ModeContext {
        context_split(receiver_delay, receiver_delay)
    }

    fn context_split(receiver_slow: f64, receiver_fast: f64) -> ModeContext {
        ModeContext {
            mode: "func".into(),
            period: 400.0,
            uncertainty_setup: 25.0,
            uncertainty_hold: 10.0,
            late: 1.05,
            early: 0.95,
            trunk: [0.0; 2],
            driver: [ClockAt::point(0.0); 2],
            receiver: [ClockAt::point(receiver_slow), ClockAt::point(receiver_fast)],
            flops: [FlopClock::default(), FlopClock::default()],
            input_delay: (0.0, 0.0),
            input_drive: [(0.0, 0.0); 2],
            output_delay: (0.0, 0.0),
            output_load: 0.0,
        }
    }

    /// Driver and receiver clocks at the ends, channel flops between.
    fn clocks(modes: &[ModeContext], positions: usize) -> Vec<Vec<[ClockAt; 2]>> {
        (0..positions)
            .map(|p| {
                modes
                    .iter()
                    .map(|mode| {
                        if p == 0 {
                            mode.driver
                        } else if p + 1 == positions {
                            mode.receiver
                        } else {
                            [0, 1].map(|c| ClockAt::point(mode.flops[c].aim))
                        }
                    })
                    .collect()
            })
            .collect()
    }

    struct Setup {
        positions: Vec<f64>,
        free_sites: Vec<u32>,
        wires: WireTable,
    }

    /// Straight M6 trunk with a slot every 10 um.
    fn trunk(length: f64, cells: &CellSet, ends: &Ends) -> Setup {
        let layers = layers();
        let m6 = &layers[5];
        let profile = Profile {
            pieces: vec![Piece {
                start_um: 0.0,
                end_um: length,
                r_per_um: m6.resistance_kohm_per_um,
                c_per_um: m6.capacitance_ff_per_um,
                pin_via: 0.08,
            }],
            ..Profile::default()
        };
        let mut positions: Vec<f64> = (0..)
            .map(|i| 5.0 + 10.0 * i as f64)
            .take_while(|&p| p < length)
            .collect();
        positions.insert(0, 0.0);
        positions.push(length);
        let mut free_sites = vec![100_000; positions.len()];
        free_sites[0] = 0;
        *free_sites.last_mut().unwrap() = 0;
        let wires = WireTable::build(
            &profile,
            &positions,
            450.0,
            &cells.loads(),
            &ends.receiver_loads(),
            cells.all_kinds(),
        );
        Setup {
            positions,
            free_sites,
            wires,
        }
    }

    fn limits(stage_limit: u32, enforce_hold: bool) -> Limits {
        Limits {
            stage_limit,
            setup_guard: 40.0,
            hold_margin: 5.0,
            skew: 20.0,
            enforce_hold,
            relax: 0.0,
            end_relax: [0.0; 2],
            min_spacing_um: 50.0,
            max_spacing_um: 260.0,
        }
    }

    fn run(
        length: f64,
        period: f64,
        stage_limit: u32,
        receiver_delay: (f64, f64),
        enforce_hold: bool,
        library: &CellLibrary,
    ) -> (Staging, Vec<f64>, Option<Vec<SegmentTiming>>) {
        let cells = CellSet::from_library(library);
        let mut mode = context_split(receiver_delay.0, receiver_delay.1);
        mode.period = period;
        let modes = [mode];
        let drive = PerCorner {
            slow: DriveModel::Tables { arc: flop_arc(1.0) },
            fast: DriveModel::Tables { arc: flop_arc(0.6) },
        };
        let capture = PerCorner {
            slow: capture_pin(1.0),
            fast: capture_pin(0.6),
        };
        let ends = Ends {
            setup_launch: Launch::Partition(&drive),
            hold_launch: Launch::Partition(&drive),
            setup_capture: Capture::Partition(&capture),
            hold_capture: Capture::Partition(&capture),
            launch_point: ClockPoint::Partition,
            capture_point: ClockPoint::Partition,
            modes: &modes,
            launch_limit: [320.0; 2],
            capture_limit: [320.0; 2],
        };
        let setup = trunk(length, &cells, &ends);
        let drives = DriveCache::new();
        let clocks = clocks(ends.modes, setup.positions.len());
        let slots = Slots {
            positions: &setup.positions,
            clocks: &clocks,
            free_sites: &setup.free_sites,
            flop_slots: &vec![true; setup.positions.len()],
            flop_jog_ff: &vec![0.0; setup.positions.len()],
            wires: &setup.wires,
            drives: &drives,
        };
        let staging = stage(&slots, &cells, &ends, &limits(stage_limit, enforce_hold), 8);
        let timing = staging
            .fewest()
            .map(|solution| evaluate(&slots, &cells, &ends, 20.0, solution));
        (staging, setup.positions.clone(), timing)
    }

    #[test]
    fn longer_trunks_need_more_stages() {
        let library = library();
        let mut previous = 0;
        for length in [100.0, 600.0, 1200.0, 1800.0] {
            let (staging, _, _) = run(length, 300.0, 4, (0.0, 0.0), true, &library);
            let solution = staging.fewest().expect("feasible within four stages");
            assert!(solution.stages >= previous);
            assert!(solution.stages <= 4);
            previous = solution.stages;
        }
        assert!(previous >= 2);
        let (short, _, _) = run(100.0, 300.0, 4, (0.0, 0.0), true, &library);
        assert_eq!(short.fewest().map(|s| s.stages), Some(0));
    }

    #[test]
    fn no_solution_beyond_the_stage_limit() {
        let library = library();
        let (staging, _, _) = run(1800.0, 300.0, 1, (0.0, 0.0), true, &library);
        assert!(staging.fewest().is_none());
        assert_eq!(staging.by_stages.len(), 2);
    }

    #[test]
    fn every_segment_has_even_inversion_parity() {
        let library = library();
        let (staging, _, _) = run(1200.0, 300.0, 4, (0.0, 0.0), true, &library);
        let cells = CellSet::from_library(&library);
        let solution = staging.fewest().expect("solution");
        assert!(solution.stages > 0);
        let mut inversions = 0;
        for &(_, element) in &solution.elements {
            match element {
                Element::Flop => {
                    assert_eq!(inversions % 2, 0);
                    inversions = 1;
                }
                Element::Repeater(kind) => inversions += cells.repeaters[kind].inverting as u32,
                Element::Hold(_) => {}
            }
        }
        assert_eq!(inversions % 2, 0);
    }

    #[test]
    fn a_qn_flop_without_inverters_cannot_stage() {
        let mut library = library();
        library.repeaters.retain(|r| !r.inverting);
        let (staging, _, _) = run(1200.0, 300.0, 4, (0.0, 0.0), true, &library);
        assert!(staging.fewest().is_none());
        assert!(staging.polarity_rejections > 0);
    }

    #[test]
    fn dp_margin_matches_the_evaluation() {
        let library = library();
        let (staging, _, timing) = run(900.0, 300.0, 4, (0.0, 0.0), true, &library);
        let solution = staging.fewest().expect("solution");
        let worst = timing
            .expect("timing")
            .iter()
            .flat_map(|s| s.slack.iter())
            .filter(|s| s.1 == Corner::Slow)
            .map(|s| s.2)
            .fold(f64::INFINITY, f64::min);
        assert!(
            (worst - 40.0 - solution.setup_margin).abs() < 0.5,
            "{worst} {}",
            solution.setup_margin
        );
        assert!(solution.setup_margin >= 0.0);
    }

    fn last_segment(length: f64, receiver: (f64, f64), enforce_hold: bool) -> (f64, f64) {
        let library = library();
        let (staging, positions, timing) = run(length, 300.0, 4, receiver, enforce_hold, &library);
        let solution = staging.fewest().expect("solution");
        let last_flop = solution
            .elements
            .iter()
            .rev()
            .find(|e| e.1 == Element::Flop)
            .expect("a stage");
        let distance = positions.last().unwrap() - positions[last_flop.0];
        let timing = timing.expect("timing");
        let hold = timing
            .last()
            .expect("segments")
            .slack
            .iter()
            .filter(|s| s.1 == Corner::Fast)
            .map(|s| s.3)
            .fold(f64::INFINITY, f64::min);
        (distance, hold)
    }

    #[test]
    fn late_receiver_clock_keeps_the_last_flop_away() {
        // Receiver clocked 80 ps late at the fast corner only. The distance
        // rule times the bare trunk, so the repeated segment may come out a
        // fraction of a ps under the 5 ps margin.
        let (distance, hold) = last_segment(500.0, (0.0, 80.0), true);
        assert!(hold >= 4.5, "hold {hold} at {distance} um");
        let (relaxed_distance, relaxed_hold) = last_segment(500.0, (0.0, 80.0), false);
        assert!(relaxed_hold < 0.0);
        assert!(
            distance > relaxed_distance + 50.0,
            "{distance} against {relaxed_distance}"
        );
    }

    /// Worst transition at the receiver pin along a solution's chain.
    fn receiver_transition(
        slots: &Slots,
        cells: &CellSet,
        ends: &Ends,
        solution: &Solution,
    ) -> f64 {
        let last = slots.positions.len() - 1;
        let mut chain: Vec<(usize, Option<usize>)> = vec![(0, None)];
        for &(position, element) in &solution.elements {
            chain.push((position, Some(cells.kind_of(element))));
        }
        let mut signal = Edges::default();
        for (i, &(from, node)) in chain.iter().enumerate() {
            let (to, load) = match chain.get(i + 1) {
                Some(&(to, next)) => (to, cells.load_index(next.unwrap(), SLOW)),
                None => (last, 0),
            };
            signal = drive_from(
                cells, ends, slots, node, SLOW, true, &signal, from, to, load,
            )
            .far;
        }
        signal.worst_transition()
    }

    #[test]
    fn receiver_transition_limit_is_kept() {
        let library = library();
        let cells = CellSet::from_library(&library);
        let modes = [context(0.0)];
        let drive = PerCorner {
            slow: DriveModel::Tables { arc: flop_arc(1.0) },
            fast: DriveModel::Tables { arc: flop_arc(0.6) },
        };
        let capture = PerCorner {
            slow: capture_pin(1.0),
            fast: capture_pin(0.6),
        };
        let mut ends = Ends {
            setup_launch: Launch::Partition(&drive),
            hold_launch: Launch::Partition(&drive),
            setup_capture: Capture::Partition(&capture),
            hold_capture: Capture::Partition(&capture),
            launch_point: ClockPoint::Partition,
            capture_point: ClockPoint::Partition,
            modes: &modes,
            launch_limit: [320.0; 2],
            capture_limit: [320.0; 2],
        };
        let setup = trunk(600.0, &cells, &ends);
        let drives = DriveCache::new();
        let clocks = clocks(ends.modes, setup.positions.len());
        let slots = Slots {
            positions: &setup.positions,
            clocks: &clocks,
            free_sites: &setup.free_sites,
            flop_slots: &vec![true; setup.positions.len()],
            flop_jog_ff: &vec![0.0; setup.positions.len()],
            wires: &setup.wires,
            drives: &drives,
        };
        let free = stage(&slots, &cells, &ends, &limits(3, true), 8);
        let free = free.fewest().expect("solution without a pin limit");
        let free_transition = receiver_transition(&slots, &cells, &ends, free);

        // a limit under the free plan's transition must change the plan
        let limit = 0.8 * free_transition;
        ends.capture_limit = [limit; 2];
        let held = stage(&slots, &cells, &ends, &limits(3, true), 8);
        let held = held.fewest().expect("solution within the pin limit");
        let held_transition = receiver_transition(&slots, &cells, &ends, held);
        assert!(
            held_transition <= limit,
            "{held_transition:.1} ps over the {limit:.1} ps limit"
        );

        // and a limit no cell can meet refuses every chain
        ends.capture_limit = [1.0; 2];
        let none = stage(&slots, &cells, &ends, &limits(3, true), 8);
        assert!(none.fewest().is_none());
    }

    #[test]
    fn crowded_slots_are_skipped() {
        let library = library();
        let cells = CellSet::from_library(&library);
        let mode = context(0.0);
        let modes = [mode];
        let drive = PerCorner {
            slow: DriveModel::Tables { arc: flop_arc(1.0) },
            fast: DriveModel::Tables { arc: flop_arc(0.6) },
        };
        let capture = PerCorner {
            slow: capture_pin(1.0),
            fast: capture_pin(0.6),
        };
        let ends = Ends {
            setup_launch: Launch::Partition(&drive),
            hold_launch: Launch::Partition(&drive),
            setup_capture: Capture::Partition(&capture),
            hold_capture: Capture::Partition(&capture),
            launch_point: ClockPoint::Partition,
            capture_point: ClockPoint::Partition,
            modes: &modes,
            launch_limit: [320.0; 2],
            capture_limit: [320.0; 2],
        };
        let mut setup = trunk(600.0, &cells, &ends);
        // room for repeaters but never for eight flops
        for sites in setup.free_sites.iter_mut().skip(1) {
            *sites = 8 * cells.sites(cells.flop_kind()) - 1;
        }
        let drives = DriveCache::new();
        let clocks = clocks(ends.modes, setup.positions.len());
        let slots = Slots {
            positions: &setup.positions,
            clocks: &clocks,
            free_sites: &setup.free_sites,
            flop_slots: &vec![true; setup.positions.len()],
            flop_jog_ff: &vec![0.0; setup.positions.len()],
            wires: &setup.wires,
            drives: &drives,
        };
        let staging = stage(&slots, &cells, &ends, &limits(3, true), 8);
        for solution in staging.by_stages.iter().flatten() {
            assert_eq!(solution.stages, 0);
        }
    }
}
