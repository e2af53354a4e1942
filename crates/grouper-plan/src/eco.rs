// ==========================================================================
// eco.rs
// ECO rounds on failing buses after routing
// ==========================================================================

use std::collections::{BTreeMap, BTreeSet, HashMap};

use serde::{Deserialize, Serialize};

use crate::correlate::Check;
use crate::interconnect::RcChain;
use crate::names::{self, Added};
use crate::problem::*;
use crate::sites::SiteMap;
use crate::timing::{corner_index, drive_stage, flop_clock, Drive, Edges, FlopClock, CORNERS};
use crate::PlanError;

/// Rounds a planned chip may take.
pub const MAX_ROUNDS: u32 = 2;

/// Edits one bus may take in a round.
const MAX_EDITS: usize = 16;

/// Least gain in a bus's worst setup slack that an edit must bring, ps.
const MIN_GAIN_PS: f64 = 0.5;

/// Steps tried along the trunk for a move, um.
const STEPS_UM: [f64; 8] = [1.0, 2.0, 4.0, 8.0, 16.0, 32.0, 64.0, 128.0];

/// Wire section of the chain timer, um.
const SECTION_UM: f64 = 10.0;

/// Float noise allowed when totals are compared, ps.
const TOTAL_NOISE_PS: f64 = 1e-6;

// ==========================================================================
// Inputs
// ==========================================================================

/// Signed-off slack of one endpoint in one mode and corner.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct EndpointSlack {
    pub mode: String,
    pub corner: Corner,
    pub check: Check,
    pub endpoint: String,
    pub slack_ps: f64,
}

/// A planned cell as the routed chip holds it.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct RoutedCell {
    pub name: String,
    pub master: String,
    /// Lower-left corner.
    pub location: Point,
    /// DEF orientation, kept by a move within the row.
    #[serde(default)]
    pub orient: String,
    /// Net on the clock pin of a stage flop.
    #[serde(default)]
    pub clock_net: Option<String>,
}

/// A planned bus in the routed chip.
#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct RoutedBus {
    pub name: String,
    /// Planned stages, I/O registers not counted.
    pub stages: u32,
    /// Layer range that the plan gave the bus's nets.
    pub layers: LayerRange,
    pub cells: Vec<RoutedCell>,
}

pub struct RoundInput<'a> {
    /// The planning problem: cell models, layers, rows, bus pins and
    /// clock arrivals.
    pub problem: &'a Problem,
    pub buses: Vec<RoutedBus>,
    /// Footprints of every placed cell of the routed chip.
    pub occupied: Vec<Rect>,
    pub slack: Vec<EndpointSlack>,
    pub round: u32,
}

// ==========================================================================
// Results
// ==========================================================================

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
#[serde(tag = "op", rename_all = "snake_case")]
pub enum Edit {
    Resize {
        inst: String,
        bus: String,
        from: String,
        master: String,
    },
    Move {
        inst: String,
        bus: String,
        from: Point,
        to: Point,
        orient: String,
    },
}

#[derive(Clone, Copy, Debug, PartialEq, Eq, Serialize, Deserialize)]
#[serde(rename_all = "snake_case")]
pub enum BusOutcome {
    /// Setup met on every signed-off endpoint, so the bus is left alone.
    Passing,
    Edited,
    /// Failing, and no edit gains enough.
    Unimproved,
    /// Failing, with no planned cell to edit.
    NoCells,
    /// No signed-off endpoint, so neither judged nor edited.
    Untimed,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct SegmentRound {
    pub index: u32,
    /// Worst over bits, modes and corners; None for an untimed segment.
    pub signed_off_setup_ps: Option<f64>,
    pub predicted_setup_ps: Option<f64>,
    pub signed_off_hold_ps: Option<f64>,
    pub predicted_hold_ps: Option<f64>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct BusRound {
    pub name: String,
    pub outcome: BusOutcome,
    #[serde(default)]
    pub reason: Option<String>,
    pub stages: u32,
    pub signed_off_setup_ps: Option<f64>,
    pub predicted_setup_ps: Option<f64>,
    pub resized: u32,
    pub moved: u32,
    pub added_area_um2: f64,
    /// Segment endpoints of the bus with no signed-off row.
    pub untimed_endpoints: u32,
    pub segments: Vec<SegmentRound>,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Round {
    pub round: u32,
    /// The last round ends with the stock hold repair.
    pub last: bool,
    pub edits: Vec<Edit>,
    pub buses: Vec<BusRound>,
    /// Endpoints of every segment that an edit touches, as the timer names
    /// them. The rest are the unedited endpoints of the keep rule.
    pub edited_endpoints: Vec<String>,
    pub added_area_um2: f64,
}

// ==========================================================================
// Chain timer
// ==========================================================================

/// Per-corner models of one cell kind on a chain.
#[derive(Clone, Copy)]
enum Launch<'a> {
    Flop(&'a FlopModel),
    Partition(&'a PerCorner<DriveModel>),
    Buffer(&'a RepeaterModel),
}

#[derive(Clone, Copy, Debug, Default, PartialEq)]
struct ChainTiming {
    late: [f64; 2],
    early: [f64; 2],
    transition: [f64; 2],
}

struct Wires {
    horizontal: (f64, f64),
    vertical: (f64, f64),
    dbu: f64,
}

impl Wires {
    fn between(&self, from: Point, to: Point, load: f64) -> crate::interconnect::WireResponse {
        let mut chain = RcChain::new();
        let dx = (to.x - from.x).abs() as f64 / self.dbu;
        let dy = (to.y - from.y).abs() as f64 / self.dbu;
        chain.push_wire(dx, self.horizontal.0, self.horizontal.1, SECTION_UM);
        chain.push_wire(dy, self.vertical.0, self.vertical.1, SECTION_UM);
        chain.add_cap(load);
        chain.response()
    }
}

/// Horizontal and vertical RC of a bus's layer range, the lowest of each
/// direction in the range.
fn wires(problem: &Problem, range: &LayerRange) -> Result<Wires, PlanError> {
    let index = |name: &str| {
        problem
            .layers
            .iter()
            .position(|layer| layer.name == name)
            .ok_or_else(|| PlanError::new(format!("layer {name} is not a routing layer")))
    };
    let (low, high) = (index(&range.min)?, index(&range.max)?);
    let pick = |direction: Direction| {
        problem.layers[low.min(high)..=high.max(low)]
            .iter()
            .find(|layer| layer.direction == direction)
            .map(|layer| (layer.resistance_kohm_per_um, layer.capacitance_ff_per_um))
            .ok_or_else(|| {
                PlanError::new(format!(
                    "layers {} to {} have no {:?} layer",
                    range.min, range.max, direction
                ))
            })
    };
    Ok(Wires {
        horizontal: pick(Direction::Horizontal)?,
        vertical: pick(Direction::Vertical)?,
        dbu: problem.dbu_per_um as f64,
    })
}

fn time_chain(
    cells: &CellLibrary,
    wires: &Wires,
    launch: (Launch, Point),
    middle: &[(&RepeaterModel, Point)],
    capture: (PerCorner<f64>, Point),
) -> ChainTiming {
    let mut timing = ChainTiming::default();
    for corner in CORNERS {
        let c = corner_index(corner);
        let (mut drive, mut inverting, transition) = match launch.0 {
            Launch::Flop(flop) => (
                Drive::Arc(&flop.timing.get(corner).clock_to_output),
                flop.output_inverting,
                *cells.clock_transition_ps.get(corner),
            ),
            Launch::Partition(models) => (
                Drive::from_model(models.get(corner)),
                false,
                *cells.clock_transition_ps.get(corner),
            ),
            Launch::Buffer(cell) => (
                Drive::Arc(&cell.timing.get(corner).arc),
                cell.inverting,
                *cells.input_transition_ps.get(corner),
            ),
        };
        let mut input = Edges::launch(transition);
        let mut at = launch.1;
        let mut worst: f64 = 0.0;
        let loads = middle
            .iter()
            .map(|(cell, point)| (cell.timing.get(corner).input_cap_ff, *point))
            .chain(std::iter::once((*capture.0.get(corner), capture.1)));
        for (index, (load, point)) in loads.enumerate() {
            let wire = wires.between(at, point, load);
            let stage = drive_stage(&drive, inverting, &input, &wire);
            worst = worst.max(stage.far.worst_transition().max(stage.driver_transition));
            input = stage.far;
            at = point;
            if let Some((cell, _)) = middle.get(index) {
                drive = Drive::Arc(&cell.timing.get(corner).arc);
                inverting = cell.inverting;
            }
        }
        timing.late[c] = input.latest();
        timing.early[c] = input.earliest();
        timing.transition[c] = worst;
    }
    timing
}

// ==========================================================================
// Bus model
// ==========================================================================

/// A set of cells that is edited as one: a stage's flop block, or the
/// repeaters of one index in a segment, one cell a bit.
#[derive(Clone, Copy, Debug, PartialEq, Eq, PartialOrd, Ord, Hash)]
enum Group {
    Stage(u32),
    Repeater(u32, u32),
    Hold(u32, u32),
}

#[derive(Clone, Debug)]
struct Cell {
    name: String,
    group: Group,
    bit: u32,
    master: String,
    location: Point,
    orient: String,
    width: i64,
    /// Own tap of a stage flop in each arrival entry of its clock, by
    /// index into that entry's taps.
    taps: Vec<(usize, Option<usize>)>,
}

struct BusModel<'a> {
    bus: &'a Bus,
    stages: u32,
    wires: Wires,
    cells: Vec<Cell>,
    /// Cells of each group, bit order.
    groups: BTreeMap<Group, Vec<usize>>,
    /// Cells of each bit in signal order.
    by_bit: Vec<Vec<usize>>,
    /// Signed-off rows by segment and bit.
    rows: HashMap<(u32, u32), Vec<&'a EndpointSlack>>,
    /// Chain timing of the routed chip and of the current edits, by
    /// segment and bit.
    base: HashMap<(u32, u32), Option<ChainTiming>>,
    now: HashMap<(u32, u32), Option<ChainTiming>>,
}

fn model_named<'a>(library: &'a CellLibrary, name: &str) -> Option<&'a RepeaterModel> {
    library
        .repeaters
        .iter()
        .chain(library.hold.iter())
        .find(|cell| cell.name == name)
}

fn bit_pins(bus: &Bus, bit: u32) -> Option<&BusBit> {
    bus.bits.iter().find(|b| b.index == bit)
}

/// Timer's name of the endpoint that closes segment `segment` of a bit.
fn segment_endpoint(problem: &Problem, bus: &Bus, stages: u32, segment: u32, bit: u32) -> String {
    if segment < stages {
        format!(
            "{}/{}",
            names::stage_flop(&bus.name, segment + 1, bit),
            problem.cells.flop.data_pin
        )
    } else {
        match bit_pins(bus, bit) {
            Some(pins) => format!("{}/{}", pins.receiver.instance, pins.receiver.pin),
            None => String::new(),
        }
    }
}

impl<'a> BusModel<'a> {
    fn segments(&self) -> u32 {
        self.stages + 1
    }

    fn bit_cells(&self, bit: u32) -> impl Iterator<Item = &Cell> + '_ {
        self.by_bit
            .get(bit as usize)
            .into_iter()
            .flatten()
            .map(|&i| &self.cells[i])
    }

    fn cell_in(&self, group: Group, bit: u32) -> Option<&Cell> {
        self.bit_cells(bit).find(|cell| cell.group == group)
    }

    /// Repeaters and hold cells of one segment of a bit in signal order.
    fn middle(&self, segment: u32, bit: u32) -> impl Iterator<Item = &Cell> + '_ {
        self.bit_cells(bit).filter(move |cell| {
            matches!(cell.group, Group::Repeater(s, _) | Group::Hold(s, _) if s == segment)
        })
    }

