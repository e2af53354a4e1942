// ==========================================================================
// problem.rs
// Planner input and output records
// ==========================================================================

use serde::{Deserialize, Serialize};
use std::collections::BTreeMap;

// ==========================================================================
// Geometry
// ==========================================================================

#[derive(
    Clone, Copy, Debug, Default, PartialEq, Eq, PartialOrd, Ord, Hash, Serialize, Deserialize,
)]
pub struct Point {
    pub x: i64,
    pub y: i64,
}

/// Abutting rectangles share an edge and do not overlap.
#[derive(
    Clone, Copy, Debug, Default, PartialEq, Eq, PartialOrd, Ord, Hash, Serialize, Deserialize,
)]
pub struct Rect {
    pub xl: i64,
    pub yl: i64,
    pub xh: i64,
    pub yh: i64,
}

/// DEF orientation names.
#[derive(Clone, Copy, Debug, PartialEq, Eq, PartialOrd, Ord, Hash, Serialize, Deserialize)]
pub enum Orient {
    N,
    S,
    W,
    E,
    FN,
    FS,
    FW,
    FE,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq, PartialOrd, Ord, Hash, Serialize, Deserialize)]
#[serde(rename_all = "snake_case")]
pub enum Direction {
    Horizontal,
    Vertical,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq, PartialOrd, Ord, Hash, Serialize, Deserialize)]
#[serde(rename_all = "snake_case")]
pub enum Corner {
    Slow,
    Fast,
}

#[derive(Clone, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct PerCorner<T> {
    pub slow: T,
    pub fast: T,
}

// ==========================================================================
// Problem
// ==========================================================================

