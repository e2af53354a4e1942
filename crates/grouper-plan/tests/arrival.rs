// ==========================================================================
// arrival.rs
// Clock arrival at chip-port segments
// ==========================================================================

mod common;

use std::collections::BTreeMap;

use common::*;
use grouper_plan::*;

const CHANNEL_ARRIVAL_PS: f64 = 120.0;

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

/// Arrival file entries: the channel sinks at `channel_ps`, the partition's
/// clock pin at `partition_ps`, in both modes and corners.
fn arrivals(problem: &mut Problem, channel_ps: f64, partition_ps: f64) {
    for mode in ["func", "coresync"] {
        for corner in [Corner::Slow, Corner::Fast] {
            let mut instances = BTreeMap::new();
            instances.insert("u_src".to_string(), partition_ps);
            problem.clock_arrivals.push(ClockArrival {
                clock: "core_clk".into(),
                mode: mode.into(),
                corner,
                channel_ps,
                instances,
            });
        }
    }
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
// arrival, and the channel sinks stand for those registers. A tree that
// clocks the partition and the channel equally late moves the port
// reference with them, so the staged bus does not change.
#[test]
fn port_segment_counts_from_the_channel_arrival() {
    let mut early = to_port();
    arrivals(&mut early, 0.0, 0.0);
    let mut late = to_port();
    arrivals(&mut late, CHANNEL_ARRIVAL_PS, CHANNEL_ARRIVAL_PS);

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
         {late_length:.0} um and {late_setup:.1} ps with {CHANNEL_ARRIVAL_PS} ps"
    );
}

// With no stage on the bus the partition launches straight to the pin,
// and the reference is the channel: a partition clocked before the
// channel gains that much setup slack at the pin, less the early derate
// on the clock path that launch and capture do not share.
#[test]
fn unstaged_port_bus_gains_the_partition_lead() {
    let short = |channel_ps: f64| {
        let mut floorplan = Floorplan::new(400.0, 200.0);
        floorplan.partition("u_src", rect(0.0, 60.0, 80.0, 140.0), Orient::N);
        let bus = BusSpec::new("tx", 8, "u_src", (80.0, 94.0), "pad", (120.0, 94.0))
            .steps((0.0, 0.25), (0.0, 0.25))
            .port_receiver()
            .max_stages(3);
        let mut problem = problem(&floorplan, &[bus], PERIOD_PS);
        arrivals(&mut problem, channel_ps, 0.0);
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
    let gain = short(CHANNEL_ARRIVAL_PS) - short(0.0);
    assert!(
        gain > 0.9 * CHANNEL_ARRIVAL_PS && gain <= CHANNEL_ARRIVAL_PS,
        "setup must rise by about the channel's {CHANNEL_ARRIVAL_PS} ps lead, rose by {gain:.1} ps"
    );
}
