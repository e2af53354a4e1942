// ==========================================================================
// arrival.rs
// Clock arrival at chip-port segments
// ==========================================================================

mod common;

use common::*;
use grouper_plan::*;

const AIM_PS: f64 = 120.0;

const PERIOD_PS: f64 = 500.0;

/// A tx-like bus from a partition to chip output pins 800 um away, long
/// enough for a stage at 500 ps.
fn to_port() -> Problem {
    let mut floorplan = Floorplan::new(960.0, 200.0);
    floorplan.partition("u_src", rect(0.0, 60.0, 80.0, 140.0), Orient::N);
    let bus = BusSpec::new("tx", 8, "u_src", (80.0, 94.0), "pad", (880.0, 94.0))
        .steps((0.0, 0.25), (0.0, 0.25))
        .port_receiver()
        .max_stages(3);
    problem(&floorplan, &[bus], PERIOD_PS)
}

/// Arrival file entries with no tap, so that top flops sit at `aim_ps`,
/// and the partition's clock pin at `partition_ps`, in both modes and
/// corners. The tree divides at the earlier of the two.
fn arrivals(problem: &mut Problem, aim_ps: f64, partition_ps: f64) {
    let trunk_ps = aim_ps.min(partition_ps);
    core_clock_arrivals(problem, |_| {
        clock_entry(aim_ps, trunk_ps, &[("u_src", partition_ps)], &[])
    });
}

fn last_segment_setup(plan: &Plan) -> (f64, f64) {
    let bus = &plan.buses[0];
    assert_eq!(bus.status, BusStatus::Planned, "{:?}", bus.reason);
    assert!(
        bus.stages >= 1,
        "an 800 um bus at {PERIOD_PS} ps needs a stage"
    );
    let last = bus.segments.last().expect("segments");
    let setup = last
        .slack
        .iter()
        .filter(|slack| slack.corner == Corner::Slow)
        .map(|slack| slack.setup_ps)
        .fold(f64::INFINITY, f64::min);
    (last.length_um, setup)
}

// The SDC gives chip-port delays at the top registers' mean clock
// arrival, which the taps hold at the aim. A tree that clocks the
// partition and the top flops equally late moves the port reference with
// them, so the staged bus does not change.
#[test]
fn port_segment_counts_from_the_aim() {
    let mut early = to_port();
    arrivals(&mut early, 0.0, 0.0);
    let mut late = to_port();
    arrivals(&mut late, AIM_PS, AIM_PS);

    let (early_length, early_setup) = last_segment_setup(&plan(&early).expect("plan"));
    let (late_length, late_setup) = last_segment_setup(&plan(&late).expect("plan"));

    assert!(
        late_setup >= 0.0,
        "late plan misses setup: {late_setup:.1} ps"
    );
    assert!(
        (late_length - early_length).abs() < 1.0 && (late_setup - early_setup).abs() < 1.0,
        "the segment to the pin must not move with the whole tree: \
         {early_length:.0} um and {early_setup:.1} ps with no delay, \
         {late_length:.0} um and {late_setup:.1} ps with {AIM_PS} ps"
    );
}

// With no stage on the bus the partition launches straight to the pin,
// and the reference is the aim: a partition clocked before the aim gains
// that much setup slack at the pin, less the early derate on the clock
// path that launch and capture do not share.
#[test]
fn unstaged_port_bus_gains_the_partition_lead() {
    let short = |aim_ps: f64| {
        let mut floorplan = Floorplan::new(400.0, 200.0);
        floorplan.partition("u_src", rect(0.0, 60.0, 80.0, 140.0), Orient::N);
        let bus = BusSpec::new("tx", 8, "u_src", (80.0, 94.0), "pad", (120.0, 94.0))
            .steps((0.0, 0.25), (0.0, 0.25))
            .port_receiver()
            .max_stages(3);
        let mut problem = problem(&floorplan, &[bus], PERIOD_PS);
        arrivals(&mut problem, aim_ps, 0.0);

        // A later aim costs hold at the pin, and hold cells would take the
        // setup this test measures
        problem.settings.hold_margin_ps = -1e3;
        let plan = plan(&problem).expect("plan");
        let bus = &plan.buses[0];
        assert_eq!(bus.stages, 0, "a 40 um bus needs no stage");
        bus.segments[0]
            .slack
            .iter()
            .filter(|slack| slack.corner == Corner::Slow)
            .map(|slack| slack.setup_ps)
            .fold(f64::INFINITY, f64::min)
    };
    let gain = short(AIM_PS) - short(0.0);
    assert!(
        gain > 0.9 * AIM_PS && gain <= AIM_PS,
        "setup must rise by about the aim's {AIM_PS} ps lead, rose by {gain:.1} ps"
    );
}

// ==========================================================================
// Taps
// ==========================================================================

/// Blocks 600 um apart across an open channel, with one stage needed.
fn across(max_stages: u32) -> Problem {
    let mut floorplan = Floorplan::new(700.0, 200.0);
    floorplan
        .partition("u_src", rect(0.0, 60.0, 50.0, 140.0), Orient::N)
        .partition("u_dst", rect(650.0, 60.0, 700.0, 140.0), Orient::N);
    let bus = BusSpec::new("rd", 8, "u_src", (50.0, 94.0), "u_dst", (650.0, 94.0))
        .steps((0.0, 0.25), (0.0, 0.25))
        .max_stages(max_stages);
    problem(&floorplan, &[bus], 300.0)
}

fn stage_origins(plan: &Plan) -> Vec<Vec<Point>> {
    let bus = &plan.buses[0];
    (1..=bus.stages)
        .map(|stage| {
            bus.cells
                .iter()
                .filter(|c| c.role == CellRole::Stage && c.stage == stage)
                .map(|c| c.location)
                .collect()
        })
        .collect()
}

