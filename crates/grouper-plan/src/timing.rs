// ==========================================================================
// timing.rs
// Stage delay, clock references and segment checks
// ==========================================================================

use crate::interconnect::{drive_net, WireResponse, LN_9};
use crate::problem::*;
use crate::table::Curve;
use crate::PlanError;

pub const CORNERS: [Corner; 2] = [Corner::Slow, Corner::Fast];

pub fn corner_index(corner: Corner) -> usize {
    match corner {
        Corner::Slow => 0,
        Corner::Fast => 1,
    }
}

impl<T> PerCorner<T> {
    pub fn get(&self, corner: Corner) -> &T {
        match corner {
            Corner::Slow => &self.slow,
            Corner::Fast => &self.fast,
        }
    }
}

// ==========================================================================
// Signals
// ==========================================================================

/// Arrival and transition of one edge at a pin, ps.
#[derive(Clone, Copy, Debug, Default, PartialEq)]
pub struct Signal {
    pub arrival: f64,
    pub transition: f64,
}

/// Both edges at a pin, named by their direction there.
#[derive(Clone, Copy, Debug, Default, PartialEq)]
pub struct Edges {
    pub rise: Signal,
    pub fall: Signal,
}

impl Edges {
    /// Both edges at time zero, as a clock pin or an input port gives them.
    pub fn launch(transition: f64) -> Edges {
        let signal = Signal {
            arrival: 0.0,
            transition,
        };
        Edges {
            rise: signal,
            fall: signal,
        }
    }

    pub fn get(&self, rise: bool) -> Signal {
        if rise {
            self.rise
        } else {
            self.fall
        }
    }

    pub fn latest(&self) -> f64 {
        self.rise.arrival.max(self.fall.arrival)
    }

    pub fn earliest(&self) -> f64 {
        self.rise.arrival.min(self.fall.arrival)
    }

    pub fn worst_transition(&self) -> f64 {
        self.rise.transition.max(self.fall.transition)
    }
}

// ==========================================================================
// Driving a wire
// ==========================================================================

#[derive(Clone, Copy, Debug)]
pub enum Drive<'a> {
    Arc(&'a ArcTables),
    Resistance {
        intrinsic: f64,
        intrinsic_transition: f64,
        resistance: f64,
    },
}

