// ==========================================================================
// grid.rs
// Routing tiles with site and track capacity
// ==========================================================================

use crate::problem::*;
use crate::sites::{SiteMap, SiteRow};
use crate::PlanError;

#[derive(Clone, Debug)]
pub struct GridLayer {
    pub name: String,
    pub direction: Direction,
    pub pitch: i64,
    pub r_per_um: f64,
    pub c_per_um: f64,
    pub channel: bool,
    pub over_block: bool,
}

/// Tiles are indexed by column and row from the lower-left corner of the
/// die. Track capacity counts only tracks in each layer's own direction,
/// because a layer running across a channel carries none of its bits.
#[derive(Clone, Debug)]
pub struct Grid {
    pub origin: Point,
    pub tile: i64,
    pub dbu_per_um: f64,
    pub columns: u32,
    pub rows: u32,
    pub layers: Vec<GridLayer>,
    die: Rect,
    partition: Vec<Option<u32>>,
    free_sites: Vec<u32>,
    capacity: Vec<f32>,
}

impl Grid {
    pub fn build(problem: &Problem, sites: &SiteMap) -> Result<Grid, PlanError> {
        let settings = &problem.settings;
        if problem.dbu_per_um <= 0 {
            return Err(PlanError::new("database units per micron must be positive"));
        }
        let dbu_per_um = problem.dbu_per_um as f64;
        let tile = (settings.tile_um * dbu_per_um).round() as i64;
        if tile <= 0 {
            return Err(PlanError::new(format!(
                "grid tile {} um is not positive",
                settings.tile_um
            )));
        }
        let die = problem.die;
        if die.xh <= die.xl || die.yh <= die.yl {
            return Err(PlanError::new("die area is empty"));
        }
        let columns = ((die.xh - die.xl + tile - 1) / tile) as u32;
        let rows = ((die.yh - die.yl + tile - 1) / tile) as u32;

        // layers
        for name in settings
            .channel_layers
            .iter()
            .chain(&settings.over_block_layers)
        {
            if !problem.layers.iter().any(|layer| &layer.name == name) {
                return Err(PlanError::new(format!(
                    "routing layer {name} in the settings is not in the LEF"
                )));
            }
        }
        let layers: Vec<GridLayer> = problem
            .layers
            .iter()
            .map(|layer| GridLayer {
                name: layer.name.clone(),
                direction: layer.direction,
                pitch: layer.pitch,
                r_per_um: layer.resistance_kohm_per_um,
                c_per_um: layer.capacitance_ff_per_um,
                channel: settings.channel_layers.contains(&layer.name),
                over_block: settings.over_block_layers.contains(&layer.name),
            })
            .collect();

        let mut grid = Grid {
            origin: Point {
                x: die.xl,
                y: die.yl,
            },
            tile,
            dbu_per_um,
            columns,
            rows,
            layers,
            die,
            partition: vec![None; (columns * rows) as usize],
            free_sites: vec![0; (columns * rows) as usize],
            capacity: vec![0.0; (columns * rows) as usize * problem.layers.len()],
        };

        // partitions by tile centre
        for row in 0..rows {
            for column in 0..columns {
                let centre = grid.center(column, row);
                let inside = problem.partitions.iter().position(|partition| {
                    let outline = partition.outline;
                    centre.x >= outline.xl
                        && centre.x <= outline.xh
                        && centre.y >= outline.yl
                        && centre.y <= outline.yh
                });
                let index = grid.index(column, row);
                grid.partition[index] = inside.map(|i| i as u32);
            }
        }

        // blocked area per tile and layer, and over a partition the span of
        // the over-block layers' tracks that a blockage cuts
        let layer_count = grid.layers.len();
        let mut blocked = vec![0.0f64; grid.capacity.len()];
        let mut cut: Vec<Vec<(i64, i64)>> = vec![Vec::new(); grid.capacity.len()];
        for blockage in &problem.blockages {
            let Some(layer) = grid.layers.iter().position(|l| l.name == blockage.layer) else {
                continue;
            };
            let rect = blockage.rect;
            let (c0, r0) = grid.tile_of(Point {
                x: rect.xl,
                y: rect.yl,
            });
            let (c1, r1) = grid.tile_of(Point {
                x: rect.xh - 1,
                y: rect.yh - 1,
            });
            for row in r0..=r1 {
                for column in c0..=c1 {
                    let tile_rect = grid.tile_rect(column, row);
                    let w = (rect.xh.min(tile_rect.xh) - rect.xl.max(tile_rect.xl)).max(0) as f64;
                    let h = (rect.yh.min(tile_rect.yh) - rect.yl.max(tile_rect.yl)).max(0) as f64;
                    let index = grid.index(column, row);
                    blocked[index * layer_count + layer] += w * h;
                    if w > 0.0
                        && h > 0.0
                        && grid.partition[index].is_some()
                        && grid.layers[layer].over_block
                    {
                        let span = match grid.layers[layer].direction {
                            Direction::Horizontal => {
                                (rect.yl.max(tile_rect.yl), rect.yh.min(tile_rect.yh))
                            }
                            Direction::Vertical => {
                                (rect.xl.max(tile_rect.xl), rect.xh.min(tile_rect.xh))
                            }
                        };
                        cut[index * layer_count + layer].push(span);
                    }
                }
            }
        }

        // track capacity
        for row in 0..rows {
            for column in 0..columns {
                let index = grid.index(column, row);
                let rect = grid.tile_rect(column, row);
                let area = ((rect.xh - rect.xl) * (rect.yh - rect.yl)) as f64;
                let over_partition = grid.partition[index].is_some();
                for (l, layer) in grid.layers.iter().enumerate() {
                    let allowed = if over_partition {
                        layer.over_block
                    } else {
                        layer.channel
                    };
                    if !allowed || layer.pitch <= 0 {
                        continue;
                    }
                    let across = match layer.direction {
                        Direction::Horizontal => rect.yh - rect.yl,
                        Direction::Vertical => rect.xh - rect.xl,
                    } as f64;
                    // A track over a partition carries a bit across the whole
                    // tile, so a blockage on any part of it takes the track.
                    let open = if over_partition {
                        1.0 - merged_length(&mut cut[index * layer_count + l]) as f64 / across
                    } else {
                        1.0 - blocked[index * layer_count + l] / area
                    }
                    .clamp(0.0, 1.0);
                    grid.capacity[index * layer_count + l] =
                        (across / layer.pitch as f64 * open * settings.track_share) as f32;
                }
            }
        }

        // free sites
        for row in &sites.rows {
            grid.add_row_sites(row);
        }
        Ok(grid)
    }

