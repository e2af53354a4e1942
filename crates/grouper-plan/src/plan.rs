// ==========================================================================
// plan.rs
// Routing, staging and placement of every bus
// ==========================================================================

use crate::grid::Grid;
use crate::interconnect::RcChain;
use crate::names;
use crate::place::{left_normal, place_block, BlockRequest, PlacedSite, TapArea};
use crate::problem::*;
use crate::route::{route, Charges, Congestion, Heading, LayerPair, Request};
use crate::sites::SiteMap;
use crate::stage::{
    evaluate, stage, within_limits, Capture, CellSet, DriveCache, Element, Ends, Launch, Limits,
    SegmentTiming, Slots, Solution, Staging,
};
use crate::timing::{drive_stage, mode_contexts, ClockAt, ClockPoint, Drive, Edges, ModeContext};
use crate::trunk::{Piece, Profile, WireTable};
use crate::PlanError;
use std::collections::BTreeMap;

/// Stages beyond the table maximum tried when measuring a shortfall.
const EXTRA_STAGES: u32 = 6;

/// Setup relaxation past which a failure is not a matter of time, ps.
const UNBOUNDED_PS: f64 = 1e5;

/// Placement retries of one bus before it is refused for lack of sites.
const PLACEMENT_RETRIES: usize = 8;

/// Worker threads for staging route alternatives.
const THREADS: usize = 4;

/// Hold cells one segment may take on each bit. A deficit that needs more
/// is left to the flow's hold repair.
const MAX_HOLD_CELLS: usize = 8;

/// Layer pair, route policy and tile path chosen for a bus.
type Choice = (usize, Policy, Vec<(u32, u32)>);

// ==========================================================================
// Layer pairs
// ==========================================================================

#[derive(Clone, Debug)]
pub struct PairInfo {
    pub pair: LayerPair,
    /// Repeated-wire delay, ps/um, horizontal and vertical.
    pub delay_per_um: [f64; 2],
    /// Longest wire the strongest repeater drives within the transition
    /// limit, um.
    pub unrepeated_um: f64,
    /// Repeater spacing of the best delay per um, um.
    pub spacing_um: f64,
}

/// Channel layers paired bottom up, one horizontal with one vertical.
fn layer_pairs(problem: &Problem) -> Vec<LayerPair> {
    let mut indices: Vec<usize> = problem
        .layers
        .iter()
        .enumerate()
        .filter(|(_, layer)| problem.settings.channel_layers.contains(&layer.name))
        .map(|(i, _)| i)
        .collect();
    indices.sort_unstable();
    let mut pairs = Vec::new();
    let mut i = 0;
    while i + 1 < indices.len() {
        let (a, b) = (indices[i], indices[i + 1]);
        let (da, db) = (problem.layers[a].direction, problem.layers[b].direction);
        if da != db {
            let (horizontal, vertical) = if da == Direction::Horizontal {
                (a, b)
            } else {
                (b, a)
            };
            pairs.push(LayerPair {
                horizontal,
                vertical,
            });
            i += 2;
        } else {
            i += 1;
        }
    }
    pairs
}

/// Best repeated-wire delay per um on one layer with its spacing, and the
/// longest wire any repeater drives within the transition limits, at the
/// slow corner.
pub fn characterize(cells: &CellSet, r_per_um: f64, c_per_um: f64) -> (f64, f64, f64) {
    let mut best = f64::INFINITY;
    let mut spacing = 0.0;
    let mut longest: f64 = 0.0;
    for (kind, repeater) in cells.repeaters.iter().enumerate() {
        let timing = &repeater.timing.slow;
        let drive = Drive::Arc(&timing.arc);
        let mut length = 10.0;
        while length <= 2000.0 {
            let mut chain = RcChain::new();
            chain.push_wire(length, r_per_um, c_per_um, 5.0);
            chain.add_cap(timing.input_cap_ff);
            let wire = chain.response();

            // settle the transitions of a long chain of equal stages
            let mut input = Edges::launch(cells.max_transition[0] * 0.25);
            let mut stage = drive_stage(&drive, repeater.inverting, &input, &wire);
            for _ in 0..4 {
                input = Edges::launch(0.0);
                input.rise.transition = stage.far.rise.transition;
                input.fall.transition = stage.far.fall.transition;
                stage = drive_stage(&drive, repeater.inverting, &input, &wire);
            }
            if stage.far.worst_transition() > cells.input_limit(kind, 0)
                || stage.driver_transition > cells.output_limit(kind, 0)
                || timing
                    .max_capacitance_ff
                    .is_some_and(|limit| wire.total_cap > limit)
            {
                break;
            }
            longest = longest.max(length);
            let delay = stage.far.latest();
            if delay / length < best {
                best = delay / length;
                spacing = length;
            }
            length += 10.0;
        }
    }
    (best, longest, spacing)
}

fn via_stack(problem: &Problem, from: usize, to: usize) -> f64 {
    let (low, high) = (from.min(to), from.max(to));
    (low..high)
        .map(|i| {
            let below = &problem.layers[i].name;
            let above = &problem.layers[i + 1].name;
            problem
                .vias
                .iter()
                .find(|via| &via.below == below && &via.above == above)
                .map_or(0.0, |via| via.resistance_kohm)
        })
        .sum()
}

fn layer_index(problem: &Problem, name: &str) -> Result<usize, PlanError> {
    problem
        .layers
        .iter()
        .position(|layer| layer.name == name)
        .ok_or_else(|| PlanError::new(format!("layer {name} is not a routing layer")))
}

// ==========================================================================
// Bus setup
// ==========================================================================

struct BusSetup<'a> {
    bus: &'a Bus,
    modes: Vec<ModeContext>,
    setup_launch: Launch<'a>,
    hold_launch: Launch<'a>,
    setup_capture: Capture<'a>,
    hold_capture: Capture<'a>,
    launch_point: ClockPoint,
    capture_point: ClockPoint,
    driver: Point,
    receiver: Point,
    driver_stub_um: f64,
    receiver_stub_um: f64,
    driver_layer: usize,
    receiver_layer: usize,
    clock_net: Option<String>,
    launch_limit: [f64; 2],
    capture_limit: [f64; 2],
}

impl<'a> BusSetup<'a> {
    fn ends(&self) -> Ends<'_> {
        Ends {
            setup_launch: self.setup_launch,
            hold_launch: self.hold_launch,
            setup_capture: self.setup_capture,
            hold_capture: self.hold_capture,
            launch_point: self.launch_point,
            capture_point: self.capture_point,
            modes: &self.modes,
            launch_limit: self.launch_limit,
            capture_limit: self.capture_limit,
        }
    }
}

fn find_cell<'a>(library: &'a CellLibrary, name: &str) -> Result<&'a RepeaterModel, PlanError> {
    library
        .port_buffers
        .iter()
        .chain(&library.repeaters)
        .find(|cell| cell.name == name)
        .ok_or_else(|| PlanError::new(format!("port buffer cell {name} has no model")))
}

fn find_register<'a>(library: &'a CellLibrary, name: &str) -> Result<&'a FlopModel, PlanError> {
    library
        .io_registers
        .iter()
        .find(|cell| cell.name == name)
        .ok_or_else(|| PlanError::new(format!("I/O register cell {name} has no model")))
}

fn centroid(points: impl Iterator<Item = Point>) -> Point {
    let (mut x, mut y, mut n) = (0i128, 0i128, 0i128);
    for p in points {
        x += p.x as i128;
        y += p.y as i128;
        n += 1;
    }
    if n == 0 {
        return Point::default();
    }
    Point {
        x: (x / n) as i64,
        y: (y / n) as i64,
    }
}

fn manhattan(a: Point, b: Point) -> i64 {
    (a.x - b.x).abs() + (a.y - b.y).abs()
}

/// Nominal load and transitions used to rank the bits' own models.
const RANK_LOAD_FF: f64 = 10.0;
const RANK_TRANSITION_PS: f64 = 20.0;

fn launch_delay(launch: &Launch, corner: Corner, late: bool, clock: f64, input: f64) -> f64 {
    let mut chain = RcChain::new();
    chain.add_cap(RANK_LOAD_FF);
    let wire = chain.response();
    let stage = match launch {
        Launch::Partition(model) => drive_stage(
            &Drive::from_model(model.get(corner)),
            false,
            &Edges::launch(clock),
            &wire,
        ),
        Launch::PortBuffer(cell) => drive_stage(
            &Drive::Arc(&cell.timing.get(corner).arc),
            cell.inverting,
            &Edges::launch(input),
            &wire,
        ),
        Launch::Register(flop) => drive_stage(
            &Drive::Arc(&flop.timing.get(corner).clock_to_output),
            false,
            &Edges::launch(clock),
            &wire,
        ),
    };
    if late {
        stage.far.latest()
    } else {
        stage.far.earliest()
    }
}

fn capture_requirement(capture: &Capture, corner: Corner, setup: bool, clock: f64) -> f64 {
    match capture {
        Capture::Partition(pin) => {
            let tables = if setup {
                &pin.get(corner).setup
            } else {
                &pin.get(corner).hold
            };
            tables.worst(RANK_TRANSITION_PS, clock)
        }
        Capture::PortBuffer(cell) => {
            let drive = Drive::Arc(&cell.timing.get(corner).arc);
            let (rise, fall) = (
                drive.edge(true, RANK_TRANSITION_PS, RANK_LOAD_FF).0,
                drive.edge(false, RANK_TRANSITION_PS, RANK_LOAD_FF).0,
            );
            if setup {
                rise.max(fall)
            } else {
                -rise.min(fall)
            }
        }
        Capture::Register(flop) => {
            let timing = flop.timing.get(corner);
            let tables = if setup { &timing.setup } else { &timing.hold };
            tables.worst(RANK_TRANSITION_PS, clock)
        }
    }
}

/// Tightest limit over the pins, corner by corner, under the design-wide
/// one.
fn pin_limit<'p>(
    design: [f64; 2],
    pins: impl Iterator<Item = &'p PerCorner<Option<f64>>>,
    cell: impl Fn(Corner) -> Option<f64>,
) -> [f64; 2] {
    let mut limit = design;
    for pin in pins {
        for (c, corner) in [Corner::Slow, Corner::Fast].into_iter().enumerate() {
            if let Some(value) = pin.get(corner) {
                limit[c] = limit[c].min(*value);
            }
        }
    }
    for (c, corner) in [Corner::Slow, Corner::Fast].into_iter().enumerate() {
        if let Some(value) = cell(corner) {
            limit[c] = limit[c].min(value);
        }
    }
    limit
}