    fn time(&self, problem: &Problem, segment: u32, bit: u32) -> Option<ChainTiming> {
        let library = &problem.cells;
        let pins = bit_pins(self.bus, bit)?;
        let launch = if segment == 0 {
            let launch = match &pins.driver.model {
                DriverModel::Partition { timing } => Launch::Partition(timing),
                DriverModel::PortBuffer { cell, .. } => {
                    Launch::Buffer(library.port_buffers.iter().find(|c| &c.name == cell)?)
                }
                DriverModel::Register { cell, .. } => {
                    Launch::Flop(library.io_registers.iter().find(|c| &c.name == cell)?)
                }
            };
            (launch, pins.driver.location)
        } else {
            let flop = self.cell_in(Group::Stage(segment), bit)?;
            (Launch::Flop(&library.flop), flop.location)
        };
        let capture = if segment < self.stages {
            let flop = self.cell_in(Group::Stage(segment + 1), bit)?;
            let timing = &library.flop.timing;
            (
                PerCorner {
                    slow: timing.slow.data_cap_ff,
                    fast: timing.fast.data_cap_ff,
                },
                flop.location,
            )
        } else {
            let caps = match &pins.receiver.model {
                ReceiverModel::Partition { timing } => PerCorner {
                    slow: timing.slow.cap_ff,
                    fast: timing.fast.cap_ff,
                },
                ReceiverModel::PortBuffer { cell, .. } => {
                    let cell = library.port_buffers.iter().find(|c| &c.name == cell)?;
                    PerCorner {
                        slow: cell.timing.slow.input_cap_ff,
                        fast: cell.timing.fast.input_cap_ff,
                    }
                }
                ReceiverModel::Register { cell, .. } => {
                    let cell = library.io_registers.iter().find(|c| &c.name == cell)?;
                    PerCorner {
                        slow: cell.timing.slow.data_cap_ff,
                        fast: cell.timing.fast.data_cap_ff,
                    }
                }
            };
            (caps, pins.receiver.location)
        };
        let mut middle = Vec::new();
        for cell in self.middle(segment, bit) {
            middle.push((model_named(library, &cell.master)?, cell.location));
        }
        Some(time_chain(library, &self.wires, launch, &middle, capture))
    }

    /// Segments whose timing a group's edit changes.
    fn touched(&self, group: Group) -> Vec<u32> {
        match group {
            Group::Stage(stage) => vec![stage - 1, stage],
            Group::Repeater(segment, _) | Group::Hold(segment, _) => vec![segment],
        }
    }
}

// ==========================================================================
// Slack prediction
// ==========================================================================

#[derive(Clone, Copy)]
struct Derates {
    late: f64,
    early: f64,
}

fn derates(problem: &Problem, mode: &str) -> Derates {
    let derate = problem
        .modes
        .iter()
        .find(|m| m.name == mode)
        .and_then(|m| m.derate)
        .unwrap_or(Derate {
            late: 1.0 + problem.settings.derate,
            early: 1.0 - problem.settings.derate,
        });
    Derates {
        late: derate.late,
        early: derate.early,
    }
}

/// Signed-off slack moved by the change of the data path's delay.
fn predict(row: &EndpointSlack, base: &ChainTiming, now: &ChainTiming, derate: &Derates) -> f64 {
    let c = corner_index(row.corner);
    match row.check {
        Check::Setup => row.slack_ps - (now.late[c] - base.late[c]) * derate.late,
        Check::Hold => row.slack_ps + (now.early[c] - base.early[c]) * derate.early,
    }
}

#[derive(Clone, Copy, Debug)]
struct Score {
    worst_setup: f64,
    /// False when a hold row or a transition got worse than allowed.
    legal: bool,
}

struct Scorer<'p> {
    problem: &'p Problem,
    derates: HashMap<String, Derates>,
    limits: [f64; 2],
}

