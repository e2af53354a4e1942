// ==========================================================================
// short_ends.rs
// Buses planned short at their end segments
// ==========================================================================

mod common;

use common::*;
use grouper_plan::*;

const PERIOD_PS: f64 = 400.0;
const AIM_PS: f64 = 60.0;
const TAP_PS: f64 = 56.0;

/// Shortfalls are searched to 0.05 ps and reported rounded up to 0.1 ps,
/// so two independent searches may differ by this much.
const ROUNDING_PS: f64 = 0.2;

/// Blocks `length_um` apart across an open channel. Only M6 and M7 are
/// allowed, so that the refusal and the short plan time the same trunk.
fn straight(length_um: f64, max_stages: u32) -> Problem {
    across(length_um, max_stages, false)
}

/// The same bus launched by an I/O register in place of the west block.
fn from_pin(length_um: f64, max_stages: u32) -> Problem {
    across(length_um, max_stages, true)
}

fn across(length_um: f64, max_stages: u32, io_register: bool) -> Problem {
    let width = length_um + 100.0;
    let mut floorplan = Floorplan::new(width, 200.0);
    floorplan.partition("u_dst", rect(width - 50.0, 60.0, width, 140.0), Orient::N);
    if !io_register {
        floorplan.partition("u_src", rect(0.0, 60.0, 50.0, 140.0), Orient::N);
    }
    let (from, to) = ((50.0, 94.0), (width - 50.0, 94.0));
    let mut bus = BusSpec::new("rd", 8, "u_src", from, "u_dst", to)
        .steps((0.0, 0.25), (0.0, 0.25))
        .max_stages(max_stages);
    if io_register {
        bus = bus.port_driver().io_register("core_clk");
    }
    let mut problem = problem(&floorplan, &[bus], PERIOD_PS);
    problem.settings.channel_layers = vec!["M6".into(), "M7".into()];
    problem
}

/// Clock pins of the driver and the receiver, in both modes and at both
/// corners, with one tap midway that clocks the top flops at the aim.
fn arrivals(problem: &mut Problem, driver_ps: f64, receiver_ps: f64) {
    let middle = (problem.die.xl + problem.die.xh) as f64 / 2e3;
    let trunk_ps = driver_ps.min(receiver_ps).min(TAP_PS);
    core_clock_arrivals(problem, |_| {
        clock_entry(
            AIM_PS,
            trunk_ps,
            &[("u_src", driver_ps), ("u_dst", receiver_ps)],
            &[("tap_mid", point(middle, 150.0), TAP_PS)],
        )
    });
}

fn planned(problem: &Problem, short_ends: bool) -> Plan {
    let mut problem = problem.clone();
    problem.settings.plan_short_ends = short_ends;
    let plan = plan(&problem).expect("plan");
    verify(&problem, &plan).unwrap_or_else(|fault| panic!("{fault}"));
    plan
}

fn shortfall_ps(entry: &BusPlan) -> f64 {
    match entry.reason.as_ref().map(|r| &r.shortfall) {
        Some(Shortfall::Picoseconds { ps }) => *ps,
        other => panic!("{}: expected a shortfall in ps, got {other:?}", entry.name),
    }
}

/// Worst setup slack of a segment at the slow corner over the modes,
/// before the guard band is taken off.
fn worst_setup(segment: &SegmentReport) -> f64 {
    segment
        .slack
        .iter()
        .filter(|slack| slack.corner == Corner::Slow)
        .map(|slack| slack.setup_ps)
        .fold(f64::INFINITY, f64::min)
}

/// The refusal with the setting off, and the bus with it on.
fn refused_then_short(problem: &Problem) -> (BusPlan, BusPlan) {
    let refused = planned(problem, false).buses[0].clone();
    assert_eq!(refused.status, BusStatus::Refused, "{refused:?}");
    let reason = refused.reason.as_ref().expect("reason");
    assert!(reason.limit.starts_with("setup "), "{reason:?}");
    assert!(shortfall_ps(&refused) > 0.0, "{reason:?}");

    let short = planned(problem, true).buses[0].clone();
    let short_reason = short.reason.as_ref().expect("a short bus keeps its reason");
    assert!(
        short_reason.cause.starts_with("planned short"),
        "{short_reason:?}"
    );
    assert_eq!(
        short_reason.limit, reason.limit,
        "the short plan must name the limit that the refusal names"
    );
    (refused, short)
}

/// A long bus short at one end or both: staged, every inner segment
/// closed by the guard band, and short by the least that any staging
/// leaves. The rest of the trunk has room, so that least is the
/// refusal's own figure.
fn check_long_bus_short(mut problem: Problem, driver_ps: f64, receiver_ps: f64) {
    arrivals(&mut problem, driver_ps, receiver_ps);
    let (refused, short) = refused_then_short(&problem);

    // shortfall against the refusal
    let (before, after) = (shortfall_ps(&refused), shortfall_ps(&short));
    assert!(
        after >= before - ROUNDING_PS,
        "short plan gives {after:.1} ps, less than the refusal's {before:.1} ps"
    );
    assert!(
        after <= before + ROUNDING_PS,
        "short plan gives {after:.1} ps with {} stages where a staging short by \
         {before:.1} ps exists: {:?}",
        short.stages,
        short.reason
    );
    assert_eq!(short.status, BusStatus::Planned, "{:?}", short.reason);
    assert!(short.stages >= 1 && short.stages + short.fixed_stages <= short.max_stages);

    // inner segments
    let guard = problem.settings.setup_guard_ps;
    let count = short.segments.len();
    assert_eq!(count as u32, short.stages + 1);
    for segment in &short.segments[1..count - 1] {
        let setup = worst_setup(segment);
        assert!(
            setup >= guard,
            "segment {} misses the {guard} ps guard band: {setup:.1} ps",
            segment.index
        );
    }

    // the short end is the one reported
    let (first, last) = (&short.segments[0], &short.segments[count - 1]);
    if driver_ps > AIM_PS {
        assert!(worst_setup(first) < guard, "driver's segment is not short");
    }
    if receiver_ps < AIM_PS {
        assert!(worst_setup(last) < guard, "receiver's segment is not short");
    }
}