fn setup_bus<'a>(problem: &'a Problem, bus: &'a Bus) -> Result<BusSetup<'a>, PlanError> {
    let library = &problem.cells;
    let cells = CellSet::from_library(library);
    let first = &bus.bits[0];

    // launch and capture models per bit
    let mut launches = Vec::new();
    let mut captures = Vec::new();
    for bit in &bus.bits {
        let launch = match &bit.driver.model {
            DriverModel::Partition { timing } => Launch::Partition(timing),
            DriverModel::PortBuffer { cell, .. } => Launch::PortBuffer(find_cell(library, cell)?),
            DriverModel::Register { cell, .. } => Launch::Register(find_register(library, cell)?),
        };
        let capture = match &bit.receiver.model {
            ReceiverModel::Partition { timing } => Capture::Partition(timing),
            ReceiverModel::PortBuffer { cell, .. } => {
                Capture::PortBuffer(find_cell(library, cell)?)
            }
            ReceiverModel::Register { cell, .. } => {
                Capture::Register(find_register(library, cell)?)
            }
        };
        launches.push(launch);
        captures.push(capture);
    }
    let clock = cells.clock_transition;
    let input = cells.input_transition;
    let pick = |values: Vec<f64>, largest: bool| -> usize {
        let mut best = 0;
        for (i, &v) in values.iter().enumerate() {
            if (largest && v > values[best]) || (!largest && v < values[best]) {
                best = i;
            }
        }
        best
    };
    let setup_launch = launches[pick(
        launches
            .iter()
            .map(|l| launch_delay(l, Corner::Slow, true, clock[0], input[0]))
            .collect(),
        true,
    )];
    let hold_launch = launches[pick(
        launches
            .iter()
            .map(|l| launch_delay(l, Corner::Fast, false, clock[1], input[1]))
            .collect(),
        false,
    )];
    let setup_capture = captures[pick(
        captures
            .iter()
            .map(|c| capture_requirement(c, Corner::Slow, true, clock[0]))
            .collect(),
        true,
    )];
    let hold_capture = captures[pick(
        captures
            .iter()
            .map(|c| capture_requirement(c, Corner::Fast, false, clock[1]))
            .collect(),
        true,
    )];

    let launch_point = match first.driver.model {
        DriverModel::Partition { .. } => ClockPoint::Partition,
        DriverModel::PortBuffer { .. } => ClockPoint::Port,
        DriverModel::Register { .. } => ClockPoint::Register,
    };
    let capture_point = match first.receiver.model {
        ReceiverModel::Partition { .. } => ClockPoint::Partition,
        ReceiverModel::PortBuffer { .. } => ClockPoint::Port,
        ReceiverModel::Register { .. } => ClockPoint::Register,
    };

    let driver = centroid(bus.bits.iter().map(|b| b.driver.location));
    let receiver = centroid(bus.bits.iter().map(|b| b.receiver.location));
    let um = problem.dbu_per_um as f64;
    let driver_stub_um = bus
        .bits
        .iter()
        .map(|b| manhattan(b.driver.location, driver))
        .max()
        .unwrap_or(0) as f64
        / um;
    let receiver_stub_um = bus
        .bits
        .iter()
        .map(|b| manhattan(b.receiver.location, receiver))
        .max()
        .unwrap_or(0) as f64
        / um;

    // transition limits at the bus's own pins; a port buffer adds its cell's
    let launch_limit = pin_limit(
        cells.max_transition,
        bus.bits.iter().map(|b| &b.driver.max_transition_ps),
        |corner| match setup_launch {
            Launch::PortBuffer(cell) => cell.timing.get(corner).output_max_transition_ps,
            Launch::Register(flop) => flop.timing.get(corner).output_max_transition_ps,
            Launch::Partition(_) => None,
        },
    );
    let capture_limit = pin_limit(
        cells.max_transition,
        bus.bits.iter().map(|b| &b.receiver.max_transition_ps),
        |corner| match setup_capture {
            Capture::PortBuffer(cell) => cell.timing.get(corner).input_max_transition_ps,
            Capture::Register(flop) => flop.timing.get(corner).data_max_transition_ps,
            Capture::Partition(_) => None,
        },
    );

    let mut nets: Vec<&str> = bus.clocks.iter().map(|c| c.net.as_str()).collect();
    nets.sort_unstable();
    nets.dedup();
    let clock_net = if nets.len() == 1 {
        Some(nets[0].to_string())
    } else {
        None
    };

    Ok(BusSetup {
        bus,
        modes: mode_contexts(problem, bus)?,
        setup_launch,
        hold_launch,
        setup_capture,
        hold_capture,
        launch_point,
        capture_point,
        driver,
        receiver,
        driver_stub_um,
        receiver_stub_um,
        driver_layer: layer_index(problem, &first.driver.layer)?,
        receiver_layer: layer_index(problem, &first.receiver.layer)?,
        clock_net,
        launch_limit,
        capture_limit,
    })
}

// ==========================================================================
// Input checks
// ==========================================================================

fn check_arc(what: &str, arc: &ArcTables) -> Result<(), PlanError> {
    arc.validate()
        .map_err(|fault| PlanError::new(format!("{what}: {fault}")))
}

fn check_constraint(what: &str, tables: &ConstraintTables) -> Result<(), PlanError> {
    tables
        .validate()
        .map_err(|fault| PlanError::new(format!("{what}: {fault}")))
}

pub fn validate(problem: &Problem) -> Result<(), PlanError> {
    let settings = &problem.settings;
    if !(settings.track_share > 0.0 && settings.track_share <= 1.0) {
        return Err(PlanError::new(format!(
            "track share {} is outside (0, 1]",
            settings.track_share
        )));
    }
    if settings.iterations == 0 {
        return Err(PlanError::new("route iterations must be at least 1"));
    }
    if problem.modes.is_empty() {
        return Err(PlanError::new("no mode is defined"));
    }
    let library = &problem.cells;
    if library.repeaters.is_empty() {
        return Err(PlanError::new("no repeater cell is given"));
    }
    if library.site_width <= 0 || library.site_height <= 0 {
        return Err(PlanError::new("site size must be positive"));
    }
    for corner in [Corner::Slow, Corner::Fast] {
        let flop = library.flop.timing.get(corner);
        let name = &library.flop.name;
        check_arc(
            &format!("{name} {corner:?} clock to output"),
            &flop.clock_to_output,
        )?;
        check_constraint(&format!("{name} {corner:?} setup"), &flop.setup)?;
        check_constraint(&format!("{name} {corner:?} hold"), &flop.hold)?;
        for cell in library
            .repeaters
            .iter()
            .chain(&library.port_buffers)
            .chain(&library.hold)
        {
            check_arc(
                &format!("{} {corner:?}", cell.name),
                &cell.timing.get(corner).arc,
            )?;
        }
        for register in &library.io_registers {
            let timing = register.timing.get(corner);
            let name = &register.name;
            check_arc(
                &format!("{name} {corner:?} clock to output"),
                &timing.clock_to_output,
            )?;
            check_constraint(&format!("{name} {corner:?} setup"), &timing.setup)?;
            check_constraint(&format!("{name} {corner:?} hold"), &timing.hold)?;
        }
    }
    if let Some(cell) = library.hold.iter().find(|cell| cell.inverting) {
        return Err(PlanError::new(format!(
            "hold cell {} is an inverter",
            cell.name
        )));
    }
    if layer_pairs(problem).is_empty() {
        return Err(PlanError::new(
            "channel layers hold no horizontal and vertical pair",
        ));
    }
    let mut names: Vec<&str> = problem.buses.iter().map(|b| b.name.as_str()).collect();
    names.sort_unstable();
    if let Some(pair) = names.windows(2).find(|w| w[0] == w[1]) {
        return Err(PlanError::new(format!("bus {} is listed twice", pair[0])));
    }
    for bus in &problem.buses {
        if bus.bits.is_empty() || bus.bits.len() != bus.width as usize {
            return Err(PlanError::new(format!(
                "bus {} has width {} but {} bits",
                bus.name,
                bus.width,
                bus.bits.len()
            )));
        }
        let first = &bus.bits[0];
        let registers = bus
            .bits
            .iter()
            .map(|bit| {
                u32::from(matches!(bit.driver.model, DriverModel::Register { .. }))
                    + u32::from(matches!(bit.receiver.model, ReceiverModel::Register { .. }))
            })
            .max()
            .unwrap_or(0);
        if registers != bus.fixed_stages {
            return Err(PlanError::new(format!(
                "bus {} counts {} fixed stages but its bits pass {} I/O registers",
                bus.name, bus.fixed_stages, registers
            )));
        }
        for bit in &bus.bits {
            let same_driver = std::mem::discriminant(&bit.driver.model)
                == std::mem::discriminant(&first.driver.model);
            let same_receiver = std::mem::discriminant(&bit.receiver.model)
                == std::mem::discriminant(&first.receiver.model);
            if !same_driver || !same_receiver {
                return Err(PlanError::new(format!(
                    "bus {} bit {} mixes port and partition ends",
                    bus.name, bit.index
                )));
            }
            if let DriverModel::Partition { timing } = &bit.driver.model {
                if bit.driver.instance != first.driver.instance {
                    return Err(PlanError::new(format!(
                        "bus {} bit {} has another driver instance",
                        bus.name, bit.index
                    )));
                }
                for (corner, model) in [("slow", &timing.slow), ("fast", &timing.fast)] {
                    if let DriveModel::Tables { arc } = model {
                        check_arc(
                            &format!("{}/{} {corner}", bit.driver.instance, bit.driver.pin),
                            arc,
                        )?;
                    }
                }
            }
            if let ReceiverModel::Partition { timing } = &bit.receiver.model {
                if bit.receiver.instance != first.receiver.instance {
                    return Err(PlanError::new(format!(
                        "bus {} bit {} has another receiver instance",
                        bus.name, bit.index
                    )));
                }
                for (corner, pin) in [("slow", &timing.slow), ("fast", &timing.fast)] {
                    let what = format!("{}/{} {corner}", bit.receiver.instance, bit.receiver.pin);
                    check_constraint(&format!("{what} setup"), &pin.setup)?;
                    check_constraint(&format!("{what} hold"), &pin.hold)?;
                }
            }
            layer_index(problem, &bit.driver.layer)?;
            layer_index(problem, &bit.receiver.layer)?;
        }
        if let Some(partner) = &bus.credit {
            if !problem.buses.iter().any(|b| &b.name == partner) {
                return Err(PlanError::new(format!(
                    "bus {} names credit partner {} that is not in the table",
                    bus.name, partner
                )));
            }
        }
    }
    Ok(())
}

// ==========================================================================
// Trunk geometry
// ==========================================================================

#[derive(Clone, Debug)]
struct Geometry {
    path: Vec<(u32, u32)>,
    /// Distance of each path tile centre from the driver centroid, um.
    distance: Vec<f64>,
    /// Heading at each path tile.
    headings: Vec<Heading>,
    length: f64,
    profile: Profile,
    /// Driver centroid, bend tile centres, receiver centroid, and their
    /// distances.
    points: Vec<Point>,
    point_distance: Vec<f64>,
}

fn geometry(
    problem: &Problem,
    grid: &Grid,
    setup: &BusSetup,
    pair: LayerPair,
    path: &[(u32, u32)],
) -> Geometry {
    let um = grid.dbu_per_um;
    let centres: Vec<Point> = path.iter().map(|&(c, r)| grid.center(c, r)).collect();

    // headings
    let mut headings = Vec::with_capacity(path.len());
    for i in 0..path.len() {
        let heading = if i + 1 < path.len() {
            Heading::between(path[i], path[i + 1])
        } else if i > 0 {
            Heading::between(path[i - 1], path[i])
        } else {
            let (dx, dy) = (
                setup.receiver.x - setup.driver.x,
                setup.receiver.y - setup.driver.y,
            );
            match (dx.abs() >= dy.abs(), dx >= 0, dy >= 0) {
                (true, true, _) => Heading::East,
                (true, false, _) => Heading::West,
                (false, _, true) => Heading::North,
                (false, _, false) => Heading::South,
            }
        };
        headings.push(heading);
    }

    // legs, each starting at a tile where the heading changes
    let mut leg_starts = vec![0usize];
    for i in 1..path.len() {
        if headings[i] != headings[i - 1] {
            leg_starts.push(i);
        }
    }
    let mut points = vec![setup.driver];
    points.extend(leg_starts[1..].iter().map(|&i| centres[i]));
    points.push(setup.receiver);
    let mut point_distance = vec![0.0];
    for w in points.windows(2) {
        let last = *point_distance.last().unwrap_or(&0.0);
        point_distance.push(last + manhattan(w[0], w[1]) as f64 / um);
    }
    let length = *point_distance.last().unwrap_or(&0.0);

    // tile centres projected on their leg
    let mut distance = Vec::with_capacity(path.len());
    let mut leg = 0;
    for (i, centre) in centres.iter().enumerate() {
        if leg + 1 < leg_starts.len() && leg_starts[leg + 1] == i {
            leg += 1;
        }
        let heading = headings[leg_starts[leg]];
        let (dx, dy) = match heading {
            Heading::East => (1, 0),
            Heading::West => (-1, 0),
            Heading::North => (0, 1),
            Heading::South => (0, -1),
        };
        let start = points[leg];
        let along = ((centre.x - start.x) * dx + (centre.y - start.y) * dy) as f64 / um;
        distance.push(point_distance[leg] + along);
    }

    // layer pieces, one per leg
    let mut pieces: Vec<(f64, f64, usize)> = Vec::new();
    for (k, &first) in leg_starts.iter().enumerate() {
        let layer = pair.layer(headings[first].direction());
        let (start, end) = (point_distance[k], point_distance[k + 1]);
        match pieces.last_mut() {
            Some(last) if last.2 == layer => last.1 = end,
            _ => pieces.push((start, end, layer)),
        }
    }
    let mut bends = Vec::new();
    for w in pieces.windows(2) {
        bends.push((w[1].0, via_stack(problem, w[0].2, w[1].2)));
    }
    let profile = Profile {
        pieces: pieces
            .iter()
            .map(|&(start_um, end_um, layer)| Piece {
                start_um,
                end_um,
                r_per_um: problem.layers[layer].resistance_kohm_per_um,
                c_per_um: problem.layers[layer].capacitance_ff_per_um,
                pin_via: via_stack(problem, 0, layer),
            })
            .collect(),
        bends,
        driver_via: via_stack(
            problem,
            setup.driver_layer,
            pieces.first().map_or(0, |p| p.2),
        ),
        receiver_via: via_stack(
            problem,
            setup.receiver_layer,
            pieces.last().map_or(0, |p| p.2),
        ),
        driver_stub_um: setup.driver_stub_um,
        receiver_stub_um: setup.receiver_stub_um,
    };

    Geometry {
        path: path.to_vec(),
        distance,
        headings,
        length,
        profile,
        points,
        point_distance,
    }
}