// Two taps with equal arrivals, south-west and north-east of the block
// that the planner sets with one tap, meet on a diagonal through its
// middle. The block must move into one of the two areas.
#[test]
fn stage_block_keeps_to_one_tap_area() {
    let partitions = [("u_src", 60.0), ("u_dst", 60.0)];
    let mut single = across(2);
    core_clock_arrivals(&mut single, |_| {
        clock_entry(
            60.0,
            20.0,
            &partitions,
            &[("tap_mid", point(350.0, 150.0), 56.0)],
        )
    });
    let alone = plan(&single).expect("plan");
    let stages = stage_origins(&alone);
    assert_eq!(stages.len(), 1, "{:?}", alone.buses[0].reason);
    let count = stages[0].len() as i64;
    let centre = Point {
        x: stages[0].iter().map(|p| p.x).sum::<i64>() / count,
        y: stages[0].iter().map(|p| p.y).sum::<i64>() / count,
    };
    let (low, high) = (
        stages[0].iter().map(|p| p.y).min(),
        stages[0].iter().map(|p| p.y).max(),
    );
    assert!(
        low < high,
        "the block is one row, so no boundary can cross it"
    );

    let mut split = across(2);
    let south = Point {
        x: centre.x - um(40.0),
        y: centre.y - um(40.0),
    };
    let north = Point {
        x: centre.x + um(40.0),
        y: centre.y + um(40.0),
    };
    core_clock_arrivals(&mut split, |_| {
        clock_entry(
            60.0,
            20.0,
            &partitions,
            &[("tap_south", south, 56.0), ("tap_north", north, 56.0)],
        )
    });
    let shared = plan(&split).expect("plan");
    verify(&split, &shared).unwrap_or_else(|fault| panic!("{fault}"));
    let bus = &shared.buses[0];
    assert_eq!(bus.status, BusStatus::Planned, "{:?}", bus.reason);
    assert!(bus.stages >= 1);
    let distance = |a: Point, b: Point| (a.x - b.x).abs() + (a.y - b.y).abs();
    for (stage, origins) in stage_origins(&shared).iter().enumerate() {
        let taps: std::collections::BTreeSet<bool> = origins
            .iter()
            .map(|&p| distance(p, south) <= distance(p, north))
            .collect();
        assert_eq!(taps.len(), 1, "stage {} straddles the two taps", stage + 1);
        assert_eq!(bus.taps[stage].taps.len(), 1, "{:?}", bus.taps[stage]);
    }
}

// ==========================================================================
// Refusals
// ==========================================================================

// Both modes have the same period, and only coresync clocks the receiver
// too early for any staging. The refusal must name coresync, not the
// first mode of the list.
#[test]
fn refusal_names_the_failing_mode() {
    let mut problem = across(2);
    for (mode, receiver_ps) in [("func", 60.0), ("coresync", -200.0)] {
        for corner in [Corner::Slow, Corner::Fast] {
            problem.clock_arrivals.push(ClockArrival {
                clock: "core_clk".into(),
                mode: mode.into(),
                corner,
                ..clock_entry(
                    60.0,
                    -200.0,
                    &[("u_src", 60.0), ("u_dst", receiver_ps)],
                    &[("tap_mid", point(350.0, 150.0), 56.0)],
                )
            });
        }
    }
    let plan = plan(&problem).expect("plan");
    let bus = &plan.buses[0];
    assert_eq!(bus.status, BusStatus::Refused);
    let reason = bus.reason.as_ref().expect("reason");
    assert_eq!(reason.limit, "setup coresync slow", "{reason:?}");
}

// Taps 12 um apart leave no three-tile window inside one tap's area. A
// stage block is confined to the area of the tap nearest its slot, so the
// bus is still staged, and every flop of a stage has that one tap.
#[test]
fn dense_taps_confine_each_block_to_one_tap_area() {
    let mut taps = Vec::new();
    for column in 0..58 {
        for row in 0..17 {
            let name = format!("tap_{column}_{row}");
            let at = point(6.0 + 12.0 * column as f64, 6.0 + 12.0 * row as f64);
            taps.push((name, at));
        }
    }
    let taps: Vec<(&str, Point, f64)> = taps
        .iter()
        .map(|(name, at)| (name.as_str(), *at, 56.0))
        .collect();
    let mut problem = across(2);
    core_clock_arrivals(&mut problem, |_| {
        clock_entry(60.0, 20.0, &[("u_src", 60.0), ("u_dst", 60.0)], &taps)
    });
    let plan = plan(&problem).expect("plan");
    verify(&problem, &plan).unwrap_or_else(|fault| panic!("{fault}"));
    let bus = &plan.buses[0];
    assert_eq!(bus.status, BusStatus::Planned, "{:?}", bus.reason);
    assert!(bus.stages >= 1, "the bus needs a stage: {bus:?}");
    let nearest = |at: Point| {
        taps.iter()
            .enumerate()
            .min_by_key(|(index, tap)| ((tap.1.x - at.x).abs() + (tap.1.y - at.y).abs(), *index))
            .map(|(index, _)| index)
            .unwrap()
    };
    for (stage, origins) in stage_origins(&plan).iter().enumerate() {
        let areas: std::collections::BTreeSet<usize> =
            origins.iter().map(|&p| nearest(p)).collect();
        assert_eq!(
            areas.len(),
            1,
            "stage {} spans the areas of taps {areas:?}",
            stage + 1
        );
        assert_eq!(bus.taps[stage].taps.len(), 1, "{:?}", bus.taps[stage]);
    }
}