impl<'p> Scorer<'p> {
    fn new(problem: &'p Problem) -> Scorer<'p> {
        let derates = problem
            .modes
            .iter()
            .map(|m| (m.name.clone(), derates(problem, &m.name)))
            .collect();
        Scorer {
            problem,
            derates,
            limits: [
                problem.cells.max_transition_ps.slow,
                problem.cells.max_transition_ps.fast,
            ],
        }
    }

    /// Predicted slack of a row, or its signed-off slack where either
    /// chain cannot be timed.
    fn predicted(&self, model: &BusModel, key: &(u32, u32), row: &EndpointSlack) -> f64 {
        match (model.base.get(key), model.now.get(key)) {
            (Some(Some(base)), Some(Some(now))) => {
                let derate = self
                    .derates
                    .get(&row.mode)
                    .copied()
                    .unwrap_or_else(|| derates(self.problem, &row.mode));
                predict(row, base, now, &derate)
            }
            _ => row.slack_ps,
        }
    }

    /// Worst predicted setup and hold of one segment, over its bits.
    fn segment(&self, model: &BusModel, segment: u32) -> (Option<f64>, Option<f64>) {
        let mut setup: Option<f64> = None;
        let mut hold: Option<f64> = None;
        for bit in 0..model.bus.width {
            let key = (segment, bit);
            for row in model.rows.get(&key).into_iter().flatten() {
                let value = self.predicted(model, &key, row);
                let slot = if row.check == Check::Setup {
                    &mut setup
                } else {
                    &mut hold
                };
                *slot = Some(slot.map_or(value, |v: f64| v.min(value)));
            }
        }
        (setup, hold)
    }

    /// Worst predicted setup of the bus, on the given bits only where a
    /// set is given.
    fn score(&self, model: &BusModel, bits: Option<&BTreeSet<u32>>) -> Score {
        let counted = |key: &(u32, u32)| bits.is_none_or(|set| set.contains(&key.1));
        let mut worst_setup = f64::INFINITY;
        let mut legal = true;
        for (key, rows) in model.rows.iter().filter(|(key, _)| counted(key)) {
            for row in rows {
                let value = self.predicted(model, key, row);
                match row.check {
                    Check::Setup => worst_setup = worst_setup.min(value),
                    Check::Hold => {
                        let floor = row.slack_ps.min(self.problem.settings.hold_margin_ps);
                        if value < floor - TOTAL_NOISE_PS {
                            legal = false;
                        }
                    }
                }
            }
        }
        for (key, now) in model.now.iter().filter(|(key, _)| counted(key)) {
            let (Some(now), Some(Some(base))) = (now, model.base.get(key)) else {
                continue;
            };
            for c in 0..2 {
                if now.transition[c] > self.limits[c].max(base.transition[c]) + TOTAL_NOISE_PS {
                    legal = false;
                }
            }
        }
        Score { worst_setup, legal }
    }
}

// ==========================================================================
// Legality
// ==========================================================================

/// Index of the row whose sites hold `xl..xh` at height `y`.
fn row_at(sites: &SiteMap, xl: i64, xh: i64, y: i64) -> Option<usize> {
    sites.rows_between(y, y + 1).find(|&index| {
        let row = &sites.rows[index];
        row.y() == y && xl >= row.segment.origin.x && xh <= row.x_end()
    })
}

fn span(sites: &SiteMap, row: usize, xl: i64, xh: i64) -> (u32, u32) {
    sites.rows[row].site_span(xl, xh)
}

type Span = (usize, u32, u32);

/// Frees the sites under cells, each of which must sit in a row.
fn free_sites(sites: &mut SiteMap, moves: &[(Point, i64, Point, i64)]) -> Option<Vec<Span>> {
    let mut rows = Vec::new();
    for &(from, width, _, _) in moves {
        rows.push(row_at(sites, from.x, from.x + width, from.y)?);
    }
    let mut freed = Vec::new();
    for (&(from, width, _, _), row) in moves.iter().zip(rows) {
        let (start, end) = span(sites, row, from.x, from.x + width);
        sites.rows[row].used.remove(start, end);
        freed.push((row, start, end));
    }
    Some(freed)
}

fn restore_sites(sites: &mut SiteMap, spans: &[Span]) {
    for &(row, start, end) in spans {
        sites.rows[row].used.insert(start, end);
    }
}

/// Takes the free sites of a footprint inside a row.
fn take_sites(sites: &mut SiteMap, at: Point, width: i64) -> Option<Span> {
    let row = row_at(sites, at.x, at.x + width, at.y)?;
    let (start, end) = span(sites, row, at.x, at.x + width);
    if !sites.rows[row].used.is_free(start, end) {
        return None;
    }
    sites.rows[row].used.insert(start, end);
    Some((row, start, end))
}

fn release_sites(sites: &mut SiteMap, at: Point, width: i64) {
    if let Some(row) = row_at(sites, at.x, at.x + width, at.y) {
        let (start, end) = span(sites, row, at.x, at.x + width);
        sites.rows[row].used.remove(start, end);
    }
}

/// Moves cells on the site map: frees their sites, takes the new ones
/// inside rows, and returns the orientation of each new row. On a clash
/// the map is left as it was.
fn relocate(sites: &mut SiteMap, moves: &[(Point, i64, Point, i64)]) -> Option<Vec<Orient>> {
    let freed = free_sites(sites, moves)?;
    let mut taken = Vec::new();
    for &(_, _, to, width) in moves {
        match take_sites(sites, to, width) {
            Some(span) => taken.push(span),
            None => {
                for &(row, start, end) in &taken {
                    sites.rows[row].used.remove(start, end);
                }
                restore_sites(sites, &freed);
                return None;
            }
        }
    }
    Some(
        taken
            .iter()
            .map(|&(row, _, _)| sites.rows[row].orient())
            .collect(),
    )
}

/// Tap of a stage flop in one arrival entry: the tap whose net its clock
/// pin is on, else the nearest by the rule of the arrival file.
fn own_tap(clock: &FlopClock, clock_net: Option<&str>, at: Point) -> Option<usize> {
    clock_net
        .and_then(|net| clock.tap_on(net))
        .or_else(|| clock.nearest(at))
}

/// A flop keeps its tap at `at` when that tap stays the nearest in every
/// entry of its clock.
fn keeps_tap(clocks: &[FlopClock], taps: &[(usize, Option<usize>)], at: Point) -> bool {
    taps.iter()
        .all(|&(entry, tap)| clocks[entry].nearest(at) == tap)
}

// ==========================================================================
// Candidates
// ==========================================================================

/// Groups that a shift may carry along, the first one leading.
const CHAIN_GROUPS: usize = 3;

#[derive(Clone, Debug)]
enum Candidate {
    Resize {
        group: Group,
        master: String,
    },
    /// One vector for every cell of a run of neighbouring groups.
    Shift {
        groups: Vec<Group>,
        dx: i64,
        dy: i64,
    },
}

impl Candidate {
    fn groups(&self) -> Vec<Group> {
        match self {
            Candidate::Resize { group, .. } => vec![*group],
            Candidate::Shift { groups, .. } => groups.clone(),
        }
    }
}

/// Points of a bit from driver to receiver with the index of each cell.
fn bit_path(model: &BusModel, bit: u32) -> Vec<(Point, Option<usize>)> {
    let Some(pins) = bit_pins(model.bus, bit) else {
        return Vec::new();
    };
    let mut path = vec![(pins.driver.location, None)];
    for &index in model.by_bit.get(bit as usize).into_iter().flatten() {
        path.push((model.cells[index].location, Some(index)));
    }
    path.push((pins.receiver.location, None));
    path
}

/// Place of a cell in signal order along its bit.
fn signal_order(group: Group) -> (u32, u32, u32) {
    match group {
        Group::Stage(stage) => (stage, 0, 0),
        Group::Repeater(segment, index) | Group::Hold(segment, index) => (segment, 1, index),
    }
}

/// Shifts of a group toward either neighbour along the trunk. A shift
/// that the next cell would stop also carries that cell's group along,
/// up to `CHAIN_GROUPS` groups. Every cell moves by one vector, which
/// stops short of the next cell beyond the run on every bit.
fn shifts(model: &BusModel, group: Group, problem: &Problem) -> Vec<Candidate> {
    let Some(members) = model.groups.get(&group) else {
        return Vec::new();
    };
    let site_width = problem.cells.site_width.max(1);
    let row_height = problem.cells.site_height.max(1);
    let dbu = problem.dbu_per_um as f64;
    let paths: Vec<Vec<(Point, Option<usize>)>> = members
        .iter()
        .map(|&member| bit_path(model, model.cells[member].bit))
        .collect();
    let median = members.len() / 2;

    let mut candidates = Vec::new();
    for forward in [false, true] {
        // ends of the run on every bit, as path positions
        let mut ends = Vec::new();
        for (path, &member) in paths.iter().zip(members) {
            match path.iter().position(|(_, index)| *index == Some(member)) {
                Some(at) => ends.push(at),
                None => return Vec::new(),
            }
        }
        let beyond = |ends: &[usize], bit: usize| -> Option<usize> {
            let at = ends[bit];
            if forward {
                (at + 1 < paths[bit].len()).then_some(at + 1)
            } else {
                at.checked_sub(1)
            }
        };

        // direction from the leading group to its neighbour on the median bit
        let Some(next) = beyond(&ends, median) else {
            continue;
        };
        let here = paths[median][ends[median]].0;
        let toward = paths[median][next].0;
        let (vx, vy) = (toward.x - here.x, toward.y - here.y);
        let horizontal = vx.abs() >= vy.abs();
        let sign = if horizontal { vx.signum() } else { vy.signum() };
        if sign == 0 {
            continue;
        }
        let (pitch, clearance) = if horizontal {
            (site_width, 2 * site_width)
        } else {
            (row_height, row_height)
        };

        let mut run = vec![group];
        loop {
            // room before the next cell beyond the run, over every bit
            let mut room = i64::MAX;
            for (bit, path) in paths.iter().enumerate() {
                let Some(next) = beyond(&ends, bit) else {
                    room = 0;
                    break;
                };
                let (at, target) = (path[ends[bit]].0, path[next].0);
                let gap = if horizontal {
                    (target.x - at.x) * sign
                } else {
                    (target.y - at.y) * sign
                };
                room = room.min(gap - clearance);
            }
            let mut last = 0;
            for step in STEPS_UM {
                let steps = ((step * dbu) / pitch as f64).round().max(1.0) as i64;
                let distance = steps * pitch;
                if distance > room || distance == last {
                    continue;
                }
                last = distance;
                let (dx, dy) = if horizontal {
                    (distance * sign, 0)
                } else {
                    (0, distance * sign)
                };
                candidates.push(Candidate::Shift {
                    groups: run.clone(),
                    dx,
                    dy,
                });
            }

            // carry the next group along when every bit meets it next
            if run.len() >= CHAIN_GROUPS {
                break;
            }
            let joined = match beyond(&ends, median).and_then(|next| paths[median][next].1) {
                Some(index) => model.cells[index].group,
                None => break,
            };
            if matches!(joined, Group::Hold(..)) {
                break;
            }
            let moved: Vec<usize> = (0..paths.len())
                .filter_map(|bit| {
                    let next = beyond(&ends, bit)?;
                    let index = paths[bit][next].1?;
                    (model.cells[index].group == joined).then_some(next)
                })
                .collect();
            if moved.len() != paths.len() {
                break;
            }
            ends = moved;
            run.push(joined);
        }
    }
    candidates
}

fn resizes(model: &BusModel, group: Group, problem: &Problem) -> Vec<Candidate> {
    let Group::Repeater(..) = group else {
        return Vec::new();
    };
    let Some(first) = model.groups.get(&group).and_then(|cells| cells.first()) else {
        return Vec::new();
    };
    let Some(current) = model_named(&problem.cells, &model.cells[*first].master) else {
        return Vec::new();
    };
    problem
        .cells
        .repeaters
        .iter()
        .filter(|cell| cell.inverting == current.inverting)
        .filter(|cell| {
            model.groups[&group]
                .iter()
                .any(|&i| model.cells[i].master != cell.name)
        })
        .map(|cell| Candidate::Resize {
            group,
            master: cell.name.clone(),
        })
        .collect()
}

// ==========================================================================
// One bus
// ==========================================================================

struct Applied {
    /// Cell index with its old location, master, width and orientation.
    undo: Vec<(usize, Point, String, i64, String)>,
}

struct BusContext<'a, 'p> {
    problem: &'p Problem,
    scorer: &'a Scorer<'p>,
    clocks: &'a [FlopClock],
    sites: &'a mut SiteMap,
}

/// Bits a candidate is first scored on: the worst few of the segment and
/// both edges of the block. The chosen one is checked on every bit.
const PROBE_BITS: usize = 3;

/// Candidates, best first on the probe bits, checked on every bit.
const CHECKED: usize = 3;

/// Sites either side that a resized cell may slide to find room.
const SLIDE_SITES: i64 = 24;

impl<'a, 'p> BusContext<'a, 'p> {
    fn retime(&self, model: &mut BusModel, groups: &[Group], bits: &BTreeSet<u32>) {
        let segments: BTreeSet<u32> = groups.iter().flat_map(|g| model.touched(*g)).collect();
        for segment in segments {
            for &bit in bits {
                let timing = model.time(self.problem, segment, bit);
                model.now.insert((segment, bit), timing);
            }
        }
    }