impl Geometry {
    fn point_at(&self, at: f64) -> Point {
        for i in 0..self.points.len() - 1 {
            let (a, b) = (self.point_distance[i], self.point_distance[i + 1]);
            if at <= b || i + 2 == self.points.len() {
                let t = if b > a {
                    ((at - a) / (b - a)).clamp(0.0, 1.0)
                } else {
                    0.0
                };
                let (p, q) = (self.points[i], self.points[i + 1]);
                return Point {
                    x: p.x + ((q.x - p.x) as f64 * t).round() as i64,
                    y: p.y + ((q.y - p.y) as f64 * t).round() as i64,
                };
            }
        }
        self.points[0]
    }

    /// Longest run of path tiles, um, whose window holds fewer free sites
    /// than one repeater block.
    fn longest_unplaceable(&self, grid: &Grid, sites: u32) -> f64 {
        let mut longest: f64 = 0.0;
        let mut start: Option<f64> = None;
        for (i, &(c, r)) in self.path.iter().enumerate() {
            let open = grid.window_sites(grid.index(c, r)) >= sites;
            match (open, start) {
                (false, None) => start = Some(self.distance[i]),
                (true, Some(s)) => {
                    longest = longest.max(self.distance[i] - s);
                    start = None;
                }
                _ => {}
            }
        }
        if let Some(s) = start {
            longest = longest.max(self.length - s);
        }
        longest
    }
}

// ==========================================================================
// Candidates
// ==========================================================================

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
enum Policy {
    /// Unplaceable spans up to the longest unrepeated length.
    Span,
    /// Placeable tiles only.
    Placeable,
}

struct Candidate {
    pair: usize,
    policy: Policy,
    geometry: Geometry,
    positions: Vec<f64>,
    /// Register clock at each position, `[position][mode][corner]`.
    clocks: Vec<Vec<[ClockAt; 2]>>,
    /// Path index of each slot position, none for the two ends.
    slot_tiles: Vec<Option<usize>>,
    free_sites: Vec<u32>,
    /// Positions that may take a stage flop block.
    flop_slots: Vec<bool>,
    /// Lateral wire a stage flop's edge bit adds at each position, fF.
    flop_jog_ff: Vec<f64>,
    wires: WireTable,
    drives: DriveCache,
    staging: Staging,
    /// Setup shortfall of the driver's and the receiver's segment that no
    /// staging removes, ps, taken as given when the bus is planned short.
    end_short: [f64; 2],
}

impl Candidate {
    fn slots(&self) -> Slots<'_> {
        Slots {
            positions: &self.positions,
            clocks: &self.clocks,
            free_sites: &self.free_sites,
            flop_slots: &self.flop_slots,
            flop_jog_ff: &self.flop_jog_ff,
            wires: &self.wires,
            drives: &self.drives,
        }
    }

    /// Ordering key (infeasible, stages, area, length), lower is better.
    fn rank(&self) -> (bool, u32, i64, i64) {
        match self.staging.fewest() {
            Some(solution) => (
                false,
                solution.stages,
                (solution.area_per_bit * 1e6).round() as i64,
                (self.geometry.length * 1e3).round() as i64,
            ),
            None => (
                true,
                u32::MAX,
                i64::MAX,
                (self.geometry.length * 1e3).round() as i64,
            ),
        }
    }
}

struct Planner<'a> {
    problem: &'a Problem,
    cells: CellSet<'a>,
    pairs: Vec<PairInfo>,
    setups: Vec<BusSetup<'a>>,
    min_repeater_sites: u32,
}

impl<'a> Planner<'a> {
    fn request(&self, grid: &Grid, bus: usize, pair: usize, policy: Policy) -> Request {
        let setup = &self.setups[bus];
        let info = &self.pairs[pair];
        let max_span_tiles = match policy {
            Policy::Span => (info.unrepeated_um / grid.tile_um()).floor().max(0.0) as u32,
            Policy::Placeable => 0,
        };
        Request {
            start: grid.tile_of(setup.driver),
            end: grid.tile_of(setup.receiver),
            width: setup.bus.width,
            pair: info.pair,
            max_span_tiles,
            placeable_sites: setup.bus.width * self.min_repeater_sites,
            islands: false,
            delay_per_um: info.delay_per_um,
        }
    }

    /// Planned stages the bus may take beside its I/O registers.
    fn stage_limit(&self, bus: usize) -> u32 {
        let bus = self.setups[bus].bus;
        bus.max_stages.saturating_sub(bus.fixed_stages)
    }

    /// Repeaters far off the best spacing only add area or delay.
    fn limits(&self, pair: usize, stage_limit: u32, enforce_hold: bool, relax: f64) -> Limits {
        let settings = &self.problem.settings;
        Limits {
            min_spacing_um: 0.4 * self.pairs[pair].spacing_um,
            max_spacing_um: 2.0 * self.pairs[pair].spacing_um,
            stage_limit,
            setup_guard: settings.setup_guard_ps,
            hold_margin: settings.hold_margin_ps,
            skew: settings.skew_ps,
            enforce_hold,
            relax,
            end_relax: [0.0; 2],
        }
    }

    /// Slots and wires of a routed trunk, staged with hold enforced and,
    /// if that finds nothing, with hold left to the repair step.
    fn candidate(
        &self,
        grid: &Grid,
        bus: usize,
        pair: usize,
        policy: Policy,
        path: &[(u32, u32)],
        stage_limit: u32,
    ) -> Candidate {
        self.candidate_with(grid, bus, pair, policy, path, stage_limit, false)
    }

    /// With `islands`, tiles over a partition count as slots with room for
    /// any block, to see where an island would let the bus through.
    #[allow(clippy::too_many_arguments)]
    fn candidate_with(
        &self,
        grid: &Grid,
        bus: usize,
        pair: usize,
        policy: Policy,
        path: &[(u32, u32)],
        stage_limit: u32,
        islands: bool,
    ) -> Candidate {
        let setup = &self.setups[bus];
        let geometry = geometry(self.problem, grid, setup, self.pairs[pair].pair, path);
        let mut positions = vec![0.0];
        let mut slot_tiles = vec![None];
        let mut free_sites = vec![0];
        let mut flop_slots = vec![false];
        let mut flop_jog_ff = vec![0.0];
        let mut offer = |i: usize, at: f64| -> bool {
            if at <= 0.0 || at >= geometry.length || at <= *positions.last().unwrap_or(&0.0) {
                return false;
            }
            let (c, r) = path[i];
            let tile = grid.index(c, r);
            let mut sites = grid.window_sites(tile);
            if islands && grid.partition(tile).is_some() {
                sites = sites.max(u32::MAX / 2);
            }
            if sites < setup.bus.width * self.min_repeater_sites {
                return false;
            }
            positions.push(at);
            slot_tiles.push(Some(i));
            free_sites.push(sites);
            // a stage block is confined to its tap's area when it is placed
            flop_slots.push(true);
            flop_jog_ff.push(self.flop_jog(grid, bus, pair, geometry.headings[i]));
            true
        };

        // A block on a bend tile cannot keep the bit order of both legs
        let mut offered = 0;
        for i in 0..path.len() {
            if i == 0 || geometry.headings[i] == geometry.headings[i - 1] {
                offered += usize::from(offer(i, geometry.distance[i]));
            }
        }

        // A trunk too short for a tile centre of its own still gets one
        // slot, half way along its last leg, so that hold cells have a place
        if offered == 0 && !path.is_empty() {
            let leg = geometry.point_distance[geometry.points.len() - 2];
            offer(path.len() - 1, 0.5 * (leg + geometry.length));
        }
        positions.push(
            geometry
                .length
                .max(*positions.last().unwrap_or(&0.0) + 1e-3),
        );
        slot_tiles.push(None);
        free_sites.push(0);
        flop_slots.push(false);
        flop_jog_ff.push(0.0);

        let ends = setup.ends();
        let reach = self.pairs[pair].unrepeated_um + grid.tile_um();
        let wires = WireTable::build(
            &geometry.profile,
            &positions,
            reach,
            &self.cells.loads(),
            &ends.receiver_loads(),
            self.cells.all_kinds(),
        );

        // A stage flop hangs on the tap nearest its slot, which this bus's
        // block alone loads until the plan is placed.
        let last = positions.len() - 1;
        let clocks = (0..positions.len())
            .map(|p| {
                setup
                    .modes
                    .iter()
                    .map(|mode| {
                        if p == 0 {
                            mode.driver
                        } else if p == last {
                            mode.receiver
                        } else {
                            let at = geometry.point_at(positions[p]);
                            [0, 1].map(|c| ClockAt::point(mode.flops[c].at(at, setup.bus.width)))
                        }
                    })
                    .collect()
            })
            .collect();
        let mut candidate = Candidate {
            pair,
            policy,
            geometry,
            positions,
            clocks,
            slot_tiles,
            free_sites,
            flop_slots,
            flop_jog_ff,
            wires,
            drives: DriveCache::new(),
            staging: Staging::default(),
            end_short: [0.0; 2],
        };
        self.restage(&mut candidate, bus, stage_limit);
        candidate
    }

    /// The edge bit of a flop block runs across the trunk to the narrower
    /// block after it. A block is a line across the trunk within its
    /// three-tile window, one flop or repeater a bit, so along a vertical
    /// trunk the flops' width shows and along a horizontal one the rows
    /// stack equally for both.
    fn flop_jog(&self, grid: &Grid, bus: usize, pair: usize, heading: Heading) -> f64 {
        let direction = heading.direction();
        if direction == Direction::Horizontal {
            return 0.0;
        }
        let library = &self.problem.cells;
        let um = self.problem.dbu_per_um as f64;
        let window = 3.0 * grid.tile_um();
        let bits = self.setups[bus].bus.width as f64;
        let narrowest = library
            .repeaters
            .iter()
            .map(|r| r.width)
            .min()
            .unwrap_or(library.flop.width) as f64;
        let extent = |width: f64| (bits * width / um).min(window);
        let jog_um = 0.5 * (extent(library.flop.width as f64) - extent(narrowest)).max(0.0);
        let layer = self.pairs[pair].pair.layer(match direction {
            Direction::Vertical => Direction::Horizontal,
            Direction::Horizontal => Direction::Vertical,
        });
        jog_um * self.problem.layers[layer].capacitance_ff_per_um
    }

    /// Stages with one more allowed stage at a time, so a bus that needs few
    /// stages never pays for the larger search. The count is the fewest
    /// that setup needs. Hold is met at that count by the distance of the
    /// flops from their captures where it can be, and otherwise by delay
    /// cells, never by another stage.
    fn restage(&self, candidate: &mut Candidate, bus: usize, stage_limit: u32) {
        candidate.end_short = [0.0; 2];
        if self.stage_within(candidate, bus, stage_limit) || !self.problem.settings.plan_short_ends
        {
            return;
        }

        // Shortfall at the two ends that no staging removes, measured with
        // stages to spare, so that a bus short of stages stays refused:
        // both ends together, then the driver's, then the receiver's
        let setup = &self.setups[bus];
        let ends = setup.ends();
        let width = setup.bus.width;
        let feasible = |end_relax: [f64; 2]| {
            let limits = Limits {
                end_relax,
                ..self.limits(candidate.pair, stage_limit + EXTRA_STAGES, false, 0.0)
            };
            stage(&candidate.slots(), &self.cells, &ends, &limits, width)
                .fewest()
                .is_some()
        };
        if feasible([0.0; 2]) || !feasible([UNBOUNDED_PS; 2]) {
            return;
        }
        let least = |feasible: &dyn Fn(f64) -> bool| {
            if feasible(0.0) {
                0.0
            } else {
                least_relax(feasible)
            }
        };
        let both = least(&|relax| feasible([relax, relax]));
        let driver = least(&|relax| feasible([relax, both]));
        let receiver = least(&|relax| feasible([driver, relax]));
        candidate.end_short = [driver, receiver];
        if !self.stage_within(candidate, bus, stage_limit) {
            candidate.end_short = [0.0; 2];
        }
    }