// ==========================================================================
// Refusal by default
// ==========================================================================

// A receiver clocked 360 ps before the aim leaves its segment too little
// of the 400 ps cycle at any staging.
#[test]
fn early_receiver_is_refused_by_default() {
    let mut problem = straight(800.0, 3);
    arrivals(&mut problem, AIM_PS, AIM_PS - 360.0);
    assert!(!problem.settings.plan_short_ends);
    let plan = planned(&problem, false);
    let bus = &plan.buses[0];
    assert_eq!(bus.status, BusStatus::Refused, "{:?}", bus.reason);
    let reason = bus.reason.as_ref().expect("reason");
    assert_eq!(reason.limit, "setup func and coresync slow");
    assert!(shortfall_ps(bus) > 0.0);
    assert!(!reason.cause.starts_with("planned short"), "{reason:?}");
}

// ==========================================================================
// Planned short
// ==========================================================================

#[test]
fn early_receiver_is_planned_short() {
    check_long_bus_short(straight(800.0, 3), AIM_PS, AIM_PS - 360.0);
}

// A partition that launches 300 ps after the aim leaves its own segment
// short however near the first stage sits.
#[test]
fn late_driver_is_planned_short() {
    check_long_bus_short(straight(800.0, 3), AIM_PS + 300.0, AIM_PS);
}

#[test]
fn both_ends_short_report_the_worse() {
    check_long_bus_short(straight(800.0, 3), AIM_PS + 300.0, AIM_PS - 360.0);
}

// The I/O register of a chip input pin launches at the aim, and the block
// that it feeds is clocked early.
#[test]
fn early_receiver_of_an_input_pin_is_planned_short() {
    check_long_bus_short(from_pin(800.0, 3), AIM_PS, AIM_PS - 360.0);
}

// A 60 um bus gains nothing from a stage, so it stays unchanged and
// adds no cell, with the same reason.
#[test]
fn short_bus_with_early_receiver_is_unchanged() {
    let mut problem = straight(60.0, 3);
    arrivals(&mut problem, AIM_PS, AIM_PS - 360.0);
    let (refused, short) = refused_then_short(&problem);
    assert_eq!(short.status, BusStatus::Unchanged, "{:?}", short.reason);
    assert_eq!(short.stages, 0);
    assert!(short.cells.is_empty() && short.connections.is_empty());
    let (before, after) = (shortfall_ps(&refused), shortfall_ps(&short));
    assert!(
        (after - before).abs() <= ROUNDING_PS,
        "one segment short by {after:.1} ps, refused by {before:.1} ps"
    );
}

// Only coresync clocks the receiver early. func closes, so the reason
// names coresync alone, as the refusal does.
#[test]
fn limit_names_only_the_short_mode() {
    let mut problem = straight(800.0, 3);
    let mut early = problem.clone();
    arrivals(&mut problem, AIM_PS, AIM_PS);
    arrivals(&mut early, AIM_PS, AIM_PS - 360.0);
    for (entry, early) in problem.clock_arrivals.iter_mut().zip(early.clock_arrivals) {
        if entry.mode == "coresync" {
            *entry = early;
        }
    }
    let (refused, short) = refused_then_short(&problem);
    assert_eq!(refused.reason.unwrap().limit, "setup coresync slow");
    assert_eq!(short.status, BusStatus::Planned, "{:?}", short.reason);
}

// ==========================================================================
// Other limits stay as they were
// ==========================================================================

// An 800 um bus needs a stage, and none is allowed. Its ends meet setup
// once staged, so the setting must not turn the stage limit into a
// setup shortfall.
#[test]
fn stage_limit_refusal_is_kept() {
    let mut problem = straight(800.0, 0);
    arrivals(&mut problem, AIM_PS, AIM_PS);
    let off = planned(&problem, false);
    assert_eq!(off.buses[0].status, BusStatus::Refused);
    assert_eq!(
        off.buses[0].reason.as_ref().expect("reason").limit,
        "max_stages 0"
    );
    let on = planned(&problem, true);
    let bus = &on.buses[0];
    assert!(
        bus == &off.buses[0],
        "with the setting the bus is {:?} with {} stages: {:?}",
        bus.status,
        bus.stages,
        bus.reason
    );
}

// Buses that close without the setting are planned exactly as before:
// the same stages and cells, and no reason.
#[test]
fn closing_buses_are_planned_as_before() {
    let mut staged = straight(800.0, 3);
    arrivals(&mut staged, AIM_PS, AIM_PS);
    let mut two_blocks = two_partitions();
    for mode in &mut two_blocks.modes {
        mode.clocks[0].period_ps = 250.0;
    }
    for problem in [staged, two_blocks] {
        let off = planned(&problem, false);
        let on = planned(&problem, true);
        assert!(off.buses.iter().any(|b| b.stages > 0), "no bus is staged");
        for bus in &on.buses {
            assert_ne!(
                bus.status,
                BusStatus::Refused,
                "{}: {:?}",
                bus.name,
                bus.reason
            );
            assert!(bus.reason.is_none(), "{}: {:?}", bus.name, bus.reason);
        }
        assert!(on == off, "the plans differ with the setting on");
    }
}