    /// New footprints of a group's cells. A resized cell keeps its place
    /// where the wider cell fits, else slides to the nearest free sites in
    /// its row, cells taken in bit order.
    fn targets(
        &mut self,
        model: &BusModel,
        candidate: &Candidate,
    ) -> Option<Vec<(usize, Point, String, i64)>> {
        let mut targets = Vec::new();
        for group in candidate.groups() {
            for &member in model.groups.get(&group)? {
                let cell = &model.cells[member];
                targets.push(match candidate {
                    Candidate::Resize { master, .. } => {
                        let width = model_named(&self.problem.cells, master)?.width;
                        (member, cell.location, master.clone(), width)
                    }
                    Candidate::Shift { dx, dy, .. } => {
                        let to = Point {
                            x: cell.location.x + dx,
                            y: cell.location.y + dy,
                        };
                        if !keeps_tap(self.clocks, &cell.taps, to) {
                            return None;
                        }
                        (member, to, cell.master.clone(), cell.width)
                    }
                });
            }
        }
        if let Candidate::Resize { .. } = candidate {
            // free the group's sites, then pack it back nearest first
            let moves: Vec<_> = targets
                .iter()
                .map(|&(member, _, _, _)| {
                    let cell = &model.cells[member];
                    (cell.location, cell.width, cell.location, cell.width)
                })
                .collect();
            let mut placed = Vec::new();
            let site = self.problem.cells.site_width.max(1);
            let freed = free_sites(self.sites, &moves)?;
            let mut fits = true;
            for target in &mut targets {
                let slot = (0..=SLIDE_SITES)
                    .flat_map(|k| [k, -k])
                    .map(|k| Point {
                        x: target.1.x + k * site,
                        y: target.1.y,
                    })
                    .find(|at| take_sites(self.sites, *at, target.3).is_some());
                match slot {
                    Some(at) => {
                        placed.push((at, target.3));
                        target.1 = at;
                    }
                    None => {
                        fits = false;
                        break;
                    }
                }
            }
            for (at, width) in placed {
                release_sites(self.sites, at, width);
            }
            restore_sites(self.sites, &freed);
            if !fits {
                return None;
            }
        }
        Some(targets)
    }

    /// Applies a candidate to the model and the site map, retiming the
    /// given bits, or returns None when it is illegal.
    fn apply(
        &mut self,
        model: &mut BusModel,
        candidate: &Candidate,
        bits: &BTreeSet<u32>,
    ) -> Option<Applied> {
        let targets = self.targets(model, candidate)?;
        let moves: Vec<_> = targets
            .iter()
            .map(|&(member, to, _, width)| {
                let cell = &model.cells[member];
                (cell.location, cell.width, to, width)
            })
            .collect();
        let orients = relocate(self.sites, &moves)?;
        let mut undo = Vec::new();
        for ((member, to, master, width), orient) in targets.into_iter().zip(orients) {
            let cell = &mut model.cells[member];
            undo.push((
                member,
                cell.location,
                cell.master.clone(),
                cell.width,
                cell.orient.clone(),
            ));
            if to.y != cell.location.y {
                cell.orient = format!("{:?}", orient);
            }
            cell.location = to;
            cell.master = master;
            cell.width = width;
        }
        self.retime(model, &candidate.groups(), bits);
        Some(Applied { undo })
    }

    fn revert(
        &mut self,
        model: &mut BusModel,
        candidate: &Candidate,
        applied: Applied,
        bits: &BTreeSet<u32>,
    ) {
        let mut moves = Vec::new();
        for (member, location, master, width, orient) in applied.undo {
            let cell = &mut model.cells[member];
            moves.push((cell.location, cell.width, location, width));
            cell.location = location;
            cell.master = master;
            cell.width = width;
            cell.orient = orient;
        }
        relocate(self.sites, &moves).expect("the old sites were free");
        self.retime(model, &candidate.groups(), bits);
    }