    /// Fewest stages up to the limit that close every segment, with the
    /// candidate's end shortfall taken as given. Hold is enforced where
    /// that still finds a staging.
    fn stage_within(&self, candidate: &mut Candidate, bus: usize, stage_limit: u32) -> bool {
        let setup = &self.setups[bus];
        let ends = setup.ends();
        let width = setup.bus.width;
        let limits = |limit: u32, enforce_hold: bool| Limits {
            end_relax: candidate.end_short,
            ..self.limits(candidate.pair, limit, enforce_hold, 0.0)
        };
        for limit in 0..=stage_limit {
            candidate.staging = stage(
                &candidate.slots(),
                &self.cells,
                &ends,
                &limits(limit, false),
                width,
            );
            if candidate.staging.fewest().is_none() {
                continue;
            }
            if limit > 0 {
                let held = stage(
                    &candidate.slots(),
                    &self.cells,
                    &ends,
                    &limits(limit, true),
                    width,
                );
                if held.fewest().is_some() {
                    candidate.staging = held;
                }
            }
            self.add_hold_cells(candidate, bus);
            return true;
        }
        false
    }

    /// Worst setup slack at the slow corner and hold slack at the fast
    /// corner of one segment over the modes.
    fn segment_slack(
        &self,
        candidate: &Candidate,
        bus: usize,
        solution: &Solution,
        segment: usize,
    ) -> (f64, f64) {
        let setup = &self.setups[bus];
        let timing = evaluate(
            &candidate.slots(),
            &self.cells,
            &setup.ends(),
            self.problem.settings.skew_ps,
            solution,
        );
        let mut worst = (f64::INFINITY, f64::INFINITY);
        for &(_, corner, setup_ps, hold_ps) in &timing[segment].slack {
            match corner {
                Corner::Slow => worst.0 = worst.0.min(setup_ps),
                Corner::Fast => worst.1 = worst.1.min(hold_ps),
            }
        }
        worst
    }

    /// Delay cells at the last slot of each segment that misses hold, one
    /// at a time, each time the kind with the most hold gained per area
    /// that keeps setup and the transition limits. A segment that cannot
    /// close within the cell limit keeps its deficit for the hold repair.
    fn add_hold_cells(&self, candidate: &mut Candidate, bus: usize) {
        if self.cells.hold.is_empty() {
            return;
        }
        let Some(mut solution) = candidate.staging.fewest().cloned() else {
            return;
        };
        let setup = &self.setups[bus];
        let settings = &self.problem.settings;
        let width = setup.bus.width;
        let last = candidate.positions.len() - 1;
        let timing = evaluate(
            &candidate.slots(),
            &self.cells,
            &setup.ends(),
            settings.skew_ps,
            &solution,
        );
        let mut changed = false;
        for (index, segment) in timing.iter().enumerate() {
            let (_, hold) = self.segment_slack(candidate, bus, &solution, index);
            if hold >= settings.hold_margin_ps {
                continue;
            }

            // room for one more cell of the smallest kind
            let used = |solution: &Solution, position: usize| -> u32 {
                solution
                    .elements
                    .iter()
                    .filter(|(p, _)| *p == position)
                    .map(|&(_, element)| width * self.cells.sites(self.cells.kind_of(element)))
                    .sum()
            };
            let smallest = (0..self.cells.hold.len())
                .map(|h| self.cells.sites(self.cells.hold_kind(h)))
                .min()
                .unwrap_or(1);
            let Some(slot) = (segment.start.max(1)..=segment.end.min(last - 1))
                .rev()
                .find(|&p| {
                    candidate.slot_tiles[p].is_some()
                        && candidate.free_sites[p] >= used(&solution, p) + width * smallest
                })
            else {
                continue;
            };

            let mut trial = solution.clone();
            let mut closed = false;
            for _ in 0..MAX_HOLD_CELLS {
                let insert_at = trial
                    .elements
                    .iter()
                    .position(|&(p, element)| {
                        p > slot || (p == slot && element == Element::Flop && p == segment.end)
                    })
                    .unwrap_or(trial.elements.len());
                let (_, before) = self.segment_slack(candidate, bus, &trial, index);
                let mut best: Option<(f64, Solution, f64)> = None;
                for h in 0..self.cells.hold.len() {
                    let kind = self.cells.hold_kind(h);
                    if candidate.free_sites[slot]
                        < used(&trial, slot) + width * self.cells.sites(kind)
                    {
                        continue;
                    }
                    let mut next = trial.clone();
                    next.elements.insert(insert_at, (slot, Element::Hold(h)));
                    next.area_per_bit += self.cells.area(kind);
                    let (setup_ps, hold_ps) = self.segment_slack(candidate, bus, &next, index);
                    if setup_ps < settings.setup_guard_ps
                        || !within_limits(&candidate.slots(), &self.cells, &setup.ends(), &next)
                    {
                        continue;
                    }
                    let gain = (hold_ps - before) / self.cells.area(kind);
                    if best.as_ref().is_none_or(|(g, _, _)| gain > *g) {
                        best = Some((gain, next, hold_ps));
                    }
                }
                let Some((gain, next, hold_ps)) = best else {
                    break;
                };
                if gain <= 0.0 {
                    break;
                }
                trial = next;
                if hold_ps >= settings.hold_margin_ps {
                    closed = true;
                    break;
                }
            }
            if closed {
                solution = trial;
                changed = true;
            }
        }
        if changed {
            let stages = solution.stages as usize;
            candidate.staging.by_stages[stages] = Some(solution);
        }
    }

    /// Brings the slot sites up to date after other buses were placed and
    /// restages if a chosen slot no longer holds its block.
    fn refresh(&self, grid: &Grid, candidate: &mut Candidate, bus: usize) {
        let width = self.setups[bus].bus.width;
        for (position, tile) in candidate.slot_tiles.iter().enumerate() {
            if let Some(index) = tile {
                let (c, r) = candidate.geometry.path[*index];
                candidate.free_sites[position] = grid.window_sites(grid.index(c, r));
            }
        }
        let stale = candidate.staging.fewest().is_some_and(|solution| {
            solution.elements.iter().any(|&(position, element)| {
                let kind = self.cells.kind_of(element);
                candidate.free_sites[position] < width * self.cells.sites(kind)
            })
        });
        if stale {
            self.restage(candidate, bus, self.stage_limit(bus));
        }
    }

    /// Routes every alternative of a bus and stages them side by side.
    fn alternatives(&self, grid: &Grid, congestion: &Congestion, bus: usize) -> Vec<Candidate> {
        let mut requests = Vec::new();
        for pair in 0..self.pairs.len() {
            for policy in [Policy::Span, Policy::Placeable] {
                if let Some(path) = route(grid, congestion, &self.request(grid, bus, pair, policy))
                {
                    let duplicate =
                        requests
                            .iter()
                            .any(|(p, _, other): &(usize, Policy, Vec<(u32, u32)>)| {
                                *p == pair && *other == path
                            });
                    if !duplicate {
                        requests.push((pair, policy, path));
                    }
                }
            }
        }
        let limit = self.stage_limit(bus);
        in_parallel(requests, |(pair, policy, path)| {
            self.candidate(grid, bus, pair, policy, &path, limit)
        })
    }
}

/// Runs `work` on every item on `THREADS` workers and returns the results
/// in item order.
fn in_parallel<T: Send, R: Send>(items: Vec<T>, work: impl Fn(T) -> R + Sync) -> Vec<R> {
    let count = items.len();
    let queue = std::sync::Mutex::new(items.into_iter().enumerate().collect::<Vec<_>>());
    let done = std::sync::Mutex::new(Vec::with_capacity(count));
    std::thread::scope(|scope| {
        for _ in 0..THREADS.min(count) {
            scope.spawn(|| loop {
                let Some((index, item)) = queue.lock().expect("work queue").pop() else {
                    break;
                };
                let result = work(item);
                done.lock().expect("results").push((index, result));
            });
        }
    });
    let mut done = done.into_inner().expect("results");
    done.sort_by_key(|(index, _)| *index);
    done.into_iter().map(|(_, result)| result).collect()
}

fn best(candidates: Vec<Candidate>) -> Option<Candidate> {
    candidates.into_iter().min_by_key(|c| c.rank())
}

// ==========================================================================
// Planning run
// ==========================================================================

struct Outcome {
    candidate: Option<Candidate>,
    solution: Option<Solution>,
    refusal: Option<Refusal>,
    placement: Vec<Vec<PlacedSite>>,
    island: Option<IslandRequest>,
}