/// Coordinates are DEF database units in die coordinates unless a field
/// says otherwise. Times are ps, capacitances fF and resistances kohm, so
/// that kohm x fF gives ps. Lengths in reports are um.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Problem {
    /// Top module name.
    pub design: String,
    /// DEF `UNITS DISTANCE MICRONS`.
    pub dbu_per_um: i64,
    /// Die area.
    pub die: Rect,
    /// Corner names from the settings file, used in reports only.
    pub corner_names: PerCorner<String>,
    /// Placed partition instances.
    pub partitions: Vec<Partition>,
    /// Placeable row segments, already clipped to the channels and to the
    /// repeater islands. Rows never overlap each other.
    pub rows: Vec<RowSegment>,
    /// Footprints of existing top-level cells (port buffers, taps, clock
    /// muxes, reset buffers) and placement blockages.
    pub occupied: Vec<Rect>,
    /// Routing layers from bottom to top.
    pub layers: Vec<RoutingLayer>,
    pub vias: Vec<ViaLayer>,
    /// Routing obstructions per layer: partition abstract obstructions
    /// transformed to die coordinates, DEF blockages and special wires.
    pub blockages: Vec<Blockage>,
    pub cells: CellLibrary,
    pub modes: Vec<Mode>,
    /// Clock arrival file contents.
    pub clock_arrivals: Vec<ClockArrival>,
    /// Buses in bus table order.
    pub buses: Vec<Bus>,
    pub settings: Settings,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Partition {
    /// Instance name.
    pub name: String,
    pub master: String,
    /// N, FN or FS.
    pub orient: Orient,
    /// Placed bounding box.
    pub outline: Rect,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct RowSegment {
    /// Lower-left corner of the first site.
    pub origin: Point,
    /// Site pitch along the row, dbu.
    pub site_width: i64,
    /// Row height, dbu.
    pub site_height: i64,
    /// Number of sites.
    pub count: u32,
    /// Row orientation, which cells placed in the row take.
    pub orient: Orient,
    /// Partition instance whose repeater island holds this segment, or
    /// none for a channel row.
    #[serde(default)]
    pub island_of: Option<String>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct RoutingLayer {
    pub name: String,
    /// Preferred direction.
    pub direction: Direction,
    /// Track pitch, dbu.
    pub pitch: i64,
    /// Wire resistance, kohm/um.
    pub resistance_kohm_per_um: f64,
    /// Wire capacitance, fF/um.
    pub capacitance_ff_per_um: f64,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ViaLayer {
    pub name: String,
    /// Routing layer below and above the cut.
    pub below: String,
    pub above: String,
    /// Resistance of one cut, kohm.
    pub resistance_kohm: f64,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Blockage {
    pub layer: String,
    pub rect: Rect,
}

// ==========================================================================
// Cell models
// ==========================================================================

/// NLDM table. `values[i][j]` belongs to `index_1[i]` and `index_2[j]`.
/// A scalar is a 1 x 1 table.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Table2 {
    pub index_1: Vec<f64>,
    pub index_2: Vec<f64>,
    pub values: Vec<Vec<f64>>,
}

/// Delay arc. Index 1 is the input transition (for a clock-to-output arc,
/// the clock transition), ps. Index 2 is the output load, fF. `rise` and
/// `fall` name the output edge.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ArcTables {
    pub cell_rise: Table2,
    pub cell_fall: Table2,
    pub rise_transition: Table2,
    pub fall_transition: Table2,
}

/// Setup or hold constraint. Index 1 is the data transition, index 2 the
/// clock transition, ps. `rise` and `fall` name the data edge.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ConstraintTables {
    pub rise: Table2,
    pub fall: Table2,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct CellLibrary {
    /// Placement site pitch and row height, dbu.
    pub site_width: i64,
    pub site_height: i64,
    /// Stage flop.
    pub flop: FlopModel,
    /// Buffers and inverters the planner may add.
    pub repeaters: Vec<RepeaterModel>,
    /// Cells of the existing chip port buffers.
    #[serde(default)]
    pub port_buffers: Vec<RepeaterModel>,
    /// Cells of the existing chip-pin I/O registers.
    #[serde(default)]
    pub io_registers: Vec<FlopModel>,
    /// Non-inverting delay cells the planner may add for hold. Without
    /// them it delays with the buffers among the repeaters.
    #[serde(default)]
    pub hold: Vec<RepeaterModel>,
    /// Transition limit on every top-level data pin: the tightest of the
    /// SDC's design-wide limit and the stage flop library's default, ps.
    /// Pin limits below it come with each cell and bus pin.
    pub max_transition_ps: PerCorner<f64>,
    /// Clock transition assumed at stage flops and partition clock pins
    /// before the clock tree exists, ps.
    pub clock_transition_ps: PerCorner<f64>,
    /// Transition assumed at a chip input port, ps.
    pub input_transition_ps: PerCorner<f64>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct RepeaterModel {
    pub name: String,
    pub input_pin: String,
    pub output_pin: String,
    pub inverting: bool,
    /// Footprint, dbu. The width is a whole number of sites.
    pub width: i64,
    pub height: i64,
    pub area_um2: f64,
    pub timing: PerCorner<RepeaterTiming>,
    /// Signal pins, for the route guides.
    #[serde(default)]
    pub pins: Vec<PinSpot>,
}

/// One signal pin of a cell: the centre of its largest shape on a routing
/// layer, from the lower-left corner of the unmirrored cell, dbu.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct PinSpot {
    pub name: String,
    pub offset: Point,
    pub layer: String,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct RepeaterTiming {
    pub input_cap_ff: f64,
    pub arc: ArcTables,
    #[serde(default)]
    pub max_capacitance_ff: Option<f64>,
    /// Liberty max_transition of the input and output pin, or the
    /// library default, ps.
    #[serde(default)]
    pub input_max_transition_ps: Option<f64>,
    #[serde(default)]
    pub output_max_transition_ps: Option<f64>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct FlopModel {
    pub name: String,
    pub data_pin: String,
    pub clock_pin: String,
    pub output_pin: String,
    /// True for a QN-only flop, which counts as one inversion.
    pub output_inverting: bool,
    pub width: i64,
    pub height: i64,
    pub area_um2: f64,
    pub timing: PerCorner<FlopTiming>,
    /// Signal pins, for the route guides.
    #[serde(default)]
    pub pins: Vec<PinSpot>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct FlopTiming {
    pub data_cap_ff: f64,
    pub clock_cap_ff: f64,
    /// Clock to output, with the clock transition as index 1.
    pub clock_to_output: ArcTables,
    pub setup: ConstraintTables,
    pub hold: ConstraintTables,
    #[serde(default)]
    pub max_capacitance_ff: Option<f64>,
    /// Liberty max_transition of the data and output pin, or the library
    /// default, ps.
    #[serde(default)]
    pub data_max_transition_ps: Option<f64>,
    #[serde(default)]
    pub output_max_transition_ps: Option<f64>,
}

// ==========================================================================
// Modes and clocks
// ==========================================================================

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Mode {
    pub name: String,
    pub clocks: Vec<ModeClock>,
    /// Chip port delays of this mode's SDC.
    #[serde(default)]
    pub io_delays: Vec<IoDelay>,
    /// From set_timing_derate. When absent the settings' derate applies.
    #[serde(default)]
    pub derate: Option<Derate>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ModeClock {
    /// SDC clock name.
    pub name: String,
    pub period_ps: f64,
    pub uncertainty_setup_ps: f64,
    pub uncertainty_hold_ps: f64,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq, Serialize, Deserialize)]
#[serde(rename_all = "snake_case")]
pub enum PortDirection {
    Input,
    Output,
}

/// set_input_delay or set_output_delay on one chip port, counted from the
/// clock source.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct IoDelay {
    pub port: String,
    pub direction: PortDirection,
    pub clock: String,
    pub max_ps: f64,
    pub min_ps: f64,
    /// set_load on an output port, fF.
    #[serde(default)]
    pub load_ff: f64,
    /// Delay of the set_driving_cell cell into an input port's net, late
    /// then early, per corner, ps.
    #[serde(default)]
    pub drive_ps: PerCorner<[f64; 2]>,
}

#[derive(Clone, Copy, Debug, PartialEq, Serialize, Deserialize)]
pub struct Derate {
    /// Late multiplier, 1.05 for a 5% derate.
    pub late: f64,
    /// Early multiplier, 0.95 for a 5% derate.
    pub early: f64,
}

/// One entry of the clock arrival file. Times count from the clock source,
/// ps.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ClockArrival {
    /// Clock net as the bus table names it.
    pub clock: String,
    pub mode: String,
    pub corner: Corner,
    /// Aim of the clock's leaves, which a top flop with no tap takes.
    pub aim_ps: f64,
    /// Arrival where the clock's tree first divides.
    pub trunk_ps: f64,
    /// Arrival at each partition instance's clock pin.
    pub instances: BTreeMap<String, f64>,
    /// Local tree delay under a tap as (sinks, ps) in rising sink count.
    #[serde(default)]
    pub local_tree: Vec<(f64, f64)>,
    #[serde(default)]
    pub taps: Vec<Tap>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Tap {
    /// Driving instance.
    pub name: String,
    /// Net its sinks join.
    pub net: String,
    /// Output pin position.
    pub location: Point,
    pub arrival_ps: f64,
    /// Sinks already on the tap's net in the start design.
    #[serde(default)]
    pub sinks: u32,
}

// ==========================================================================
// Buses
// ==========================================================================

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Bus {
    pub name: String,
    pub class: String,
    pub width: u32,
    /// Clock net and SDC clock name in each mode.
    pub clocks: Vec<BusClock>,
    pub max_stages: u32,
    /// Partner bus. A data bus and its credit return name each other.
    #[serde(default)]
    pub credit: Option<String>,
    /// Largest stage count of the pair, given on the data bus.
    #[serde(default)]
    pub round_trip_max: Option<u32>,
    /// I/O registers on every bit (0 or 1), which count against both
    /// maxima.
    #[serde(default)]
    pub fixed_stages: u32,
    /// One entry per bit, bit 0 first.
    pub bits: Vec<BusBit>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct BusClock {
    pub mode: String,
    /// Net the stage flops' clock pins join.
    pub net: String,
    /// SDC clock on that net in this mode.
    pub clock: String,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct BusBit {
    /// Bit number within the bus.
    pub index: u32,
    /// Existing two-pin net of this bit.
    pub net: String,
    pub driver: DriverPin,
    pub receiver: ReceiverPin,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct DriverPin {
    /// Partition instance, or the chip port buffer instance.
    pub instance: String,
    pub pin: String,
    pub location: Point,
    /// Routing layer of the pin shape.
    pub layer: String,
    pub model: DriverModel,
    /// Transition limit at this pin from its Liberty and the SDC, ps.
    #[serde(default)]
    pub max_transition_ps: PerCorner<Option<f64>>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
#[serde(tag = "kind", rename_all = "snake_case")]
#[allow(clippy::large_enum_variant)]
pub enum DriverModel {
    /// Output of a registered partition port, timed from its clock pin.
    Partition { timing: PerCorner<DriveModel> },
    /// Output of the buffer behind chip input `port`. `cell` names an
    /// entry of `CellLibrary::port_buffers`.
    PortBuffer { port: String, cell: String },
    /// Output of the I/O register behind chip input `port`, clocked from
    /// `clock_net`. `cell` names an entry of `CellLibrary::io_registers`.
    Register {
        port: String,
        cell: String,
        clock_net: String,
        origin: Point,
    },
}

impl DriverModel {
    /// Clock net and origin of an I/O register.
    pub fn register(&self) -> Option<(&str, Point)> {
        match self {
            DriverModel::Register {
                clock_net, origin, ..
            } => Some((clock_net.as_str(), *origin)),
            _ => None,
        }
    }
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
#[serde(tag = "kind", rename_all = "snake_case")]
#[allow(clippy::large_enum_variant)]
pub enum DriveModel {
    /// Liberty clock-to-output arc of the partition pin.
    Tables { arc: ArcTables },
    /// Equivalent driver: delay = intrinsic + R x load, transition =
    /// intrinsic transition + ln(9) x R x load.
    Resistance {
        intrinsic_ps: f64,
        intrinsic_transition_ps: f64,
        resistance_kohm: f64,
    },
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ReceiverPin {
    pub instance: String,
    pub pin: String,
    pub location: Point,
    pub layer: String,
    pub model: ReceiverModel,
    /// Transition limit at this pin from its Liberty and the SDC, ps.
    #[serde(default)]
    pub max_transition_ps: PerCorner<Option<f64>>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
#[serde(tag = "kind", rename_all = "snake_case")]
#[allow(clippy::large_enum_variant)]
pub enum ReceiverModel {
    /// Input of a registered partition port, constrained against its clock
    /// pin.
    Partition { timing: PerCorner<CapturePin> },
    /// Input of the buffer in front of chip output `port`.
    PortBuffer { port: String, cell: String },
    /// Data input of the I/O register in front of chip output `port`.
    Register {
        port: String,
        cell: String,
        clock_net: String,
        origin: Point,
    },
}

impl ReceiverModel {
    /// Clock net and origin of an I/O register.
    pub fn register(&self) -> Option<(&str, Point)> {
        match self {
            ReceiverModel::Register {
                clock_net, origin, ..
            } => Some((clock_net.as_str(), *origin)),
            _ => None,
        }
    }
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct CapturePin {
    pub cap_ff: f64,
    pub setup: ConstraintTables,
    pub hold: ConstraintTables,
}

// ==========================================================================
// Settings
// ==========================================================================

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Settings {
    /// Setup guard band per segment, ps.
    pub setup_guard_ps: f64,
    /// Hold margin per segment at the fast corner, ps.
    pub hold_margin_ps: f64,
    /// On-chip variation, 0.05 for late x1.05 and early x0.95.
    pub derate: f64,
    /// Skew allowed between any two top-level sinks, ps.
    pub skew_ps: f64,
    /// Plan a bus short at its ends rather than refuse it.
    #[serde(default)]
    pub plan_short_ends: bool,
    /// Routing tile edge, um.
    pub tile_um: f64,
    /// Layers a bus may use in a channel.
    pub channel_layers: Vec<String>,
    /// Layers a bus may use over a partition.
    pub over_block_layers: Vec<String>,
    /// Share of a layer's tracks that buses may take.
    pub track_share: f64,
    /// Cost of a full tile, ps.
    pub congestion_weight: f64,
    /// Rounds of negotiated congestion.
    pub iterations: u32,
}

// ==========================================================================
// Plan
// ==========================================================================

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Plan {
    pub design: String,
    /// In bus table order.
    pub buses: Vec<BusPlan>,
    pub summary: Summary,
    /// Worst predicted slack per mode and corner over all buses.
    pub timing: Vec<ModeTiming>,
    /// Predicted mean arrival of the top registers per clock, mode and
    /// corner once the plan is replayed.
    #[serde(default)]
    pub clock_means: Vec<ClockMean>,
    #[serde(default)]
    pub island_requests: Vec<BusIsland>,
    /// Route guide of every planned net.
    #[serde(default)]
    pub guides: Vec<NetGuide>,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq, Serialize, Deserialize)]
#[serde(rename_all = "snake_case")]
pub enum BusStatus {
    Planned,
    /// Nothing to add, though the nets still get a layer range.
    Unchanged,
    Refused,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct BusPlan {
    pub name: String,
    pub class: String,
    pub width: u32,
    pub status: BusStatus,
    #[serde(default)]
    pub reason: Option<Refusal>,
    pub max_stages: u32,
    pub stages: u32,
    /// I/O registers on the bus, which count against the maxima.
    #[serde(default)]
    pub fixed_stages: u32,
    /// Segment of the unstaged route that needs a stage.
    #[serde(default)]
    pub forced_by: Option<ForcedBy>,
    /// Tap and predicted clock arrival of each stage.
    #[serde(default)]
    pub taps: Vec<StageTaps>,
    /// Delay cells added for hold, per segment that has any.
    #[serde(default)]
    pub hold_cells: Vec<SegmentHold>,
    /// Pin-centroid Manhattan length, trunk length, um.
    pub manhattan_um: f64,
    pub route_um: f64,
    /// Trunk excess over the Manhattan length, percent.
    pub detour_pct: f64,
    pub route: Route,
    /// Layer range given to every net of the bus.
    pub layers: LayerRange,
    pub segments: Vec<SegmentReport>,
    /// Worst segment slack per mode: setup at the slow corner, hold at the
    /// fast corner.
    pub slack: Vec<ModeSlack>,
    /// Cells to add, bit 0 first, then in signal order.
    pub cells: Vec<PlacedCell>,
    /// Nets of the planned bits, existing and new.
    pub nets: Vec<PlannedNet>,
    /// Pin changes in replay order.
    pub connections: Vec<PinChange>,
    pub added_cells: u32,
    pub added_area_um2: f64,
    /// Added area of this bus and all before it in table order.
    pub running_area_um2: f64,
    #[serde(default)]
    pub credit: Option<String>,
    /// Stage count of this bus plus its partner, I/O registers included.
    #[serde(default)]
    pub round_trip: Option<u32>,
    /// Island that would let a refused bus be planned, in master
    /// coordinates.
    #[serde(default)]
    pub island_request: Option<IslandRequest>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Refusal {
    /// The limit that cannot be met (`max_stages 2`, `round_trip_max 4`,
    /// `setup func slow`, `setup coresync and func slow`, ...).
    pub limit: String,
    pub shortfall: Shortfall,
    pub cause: String,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
#[serde(tag = "unit", rename_all = "snake_case")]
pub enum Shortfall {
    Stages { count: u32 },
    Picoseconds { ps: f64 },
}

#[derive(Clone, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct Route {
    /// Tiles from driver to receiver as (column, row) of the tile grid.
    pub tiles: Vec<(u32, u32)>,
    /// Trunk polyline from the driver pin centroid to the receiver pin
    /// centroid through the tile centres.
    pub points: Vec<Point>,
    pub horizontal_layer: String,
    pub vertical_layer: String,
}

#[derive(Clone, Debug, Default, PartialEq, Eq, Serialize, Deserialize)]
pub struct LayerRange {
    pub min: String,
    pub max: String,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct SegmentReport {
    /// Segment 0 starts at the driver, segment k > 0 at stage k.
    pub index: u32,
    pub start: Point,
    pub end: Point,
    pub length_um: f64,
    pub repeaters: u32,
    /// Repeater masters in signal order.
    pub repeater_cells: Vec<String>,
    /// Predicted slack per mode and corner, before the setup guard band
    /// and hold margin are taken off.
    pub slack: Vec<SegmentSlack>,
    /// True when the segment starts or ends at a partition pin.
    pub at_partition: bool,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct SegmentSlack {
    pub mode: String,
    pub corner: Corner,
    pub setup_ps: f64,
    pub hold_ps: f64,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ModeSlack {
    pub mode: String,
    pub setup_ps: f64,
    pub hold_ps: f64,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq, Serialize, Deserialize)]
#[serde(rename_all = "snake_case")]
pub enum CellRole {
    Stage,
    Repeater,
    Hold,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct PlacedCell {
    pub name: String,
    pub master: String,
    /// Lower-left corner.
    pub location: Point,
    pub orient: Orient,
    pub role: CellRole,
    /// Stage number from 1 for a stage flop. For a repeater or hold cell,
    /// the stage that launches its segment (0 for the driver).
    pub stage: u32,
    /// Segment holding a repeater, or ending at a stage flop.
    pub segment: u32,
    pub bit: u32,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct PlannedNet {
    pub name: String,
    pub bus: String,
    pub bit: u32,
    pub segment: u32,
    /// False for the bit's existing net, which keeps its driver.
    pub created: bool,
    pub layers: LayerRange,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq, Serialize, Deserialize)]
#[serde(rename_all = "snake_case")]
pub enum PinAction {
    Connect,
    Disconnect,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct PinChange {
    pub action: PinAction,
    pub instance: String,
    pub pin: String,
    pub net: String,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct IslandRequest {
    pub master: String,
    /// Instance whose crossing asked for it.
    pub instance: String,
    /// Island rectangle in master coordinates, dbu.
    pub rect: Rect,
}

#[derive(Clone, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct Summary {
    pub buses: u32,
    pub planned: u32,
    pub unchanged: u32,
    pub refused: u32,
    pub bits: u32,
    /// Stage flops, repeaters and hold cells added over all buses.
    pub stage_cells: u32,
    pub repeater_cells: u32,
    #[serde(default)]
    pub hold_cells: u32,
    pub added_area_um2: f64,
    /// Tile-layer pairs whose bus tracks exceed their share after routing.
    pub overflow_tiles: u32,
    /// Sum of the excess tracks over those tiles.
    pub overflow_tracks: f64,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ModeTiming {
    pub mode: String,
    pub corner: Corner,
    pub worst_setup_ps: f64,
    pub worst_hold_ps: f64,
    /// Planned buses with a negative predicted setup or hold slack here.
    pub failing_buses: u32,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ForcedBy {
    pub start: Point,
    pub end: Point,
    pub length_um: f64,
    /// Best predicted setup slack of the unstaged route with repeaters,
    /// less the guard band. None when no repeater chain keeps the
    /// transition limits.
    pub slack_ps: Option<f64>,
    pub mode: String,
    pub corner: Corner,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct StageTaps {
    pub stage: u32,
    /// Taps the stage's flops hang on, most flops first.
    pub taps: Vec<TapShare>,
    /// Mean predicted clock arrival of the stage's flops.
    pub arrivals: Vec<ClockPrediction>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct TapShare {
    pub tap: String,
    pub flops: u32,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ClockPrediction {
    pub mode: String,
    pub corner: Corner,
    pub arrival_ps: f64,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct SegmentHold {
    pub segment: u32,
    /// Masters in signal order, the same on every bit.
    pub masters: Vec<String>,
    pub cells: u32,
    pub area_um2: f64,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct ClockMean {
    pub clock: String,
    pub mode: String,
    pub corner: Corner,
    /// Top registers counted, I/O registers and stage flops.
    pub registers: u32,
    pub mean_ps: f64,
    pub aim_ps: f64,
    /// Mean arrival of each bus's I/O registers less the mean of all.
    pub groups: Vec<GroupOffset>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct GroupOffset {
    pub bus: String,
    pub registers: u32,
    pub offset_ps: f64,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct BusIsland {
    pub bus: String,
    pub master: String,
    pub instance: String,
    pub rect: Rect,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct NetGuide {
    pub net: String,
    pub rects: Vec<GuideRect>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct GuideRect {
    pub layer: String,
    pub rect: Rect,
}