    fn probe_bits(&self, model: &BusModel, segment: u32) -> BTreeSet<u32> {
        let mut worst: Vec<(f64, u32)> = (0..model.bus.width)
            .filter_map(|bit| {
                let key = (segment, bit);
                model
                    .rows
                    .get(&key)?
                    .iter()
                    .filter(|row| row.check == Check::Setup)
                    .map(|row| self.scorer.predicted(model, &key, row))
                    .reduce(f64::min)
                    .map(|slack| (slack, bit))
            })
            .collect();
        worst.sort_by(|a, b| a.0.total_cmp(&b.0));
        let mut bits: BTreeSet<u32> = worst.iter().take(PROBE_BITS).map(|&(_, bit)| bit).collect();
        bits.insert(0);
        bits.insert(model.bus.width.saturating_sub(1));
        bits
    }

    /// Greedy edits on the worst segment until the bus passes, no edit
    /// gains enough, or the edit count is used up.
    fn improve(&mut self, model: &mut BusModel) -> (usize, Option<String>) {
        let all: BTreeSet<u32> = (0..model.bus.width).collect();
        let mut edits = 0;
        loop {
            let score = self.scorer.score(model, None);
            if score.worst_setup >= 0.0 {
                return (edits, None);
            }
            if edits >= MAX_EDITS {
                return (edits, Some(format!("stopped after {MAX_EDITS} edits")));
            }
            let worst = (0..model.segments())
                .filter_map(|s| self.scorer.segment(model, s).0.map(|v| (s, v)))
                .min_by(|a, b| a.1.total_cmp(&b.1))
                .map(|(s, _)| s);
            let Some(segment) = worst else {
                return (edits, Some("no timed segment".to_string()));
            };

            // candidates on the groups that shape the worst segment
            let mut candidates = Vec::new();
            let groups: Vec<Group> = model
                .groups
                .keys()
                .copied()
                .filter(|group| match *group {
                    Group::Repeater(s, _) => s == segment,
                    Group::Stage(stage) => stage == segment || stage == segment + 1,
                    Group::Hold(..) => false,
                })
                .collect();
            for group in groups {
                candidates.extend(resizes(model, group, self.problem));
                candidates.extend(shifts(model, group, self.problem));
            }

            // rank on the probe bits
            let probe = self.probe_bits(model, segment);
            let start = self.scorer.score(model, Some(&probe));
            let mut ranked = Vec::new();
            for candidate in candidates {
                let Some(applied) = self.apply(model, &candidate, &probe) else {
                    continue;
                };
                let trial = self.scorer.score(model, Some(&probe));
                self.revert(model, &candidate, applied, &probe);
                let gain = trial.worst_setup - start.worst_setup;
                if trial.legal && gain >= MIN_GAIN_PS {
                    ranked.push((gain, candidate));
                }
            }
            ranked.sort_by(|a, b| b.0.total_cmp(&a.0));

            // the first of the best that gains on every bit
            let mut taken = false;
            for (_, candidate) in ranked.into_iter().take(CHECKED) {
                let Some(applied) = self.apply(model, &candidate, &all) else {
                    continue;
                };
                let trial = self.scorer.score(model, None);
                if trial.legal && trial.worst_setup - score.worst_setup >= MIN_GAIN_PS {
                    taken = true;
                    break;
                }
                self.revert(model, &candidate, applied, &all);
            }
            if !taken {
                return (
                    edits,
                    Some(format!(
                        "no resize, respacing or move within the taps' areas gains {MIN_GAIN_PS} ps on segment {segment}"
                    )),
                );
            }
            edits += 1;
        }
    }
}

// ==========================================================================
// Round
// ==========================================================================

fn parse_group(name: &str, bus: &str) -> Option<(Group, u32)> {
    let parsed = names::parse(name, [bus])?;
    let group = match parsed.object {
        Added::Stage { stage } if stage >= 1 => Group::Stage(stage),
        Added::Repeater { segment, index } => Group::Repeater(segment, index),
        Added::Hold { segment, index } => Group::Hold(segment, index),
        _ => return None,
    };
    Some((group, parsed.bit))
}

fn cell_width(problem: &Problem, group: Group, master: &str) -> i64 {
    match group {
        Group::Stage(_) => problem.cells.flop.width,
        _ => model_named(&problem.cells, master).map_or(problem.cells.site_width, |m| m.width),
    }
}

/// Chooses one round's edits on the failing planned buses.
pub fn plan_round(input: &RoundInput) -> Result<Round, PlanError> {
    let problem = input.problem;
    if input.round == 0 || input.round > MAX_ROUNDS {
        return Err(PlanError::new(format!(
            "round {} is outside 1 to {MAX_ROUNDS}",
            input.round
        )));
    }
    let scorer = Scorer::new(problem);
    let mut sites = SiteMap::new(&problem.rows, &[]);
    for rect in input.occupied.iter().chain(problem.occupied.iter()) {
        sites.block(rect);
    }

    // endpoints of every planned segment and bit
    let mut endpoints: HashMap<String, (usize, u32, u32)> = HashMap::new();
    let mut planned = Vec::new();
    for (index, routed) in input.buses.iter().enumerate() {
        let bus = problem
            .buses
            .iter()
            .find(|b| b.name == routed.name)
            .ok_or_else(|| {
                PlanError::new(format!("bus {} is not in the bus table", routed.name))
            })?;
        for segment in 0..=routed.stages {
            for bit in 0..bus.width {
                let name = segment_endpoint(problem, bus, routed.stages, segment, bit);
                endpoints.insert(name, (index, segment, bit));
            }
        }
        planned.push(bus);
    }
    let mut rows: Vec<HashMap<(u32, u32), Vec<&EndpointSlack>>> =
        vec![HashMap::new(); input.buses.len()];
    for row in &input.slack {
        if let Some(&(bus, segment, bit)) = endpoints.get(&row.endpoint) {
            rows[bus].entry((segment, bit)).or_default().push(row);
        }
    }

    let mut edits = Vec::new();
    let mut reports = Vec::new();
    let mut edited_endpoints = BTreeSet::new();
    for (index, routed) in input.buses.iter().enumerate() {
        let bus = planned[index];
        let bus_rows = std::mem::take(&mut rows[index]);
        if bus_rows.is_empty() && !routed.cells.is_empty() {
            return Err(PlanError::new(format!(
                "bus {} has no signed-off endpoint",
                bus.name
            )));
        }

        // clocks of its stage flops in every mode and corner
        let mut clocks = Vec::new();
        for clock in &bus.clocks {
            for entry in problem
                .clock_arrivals
                .iter()
                .filter(|e| e.clock == clock.net && e.mode == clock.mode)
            {
                clocks.push(flop_clock(Some(entry)));
            }
        }

        let mut model = BusModel {
            bus,
            stages: routed.stages,
            wires: wires(problem, &routed.layers)?,
            cells: Vec::new(),
            groups: BTreeMap::new(),
            by_bit: Vec::new(),
            rows: bus_rows,
            base: HashMap::new(),
            now: HashMap::new(),
        };
        for cell in &routed.cells {
            let (group, bit) = parse_group(&cell.name, &bus.name).ok_or_else(|| {
                PlanError::new(format!(
                    "{} is not a cell name of bus {}",
                    cell.name, bus.name
                ))
            })?;
            let taps = match group {
                Group::Stage(_) => clocks
                    .iter()
                    .enumerate()
                    .map(|(entry, clock)| {
                        (
                            entry,
                            own_tap(clock, cell.clock_net.as_deref(), cell.location),
                        )
                    })
                    .collect(),
                _ => Vec::new(),
            };
            model
                .groups
                .entry(group)
                .or_default()
                .push(model.cells.len());
            model.cells.push(Cell {
                name: cell.name.clone(),
                group,
                bit,
                master: cell.master.clone(),
                location: cell.location,
                orient: cell.orient.clone(),
                width: cell_width(problem, group, &cell.master),
                taps,
            });
        }
        for cells in model.groups.values_mut() {
            cells.sort_by_key(|&i| model.cells[i].bit);
        }
        model.by_bit = vec![Vec::new(); bus.width as usize];
        for (index, cell) in model.cells.iter().enumerate() {
            if let Some(list) = model.by_bit.get_mut(cell.bit as usize) {
                list.push(index);
            }
        }
        for list in &mut model.by_bit {
            list.sort_by_key(|&i| signal_order(model.cells[i].group));
        }
        let mut untimed = 0;
        for segment in 0..model.segments() {
            for bit in 0..bus.width {
                let timing = model.time(problem, segment, bit);
                model.base.insert((segment, bit), timing);
                model.now.insert((segment, bit), timing);
                if !model.rows.contains_key(&(segment, bit)) {
                    untimed += 1;
                }
            }
        }

        let before: Vec<(Option<f64>, Option<f64>)> = (0..model.segments())
            .map(|s| scorer.segment(&model, s))
            .collect();
        let signed_off_setup = before.iter().filter_map(|s| s.0).reduce(f64::min);
        let failing = signed_off_setup.is_some_and(|v| v < 0.0);

        let (outcome, reason) = if signed_off_setup.is_none() {
            (
                BusOutcome::Untimed,
                Some("no signed-off endpoint on the bus".to_string()),
            )
        } else if !failing {
            (BusOutcome::Passing, None)
        } else if model.cells.is_empty() {
            (
                BusOutcome::NoCells,
                Some("the bus has no planned cell to resize or move".to_string()),
            )
        } else {
            let mut context = BusContext {
                problem,
                scorer: &scorer,
                clocks: &clocks,
                sites: &mut sites,
            };
            let (count, reason) = context.improve(&mut model);
            if count > 0 {
                (BusOutcome::Edited, reason)
            } else {
                (BusOutcome::Unimproved, reason)
            }
        };

        // edits against the routed chip
        let mut resized = 0;
        let mut moved = 0;
        let mut area = 0.0;
        let mut touched = BTreeSet::new();
        for (cell, routed_cell) in model.cells.iter().zip(routed.cells.iter()) {
            if cell.master != routed_cell.master {
                let old =
                    model_named(&problem.cells, &routed_cell.master).map_or(0.0, |m| m.area_um2);
                let new = model_named(&problem.cells, &cell.master).map_or(0.0, |m| m.area_um2);
                area += new - old;
                resized += 1;
                edits.push(Edit::Resize {
                    inst: cell.name.clone(),
                    bus: bus.name.clone(),
                    from: routed_cell.master.clone(),
                    master: cell.master.clone(),
                });
                touched.insert(cell.group);
            }
            if cell.location != routed_cell.location {
                moved += 1;
                edits.push(Edit::Move {
                    inst: cell.name.clone(),
                    bus: bus.name.clone(),
                    from: routed_cell.location,
                    to: cell.location,
                    orient: cell.orient.clone(),
                });
                touched.insert(cell.group);
            }
        }
        for group in &touched {
            for segment in model.touched(*group) {
                for bit in 0..bus.width {
                    edited_endpoints.insert(segment_endpoint(
                        problem,
                        bus,
                        routed.stages,
                        segment,
                        bit,
                    ));
                }
            }
        }

        let after: Vec<(Option<f64>, Option<f64>)> = (0..model.segments())
            .map(|s| scorer.segment(&model, s))
            .collect();
        let segments = (0..model.segments())
            .map(|s| SegmentRound {
                index: s,
                signed_off_setup_ps: before[s as usize].0,
                predicted_setup_ps: after[s as usize].0,
                signed_off_hold_ps: before[s as usize].1,
                predicted_hold_ps: after[s as usize].1,
            })
            .collect();
        reports.push(BusRound {
            name: bus.name.clone(),
            outcome,
            reason,
            stages: routed.stages,
            signed_off_setup_ps: signed_off_setup,
            predicted_setup_ps: after.iter().filter_map(|s| s.0).reduce(f64::min),
            resized,
            moved,
            added_area_um2: area,
            untimed_endpoints: untimed,
            segments,
        });
    }

    let added_area_um2 = reports.iter().map(|r| r.added_area_um2).sum();
    Ok(Round {
        round: input.round,
        last: input.round == MAX_ROUNDS,
        edits,
        buses: reports,
        edited_endpoints: edited_endpoints.into_iter().collect(),
        added_area_um2,
    })
}

// ==========================================================================
// Keep rule
// ==========================================================================

#[derive(Clone, Copy, Debug, Default, PartialEq, Serialize, Deserialize)]
pub struct Totals {
    pub setup_ps: f64,
    pub hold_ps: f64,
}

#[derive(Clone, Debug, PartialEq, Serialize, Deserialize)]
pub struct Verdict {
    pub keep: bool,
    pub reasons: Vec<String>,
    /// Unedited endpoints that met their check before the round and fail
    /// it after, as `mode corner check endpoint`.
    pub newly_failing: Vec<String>,
    /// Total negative slack of the unedited endpoints.
    pub before: Totals,
    pub after: Totals,
    pub unedited: usize,
    pub edited: usize,
}

type RowKey = (String, Corner, Check, String);

fn keyed(rows: &[EndpointSlack], side: &str) -> Result<BTreeMap<RowKey, f64>, PlanError> {
    let mut map = BTreeMap::new();
    for row in rows {
        let key = (
            row.mode.clone(),
            row.corner,
            row.check,
            row.endpoint.clone(),
        );
        if map.insert(key, row.slack_ps).is_some() {
            return Err(PlanError::new(format!(
                "{side}: endpoint {} appears twice for {} {:?} {:?}",
                row.endpoint, row.mode, row.corner, row.check
            )));
        }
    }
    Ok(map)
}

fn label(key: &RowKey) -> String {
    let corner = if key.1 == Corner::Slow {
        "slow"
    } else {
        "fast"
    };
    let check = if key.2 == Check::Setup {
        "setup"
    } else {
        "hold"
    };
    format!("{} {} {} {}", key.0, corner, check, key.3)
}

/// A round is kept only if no unedited endpoint newly fails and the total
/// negative slack of the unedited endpoints grows in neither check.
pub fn judge(
    before: &[EndpointSlack],
    after: &[EndpointSlack],
    edited: &BTreeSet<String>,
) -> Result<Verdict, PlanError> {
    let before = keyed(before, "before")?;
    let after = keyed(after, "after")?;
    let scenes = |rows: &BTreeMap<RowKey, f64>| -> BTreeSet<(String, Corner)> {
        rows.keys().map(|k| (k.0.clone(), k.1)).collect()
    };
    if scenes(&before) != scenes(&after) {
        return Err(PlanError::new(
            "the slack before and after the round covers different modes and corners",
        ));
    }
    if before.is_empty() {
        return Err(PlanError::new("no endpoint slack to judge the round by"));
    }

    let mut verdict = Verdict {
        keep: true,
        reasons: Vec::new(),
        newly_failing: Vec::new(),
        before: Totals::default(),
        after: Totals::default(),
        unedited: 0,
        edited: 0,
    };
    let negative = |totals: &mut Totals, check: Check, slack: f64| {
        let slot = match check {
            Check::Setup => &mut totals.setup_ps,
            Check::Hold => &mut totals.hold_ps,
        };
        *slot += slack.min(0.0);
    };
    let mut missing = 0;
    let keys: BTreeSet<&RowKey> = before.keys().chain(after.keys()).collect();
    for key in keys {
        if edited.contains(&key.3) {
            verdict.edited += 1;
            continue;
        }
        verdict.unedited += 1;
        let old = before.get(key).copied();
        let new = after.get(key).copied();
        if let Some(old) = old {
            negative(&mut verdict.before, key.2, old);
        }
        match new {
            Some(new) => {
                negative(&mut verdict.after, key.2, new);
                if new < 0.0 && old.is_none_or(|old| old >= 0.0) {
                    verdict.newly_failing.push(label(key));
                }
            }
            None => missing += 1,
        }
    }

    if !verdict.newly_failing.is_empty() {
        verdict.keep = false;
        verdict.reasons.push(format!(
            "{} unedited endpoints newly fail, first {}",
            verdict.newly_failing.len(),
            verdict.newly_failing[0]
        ));
    }
    if missing > 0 {
        verdict.keep = false;
        verdict.reasons.push(format!(
            "{missing} unedited endpoints were timed before the round and not after"
        ));
    }
    for (name, old, new) in [
        ("setup", verdict.before.setup_ps, verdict.after.setup_ps),
        ("hold", verdict.before.hold_ps, verdict.after.hold_ps),
    ] {
        if new < old - TOTAL_NOISE_PS {
            verdict.keep = false;
            verdict.reasons.push(format!(
                "total negative {name} slack of the unedited endpoints grows from {old:.2} to {new:.2} ps"
            ));
        }
    }
    Ok(verdict)
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::common::*;
    use crate::plan::plan;

    // ======================================================================
    // Keep rule
    // ======================================================================

    fn row(endpoint: &str, check: Check, slack_ps: f64) -> EndpointSlack {
        EndpointSlack {
            mode: "func".into(),
            corner: Corner::Slow,
            check,
            endpoint: endpoint.into(),
            slack_ps,
        }
    }

    fn before() -> Vec<EndpointSlack> {
        vec![
            row("gbp_a_s1_0/D", Check::Setup, -12.0),
            row("u_b/d[0]", Check::Setup, 4.0),
            row("u_b/d[1]", Check::Setup, -3.0),
            row("u_b/d[0]", Check::Hold, 6.0),
        ]
    }

    fn edited() -> BTreeSet<String> {
        ["gbp_a_s1_0/D".to_string()].into_iter().collect()
    }

    fn with(
        rows: &[EndpointSlack],
        endpoint: &str,
        check: Check,
        slack_ps: f64,
    ) -> Vec<EndpointSlack> {
        rows.iter()
            .map(|r| {
                if r.endpoint == endpoint && r.check == check {
                    row(endpoint, check, slack_ps)
                } else {
                    r.clone()
                }
            })
            .collect()
    }

    #[test]
    fn a_round_that_only_moves_edited_endpoints_is_kept() {
        let after = with(&before(), "gbp_a_s1_0/D", Check::Setup, -40.0);
        let verdict = judge(&before(), &after, &edited()).unwrap();
        assert!(verdict.keep, "{verdict:?}");
        assert_eq!((verdict.edited, verdict.unedited), (1, 3));
        assert_eq!(verdict.before.setup_ps, -3.0);
        assert_eq!(verdict.after.setup_ps, -3.0);
    }

    #[test]
    fn a_newly_failing_unedited_endpoint_rejects_the_round() {
        // the failing one improves by more than the new miss costs
        let after = with(&before(), "u_b/d[0]", Check::Setup, -0.5);
        let after = with(&after, "u_b/d[1]", Check::Setup, -1.0);
        let verdict = judge(&before(), &after, &edited()).unwrap();
        assert!(!verdict.keep);
        assert!(verdict.after.setup_ps > verdict.before.setup_ps);
        assert_eq!(
            verdict.newly_failing,
            vec!["func slow setup u_b/d[0]".to_string()]
        );
    }

    #[test]
    fn growing_negative_slack_of_unedited_endpoints_rejects_the_round() {
        let after = with(&before(), "u_b/d[1]", Check::Setup, -3.5);
        let verdict = judge(&before(), &after, &edited()).unwrap();
        assert!(!verdict.keep);
        assert!(verdict.newly_failing.is_empty());
        assert!(
            verdict.reasons[0].contains("setup"),
            "{:?}",
            verdict.reasons
        );

        let after = with(&before(), "u_b/d[0]", Check::Hold, -1.0);
        let verdict = judge(&before(), &after, &edited()).unwrap();
        assert!(!verdict.keep);
        assert_eq!(verdict.after.hold_ps, -1.0);
    }

    #[test]
    fn an_unedited_endpoint_missing_after_the_round_rejects_it() {
        let after: Vec<EndpointSlack> = before()
            .into_iter()
            .filter(|r| r.endpoint != "u_b/d[1]")
            .collect();
        let verdict = judge(&before(), &after, &edited()).unwrap();
        assert!(!verdict.keep);
        assert!(verdict.reasons.iter().any(|r| r.contains("not after")));
    }

    #[test]
    fn slack_of_other_scenes_or_twice_given_is_an_error() {
        let mut after = before();
        after[1].mode = "coresync".into();
        assert!(judge(&before(), &after, &edited()).is_err());
        let mut twice = before();
        twice.push(row("u_b/d[0]", Check::Setup, 1.0));
        assert!(judge(&twice, &before(), &edited()).is_err());
        assert!(judge(&[], &[], &edited()).is_err());
    }

    // ======================================================================
    // Rounds
    // ======================================================================

    const LENGTH_UM: f64 = 600.0;
    const PERIOD_PS: f64 = 250.0;

    /// Two blocks 600 um apart across an open channel, one 8-bit bus that
    /// needs a stage, and a 2-bit one beside it. Core taps stand in the
    /// channel at the given x.
    fn channel(taps_x_um: &[f64]) -> Problem {
        let width = LENGTH_UM + 100.0;
        let mut floorplan = Floorplan::new(width, 200.0);
        floorplan
            .partition("u_src", rect(0.0, 60.0, 50.0, 140.0), Orient::N)
            .partition("u_dst", rect(width - 50.0, 60.0, width, 140.0), Orient::N);
        let buses = [
            BusSpec::new(
                "rd",
                8,
                "u_src",
                (50.0, 90.0),
                "u_dst",
                (width - 50.0, 90.0),
            )
            .steps((0.0, 0.25), (0.0, 0.25)),
            BusSpec::new(
                "ok",
                2,
                "u_src",
                (50.0, 110.0),
                "u_dst",
                (width - 50.0, 110.0),
            )
            .steps((0.0, 0.25), (0.0, 0.25)),
        ];
        let mut problem = problem(&floorplan, &buses, PERIOD_PS);
        let taps: Vec<(String, Point)> = taps_x_um
            .iter()
            .enumerate()
            .map(|(i, x)| (format!("u_tap{i}"), point(*x, 100.0)))
            .collect();
        core_clock_arrivals(&mut problem, |_| {
            let taps: Vec<(&str, Point, f64)> =
                taps.iter().map(|(n, p)| (n.as_str(), *p, 60.0)).collect();
            clock_entry(70.0, 30.0, &[("u_src", 72.0), ("u_dst", 72.0)], &taps)
        });
        problem
    }

    fn routed(plan: &Plan) -> Vec<RoutedBus> {
        plan.buses
            .iter()
            .filter(|b| b.status != BusStatus::Refused)
            .map(|b| RoutedBus {
                name: b.name.clone(),
                stages: b.stages,
                layers: b.layers.clone(),
                cells: b
                    .cells
                    .iter()
                    .map(|c| RoutedCell {
                        name: c.name.clone(),
                        master: c.master.clone(),
                        location: c.location,
                        orient: "N".to_string(),
                        clock_net: None,
                    })
                    .collect(),
            })
            .collect()
    }

    fn footprints(problem: &Problem, plan: &Plan) -> Vec<Rect> {
        let width = |c: &PlacedCell| {
            if c.role == CellRole::Stage {
                problem.cells.flop.width
            } else {
                model_named(&problem.cells, &c.master).unwrap().width
            }
        };
        plan.buses
            .iter()
            .flat_map(|b| b.cells.iter())
            .map(|c| Rect {
                xl: c.location.x,
                yl: c.location.y,
                xh: c.location.x + width(c),
                yh: c.location.y + problem.cells.site_height,
            })
            .collect()
    }

    /// Signed-off slack of every segment endpoint: 60 ps of setup and
    /// 30 ps of hold, except where `failing` names a bus and segment.
    fn slack(problem: &Problem, plan: &Plan, failing: &[(&str, u32, f64)]) -> Vec<EndpointSlack> {
        let mut rows = Vec::new();
        for bus in plan.buses.iter().filter(|b| b.status != BusStatus::Refused) {
            let spec = problem.buses.iter().find(|b| b.name == bus.name).unwrap();
            for segment in 0..=bus.stages {
                for bit in 0..bus.width {
                    let endpoint = segment_endpoint(problem, spec, bus.stages, segment, bit);
                    let setup = failing
                        .iter()
                        .find(|(name, s, _)| *name == bus.name && *s == segment)
                        .map_or(60.0, |f| f.2);
                    for mode in ["func", "coresync"] {
                        for (corner, setup, hold) in
                            [(Corner::Slow, setup, 80.0), (Corner::Fast, 160.0, 30.0)]
                        {
                            for (check, slack_ps) in [(Check::Setup, setup), (Check::Hold, hold)] {
                                rows.push(EndpointSlack {
                                    mode: mode.into(),
                                    corner,
                                    check,
                                    endpoint: endpoint.clone(),
                                    slack_ps,
                                });
                            }
                        }
                    }
                }
            }
        }
        rows
    }

    fn round(problem: &Problem, plan: &Plan, failing: &[(&str, u32, f64)]) -> Round {
        plan_round(&RoundInput {
            problem,
            buses: routed(plan),
            occupied: footprints(problem, plan),
            slack: slack(problem, plan, failing),
            round: 1,
        })
        .unwrap()
    }

    /// The one-tap channel and its plan, made once for the tests here.
    fn shared() -> &'static (Problem, Plan) {
        static SHARED: std::sync::OnceLock<(Problem, Plan)> = std::sync::OnceLock::new();
        SHARED.get_or_init(|| {
            let problem = channel(&[350.0]);
            let plan = planned(&problem);
            (problem, plan)
        })
    }