pub fn plan(problem: &Problem) -> Result<Plan, PlanError> {
    validate(problem)?;
    let cells = CellSet::from_library(&problem.cells);

    let mut sites = SiteMap::new(&problem.rows, &problem.occupied);
    let mut grid = Grid::build(problem, &sites)?;

    // layer pairs
    let mut pairs = Vec::new();
    for pair in layer_pairs(problem) {
        let (h, v) = (
            &problem.layers[pair.horizontal],
            &problem.layers[pair.vertical],
        );
        let (h_delay, h_reach, h_spacing) =
            characterize(&cells, h.resistance_kohm_per_um, h.capacitance_ff_per_um);
        let (v_delay, v_reach, v_spacing) =
            characterize(&cells, v.resistance_kohm_per_um, v.capacitance_ff_per_um);
        if !h_delay.is_finite() || !v_delay.is_finite() {
            return Err(PlanError::new(format!(
                "no repeater drives 10 um of {} or {} within the transition limit",
                h.name, v.name
            )));
        }
        pairs.push(PairInfo {
            pair,
            delay_per_um: [h_delay, v_delay],
            unrepeated_um: h_reach.min(v_reach),
            spacing_um: h_spacing.min(v_spacing),
        });
    }

    let setups = problem
        .buses
        .iter()
        .map(|bus| setup_bus(problem, bus))
        .collect::<Result<Vec<_>, _>>()?;
    let min_repeater_sites = (0..cells.repeaters.len())
        .map(|k| cells.sites(k))
        .min()
        .unwrap_or(1);
    let planner = Planner {
        problem,
        cells: cells.clone(),
        pairs,
        setups,
        min_repeater_sites,
    };
    let bus_count = problem.buses.len();

    // first routing round, alternatives staged
    let mut congestion = Congestion::new(&grid, problem.settings.congestion_weight);
    let mut choices: Vec<Option<Choice>> = vec![None; bus_count];
    let mut charges: Vec<Charges> = vec![Charges::new(); bus_count];
    let mut first: Vec<Option<Candidate>> = (0..bus_count).map(|_| None).collect();
    for bus in 0..bus_count {
        if let Some(chosen) = best(planner.alternatives(&grid, &congestion, bus)) {
            charges[bus] = congestion.charge(
                &grid,
                &chosen.geometry.path,
                planner.pairs[chosen.pair].pair,
                problem.buses[bus].width,
            );
            choices[bus] = Some((chosen.pair, chosen.policy, chosen.geometry.path.clone()));
            first[bus] = Some(chosen);
        }
    }

    // negotiated rounds
    for _ in 1..problem.settings.iterations {
        if congestion.overflow(&grid).0 == 0 {
            break;
        }
        congestion.negotiate(&grid);
        for bus in 0..bus_count {
            let Some((pair, policy, _)) = choices[bus].clone() else {
                continue;
            };
            congestion.discharge(&charges[bus]);
            let request = planner.request(&grid, bus, pair, policy);
            if let Some(path) = route(&grid, &congestion, &request) {
                choices[bus] = Some((pair, policy, path));
            }
            let path = &choices[bus]
                .as_ref()
                .map(|c| c.2.clone())
                .unwrap_or_default();
            charges[bus] = congestion.charge(
                &grid,
                path,
                planner.pairs[pair].pair,
                problem.buses[bus].width,
            );
        }
    }

    // Restage side by side only the buses whose route moved. Nothing is
    // placed yet, so the others keep their first staging.
    let mut finals: Vec<Option<Candidate>> = (0..bus_count).map(|_| None).collect();
    let mut moved = Vec::new();
    for bus in 0..bus_count {
        match (first[bus].take(), &choices[bus]) {
            (Some(candidate), Some((_, _, path))) if candidate.geometry.path == *path => {
                finals[bus] = Some(candidate);
            }
            _ => moved.push(bus),
        }
    }
    let restaged = in_parallel(moved.clone(), |bus| {
        choices[bus].as_ref().map(|(pair, policy, path)| {
            planner.candidate(&grid, bus, *pair, *policy, path, planner.stage_limit(bus))
        })
    });
    for (bus, candidate) in moved.into_iter().zip(restaged) {
        finals[bus] = candidate;
    }

    // placement in table order, credit pairs together
    let mut outcomes: Vec<Option<Outcome>> = (0..bus_count).map(|_| None).collect();
    for bus in 0..bus_count {
        if outcomes[bus].is_some() {
            continue;
        }
        let partner = problem.buses[bus]
            .credit
            .as_ref()
            .and_then(|name| problem.buses.iter().position(|b| &b.name == name))
            .filter(|&p| p != bus && outcomes[p].is_none());
        let mut group = vec![bus];
        group.extend(partner);

        let mut staged: Vec<(usize, Option<Candidate>)> = Vec::new();
        for &member in &group {
            let candidate = match finals[member].take() {
                Some(mut c) => {
                    planner.refresh(&grid, &mut c, member);
                    Some(c)
                }
                None => None,
            };
            let candidate = match candidate {
                Some(c) if c.staging.fewest().is_some() => Some(c),
                other => best(
                    planner
                        .alternatives(&grid, &congestion, member)
                        .into_iter()
                        .chain(other)
                        .collect(),
                ),
            };
            staged.push((member, candidate));
        }

        // round trip
        let round_trip_max = group.iter().find_map(|&m| problem.buses[m].round_trip_max);
        let stages_of = |c: &Option<Candidate>| {
            c.as_ref()
                .and_then(|c| c.staging.fewest())
                .map(|s| s.stages)
        };
        let round_trip_refusal = match (round_trip_max, group.len()) {
            (Some(limit), 2) => {
                let fixed: u32 = group.iter().map(|&m| problem.buses[m].fixed_stages).sum();
                let planned =
                    stages_of(&staged[0].1).unwrap_or(0) + stages_of(&staged[1].1).unwrap_or(0);
                let total = planned + fixed;
                (total > limit).then(|| Refusal {
                    limit: format!("round_trip_max {limit}"),
                    shortfall: Shortfall::Stages { count: total - limit },
                    cause: if fixed > 0 {
                        format!(
                            "forward and return need {planned} planned stages and pass {fixed} fixed I/O register stages, {total} together, more than the round trip allows"
                        )
                    } else {
                        format!(
                            "forward and return need {total} stages together, more than the round trip allows"
                        )
                    },
                })
            }
            _ => None,
        };

        // A bus and its credit return are planned together or not at all
        let fits = |member: usize, candidate: &Option<Candidate>| {
            let bus = &problem.buses[member];
            candidate
                .as_ref()
                .is_some_and(|c| c.staging.fewest().is_some())
                && bus.fixed_stages <= bus.max_stages
                && planner.setups[member].clock_net.is_some()
        };
        let mut settled: Vec<(usize, Outcome)> = Vec::new();
        for (member, candidate) in staged {
            let outcome = match &round_trip_refusal {
                Some(refusal) if fits(member, &candidate) => Outcome {
                    candidate,
                    solution: None,
                    refusal: Some(refusal.clone()),
                    placement: Vec::new(),
                    island: None,
                },
                _ => settle(
                    &planner,
                    &mut grid,
                    &mut sites,
                    &congestion,
                    member,
                    candidate,
                )?,
            };
            settled.push((member, outcome));
        }

        // A partner refused on its own takes the other's placement back
        let refused = settled
            .iter()
            .find(|(_, outcome)| outcome.refusal.is_some())
            .and_then(|(_, outcome)| outcome.refusal.clone());
        for (member, mut outcome) in settled {
            if let (Some(refusal), None) = (&refused, &outcome.refusal) {
                if let Some(solution) = &outcome.solution {
                    release(
                        &planner,
                        &mut grid,
                        &mut sites,
                        solution,
                        &outcome.placement,
                    );
                }
                outcome.solution = None;
                outcome.placement = Vec::new();
                outcome.refusal = Some(Refusal {
                    limit: format!("credit partner's {}", refusal.limit),
                    shortfall: refusal.shortfall.clone(),
                    cause: format!(
                        "{}, and a bus and its credit return are planned together",
                        refusal.cause
                    ),
                });
            }
            outcomes[member] = Some(outcome);
        }
    }

    let outcomes: Vec<Outcome> = outcomes
        .into_iter()
        .map(|o| o.expect("every bus settled"))
        .collect();
    Ok(report(&planner, &grid, &congestion, outcomes))
}

/// Places a staged bus, restaging around slots that turn out too
/// fragmented, or explains why it cannot be planned.
fn settle(
    planner: &Planner,
    grid: &mut Grid,
    sites: &mut SiteMap,
    congestion: &Congestion,
    bus: usize,
    candidate: Option<Candidate>,
) -> Result<Outcome, PlanError> {
    let setup = &planner.setups[bus];
    let Some(mut candidate) = candidate else {
        // A partition that no route can cross within the unrepeated length
        // may still let the bus through an island
        return Ok(Outcome {
            candidate: None,
            solution: None,
            refusal: Some(Refusal {
                limit: "route".into(),
                shortfall: Shortfall::Stages { count: 0 },
                cause: "no trunk route between driver and receiver on the allowed layers keeps every span without placeable sites within the unrepeated length".into(),
            }),
            placement: Vec::new(),
            island: island_request(planner, grid, congestion, bus),
        });
    };
    let bus_entry = setup.bus;
    if bus_entry.fixed_stages > bus_entry.max_stages {
        return Ok(Outcome {
            candidate: Some(candidate),
            solution: None,
            refusal: Some(Refusal {
                limit: format!("max_stages {}", bus_entry.max_stages),
                shortfall: Shortfall::Stages {
                    count: bus_entry.fixed_stages - bus_entry.max_stages,
                },
                cause:
                    "the bus's I/O register is a fixed stage that the maximum leaves no room for"
                        .into(),
            }),
            placement: Vec::new(),
            island: None,
        });
    }
    if setup.clock_net.is_none() {
        return Ok(Outcome {
            candidate: Some(candidate),
            solution: None,
            refusal: Some(Refusal {
                limit: "clock".into(),
                shortfall: Shortfall::Stages { count: 0 },
                cause: "the bus names a different clock net in each mode, so stage flops have no single clock".into(),
            }),
            placement: Vec::new(),
            island: None,
        });
    }

    for _ in 0..PLACEMENT_RETRIES {
        let Some(solution) = candidate.staging.fewest().cloned() else {
            let refusal = explain(planner, grid, bus, &mut candidate);
            let timing =
                refusal.limit.starts_with("max_stages") || refusal.limit.starts_with("setup");
            let island = if timing {
                island_request(planner, grid, congestion, bus)
            } else {
                None
            };
            return Ok(Outcome {
                candidate: Some(candidate),
                solution: None,
                refusal: Some(refusal),
                placement: Vec::new(),
                island,
            });
        };
        match place_solution(planner, grid, sites, bus, &candidate, &solution) {
            Ok(placement) => {
                return Ok(Outcome {
                    candidate: Some(candidate),
                    solution: Some(solution),
                    refusal: None,
                    placement,
                    island: None,
                });
            }
            Err(PlaceFault::Slot(position)) => {
                candidate.free_sites[position] = 0;
                planner.restage(&mut candidate, bus, planner.stage_limit(bus));
            }
            Err(PlaceFault::Illegal(message)) => return Err(PlanError::new(message)),
        }
    }
    Ok(Outcome {
        candidate: Some(candidate),
        solution: None,
        refusal: Some(Refusal {
            limit: "placement".into(),
            shortfall: Shortfall::Stages { count: 0 },
            cause: "free sites near the chosen slots are too fragmented for the flop and repeater blocks".into(),
        }),
        placement: Vec::new(),
        island: None,
    })
}

/// Limit, shortfall and cause for a bus with no solution on its trunk.
fn explain(planner: &Planner, grid: &Grid, bus: usize, candidate: &mut Candidate) -> Refusal {
    let setup = &planner.setups[bus];
    let ends = setup.ends();
    let max = planner.stage_limit(bus);
    let fixed = setup.bus.fixed_stages;
    let width = setup.bus.width;
    let slots = candidate.slots();
    let layers = {
        let pair = planner.pairs[candidate.pair].pair;
        format!(
            "{}/{}",
            planner.problem.layers[pair.horizontal].name,
            planner.problem.layers[pair.vertical].name
        )
    };
    let gap = candidate
        .geometry
        .longest_unplaceable(grid, width * planner.min_repeater_sites);
    let trunk = format!("{:.0} um trunk on {}", candidate.geometry.length, layers);

    let extended = stage(
        &slots,
        &planner.cells,
        &ends,
        &planner.limits(candidate.pair, max + EXTRA_STAGES, false, 0.0),
        width,
    );
    if let Some(solution) = extended.fewest() {
        let mut cause = format!("setup needs {} stages on the {}", solution.stages, trunk);
        if fixed > 0 {
            cause.push_str(&format!(" besides {fixed} fixed I/O register stage"));
        }
        if gap > 0.0 {
            cause.push_str(&format!(
                ", which crosses {gap:.0} um without placeable sites"
            ));
        }
        return Refusal {
            limit: format!("max_stages {}", setup.bus.max_stages),
            shortfall: Shortfall::Stages {
                count: solution.stages - max,
            },
            cause,
        };
    }

    let polarity = extended.polarity_rejections > 0
        && planner.cells.flop.output_inverting
        && !planner.cells.repeaters.iter().any(|r| r.inverting);
    if polarity && max > 0 {
        return Refusal {
            limit: "polarity".into(),
            shortfall: Shortfall::Stages { count: 0 },
            cause: format!(
                "{} has only an inverting output and no inverter is allowed",
                planner.cells.flop.name
            ),
        };
    }

    // setup shortfall in ps at the table maximum
    let feasible = |relax: f64| {
        stage(
            &slots,
            &planner.cells,
            &ends,
            &planner.limits(candidate.pair, max, false, relax),
            width,
        )
        .fewest()
        .is_some()
    };
    if !feasible(UNBOUNDED_PS) {
        let mut cause = format!(
            "no chain of cells on the {trunk} keeps every transition and load within its limit"
        );
        if gap > 0.0 {
            cause.push_str(&format!(
                ", and it crosses {gap:.0} um without placeable sites"
            ));
        }
        return Refusal {
            limit: "max_transition".into(),
            shortfall: Shortfall::Stages { count: 0 },
            cause,
        };
    }
    let high = least_relax(feasible);

    // failing modes, each timed alone
    let mut failing = Vec::new();
    if setup.modes.len() > 1 {
        for (m, mode) in setup.modes.iter().enumerate() {
            let clocks: Vec<Vec<[ClockAt; 2]>> = slots
                .clocks
                .iter()
                .map(|per_mode| vec![per_mode[m]])
                .collect();
            let single_slots = Slots {
                clocks: &clocks,
                ..slots.clone()
            };
            let single_ends = Ends {
                modes: std::slice::from_ref(mode),
                ..ends.clone()
            };
            let limits = planner.limits(candidate.pair, max, false, 0.0);
            if stage(&single_slots, &planner.cells, &single_ends, &limits, width)
                .fewest()
                .is_none()
            {
                failing.push(mode.mode.as_str());
            }
        }
    }
    if failing.is_empty() {
        failing = setup.modes.iter().map(|m| m.mode.as_str()).collect();
    }
    let failing_modes = failing.join(" and ");

    let ends_text = match (setup.launch_point, setup.capture_point) {
        (ClockPoint::Partition, ClockPoint::Partition) => "between two partition clock arrivals",
        (ClockPoint::Register, _) => "after the I/O register's clock arrival",
        (_, ClockPoint::Register) => "before the I/O register's clock arrival",
        (ClockPoint::Partition, _) => "after the driving partition's clock arrival",
        (_, ClockPoint::Partition) => "before the receiving partition's clock arrival",
        _ => "against the port delays",
    };
    let cause = if max > 0 && !candidate.flop_slots.iter().any(|&usable| usable) {
        format!(
            "a segment misses setup {ends_text} and the {trunk} has no slot for a stage flop block"
        )
    } else {
        format!("a segment misses setup {ends_text} even with {max} stages on the {trunk}")
    };
    Refusal {
        limit: format!("setup {failing_modes} slow"),
        shortfall: Shortfall::Picoseconds {
            ps: (high * 10.0).ceil() / 10.0,
        },
        cause,
    }
}