impl<'a> Drive<'a> {
    pub fn from_model(model: &'a DriveModel) -> Drive<'a> {
        match model {
            DriveModel::Tables { arc } => Drive::Arc(arc),
            DriveModel::Resistance {
                intrinsic_ps,
                intrinsic_transition_ps,
                resistance_kohm,
            } => Drive::Resistance {
                intrinsic: *intrinsic_ps,
                intrinsic_transition: *intrinsic_transition_ps,
                resistance: *resistance_kohm,
            },
        }
    }

    /// Delay and transition of one output edge into a lumped load.
    pub fn edge(&self, rise: bool, input_transition: f64, load: f64) -> (f64, f64) {
        match *self {
            Drive::Arc(arc) if rise => (
                arc.cell_rise.lookup(input_transition, load),
                arc.rise_transition.lookup(input_transition, load),
            ),
            Drive::Arc(arc) => (
                arc.cell_fall.lookup(input_transition, load),
                arc.fall_transition.lookup(input_transition, load),
            ),
            Drive::Resistance {
                intrinsic,
                intrinsic_transition,
                resistance,
            } => (
                intrinsic + resistance * load,
                intrinsic_transition + LN_9 * resistance * load,
            ),
        }
    }
}

/// Delay and transition of one output edge against load, at a fixed input
/// transition.
#[derive(Clone, Debug)]
pub enum LoadCurve {
    Tables {
        delay: Curve,
        transition: Curve,
    },
    Linear {
        delay: (f64, f64),
        transition: (f64, f64),
    },
}

impl LoadCurve {
    pub fn at(&self, load: f64) -> (f64, f64) {
        match self {
            LoadCurve::Tables { delay, transition } => {
                (delay.lookup(load), transition.lookup(load))
            }
            LoadCurve::Linear { delay, transition } => {
                (delay.0 + delay.1 * load, transition.0 + transition.1 * load)
            }
        }
    }
}

impl<'a> Drive<'a> {
    pub fn curve(&self, rise: bool, input_transition: f64) -> LoadCurve {
        match *self {
            Drive::Arc(arc) => {
                let (delay, transition) = if rise {
                    (&arc.cell_rise, &arc.rise_transition)
                } else {
                    (&arc.cell_fall, &arc.fall_transition)
                };
                LoadCurve::Tables {
                    delay: delay.slice(input_transition),
                    transition: transition.slice(input_transition),
                }
            }
            Drive::Resistance {
                intrinsic,
                intrinsic_transition,
                resistance,
            } => LoadCurve::Linear {
                delay: (intrinsic, resistance),
                transition: (intrinsic_transition, LN_9 * resistance),
            },
        }
    }
}

/// A cell driving its net: both edges at the far end, and the worst
/// transition and effective load at the driver pin.
#[derive(Clone, Copy, Debug, Default, PartialEq)]
pub struct StageDelay {
    pub far: Edges,
    pub driver_transition: f64,
    pub effective_load: f64,
}

/// Each output edge follows the input edge of its own direction, or the
/// other one through an inverting cell.
pub fn drive_stage(
    drive: &Drive,
    inverting: bool,
    input: &Edges,
    wire: &WireResponse,
) -> StageDelay {
    let mut stage = StageDelay::default();
    for rise in [true, false] {
        let from = input.get(rise != inverting);
        let curve = drive.curve(rise, from.transition);
        let net = drive_net(&wire.pi, wire.m1, |load| curve.at(load));
        let signal = Signal {
            arrival: from.arrival + net.gate + net.wire,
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

// ==========================================================================
// Clock references
// ==========================================================================

/// Where a segment is launched or captured.
#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum ClockPoint {
    /// Stage flop in a channel or island.
    Channel,
    /// Partition clock pin.
    Partition,
    /// Chip port, ideal clock at the source.
    Port,
}

/// Clock and external figures of one bus in one mode.
#[derive(Clone, Debug)]
pub struct ModeContext {
    pub mode: String,
    pub period: f64,
    pub uncertainty_setup: f64,
    pub uncertainty_hold: f64,
    pub late: f64,
    pub early: f64,
    /// Arrival at the channel sinks, per corner.
    pub channel: [f64; 2],
    /// Partition register and pin arrivals at the driver and receiver, per
    /// corner; zero at a chip port.
    pub driver_register: [f64; 2],
    pub driver_pin: [f64; 2],
    pub receiver_register: [f64; 2],
    pub receiver_pin: [f64; 2],
    /// Chip port delays (max, min), zero at a partition.
    pub input_delay: (f64, f64),
    /// Driving cell delay at an input port (late, early), per corner.
    pub input_drive: [(f64, f64); 2],
    pub output_delay: (f64, f64),
    pub output_load: f64,
}

/// Setup and hold references of one segment kind in one mode and corner:
/// setup slack = `setup_base` - data - setup requirement, hold slack =
/// `hold_base` + data - hold requirement. Data counts from the launching
/// clock pin (or the external delay at an input port).
#[derive(Clone, Copy, Debug, Default, PartialEq)]
pub struct SegmentBase {
    pub setup_base: f64,
    pub hold_base: f64,
}

impl ModeContext {
    fn point(&self, point: ClockPoint, launch: bool, corner: usize) -> (f64, f64) {
        match point {
            ClockPoint::Channel => (self.channel[corner], self.channel[corner]),
            // The SDC's port budgets count from the top registers' mean
            // clock arrival once the tree is built (at_mean_arrival), for
            // which the channel sinks' mean stands
            ClockPoint::Port => (self.channel[corner], self.channel[corner]),
            ClockPoint::Partition if launch => {
                (self.driver_register[corner], self.driver_pin[corner])
            }
            ClockPoint::Partition => (self.receiver_register[corner], self.receiver_pin[corner]),
        }
    }

    /// The derate applies to the part of each clock path past the point
    /// where launch and capture diverge. The divergence is taken at the
    /// earlier of the two register arrivals, because the trial tree gives no
    /// common point; sign-off removes the common-path pessimism the same way.
    pub fn base(
        &self,
        launch: ClockPoint,
        capture: ClockPoint,
        corner: usize,
        skew: f64,
    ) -> SegmentBase {
        let (launch_register, launch_pin) = self.point(launch, true, corner);
        let (capture_register, capture_pin) = self.point(capture, false, corner);
        let common = launch_register.min(capture_register);
        let launch_spread = launch_register - common;
        let capture_spread = capture_register - common;

        let launch_late = launch_pin + (self.late - 1.0) * launch_spread;
        let launch_early = launch_pin - (1.0 - self.early) * launch_spread;
        let capture_late = capture_pin + (self.late - 1.0) * capture_spread;
        let capture_early = capture_pin - (1.0 - self.early) * capture_spread;

        let (external_late, external_early) = if launch == ClockPoint::Port {
            let drive = self.input_drive[corner];
            (
                self.input_delay.0 + self.late * drive.0,
                self.input_delay.1 + self.early * drive.1,
            )
        } else {
            (0.0, 0.0)
        };
        let (required_late, required_early) = if capture == ClockPoint::Port {
            self.output_delay
        } else {
            (0.0, 0.0)
        };

        SegmentBase {
            setup_base: capture_early + self.period
                - self.uncertainty_setup
                - skew
                - required_late
                - launch_late
                - external_late,
            hold_base: launch_early + external_early - capture_late - self.uncertainty_hold - skew
                + required_early,
        }
    }
}

fn find_arrival<'a>(
    problem: &'a Problem,
    clock: &str,
    mode: &str,
    corner: Corner,
) -> Option<&'a ClockArrival> {
    problem
        .clock_arrivals
        .iter()
        .find(|entry| entry.clock == clock && entry.mode == mode && entry.corner == corner)
}

fn partition_by_name<'a>(problem: &'a Problem, name: &str) -> Option<&'a Partition> {
    problem
        .partitions
        .iter()
        .find(|partition| partition.name == name)
}