    fn add_row_sites(&mut self, row: &SiteRow) {
        let y = row.y() + row.segment.site_height / 2;
        let (first, tile_row) = self.tile_of(Point {
            x: row.segment.origin.x,
            y,
        });
        let (last, _) = self.tile_of(Point {
            x: row.x_end() - 1,
            y,
        });
        for column in first..=last {
            let (start, end) = self.row_sites_in_tile(row, column);
            let free = (end - start) - row.used.used_in(start, end);
            let index = self.index(column, tile_row);
            self.free_sites[index] += free;
        }
    }

    /// Sites of a row whose origin lies in a tile column.
    fn row_sites_in_tile(&self, row: &SiteRow, column: u32) -> (u32, u32) {
        let rect = self.tile_rect(column, 0);
        let width = row.segment.site_width.max(1);
        let origin = row.segment.origin.x;
        let count = row.segment.count as i64;
        let start = ((rect.xl - origin + width - 1).div_euclid(width)).clamp(0, count);
        let end = ((rect.xh - origin + width - 1).div_euclid(width)).clamp(0, count);
        (start as u32, end as u32)
    }

    /// Takes the sites of a newly placed cell out of the tile counts.
    pub fn take_sites(&mut self, row: &SiteRow, start: u32, width: u32) {
        let y = row.y() + row.segment.site_height / 2;
        for site in start..start + width {
            let (column, tile_row) = self.tile_of(Point {
                x: row.x_of(site),
                y,
            });
            let index = self.index(column, tile_row);
            self.free_sites[index] = self.free_sites[index].saturating_sub(1);
        }
    }