/// What a bus planned short at its ends misses, in the modes whose end
/// segments miss the guard band in the report's own timing. The guard band
/// and skew margin are part of the shortfall.
fn short_ends(
    planner: &Planner,
    bus: usize,
    candidate: &Candidate,
    timing: &[SegmentTiming],
) -> Option<Refusal> {
    let [driver, receiver] = candidate.end_short;
    if driver <= 0.0 && receiver <= 0.0 {
        return None;
    }
    let setup = &planner.setups[bus];
    let guard = planner.problem.settings.setup_guard_ps;
    let last = timing.len().saturating_sub(1);
    let mut modes: Vec<&str> = setup
        .modes
        .iter()
        .enumerate()
        .filter(|&(m, _)| {
            [0, last].iter().any(|&segment| {
                timing.get(segment).is_some_and(|segment| {
                    segment
                        .slack
                        .iter()
                        .any(|s| s.0 == m && s.1 == Corner::Slow && s.2 < guard)
                })
            })
        })
        .map(|(_, mode)| mode.mode.as_str())
        .collect();
    if modes.is_empty() {
        modes = setup.modes.iter().map(|m| m.mode.as_str()).collect();
    }
    let round = |ps: f64| (ps * 10.0).ceil() / 10.0;
    let mut parts = Vec::new();
    if driver > 0.0 {
        parts.push(format!(
            "the segment from the driver by {:.1} ps",
            round(driver)
        ));
    }
    if receiver > 0.0 {
        parts.push(format!(
            "the segment into the receiver by {:.1} ps",
            round(receiver)
        ));
    }
    Some(Refusal {
        limit: format!("setup {} slow", modes.join(" and ")),
        shortfall: Shortfall::Picoseconds {
            ps: round(driver.max(receiver)),
        },
        cause: format!(
            "planned short: at any staging setup is missed on {}, and every other segment is closed",
            parts.join(" and ")
        ),
    })
}

/// Least setup relaxation, within 0.05 ps, at which a staging exists.
/// Reports round it up to 0.1 ps.
fn least_relax(feasible: impl Fn(f64) -> bool) -> f64 {
    let (mut low, mut high) = (0.0, 50.0);
    while !feasible(high) {
        low = high;
        high *= 2.0;
    }
    while high - low > 0.05 {
        let middle = 0.5 * (low + high);
        if feasible(middle) {
            high = middle;
        } else {
            low = middle;
        }
    }
    high
}

/// Island in master coordinates that would let a refused bus meet its
/// stage limit. It is placed at the first block that only fits on a
/// partition and sized for the bus's flops and a repeater each at half
/// density.
fn island_request(
    planner: &Planner,
    grid: &Grid,
    congestion: &Congestion,
    bus: usize,
) -> Option<IslandRequest> {
    let setup = &planner.setups[bus];
    let library = &planner.problem.cells;
    for pair in 0..planner.pairs.len() {
        let request = Request {
            islands: true,
            ..planner.request(grid, bus, pair, Policy::Span)
        };
        let Some(path) = route(grid, congestion, &request) else {
            continue;
        };
        let candidate = planner.candidate_with(
            grid,
            bus,
            pair,
            Policy::Span,
            &path,
            planner.stage_limit(bus),
            true,
        );
        let Some(solution) = candidate.staging.fewest() else {
            continue;
        };
        let need = |element: Element| {
            setup.bus.width * planner.cells.sites(planner.cells.kind_of(element))
        };
        for &(position, element) in &solution.elements {
            let Some(index) = candidate.slot_tiles[position] else {
                continue;
            };
            let (c, r) = candidate.geometry.path[index];
            let tile = grid.index(c, r);
            let Some(partition) = grid.partition(tile) else {
                continue;
            };
            if grid.window_sites(tile) >= need(element) {
                continue;
            }
            let partition = &planner.problem.partitions[partition as usize];
            let biggest = planner
                .cells
                .repeaters
                .iter()
                .map(|r| r.area_um2)
                .fold(0.0, f64::max);
            let area_um2 = 2.0 * setup.bus.width as f64 * (library.flop.area_um2 + biggest);
            let side = (area_um2.sqrt() * grid.dbu_per_um) as i64;
            let width = (side + library.site_width - 1) / library.site_width * library.site_width;
            let height =
                (side + library.site_height - 1) / library.site_height * library.site_height;
            let centre = grid.center(c, r);
            let die = Rect {
                xl: centre.x - width / 2,
                yl: centre.y - height / 2,
                xh: centre.x + width / 2,
                yh: centre.y + height / 2,
            };
            return to_master(partition, die).map(|rect| IslandRequest {
                master: partition.master.clone(),
                instance: partition.name.clone(),
                rect,
            });
        }
    }
    None
}

/// Die rectangle into the master coordinates of a placed partition.
fn to_master(partition: &Partition, die: Rect) -> Option<Rect> {
    let o = partition.outline;
    match partition.orient {
        Orient::N => Some(Rect {
            xl: die.xl - o.xl,
            yl: die.yl - o.yl,
            xh: die.xh - o.xl,
            yh: die.yh - o.yl,
        }),
        Orient::FN => Some(Rect {
            xl: o.xh - die.xh,
            yl: die.yl - o.yl,
            xh: o.xh - die.xl,
            yh: die.yh - o.yl,
        }),
        Orient::FS => Some(Rect {
            xl: die.xl - o.xl,
            yl: o.yh - die.yh,
            xh: die.xh - o.xl,
            yh: o.yh - die.yl,
        }),
        Orient::S => Some(Rect {
            xl: o.xh - die.xh,
            yl: o.yh - die.yh,
            xh: o.xh - die.xl,
            yh: o.yh - die.yl,
        }),
        _ => None,
    }
}

/// Three tiles square around a slot tile, where its block is placed.
fn block_window(grid: &Grid, column: u32, row: u32) -> Rect {
    let lower = grid.tile_rect(column.saturating_sub(1), row.saturating_sub(1));
    let upper = grid.tile_rect(
        (column + 1).min(grid.columns - 1),
        (row + 1).min(grid.rows - 1),
    );
    Rect {
        xl: lower.xl,
        yl: lower.yl,
        xh: upper.xh,
        yh: upper.yh,
    }
}

/// Sites of placed blocks as (row, first site, sites).
fn block_sites(
    planner: &Planner,
    sites: &SiteMap,
    element: Element,
    block: &[PlacedSite],
) -> Vec<(usize, u32, u32)> {
    let width = planner.cells.width(planner.cells.kind_of(element));
    block
        .iter()
        .map(|site| {
            let row = &sites.rows[site.row].segment;
            let site_width = row.site_width.max(1);
            let start = ((site.location.x - row.origin.x) / site_width) as u32;
            let cells = ((width + site_width - 1) / site_width) as u32;
            (site.row, start, cells)
        })
        .collect()
}

fn return_sites(grid: &mut Grid, sites: &mut SiteMap, taken: &[(usize, u32, u32)]) {
    for &(row, start, cells) in taken {
        sites.rows[row].used.remove(start, start + cells);
        let row_ref = sites.rows[row].clone();
        grid.return_sites(&row_ref, start, cells);
    }
}

/// Takes a settled bus's cells off their sites.
fn release(
    planner: &Planner,
    grid: &mut Grid,
    sites: &mut SiteMap,
    solution: &Solution,
    placement: &[Vec<PlacedSite>],
) {
    for (&(_, element), block) in solution.elements.iter().zip(placement) {
        let taken = block_sites(planner, sites, element, block);
        return_sites(grid, sites, &taken);
    }
}

enum PlaceFault {
    /// The block did not fit around this slot position.
    Slot(usize),
    /// A placed cell broke the slot window or landed on a partition.
    Illegal(String),
}

fn place_solution(
    planner: &Planner,
    grid: &mut Grid,
    sites: &mut SiteMap,
    bus: usize,
    candidate: &Candidate,
    solution: &Solution,
) -> Result<Vec<Vec<PlacedSite>>, PlaceFault> {
    let setup = &planner.setups[bus];
    let mut blocks: Vec<Vec<PlacedSite>> = Vec::new();
    let mut taken: Vec<(usize, u32, u32)> = Vec::new();

    for &(position, element) in &solution.elements {
        let path_index = candidate.slot_tiles[position].expect("elements sit on slots");
        let (column, row) = candidate.geometry.path[path_index];
        let width = planner.cells.width(planner.cells.kind_of(element));
        let center = candidate.geometry.point_at(candidate.positions[position]);
        let window = block_window(grid, column, row);

        // a stage block keeps to the area of the tap that its slot is timed on
        let areas = if element == Element::Flop {
            let reach = [
                (window.xl, window.yl),
                (window.xh, window.yl),
                (window.xl, window.yh),
                (window.xh, window.yh),
            ]
            .iter()
            .map(|&(x, y)| (x - center.x).abs() + (y - center.y).abs())
            .max()
            .unwrap_or(0);
            setup
                .modes
                .iter()
                .flat_map(|mode| mode.flops.iter())
                .filter_map(|flops| {
                    let taps: Vec<Point> = flops.taps.iter().map(|tap| tap.location).collect();
                    TapArea::around(&taps, center, reach)
                })
                .collect()
        } else {
            Vec::new()
        };
        let request = BlockRequest {
            center,
            heading: candidate.geometry.headings[path_index],
            width,
            count: setup.bus.width,
            window,
            areas,
        };
        match place_block(sites, grid, &request) {
            Some(block) => {
                taken.extend(block_sites(planner, sites, element, &block));
                for site in &block {
                    let row_ref = &sites.rows[site.row];

                    // each cell must land in its slot's window on a channel or island row
                    let centre = Point {
                        x: site.location.x + width / 2,
                        y: site.location.y + row_ref.segment.site_height / 2,
                    };
                    let (c, r) = grid.tile_of(centre);
                    let inside = c + 1 >= column && c <= column + 1 && r + 1 >= row && r <= row + 1;
                    // A tile counts as a partition's by its centre, so a
                    // channel cell in a tile that a partition edge crosses
                    // is judged by its own outline
                    let outline = Rect {
                        xl: site.location.x,
                        yl: site.location.y,
                        xh: site.location.x + width,
                        yh: site.location.y + row_ref.segment.site_height,
                    };
                    let on_partition = planner.problem.partitions.iter().any(|partition| {
                        let p = partition.outline;
                        outline.xl < p.xh
                            && outline.xh > p.xl
                            && outline.yl < p.yh
                            && outline.yh > p.yl
                    });
                    let legal_tile = !on_partition || row_ref.segment.island_of.is_some();
                    if !inside || !legal_tile {
                        return Err(PlaceFault::Illegal(format!(
                            "bus {}: cell at ({}, {}) left its slot tile ({column}, {row}) or sits on a partition",
                            setup.bus.name, site.location.x, site.location.y
                        )));
                    }
                }

                // A stage block that still straddles two taps tries another slot
                let straddles = element == Element::Flop
                    && setup.modes.iter().any(|mode| {
                        mode.flops.iter().any(|flops| {
                            let first = flops.nearest(block[0].location);
                            block
                                .iter()
                                .any(|site| flops.nearest(site.location) != first)
                        })
                    });
                if straddles {
                    return_sites(grid, sites, &taken);
                    return Err(PlaceFault::Slot(position));
                }
                blocks.push(block);
            }
            None => {
                return_sites(grid, sites, &taken);
                return Err(PlaceFault::Slot(position));
            }
        }
    }
    Ok(blocks)
}

// ==========================================================================
// Top clocks
// ==========================================================================

/// Clock net of a bus in one mode, which keys its arrival entry.
fn clock_key<'b>(bus: &'b Bus, mode: &str) -> &'b str {
    bus.clocks
        .iter()
        .find(|clock| clock.mode == mode)
        .map_or("", |clock| clock.net.as_str())
}