/// Per-mode clock context of a bus. Without a clock arrival file every
/// clock is ideal.
pub fn mode_contexts(problem: &Problem, bus: &Bus) -> Result<Vec<ModeContext>, PlanError> {
    let first = bus
        .bits
        .first()
        .ok_or_else(|| PlanError::new(format!("bus {} has no bits", bus.name)))?;
    let mut contexts = Vec::new();

    for mode in &problem.modes {
        let bus_clock = bus
            .clocks
            .iter()
            .find(|c| c.mode == mode.name)
            .ok_or_else(|| {
                PlanError::new(format!(
                    "bus {} has no clock in mode {}",
                    bus.name, mode.name
                ))
            })?;
        let clock = mode
            .clocks
            .iter()
            .find(|c| c.name == bus_clock.clock)
            .ok_or_else(|| {
                PlanError::new(format!(
                    "bus {}: clock {} is not defined in mode {}",
                    bus.name, bus_clock.clock, mode.name
                ))
            })?;
        let derate = mode.derate.unwrap_or(Derate {
            late: 1.0 + problem.settings.derate,
            early: 1.0 - problem.settings.derate,
        });

        let mut context = ModeContext {
            mode: mode.name.clone(),
            period: clock.period_ps,
            uncertainty_setup: clock.uncertainty_setup_ps,
            uncertainty_hold: clock.uncertainty_hold_ps,
            late: derate.late,
            early: derate.early,
            channel: [0.0; 2],
            driver_register: [0.0; 2],
            driver_pin: [0.0; 2],
            receiver_register: [0.0; 2],
            receiver_pin: [0.0; 2],
            input_delay: (0.0, 0.0),
            input_drive: [(0.0, 0.0); 2],
            output_delay: (0.0, 0.0),
            output_load: 0.0,
        };

        // clock arrivals
        for corner in CORNERS {
            let c = corner_index(corner);
            let arrival = find_arrival(problem, &clock.name, &mode.name, corner);
            if arrival.is_none() && !problem.clock_arrivals.is_empty() {
                return Err(PlanError::new(format!(
                    "no clock arrival for clock {} mode {} corner {:?}",
                    clock.name, mode.name, corner
                )));
            }
            context.channel[c] = arrival.map_or(0.0, |a| a.channel_ps);

            let partition_arrival = |instance: &str| -> Result<(f64, f64), PlanError> {
                let partition = partition_by_name(problem, instance).ok_or_else(|| {
                    PlanError::new(format!("bus {}: {} is not a partition", bus.name, instance))
                })?;
                let pin = match arrival {
                    None => 0.0,
                    Some(a) => *a.instances.get(instance).ok_or_else(|| {
                        PlanError::new(format!(
                            "no clock arrival for instance {} clock {} mode {}",
                            instance, clock.name, mode.name
                        ))
                    })?,
                };
                let insertion = if arrival.is_some() {
                    *partition.clock_insertion_ps.get(corner)
                } else {
                    0.0
                };
                Ok((pin + insertion, pin))
            };
            if let DriverModel::Partition { .. } = first.driver.model {
                let (register, pin) = partition_arrival(&first.driver.instance)?;
                context.driver_register[c] = register;
                context.driver_pin[c] = pin;
            }
            if let ReceiverModel::Partition { .. } = first.receiver.model {
                let (register, pin) = partition_arrival(&first.receiver.instance)?;
                context.receiver_register[c] = register;
                context.receiver_pin[c] = pin;
            }
        }

        // chip port delays, worst over the bits
        let port_delay = |port: &str, direction: PortDirection| -> Result<&IoDelay, PlanError> {
            mode.io_delays
                .iter()
                .find(|d| d.port == port && d.direction == direction)
                .ok_or_else(|| {
                    PlanError::new(format!(
                        "bus {}: port {} has no {:?} delay in mode {}",
                        bus.name, port, direction, mode.name
                    ))
                })
        };
        let mut input: Option<(f64, f64)> = None;
        let mut output: Option<(f64, f64)> = None;
        let mut drive: Option<[(f64, f64); 2]> = None;
        for bit in &bus.bits {
            if let DriverModel::PortBuffer { port, .. } = &bit.driver.model {
                let delay = port_delay(port, PortDirection::Input)?;
                input = Some(match input {
                    None => (delay.max_ps, delay.min_ps),
                    Some((late, early)) => (late.max(delay.max_ps), early.min(delay.min_ps)),
                });
                let own = [
                    (delay.drive_ps.slow[0], delay.drive_ps.slow[1]),
                    (delay.drive_ps.fast[0], delay.drive_ps.fast[1]),
                ];
                drive = Some(match drive {
                    None => own,
                    Some(worst) => {
                        [0, 1].map(|c| (worst[c].0.max(own[c].0), worst[c].1.min(own[c].1)))
                    }
                });
            }
            if let ReceiverModel::PortBuffer { port, .. } = &bit.receiver.model {
                let delay = port_delay(port, PortDirection::Output)?;
                output = Some(match output {
                    None => (delay.max_ps, delay.min_ps),
                    Some((late, early)) => (late.max(delay.max_ps), early.min(delay.min_ps)),
                });
                context.output_load = context.output_load.max(delay.load_ff);
            }
        }
        context.input_delay = input.unwrap_or((0.0, 0.0));
        context.input_drive = drive.unwrap_or([(0.0, 0.0); 2]);
        context.output_delay = output.unwrap_or((0.0, 0.0));
        contexts.push(context);
    }
    Ok(contexts)
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::interconnect::RcChain;

    fn context() -> ModeContext {
        ModeContext {
            mode: "func".into(),
            period: 400.0,
            uncertainty_setup: 25.0,
            uncertainty_hold: 10.0,
            late: 1.05,
            early: 0.95,
            channel: [200.0, 150.0],
            driver_register: [285.0, 210.0],
            driver_pin: [250.0, 190.0],
            receiver_register: [285.0, 210.0],
            receiver_pin: [250.0, 190.0],
            input_delay: (100.0, 20.0),
            input_drive: [(0.0, 0.0); 2],
            output_delay: (120.0, 10.0),
            output_load: 4.0,
        }
    }

    #[test]
    fn channel_to_channel_has_no_clock_derate() {
        let base = context().base(ClockPoint::Channel, ClockPoint::Channel, 0, 20.0);
        assert!((base.setup_base - (400.0 - 25.0 - 20.0)).abs() < 1e-9);
        assert!((base.hold_base - (-10.0 - 20.0)).abs() < 1e-9);
    }

    #[test]
    fn late_partition_launch_is_derated_past_the_channel() {
        let base = context().base(ClockPoint::Partition, ClockPoint::Channel, 0, 0.0);
        // launch late = 250 + 0.05 * 85, capture = 200
        assert!((base.setup_base - (200.0 + 400.0 - 25.0 - 254.25)).abs() < 1e-9);
        // launch early = 250 - 0.05 * 85
        assert!((base.hold_base - (245.75 - 200.0 - 10.0)).abs() < 1e-9);
    }

    #[test]
    fn port_segments_count_from_the_channel() {
        let context = context();
        let input = context.base(ClockPoint::Port, ClockPoint::Channel, 0, 0.0);
        // launch and capture both at the channel (200), input delay 100
        assert!((input.setup_base - (200.0 + 400.0 - 25.0 - 200.0 - 100.0)).abs() < 1e-9);
        assert!((input.hold_base - (200.0 + 20.0 - 200.0 - 10.0)).abs() < 1e-9);

        let output = context.base(ClockPoint::Channel, ClockPoint::Port, 0, 0.0);
        // required = channel + 400 - 120
        assert!((output.setup_base - (200.0 + 400.0 - 25.0 - 120.0 - 200.0)).abs() < 1e-9);
        assert!((output.hold_base - (200.0 - 200.0 - 10.0 + 10.0)).abs() < 1e-9);

        // a partition clocked 50 ps before the channel gains that much less
        // the late derate on its own branch
        let early = context.base(ClockPoint::Partition, ClockPoint::Port, 0, 0.0);
        let launch_late = 250.0 + 0.05 * 85.0;
        assert!((early.setup_base - (200.0 + 400.0 - 25.0 - 120.0 - launch_late)).abs() < 1e-9);
    }

    #[test]
    fn resistance_driver_into_lumped_load() {
        let drive = Drive::Resistance {
            intrinsic: 10.0,
            intrinsic_transition: 5.0,
            resistance: 2.0,
        };
        let mut chain = RcChain::new();
        chain.add_cap(4.0);
        let stage = drive_stage(&drive, false, &Edges::launch(20.0), &chain.response());
        assert!((stage.far.rise.arrival - 18.0).abs() < 1e-9);
        assert!((stage.far.fall.transition - (5.0 + LN_9 * 8.0)).abs() < 1e-9);
    }

    #[test]
    fn inverting_stage_swaps_the_edges() {
        let drive = Drive::Resistance {
            intrinsic: 10.0,
            intrinsic_transition: 5.0,
            resistance: 2.0,
        };
        let input = Edges {
            rise: Signal {
                arrival: 100.0,
                transition: 20.0,
            },
            fall: Signal {
                arrival: 50.0,
                transition: 20.0,
            },
        };
        let mut chain = RcChain::new();
        chain.add_cap(4.0);
        let stage = drive_stage(&drive, true, &input, &chain.response());
        assert!((stage.far.fall.arrival - 118.0).abs() < 1e-9);
        assert!((stage.far.rise.arrival - 68.0).abs() < 1e-9);
    }

    #[test]
    fn long_wire_shields_the_driver() {
        let drive = Drive::Resistance {
            intrinsic: 10.0,
            intrinsic_transition: 5.0,
            resistance: 0.5,
        };
        let mut chain = RcChain::new();
        chain.push_wire(300.0, 0.02, 0.19, 5.0);
        chain.add_cap(1.0);
        let wire = chain.response();
        let stage = drive_stage(&drive, false, &Edges::launch(20.0), &wire);
        assert!(stage.effective_load < wire.total_cap);
        assert!(stage.far.rise.transition > stage.driver_transition);
    }
}