    /// Gives back the sites of a cell that was taken off again.
    pub fn return_sites(&mut self, row: &SiteRow, start: u32, width: u32) {
        let y = row.y() + row.segment.site_height / 2;
        for site in start..start + width {
            let (column, tile_row) = self.tile_of(Point {
                x: row.x_of(site),
                y,
            });
            let index = self.index(column, tile_row);
            self.free_sites[index] += 1;
        }
    }

    pub fn index(&self, column: u32, row: u32) -> usize {
        (row * self.columns + column) as usize
    }

    pub fn coordinates(&self, index: usize) -> (u32, u32) {
        (index as u32 % self.columns, index as u32 / self.columns)
    }

    pub fn tile_count(&self) -> usize {
        (self.columns * self.rows) as usize
    }

    pub fn tile_of(&self, point: Point) -> (u32, u32) {
        let column =
            ((point.x - self.origin.x).div_euclid(self.tile)).clamp(0, self.columns as i64 - 1);
        let row = ((point.y - self.origin.y).div_euclid(self.tile)).clamp(0, self.rows as i64 - 1);
        (column as u32, row as u32)
    }

    /// Tile rectangle clipped to the die.
    pub fn tile_rect(&self, column: u32, row: u32) -> Rect {
        let xl = self.origin.x + column as i64 * self.tile;
        let yl = self.origin.y + row as i64 * self.tile;
        Rect {
            xl,
            yl,
            xh: (xl + self.tile).min(self.die.xh),
            yh: (yl + self.tile).min(self.die.yh),
        }
    }

    pub fn center(&self, column: u32, row: u32) -> Point {
        let rect = self.tile_rect(column, row);
        Point {
            x: (rect.xl + rect.xh) / 2,
            y: (rect.yl + rect.yh) / 2,
        }
    }

    pub fn partition(&self, index: usize) -> Option<u32> {
        self.partition[index]
    }

    pub fn free_sites(&self, index: usize) -> u32 {
        self.free_sites[index]
    }

    /// Free sites in the 3 x 3 tiles around a tile, where a block centred
    /// on it is placed.
    pub fn window_sites(&self, index: usize) -> u32 {
        let (column, row) = self.coordinates(index);
        let mut total = 0;
        for r in row.saturating_sub(1)..=(row + 1).min(self.rows - 1) {
            for c in column.saturating_sub(1)..=(column + 1).min(self.columns - 1) {
                total += self.free_sites[self.index(c, r)];
            }
        }
        total
    }

    pub fn capacity(&self, index: usize, layer: usize) -> f32 {
        self.capacity[index * self.layers.len() + layer]
    }

    pub fn to_um(&self, dbu: i64) -> f64 {
        dbu as f64 / self.dbu_per_um
    }

    pub fn tile_um(&self) -> f64 {
        self.tile as f64 / self.dbu_per_um
    }
}