/// Placed origins of each stage's flops, stage 1 first.
fn stage_sites(solution: &Solution, placement: &[Vec<PlacedSite>]) -> Vec<Vec<Point>> {
    solution
        .elements
        .iter()
        .zip(placement)
        .filter(|((_, element), _)| *element == Element::Flop)
        .map(|(_, block)| block.iter().map(|site| site.location).collect())
        .collect()
}

fn corner_at(corner: usize) -> Corner {
    if corner == 0 {
        Corner::Slow
    } else {
        Corner::Fast
    }
}

/// The plan's top flops on their taps. Each flop hangs on its nearest tap,
/// and a tap's local tree is timed at every sink the plan leaves on it.
struct TopClocks {
    /// Stage flop origins per bus and stage.
    sites: Vec<Vec<Vec<Point>>>,
    /// Flops added per (clock key, mode, corner, tap).
    added: BTreeMap<(String, String, usize, usize), u32>,
}

impl TopClocks {
    fn count(planner: &Planner, outcomes: &[Outcome]) -> TopClocks {
        let mut sites = Vec::new();
        let mut added = BTreeMap::new();
        for (index, outcome) in outcomes.iter().enumerate() {
            let stages = match &outcome.solution {
                Some(solution) => stage_sites(solution, &outcome.placement),
                None => Vec::new(),
            };
            let setup = &planner.setups[index];
            for mode in &setup.modes {
                let key = clock_key(setup.bus, &mode.mode).to_string();
                for (c, flops) in mode.flops.iter().enumerate() {
                    for &at in stages.iter().flatten() {
                        if let Some(tap) = flops.nearest(at) {
                            *added
                                .entry((key.clone(), mode.mode.clone(), c, tap))
                                .or_insert(0) += 1;
                        }
                    }
                }
            }
            sites.push(stages);
        }
        TopClocks { sites, added }
    }

    fn tap_arrival(
        &self,
        planner: &Planner,
        bus: usize,
        m: usize,
        c: usize,
        tap: Option<usize>,
    ) -> f64 {
        let setup = &planner.setups[bus];
        let mode = &setup.modes[m];
        let flops = &mode.flops[c];
        match tap {
            Some(tap) => {
                let key = (
                    clock_key(setup.bus, &mode.mode).to_string(),
                    mode.mode.clone(),
                    c,
                    tap,
                );
                let added = self.added.get(&key).copied().unwrap_or(0);
                flops.tap_arrival(tap, flops.taps[tap].sinks + added)
            }
            None => flops.aim,
        }
    }

    fn flop(&self, planner: &Planner, bus: usize, m: usize, c: usize, at: Point) -> f64 {
        let tap = planner.setups[bus].modes[m].flops[c].nearest(at);
        self.tap_arrival(planner, bus, m, c, tap)
    }

    /// Arrivals of the bus's I/O registers, each at the tap on its clock
    /// net.
    fn registers(&self, planner: &Planner, bus: usize, m: usize, c: usize) -> Vec<f64> {
        let setup = &planner.setups[bus];
        let flops = &setup.modes[m].flops[c];
        let mut arrivals = Vec::new();
        for bit in &setup.bus.bits {
            let ends = [bit.driver.model.register(), bit.receiver.model.register()];
            for (net, origin) in ends.into_iter().flatten() {
                let tap = flops.tap_on(net).or_else(|| flops.nearest(origin));
                arrivals.push(self.tap_arrival(planner, bus, m, c, tap));
            }
        }
        arrivals
    }

    /// Clocks of a placed bus: each stage spans its flops' arrivals, and
    /// I/O registers take their taps' final sink counts.
    fn placed(
        &self,
        planner: &Planner,
        bus: usize,
        candidate: &Candidate,
        solution: &Solution,
        placement: &[Vec<PlacedSite>],
    ) -> Vec<Vec<[ClockAt; 2]>> {
        let setup = &planner.setups[bus];
        let mut clocks = candidate.clocks.clone();
        let last = clocks.len() - 1;
        let positions: Vec<usize> = solution
            .elements
            .iter()
            .filter(|(_, element)| *element == Element::Flop)
            .map(|&(position, _)| position)
            .collect();
        let stages = stage_sites(solution, placement);
        let corners = (0..setup.modes.len()).flat_map(|m| [(m, 0), (m, 1)]);
        for (m, c) in corners {
            for (&position, sites) in positions.iter().zip(&stages) {
                let arrivals = sites.iter().map(|&at| self.flop(planner, bus, m, c, at));
                if let Some(span) = ClockAt::span(arrivals) {
                    clocks[position][m][c] = span;
                }
            }
            if let Some(span) = ClockAt::span(self.registers(planner, bus, m, c)) {
                if setup.launch_point == ClockPoint::Register {
                    clocks[0][m][c] = span;
                }
                if setup.capture_point == ClockPoint::Register {
                    clocks[last][m][c] = span;
                }
            }
        }
        clocks
    }

    fn stage_taps(
        &self,
        planner: &Planner,
        bus: usize,
        solution: &Solution,
        placement: &[Vec<PlacedSite>],
    ) -> Vec<StageTaps> {
        let setup = &planner.setups[bus];
        let mut report = Vec::new();
        for (k, sites) in stage_sites(solution, placement).iter().enumerate() {
            let mut shares: BTreeMap<String, u32> = BTreeMap::new();
            if let Some(mode) = setup.modes.first() {
                let flops = &mode.flops[0];
                for &at in sites {
                    if let Some(tap) = flops.nearest(at) {
                        *shares.entry(flops.taps[tap].name.clone()).or_insert(0) += 1;
                    }
                }
            }
            let mut taps: Vec<TapShare> = shares
                .into_iter()
                .map(|(tap, flops)| TapShare { tap, flops })
                .collect();
            taps.sort_by(|a, b| b.flops.cmp(&a.flops).then(a.tap.cmp(&b.tap)));
            let mut arrivals = Vec::new();
            for (m, mode) in setup.modes.iter().enumerate() {
                for c in 0..2 {
                    let sum: f64 = sites
                        .iter()
                        .map(|&at| self.flop(planner, bus, m, c, at))
                        .sum();
                    arrivals.push(ClockPrediction {
                        mode: mode.mode.clone(),
                        corner: corner_at(c),
                        arrival_ps: sum / sites.len().max(1) as f64,
                    });
                }
            }
            report.push(StageTaps {
                stage: k as u32 + 1,
                taps,
                arrivals,
            });
        }
        report
    }

    /// Mean arrival of every top register per arrival entry, and each bus's
    /// I/O registers against it.
    fn means(&self, planner: &Planner) -> Vec<ClockMean> {
        let problem = planner.problem;
        let mut means = Vec::new();
        for entry in &problem.clock_arrivals {
            let c = usize::from(entry.corner == Corner::Fast);
            let mut all = Vec::new();
            let mut groups: Vec<(String, Vec<f64>)> = Vec::new();
            for (bus, setup) in planner.setups.iter().enumerate() {
                let Some(m) = setup.modes.iter().position(|mode| mode.mode == entry.mode) else {
                    continue;
                };
                if clock_key(setup.bus, &entry.mode) != entry.clock {
                    continue;
                }
                for &at in self.sites[bus].iter().flatten() {
                    all.push(self.flop(planner, bus, m, c, at));
                }
                let registers = self.registers(planner, bus, m, c);
                if !registers.is_empty() {
                    all.extend(&registers);
                    groups.push((setup.bus.name.clone(), registers));
                }
            }
            if all.is_empty() {
                continue;
            }
            let mean = |values: &[f64]| values.iter().sum::<f64>() / values.len() as f64;
            let overall = mean(&all);
            means.push(ClockMean {
                clock: entry.clock.clone(),
                mode: entry.mode.clone(),
                corner: entry.corner,
                registers: all.len() as u32,
                mean_ps: overall,
                aim_ps: entry.aim_ps,
                groups: groups
                    .iter()
                    .map(|(bus, values)| GroupOffset {
                        bus: bus.clone(),
                        registers: values.len() as u32,
                        offset_ps: mean(values) - overall,
                    })
                    .collect(),
            });
        }
        means
    }
}

/// Best the unstaged route can do with repeaters alone: its setup slack at
/// the slow corner, less the guard band, in the mode that binds.
fn forced_by(planner: &Planner, bus: usize, candidate: &Candidate) -> Option<ForcedBy> {
    let setup = &planner.setups[bus];
    let ends = setup.ends();
    let slots = candidate.slots();
    let width = setup.bus.width;
    let run = |relax: f64| {
        stage(
            &slots,
            &planner.cells,
            &ends,
            &planner.limits(candidate.pair, 0, false, relax),
            width,
        )
        .fewest()
        .cloned()
    };
    let geometry = &candidate.geometry;
    let mut forced = ForcedBy {
        start: geometry.point_at(0.0),
        end: geometry.point_at(geometry.length),
        length_um: geometry.length,
        slack_ps: None,
        mode: setup
            .modes
            .iter()
            .min_by(|a, b| a.period.total_cmp(&b.period))
            .map_or(String::new(), |m| m.mode.clone()),
        corner: Corner::Slow,
    };
    if run(UNBOUNDED_PS).is_none() {
        return Some(forced);
    }

    let solution = run(least_relax(|relax| run(relax).is_some()))?;
    let timing = evaluate(
        &slots,
        &planner.cells,
        &ends,
        planner.problem.settings.skew_ps,
        &solution,
    );
    let worst = timing
        .first()?
        .slack
        .iter()
        .filter(|s| s.1 == Corner::Slow)
        .min_by(|a, b| a.2.total_cmp(&b.2))?;
    forced.slack_ps = Some(worst.2 - planner.problem.settings.setup_guard_ps);
    forced.mode = setup.modes[worst.0].mode.clone();
    Some(forced)
}

// ==========================================================================
// Report
// ==========================================================================

fn layer_range(problem: &Problem, pair: LayerPair) -> LayerRange {
    let (low, high) = (
        pair.horizontal.min(pair.vertical),
        pair.horizontal.max(pair.vertical),
    );
    LayerRange {
        min: problem.layers[low].name.clone(),
        max: problem.layers[high].name.clone(),
    }
}