    fn planned(problem: &Problem) -> Plan {
        let plan = plan(problem).unwrap();
        let rd = plan.buses.iter().find(|b| b.name == "rd").unwrap();
        assert_eq!(rd.status, BusStatus::Planned);
        assert!(
            rd.stages >= 1,
            "rd needs a stage at {PERIOD_PS} ps over {LENGTH_UM} um"
        );
        plan
    }

    fn moves_of<'r>(round: &'r Round, prefix: &str) -> Vec<(&'r str, Point, Point)> {
        round
            .edits
            .iter()
            .filter_map(|e| match e {
                Edit::Move { inst, from, to, .. } if inst.starts_with(prefix) => {
                    Some((inst.as_str(), *from, *to))
                }
                _ => None,
            })
            .collect()
    }

    #[test]
    fn only_the_failing_bus_is_edited_and_no_stage_is_added() {
        let (problem, plan) = shared();
        let result = round(problem, plan, &[("rd", 0, -25.0)]);
        assert!(!result.edits.is_empty(), "{result:?}");
        for edit in &result.edits {
            let (Edit::Resize { bus, .. } | Edit::Move { bus, .. }) = edit;
            assert_eq!(bus, "rd", "a passing bus was edited: {edit:?}");
        }
        let ok = result.buses.iter().find(|b| b.name == "ok").unwrap();
        assert_eq!(ok.outcome, BusOutcome::Passing);
        assert_eq!((ok.resized, ok.moved), (0, 0));

        // every edit names a cell of the plan, so no stage or cell is new
        let cells: BTreeSet<&str> = plan
            .buses
            .iter()
            .flat_map(|b| b.cells.iter().map(|c| c.name.as_str()))
            .collect();
        for edit in &result.edits {
            let (Edit::Resize { inst, .. } | Edit::Move { inst, .. }) = edit;
            assert!(
                cells.contains(inst.as_str()),
                "{inst} is not a planned cell"
            );
        }
        for edit in &result.edits {
            if let Edit::Move { inst, orient, .. } = edit {
                assert!(
                    matches!(orient.as_str(), "N" | "FS" | "FN" | "S"),
                    "{inst} moves with orientation '{orient}'"
                );
            }
        }
        let rd = result.buses.iter().find(|b| b.name == "rd").unwrap();
        assert_eq!(rd.stages, plan.buses[0].stages);
        assert!(rd.predicted_setup_ps.unwrap() > -25.0, "{rd:?}");
        assert!(result.edited_endpoints.iter().all(|e| !e.contains("_ok_")));
    }

    /// Every row site blocked but the given windows.
    fn all_but(problem: &Problem, windows: &[Rect]) -> Vec<Rect> {
        let mut blocked = Vec::new();
        for row in &problem.rows {
            let (yl, yh) = (row.origin.y, row.origin.y + row.site_height);
            let mut x = row.origin.x;
            let end = row.origin.x + row.count as i64 * row.site_width;
            let mut cuts: Vec<(i64, i64)> = windows
                .iter()
                .filter(|w| w.yl < yh && w.yh > yl)
                .map(|w| (w.xl, w.xh))
                .collect();
            cuts.sort_unstable();
            for (xl, xh) in cuts.into_iter().chain([(end, end)]) {
                if xl > x {
                    blocked.push(Rect {
                        xl: x,
                        yl,
                        xh: xl.min(end),
                        yh,
                    });
                }
                x = x.max(xh);
            }
        }
        blocked
    }

    #[test]
    fn a_repeater_with_no_room_to_move_is_resized_with_its_polarity() {
        let (problem, plan) = shared();
        let rd = &plan.buses[0];
        let wide = model_named(&problem.cells, "INVx8_ASAP7_75t_R")
            .unwrap()
            .width;

        // room only for a wider cell where each repeater of segment 1 stands
        let windows: Vec<Rect> = rd
            .cells
            .iter()
            .filter(|c| c.role == CellRole::Repeater && c.segment == 1)
            .map(|c| Rect {
                xl: c.location.x,
                yl: c.location.y,
                xh: c.location.x + wide,
                yh: c.location.y + problem.cells.site_height,
            })
            .collect();
        assert!(!windows.is_empty(), "segment 1 of rd has no repeater");
        let result = plan_round(&RoundInput {
            problem,
            buses: routed(plan),
            occupied: all_but(problem, &windows),
            slack: slack(problem, plan, &[("rd", 1, -25.0)]),
            round: 1,
        })
        .unwrap();
        let resized: Vec<&Edit> = result
            .edits
            .iter()
            .filter(|e| matches!(e, Edit::Resize { .. }))
            .collect();
        assert_eq!(resized.len(), windows.len(), "{:?}", result.edits);
        for edit in resized {
            let Edit::Resize { from, master, .. } = edit else {
                unreachable!()
            };
            let old = model_named(&problem.cells, from).unwrap();
            let new = model_named(&problem.cells, master).unwrap();
            assert_eq!(old.inverting, new.inverting, "{edit:?}");
            assert!(new.width > old.width, "{edit:?}");
        }
        assert!(
            moves_of(&result, "gbp_rd_s").is_empty(),
            "a boxed-in flop moved"
        );
        let bus = &result.buses[0];
        assert!(bus.added_area_um2 > 0.0);
        assert!(bus.predicted_setup_ps.unwrap() > -25.0, "{bus:?}");
    }

    /// Tap of a flop at `at` in every core_clk entry, by the rule of the
    /// arrival file, worked out here again.
    fn nearest_taps(problem: &Problem, at: Point) -> Vec<String> {
        problem
            .clock_arrivals
            .iter()
            .map(|entry| {
                let mut best: Option<(i64, &str)> = None;
                for tap in &entry.taps {
                    let d = (tap.location.x - at.x).abs() + (tap.location.y - at.y).abs();
                    if best.is_none_or(|(b, _)| d < b) {
                        best = Some((d, &tap.name));
                    }
                }
                best.unwrap().1.to_string()
            })
            .collect()
    }

    #[test]
    fn a_moved_flop_keeps_its_tap() {
        // with one tap the first stage moves freely
        let (free, plan) = shared();
        let loose = round(free, plan, &[("rd", 0, -25.0)]);
        let stage = format!("{}rd_s1_", names::PREFIX);
        let moved = moves_of(&loose, &stage);
        assert!(
            !moved.is_empty(),
            "the free round moves no stage flop: {loose:?}"
        );
        let (_, from, to) = moved[0];

        // a second tap puts the boundary of the first one's area half way
        // along that move, with the plan unchanged
        let boundary_x = (from.x + to.x) as f64 / 2.0 / DBU_PER_UM as f64;
        let own_x = from.x as f64 / DBU_PER_UM as f64;
        let tight = channel(&[own_x, 2.0 * boundary_x - own_x]);
        let held = round(&tight, plan, &[("rd", 0, -25.0)]);
        for (name, from, to) in moves_of(&held, &stage) {
            assert_eq!(
                nearest_taps(&tight, to),
                nearest_taps(&tight, from),
                "{name} left its tap's area"
            );
        }
        let reach = |round: &Round| {
            moves_of(round, &stage)
                .iter()
                .map(|(_, from, to)| (to.x - from.x).abs())
                .max()
                .unwrap_or(0)
        };
        assert!(
            reach(&held) < reach(&loose),
            "the tap did not bound the move"
        );
    }

    #[test]
    fn a_round_outside_one_and_two_is_an_error() {
        let (problem, plan) = shared();
        for number in [0, 3] {
            let input = RoundInput {
                problem,
                buses: routed(plan),
                occupied: Vec::new(),
                slack: slack(problem, plan, &[]),
                round: number,
            };
            assert!(plan_round(&input).is_err());
        }
    }
}