/// Length covered by a set of intervals.
fn merged_length(spans: &mut [(i64, i64)]) -> i64 {
    spans.sort_unstable();
    let mut total = 0;
    let mut reach = i64::MIN;
    for &(low, high) in spans.iter() {
        let low = low.max(reach);
        if high > low {
            total += high - low;
        }
        reach = reach.max(high);
    }
    total
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::common::*;

    fn grid_of(problem: &Problem) -> Grid {
        let sites = SiteMap::new(&problem.rows, &problem.occupied);
        Grid::build(problem, &sites).expect("grid")
    }

    fn layer(grid: &Grid, name: &str) -> usize {
        grid.layers
            .iter()
            .position(|l| l.name == name)
            .expect("layer")
    }

    #[test]
    fn channel_tile_counts_only_tracks_along_each_layer() {
        let problem = two_partitions();
        let grid = grid_of(&problem);
        let tile = grid.index(20, 10);
        assert!(grid.partition(tile).is_none());

        // 10 um across on a 48 nm pitch at a 0.6 share
        let expected = 10_000.0 / 48.0 * 0.6;
        for name in ["M4", "M5"] {
            assert!((grid.capacity(tile, layer(&grid, name)) as f64 - expected).abs() < 1e-3);
        }
        let expected = 10_000.0 / 64.0 * 0.6;
        for name in ["M6", "M7"] {
            assert!((grid.capacity(tile, layer(&grid, name)) as f64 - expected).abs() < 1e-3);
        }
        for name in ["M1", "M2", "M3"] {
            assert_eq!(grid.capacity(tile, layer(&grid, name)), 0.0);
        }
    }

    #[test]
    fn tile_over_a_partition_keeps_only_the_over_block_layers() {
        let problem = two_partitions();
        let grid = grid_of(&problem);
        let tile = grid.index(8, 10);
        assert_eq!(grid.partition(tile), Some(0));
        assert_eq!(grid.capacity(tile, layer(&grid, "M4")), 0.0);
        assert_eq!(grid.capacity(tile, layer(&grid, "M5")), 0.0);
        assert!(grid.capacity(tile, layer(&grid, "M6")) > 90.0);
        assert_eq!(grid.free_sites(tile), 0);
    }

    #[test]
    fn blockage_takes_its_share_of_tracks() {
        let mut problem = two_partitions();
        // half of tile (20, 10) on M6
        problem.blockages.push(Blockage {
            layer: "M6".into(),
            rect: rect(200.0, 100.0, 205.0, 110.0),
        });
        let grid = grid_of(&problem);
        let tile = grid.index(20, 10);
        let expected = 10_000.0 / 64.0 * 0.6 * 0.5;
        assert!((grid.capacity(tile, layer(&grid, "M6")) as f64 - expected).abs() < 1e-3);
    }

    #[test]
    fn blockage_over_a_partition_takes_every_track_it_cuts() {
        let mut problem = two_partitions();
        let tile = (8, 10);
        let outline = {
            let grid = grid_of(&problem);
            grid.tile_rect(tile.0, tile.1)
        };
        let um = |dbu: i64| dbu as f64 / 1000.0;
        // left quarter of the tile on M6 (horizontal) over the upper half, and
        // two overlapping strips on M7 (vertical) over 3 um of its width
        problem.blockages.push(Blockage {
            layer: "M6".into(),
            rect: rect(
                um(outline.xl),
                um(outline.yl) + 5.0,
                um(outline.xl) + 2.5,
                um(outline.yh),
            ),
        });
        for (from, to) in [(1.0, 3.0), (2.0, 4.0)] {
            problem.blockages.push(Blockage {
                layer: "M7".into(),
                rect: rect(
                    um(outline.xl) + from,
                    um(outline.yl),
                    um(outline.xl) + to,
                    um(outline.yh),
                ),
            });
        }
        let grid = grid_of(&problem);
        let index = grid.index(tile.0, tile.1);
        assert_eq!(grid.partition(index), Some(0));
        let full = 10_000.0 / 64.0 * 0.6;
        assert!((grid.capacity(index, layer(&grid, "M6")) as f64 - full * 0.5).abs() < 1e-3);
        assert!((grid.capacity(index, layer(&grid, "M7")) as f64 - full * 0.7).abs() < 1e-3);
    }

    #[test]
    fn free_sites_less_existing_cells() {
        let mut problem = two_partitions();
        let grid = grid_of(&problem);
        let tile = grid.index(20, 10);

        // a row counts in the tile of its centre, a site in the tile of its origin
        let rows = (0..1000)
            .filter(|k| (100_000..110_000).contains(&(k * ROW_HEIGHT + ROW_HEIGHT / 2)))
            .count() as u32;
        let first = (170_000 + SITE_WIDTH - 1) / SITE_WIDTH * SITE_WIDTH;
        let per_row = (0..2000)
            .filter(|j| (200_000..210_000).contains(&(first + j * SITE_WIDTH)))
            .count() as u32;
        assert_eq!(grid.free_sites(tile), rows * per_row);

        problem.occupied.push(rect(200.0, 100.0, 210.0, 110.0));
        assert_eq!(grid_of(&problem).free_sites(tile), 0);
    }
}