fn report(
    planner: &Planner,
    grid: &Grid,
    congestion: &Congestion,
    mut outcomes: Vec<Outcome>,
) -> Plan {
    let problem = planner.problem;
    let clocks = TopClocks::count(planner, &outcomes);

    // Each staged bus searches its unstaged route, so the buses share the
    // workers. A candidate's drive cache is its own, so each goes to one.
    let staged: Vec<(usize, &mut Outcome)> = outcomes.iter_mut().enumerate().collect();
    let mut forced = in_parallel(staged, |(index, outcome)| {
        match (&outcome.candidate, &outcome.solution) {
            (Some(candidate), Some(solution)) if solution.stages > 0 => {
                forced_by(planner, index, candidate)
            }
            _ => None,
        }
    });

    let mut buses = Vec::new();
    let mut running = 0.0;
    let mut summary = Summary {
        buses: problem.buses.len() as u32,
        ..Summary::default()
    };
    let mut timing: Vec<ModeTiming> = Vec::new();
    for mode in &problem.modes {
        for corner in [Corner::Slow, Corner::Fast] {
            timing.push(ModeTiming {
                mode: mode.name.clone(),
                corner,
                worst_setup_ps: f64::INFINITY,
                worst_hold_ps: f64::INFINITY,
                failing_buses: 0,
            });
        }
    }

    for (index, outcome) in outcomes.into_iter().enumerate() {
        let setup = &planner.setups[index];
        let bus = setup.bus;
        let um = grid.dbu_per_um;
        let manhattan_um = manhattan(setup.driver, setup.receiver) as f64 / um;
        let mut entry = BusPlan {
            name: bus.name.clone(),
            class: bus.class.clone(),
            width: bus.width,
            status: BusStatus::Refused,
            reason: outcome.refusal.clone(),
            max_stages: bus.max_stages,
            stages: 0,
            fixed_stages: bus.fixed_stages,
            forced_by: None,
            taps: Vec::new(),
            hold_cells: Vec::new(),
            manhattan_um,
            route_um: 0.0,
            detour_pct: 0.0,
            route: Route::default(),
            layers: LayerRange::default(),
            segments: Vec::new(),
            slack: Vec::new(),
            cells: Vec::new(),
            nets: Vec::new(),
            connections: Vec::new(),
            added_cells: 0,
            added_area_um2: 0.0,
            running_area_um2: running,
            credit: bus.credit.clone(),
            round_trip: None,
            island_request: outcome.island.clone(),
        };
        summary.bits += bus.width;

        if let Some(candidate) = &outcome.candidate {
            let pair = planner.pairs[candidate.pair].pair;
            entry.route_um = candidate.geometry.length;
            entry.detour_pct = if manhattan_um > 0.0 {
                100.0 * (candidate.geometry.length - manhattan_um) / manhattan_um
            } else {
                0.0
            };
            entry.layers = layer_range(problem, pair);
            entry.route = Route {
                tiles: candidate.geometry.path.clone(),
                points: candidate.geometry.points.clone(),
                horizontal_layer: problem.layers[pair.horizontal].name.clone(),
                vertical_layer: problem.layers[pair.vertical].name.clone(),
            };
        }

        entry.fixed_stages = bus.fixed_stages;
        if let (Some(candidate), Some(solution)) = (&outcome.candidate, &outcome.solution) {
            let ends = setup.ends();
            let placed = clocks.placed(planner, index, candidate, solution, &outcome.placement);
            let slots = Slots {
                clocks: &placed,
                ..candidate.slots()
            };
            let segments = evaluate(
                &slots,
                &planner.cells,
                &ends,
                problem.settings.skew_ps,
                solution,
            );
            entry.stages = solution.stages;
            entry.taps = clocks.stage_taps(planner, index, solution, &outcome.placement);
            entry.forced_by = forced[index].take();
            entry.hold_cells = segments
                .iter()
                .enumerate()
                .filter(|(_, segment)| !segment.hold.is_empty())
                .map(|(i, segment)| {
                    let cells: Vec<&RepeaterModel> = segment
                        .hold
                        .iter()
                        .map(|&h| planner.cells.hold[h])
                        .collect();
                    SegmentHold {
                        segment: i as u32,
                        masters: cells.iter().map(|c| c.name.clone()).collect(),
                        cells: cells.len() as u32 * bus.width,
                        area_um2: cells.iter().map(|c| c.area_um2).sum::<f64>() * bus.width as f64,
                    }
                })
                .collect();
            entry.status = if solution.elements.is_empty() {
                BusStatus::Unchanged
            } else {
                BusStatus::Planned
            };
            if let Some(short) = short_ends(planner, index, candidate, &segments) {
                entry.reason = Some(short);
            }
            entry.segments = segments
                .iter()
                .enumerate()
                .map(|(i, segment)| SegmentReport {
                    index: i as u32,
                    start: candidate
                        .geometry
                        .point_at(candidate.positions[segment.start]),
                    end: candidate
                        .geometry
                        .point_at(candidate.positions[segment.end]),
                    length_um: candidate.positions[segment.end]
                        - candidate.positions[segment.start],
                    repeaters: segment.repeaters.len() as u32,
                    repeater_cells: segment
                        .repeaters
                        .iter()
                        .map(|&k| planner.cells.repeaters[k].name.clone())
                        .collect(),
                    slack: segment
                        .slack
                        .iter()
                        .map(|&(m, corner, setup_ps, hold_ps)| SegmentSlack {
                            mode: setup.modes[m].mode.clone(),
                            corner,
                            setup_ps,
                            hold_ps,
                        })
                        .collect(),
                    at_partition: (i == 0 && setup.launch_point == ClockPoint::Partition)
                        || (i + 1 == segments.len()
                            && setup.capture_point == ClockPoint::Partition),
                })
                .collect();
            for mode in &setup.modes {
                let worst = |corner: Corner, pick: fn(&SegmentSlack) -> f64| {
                    entry
                        .segments
                        .iter()
                        .flat_map(|s| s.slack.iter())
                        .filter(|s| s.mode == mode.mode && s.corner == corner)
                        .map(pick)
                        .fold(f64::INFINITY, f64::min)
                };
                entry.slack.push(ModeSlack {
                    mode: mode.mode.clone(),
                    setup_ps: worst(Corner::Slow, |s| s.setup_ps),
                    hold_ps: worst(Corner::Fast, |s| s.hold_ps),
                });
                for corner in [Corner::Slow, Corner::Fast] {
                    let setup_ps = worst(corner, |s| s.setup_ps);
                    let hold_ps = worst(corner, |s| s.hold_ps);
                    if let Some(row) = timing
                        .iter_mut()
                        .find(|t| t.mode == mode.mode && t.corner == corner)
                    {
                        row.worst_setup_ps = row.worst_setup_ps.min(setup_ps);
                        row.worst_hold_ps = row.worst_hold_ps.min(hold_ps);
                        if setup_ps < 0.0 || hold_ps < 0.0 {
                            row.failing_buses += 1;
                        }
                    }
                }
            }
            connect(
                planner,
                index,
                candidate,
                solution,
                &outcome.placement,
                &mut entry,
            );
        }

        running += entry.added_area_um2;
        entry.running_area_um2 = running;
        match entry.status {
            BusStatus::Planned => summary.planned += 1,
            BusStatus::Unchanged => summary.unchanged += 1,
            BusStatus::Refused => summary.refused += 1,
        }
        summary.stage_cells += entry
            .cells
            .iter()
            .filter(|c| c.role == CellRole::Stage)
            .count() as u32;
        summary.repeater_cells += entry
            .cells
            .iter()
            .filter(|c| c.role == CellRole::Repeater)
            .count() as u32;
        summary.hold_cells += entry
            .cells
            .iter()
            .filter(|c| c.role == CellRole::Hold)
            .count() as u32;
        summary.added_area_um2 += entry.added_area_um2;
        buses.push(entry);
    }

    // round trips, I/O registers included
    let stages: Vec<(String, u32)> = buses
        .iter()
        .map(|b| (b.name.clone(), b.stages + b.fixed_stages))
        .collect();
    for entry in &mut buses {
        if let Some(partner) = &entry.credit {
            if let Some((_, other)) = stages.iter().find(|(name, _)| name == partner) {
                entry.round_trip = Some(entry.stages + entry.fixed_stages + other);
            }
        }
    }

    let island_requests = buses
        .iter()
        .filter_map(|b| {
            b.island_request.as_ref().map(|request| BusIsland {
                bus: b.name.clone(),
                master: request.master.clone(),
                instance: request.instance.clone(),
                rect: request.rect,
            })
        })
        .collect();
    let guides = buses
        .iter()
        .zip(&problem.buses)
        .filter(|(entry, _)| entry.status != BusStatus::Refused)
        .flat_map(|(entry, bus)| crate::guides::bus_guides(problem, grid, bus, entry))
        .collect();

    for row in &mut timing {
        if !row.worst_setup_ps.is_finite() {
            row.worst_setup_ps = 0.0;
        }
        if !row.worst_hold_ps.is_finite() {
            row.worst_hold_ps = 0.0;
        }
    }
    let (overflow_tiles, overflow_tracks) = congestion.overflow(grid);
    summary.overflow_tiles = overflow_tiles;
    summary.overflow_tracks = overflow_tracks;
    Plan {
        design: problem.design.clone(),
        buses,
        summary,
        timing,
        clock_means: clocks.means(planner),
        island_requests,
        guides,
    }
}

/// Cells, nets and pin changes of a planned bus, bit by bit.
fn connect(
    planner: &Planner,
    index: usize,
    candidate: &Candidate,
    solution: &Solution,
    placement: &[Vec<PlacedSite>],
    entry: &mut BusPlan,
) {
    let setup = &planner.setups[index];
    let bus = setup.bus;
    let library = &planner.problem.cells;
    let layers = entry.layers.clone();
    let clock_net = setup.clock_net.clone().unwrap_or_default();

    // bit order across the trunk at the receiver
    let last_heading = *candidate.geometry.headings.last().unwrap_or(&Heading::East);
    let normal = left_normal(last_heading);
    let mut order: Vec<usize> = (0..bus.bits.len()).collect();
    order.sort_by_key(|&b| {
        let p = bus.bits[b].receiver.location;
        (p.x * normal.0 + p.y * normal.1, bus.bits[b].index)
    });
    let mut rank = vec![0; bus.bits.len()];
    for (position, &b) in order.iter().enumerate() {
        rank[b] = position;
    }

    let mut area = 0.0;
    for (b, bit) in bus.bits.iter().enumerate() {
        entry.nets.push(PlannedNet {
            name: bit.net.clone(),
            bus: bus.name.clone(),
            bit: bit.index,
            segment: 0,
            created: false,
            layers: layers.clone(),
        });
        if solution.elements.is_empty() {
            continue;
        }
        entry.connections.push(PinChange {
            action: PinAction::Disconnect,
            instance: bit.receiver.instance.clone(),
            pin: bit.receiver.pin.clone(),
            net: bit.net.clone(),
        });
        let mut net = bit.net.clone();
        let mut stage = 0u32;
        let mut repeater = 0u32;
        for (e, &(_, element)) in solution.elements.iter().enumerate() {
            let site = placement[e][rank[b]];
            let (name, master, input, output, role) = match element {
                Element::Flop => {
                    stage += 1;
                    repeater = 0;
                    (
                        names::stage_flop(&bus.name, stage, bit.index),
                        &library.flop.name,
                        &library.flop.data_pin,
                        &library.flop.output_pin,
                        CellRole::Stage,
                    )
                }
                Element::Repeater(_) | Element::Hold(_) => {
                    repeater += 1;
                    let cell = planner.cells.buffer(planner.cells.kind_of(element));
                    let (name, role) = match element {
                        Element::Hold(_) => (
                            names::hold(&bus.name, stage, repeater, bit.index),
                            CellRole::Hold,
                        ),
                        _ => (
                            names::repeater(&bus.name, stage, repeater, bit.index),
                            CellRole::Repeater,
                        ),
                    };
                    (name, &cell.name, &cell.input_pin, &cell.output_pin, role)
                }
            };
            let segment = if role == CellRole::Stage {
                stage - 1
            } else {
                stage
            };
            entry.cells.push(PlacedCell {
                name: name.clone(),
                master: master.clone(),
                location: site.location,
                orient: site.orient,
                role,
                stage,
                segment,
                bit: bit.index,
            });
            area += planner.cells.area(planner.cells.kind_of(element));
            entry.connections.push(PinChange {
                action: PinAction::Connect,
                instance: name.clone(),
                pin: input.clone(),
                net: net.clone(),
            });
            let next = names::net(
                &bus.name,
                stage,
                if role == CellRole::Stage { 0 } else { repeater },
                bit.index,
            );
            entry.nets.push(PlannedNet {
                name: next.clone(),
                bus: bus.name.clone(),
                bit: bit.index,
                segment: stage,
                created: true,
                layers: layers.clone(),
            });
            entry.connections.push(PinChange {
                action: PinAction::Connect,
                instance: name.clone(),
                pin: output.clone(),
                net: next.clone(),
            });
            if role == CellRole::Stage {
                entry.connections.push(PinChange {
                    action: PinAction::Connect,
                    instance: name.clone(),
                    pin: library.flop.clock_pin.clone(),
                    net: clock_net.clone(),
                });
            }
            net = next;
        }
        entry.connections.push(PinChange {
            action: PinAction::Connect,
            instance: bit.receiver.instance.clone(),
            pin: bit.receiver.pin.clone(),
            net,
        });
    }
    entry.added_cells = entry.cells.len() as u32;
    entry.added_area_um2 = area;
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn island_rectangles_follow_the_mirroring() {
        let mut partition = Partition {
            name: "u_bank2".into(),
            master: "bank".into(),
            orient: Orient::N,
            outline: Rect {
                xl: 1000,
                yl: 2000,
                xh: 5000,
                yh: 8000,
            },
        };
        let die = Rect {
            xl: 1100,
            yl: 2500,
            xh: 1300,
            yh: 2600,
        };
        assert_eq!(
            to_master(&partition, die),
            Some(Rect {
                xl: 100,
                yl: 500,
                xh: 300,
                yh: 600
            })
        );
        partition.orient = Orient::FN;
        assert_eq!(
            to_master(&partition, die),
            Some(Rect {
                xl: 3700,
                yl: 500,
                xh: 3900,
                yh: 600
            })
        );
        partition.orient = Orient::FS;
        assert_eq!(
            to_master(&partition, die),
            Some(Rect {
                xl: 100,
                yl: 5400,
                xh: 300,
                yh: 5500
            })
        );
        partition.orient = Orient::W;
        assert_eq!(to_master(&partition, die), None);
    }
}
