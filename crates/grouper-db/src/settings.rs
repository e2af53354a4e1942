// ==========================================================================
// settings.rs
// Planning run settings file
// ==========================================================================

use crate::bus_table::toml_error;
use crate::error::{line_of, read_text, Error, Result};
use serde::Deserialize;
use std::collections::BTreeMap;
use std::path::{Path, PathBuf};

#[derive(Debug, Clone, Copy, PartialEq, Eq)]
pub enum CornerRole {
    Slow,
    Fast,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Corner {
    pub name: String,
    pub role: CornerRole,
    pub liberty: Vec<PathBuf>,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Mode {
    pub name: String,
    pub sdc: PathBuf,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Inputs {
    pub tech_lef: PathBuf,
    pub lef: Vec<PathBuf>,
    pub def: PathBuf,
    pub verilog: PathBuf,
    pub top: String,
    pub layer_rc: PathBuf,
    pub bus_table: PathBuf,
    pub clock_arrivals: Option<PathBuf>,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Cells {
    pub flop: String,
    pub repeaters: Vec<String>,
    /// Delay cells for hold; without them the planner delays with the
    /// buffers among the repeaters.
    pub hold: Vec<String>,
    pub site: String,
}

#[derive(Debug, Clone, PartialEq, Deserialize)]
#[serde(deny_unknown_fields)]
pub struct Margins {
    #[serde(default = "default_setup_guard")]
    pub setup_guard_ps: f64,
    pub hold_margin_ps: f64,
    #[serde(default = "default_derate")]
    pub derate: f64,
    pub skew_ps: f64,
    /// Plan a bus whose driver or receiver segment cannot meet setup at any
    /// staging, with the rest closed, instead of refusing it.
    #[serde(default)]
    pub plan_short_ends: bool,
}

#[derive(Debug, Clone, PartialEq, Deserialize)]
#[serde(deny_unknown_fields)]
pub struct Grid {
    #[serde(default = "default_tile")]
    pub tile_um: f64,
}

#[derive(Debug, Clone, PartialEq, Deserialize)]
#[serde(deny_unknown_fields)]
pub struct Route {
    pub channel_layers: Vec<String>,
    pub over_block_layers: Vec<String>,
    #[serde(default = "default_track_share")]
    pub track_share: f64,
    pub congestion_weight: f64,
    pub iterations: u32,
}

#[derive(Debug, Clone, PartialEq)]
pub struct Settings {
    pub file: PathBuf,
    pub inputs: Inputs,
    pub corners: Vec<Corner>,
    pub modes: Vec<Mode>,
    pub cells: Cells,
    pub margins: Margins,
    pub grid: Grid,
    pub route: Route,
}

fn default_setup_guard() -> f64 {
    40.0
}

fn default_derate() -> f64 {
    0.05
}

fn default_tile() -> f64 {
    10.0
}

fn default_track_share() -> f64 {
    0.6
}

#[derive(Deserialize)]
#[serde(deny_unknown_fields)]
struct RawSettings {
    inputs: RawInputs,
    corner: BTreeMap<String, toml::Spanned<RawCorner>>,
    mode: BTreeMap<String, toml::Spanned<RawMode>>,
    cells: RawCells,
    margins: toml::Spanned<Margins>,
    #[serde(default = "default_grid")]
    grid: toml::Spanned<Grid>,
    route: toml::Spanned<Route>,
}

fn default_grid() -> toml::Spanned<Grid> {
    toml::Spanned::new(
        0..0,
        Grid {
            tile_um: default_tile(),
        },
    )
}

#[derive(Deserialize)]
#[serde(deny_unknown_fields)]
struct RawInputs {
    tech_lef: String,
    lef: Vec<String>,
    def: String,
    verilog: String,
    top: String,
    layer_rc: String,
    bus_table: String,
    clock_arrivals: Option<String>,
}

#[derive(Deserialize)]
#[serde(deny_unknown_fields)]
struct RawCorner {
    liberty: Vec<String>,
    role: String,
}

#[derive(Deserialize)]
#[serde(deny_unknown_fields)]
struct RawMode {
    sdc: String,
}

#[derive(Deserialize)]
#[serde(deny_unknown_fields)]
struct RawCells {
    flop: String,
    repeaters: Vec<String>,
    #[serde(default)]
    hold: Vec<String>,
    site: String,
}

impl Settings {
    pub fn read_file(path: &Path) -> Result<Settings> {
        let text = read_text(path)?;
        Settings::read_str(path, &text)
    }

    // Relative paths are taken from the settings file's own folder.
    pub fn read_str(path: &Path, text: &str) -> Result<Settings> {
        let file = path.display().to_string();
        let raw: RawSettings = toml::from_str(text).map_err(|e| toml_error(&file, text, &e))?;
        let folder = path.parent().map(Path::to_path_buf).unwrap_or_default();
        let resolve = |p: &str| -> PathBuf {
            let candidate = PathBuf::from(p);
            if candidate.is_absolute() {
                candidate
            } else {
                folder.join(candidate)
            }
        };

        let inputs = Inputs {
            tech_lef: resolve(&raw.inputs.tech_lef),
            lef: raw.inputs.lef.iter().map(|p| resolve(p)).collect(),
            def: resolve(&raw.inputs.def),
            verilog: resolve(&raw.inputs.verilog),
            top: raw.inputs.top,
            layer_rc: resolve(&raw.inputs.layer_rc),
            bus_table: resolve(&raw.inputs.bus_table),
            clock_arrivals: raw.inputs.clock_arrivals.as_deref().map(resolve),
        };

        let mut corners = Vec::new();
        let mut first_line = 1;
        for (name, spanned) in &raw.corner {
            let line = line_of(text, spanned.span().start);
            first_line = first_line.max(line);
            let corner = spanned.get_ref();
            let role = match corner.role.as_str() {
                "slow" => CornerRole::Slow,
                "fast" => CornerRole::Fast,
                other => {
                    return Err(Error::at(
                        &file,
                        line,
                        format!("corner {} has role '{}'; use slow or fast", name, other),
                    ))
                }
            };
            if corner.liberty.is_empty() {
                return Err(Error::at(
                    &file,
                    line,
                    format!("corner {} lists no Liberty file", name),
                ));
            }
            corners.push(Corner {
                name: name.clone(),
                role,
                liberty: corner.liberty.iter().map(|p| resolve(p)).collect(),
            });
        }
        for role in [CornerRole::Slow, CornerRole::Fast] {
            let count = corners.iter().filter(|c| c.role == role).count();
            if count != 1 {
                let word = if role == CornerRole::Slow {
                    "slow"
                } else {
                    "fast"
                };
                return Err(Error::at(
                    &file,
                    first_line,
                    format!(
                        "exactly one corner must have role = \"{}\"; found {}",
                        word, count
                    ),
                ));
            }
        }

        if raw.mode.is_empty() {
            return Err(Error::in_file(&file, "no [mode.NAME] section"));
        }
        let modes = raw
            .mode
            .iter()
            .map(|(name, m)| Mode {
                name: name.clone(),
                sdc: resolve(&m.get_ref().sdc),
            })
            .collect();

        if raw.cells.repeaters.is_empty() {
            return Err(Error::in_file(&file, "cells.repeaters is empty"));
        }
        let cells = Cells {
            flop: raw.cells.flop,
            repeaters: raw.cells.repeaters,
            hold: raw.cells.hold,
            site: raw.cells.site,
        };

        let margins_line = line_of(text, raw.margins.span().start);
        let margins = raw.margins.into_inner();
        if !(0.0..0.5).contains(&margins.derate) {
            return Err(Error::at(
                &file,
                margins_line,
                format!(
                    "margins.derate {} is not a fraction below 0.5",
                    margins.derate
                ),
            ));
        }
        let grid_line = line_of(text, raw.grid.span().start);
        let grid = raw.grid.into_inner();
        if grid.tile_um <= 0.0 {
            return Err(Error::at(&file, grid_line, "grid.tile_um must be positive"));
        }
        let route_line = line_of(text, raw.route.span().start);
        let route = raw.route.into_inner();
        if !(route.track_share > 0.0 && route.track_share <= 1.0) {
            return Err(Error::at(
                &file,
                route_line,
                "route.track_share must be in (0, 1]",
            ));
        }
        if route.channel_layers.is_empty() || route.over_block_layers.is_empty() {
            return Err(Error::at(
                &file,
                route_line,
                "route layer lists must not be empty",
            ));
        }

        Ok(Settings {
            file: path.to_path_buf(),
            inputs,
            corners,
            modes,
            cells,
            margins,
            grid,
            route,
        })
    }

    pub fn corner(&self, role: CornerRole) -> &Corner {
        self.corners
            .iter()
            .find(|c| c.role == role)
            .expect("settings hold one corner of each role")
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    const SETTINGS: &str = r#"[inputs]
tech_lef = "tech.lef"
lef = ["cells.lef", "/abs/part.lef"]
def = "start.def"
verilog = "start.v"
top = "swc"
layer_rc = "rc.tcl"
bus_table = "../buses.toml"

[corner.ss]
liberty = ["ss.lib"]
role = "slow"

[corner.ff]
liberty = ["ff.lib"]
role = "fast"

[mode.func]
sdc = "func.sdc"

[cells]
flop = "DFFHQNx1_ASAP7_75t_R"
repeaters = ["BUFx4_ASAP7_75t_R"]
site = "asap7sc7p5t"

[margins]
hold_margin_ps = 5
skew_ps = 20

[route]
channel_layers = ["M4", "M5", "M6", "M7"]
over_block_layers = ["M6", "M7"]
congestion_weight = 50
iterations = 4
"#;

    #[test]
    fn reads_paths_relative_to_the_file() {
        let settings = Settings::read_str(Path::new("/run/cfg/plan.toml"), SETTINGS).unwrap();
        assert_eq!(settings.inputs.def, PathBuf::from("/run/cfg/start.def"));
        assert_eq!(settings.inputs.lef[1], PathBuf::from("/abs/part.lef"));
        assert_eq!(
            settings.inputs.bus_table,
            PathBuf::from("/run/cfg/../buses.toml")
        );
        assert_eq!(settings.corner(CornerRole::Slow).name, "ss");
        assert_eq!(settings.margins.setup_guard_ps, 40.0);
        assert_eq!(settings.margins.derate, 0.05);
        assert_eq!(settings.grid.tile_um, 10.0);
        assert_eq!(settings.route.track_share, 0.6);
        assert_eq!(settings.modes[0].sdc, PathBuf::from("/run/cfg/func.sdc"));
        assert!(settings.cells.hold.is_empty());
        let with_hold = SETTINGS.replace("site = ", "hold = [\"BUFx2_ASAP7_75t_R\"]\nsite = ");
        let settings = Settings::read_str(Path::new("plan.toml"), &with_hold).unwrap();
        assert_eq!(settings.cells.hold, vec!["BUFx2_ASAP7_75t_R".to_string()]);
    }

    #[test]
    fn unknown_key_names_file_and_line() {
        let text = SETTINGS.replace("skew_ps = 20\n", "skew_ps = 20\nslack_ps = 3\n");
        let error = Settings::read_str(Path::new("plan.toml"), &text).unwrap_err();
        assert_eq!(error.file, "plan.toml");
        assert_eq!(error.line, Some(29), "{}", error);
    }

    fn with_short_ends(value: &str) -> String {
        SETTINGS.replace(
            "skew_ps = 20\n",
            &format!("skew_ps = 20\nplan_short_ends = {value}\n"),
        )
    }

    #[test]
    fn plan_short_ends_is_false_unless_set() {
        let settings = Settings::read_str(Path::new("plan.toml"), SETTINGS).unwrap();
        assert!(!settings.margins.plan_short_ends);
        for (value, expected) in [("true", true), ("false", false)] {
            let text = with_short_ends(value);
            let settings = Settings::read_str(Path::new("plan.toml"), &text).unwrap();
            assert_eq!(settings.margins.plan_short_ends, expected, "{value}");
        }
    }

    #[test]
    fn plan_short_ends_must_be_a_boolean() {
        for value in ["\"true\"", "1", "[true]"] {
            let text = with_short_ends(value);
            let error = Settings::read_str(Path::new("plan.toml"), &text).unwrap_err();
            assert_eq!(error.file, "plan.toml", "{error}");
            assert_eq!(error.line, Some(29), "{error}");
            assert!(error.message.contains("boolean"), "{error}");
        }
    }

    #[test]
    fn two_slow_corners_are_an_error() {
        let text = SETTINGS.replace("role = \"fast\"", "role = \"slow\"");
        let error = Settings::read_str(Path::new("plan.toml"), &text).unwrap_err();
        assert!(error.message.contains("exactly one corner"), "{}", error);
        assert!(error.line.is_some());
    }
}
