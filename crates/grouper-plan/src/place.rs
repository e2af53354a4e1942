// ==========================================================================
// place.rs
// Legal placement of flop and repeater blocks
// ==========================================================================

use std::cmp::Reverse;
use std::collections::BinaryHeap;

use crate::grid::Grid;
use crate::problem::{Direction, Orient, Point, Rect};
use crate::route::Heading;
use crate::sites::{Ranges, SiteMap};

#[derive(Clone, Debug)]
pub struct BlockRequest {
    /// Trunk point the block is centred on.
    pub center: Point,
    /// Trunk heading at the slot.
    pub heading: Heading,
    /// Cell footprint width, dbu, a whole number of sites.
    pub width: i64,
    pub count: u32,
    /// Area the block may use.
    pub window: Rect,
    /// Tap areas that every cell must lie in, one per clock, none for a
    /// repeater block.
    pub areas: Vec<TapArea>,
}

/// The area of one tap among its neighbours: the points whose nearest tap
/// (least Manhattan distance, the first on a tie) is `keep`. The taps are
/// those that can be nearest anywhere in a block window, in the order of
/// the arrival file, so that ties fall as they do over the whole list.
#[derive(Clone, Debug, PartialEq)]
pub struct TapArea {
    pub taps: Vec<Point>,
    pub keep: usize,
}

impl TapArea {
    /// Tap area of the tap nearest `center` among `taps`, cut to the taps
    /// that can be nearest within `reach_um` dbu of it. None without taps.
    pub fn around(taps: &[Point], center: Point, reach: i64) -> Option<TapArea> {
        let distance = |a: Point, b: Point| (a.x - b.x).abs() + (a.y - b.y).abs();
        let nearest = taps.iter().map(|&t| distance(t, center)).min()?;
        // a point within `reach` of the centre has its nearest tap within
        // nearest + reach of itself, so within nearest + 2 reach of the centre
        let bound = nearest + 2 * reach;
        let near: Vec<Point> = taps
            .iter()
            .copied()
            .filter(|&t| distance(t, center) <= bound)
            .collect();
        let keep = near.iter().position(|&t| distance(t, center) == nearest)?;
        Some(TapArea { taps: near, keep })
    }

    pub fn contains(&self, at: Point) -> bool {
        let distance = |t: &Point| (t.x - at.x).abs() + (t.y - at.y).abs();
        let mut best: Option<(i64, usize)> = None;
        for (index, tap) in self.taps.iter().enumerate() {
            let d = distance(tap);
            if best.is_none_or(|(b, _)| d < b) {
                best = Some((d, index));
            }
        }
        best.map(|(_, index)| index) == Some(self.keep)
    }
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub struct PlacedSite {
    pub location: Point,
    pub orient: Orient,
    pub row: usize,
}

/// Left-hand normal of a heading. The order of bits across a trunk, taken
/// along it, stays the same through every bend of a bundle that does not
/// cross itself.
pub fn left_normal(heading: Heading) -> (i64, i64) {
    match heading {
        Heading::East => (0, 1),
        Heading::West => (0, -1),
        Heading::North => (-1, 0),
        Heading::South => (1, 0),
    }
}

fn along(heading: Heading) -> (i64, i64) {
    match heading {
        Heading::East => (1, 0),
        Heading::West => (-1, 0),
        Heading::North => (0, 1),
        Heading::South => (0, -1),
    }
}

/// Cost of a step along the trunk against one across it. A block is a
/// line across the trunk, one cell a bit, and only spills to the next line
/// along the trunk when the window has no room.
const ALONG_WEIGHT: i64 = 64;

#[derive(Clone, Copy, PartialEq, Eq, PartialOrd, Ord)]
enum Side {
    Right,
    Left,
}

/// Places `count` cells on free sites nearest the centre, inside the
/// window, in a line across the trunk, and returns them ordered from the
/// right of the trunk to its left. Nothing is taken when the block does not
/// fit.
pub fn place_block(
    sites: &mut SiteMap,
    grid: &mut Grid,
    request: &BlockRequest,
) -> Option<Vec<PlacedSite>> {
    let window = request.window;
    let center = request.center;
    let rows: Vec<usize> = sites
        .rows_between(window.yl, window.yh)
        .filter(|&r| {
            let row = &sites.rows[r];
            let fits_height =
                row.y() >= window.yl && row.y() + row.segment.site_height <= window.yh;
            fits_height && row.segment.origin.x < window.xh && row.x_end() > window.xl
        })
        .collect();
    let saved: Vec<(usize, Ranges)> = rows
        .iter()
        .map(|&r| (r, sites.rows[r].used.clone()))
        .collect();

    // candidate generators, two per row
    let mut heap = BinaryHeap::new();
    let mut cursors: Vec<(i64, i64)> = Vec::with_capacity(rows.len());
    for (slot, &r) in rows.iter().enumerate() {
        let row = &sites.rows[r];
        let site_width = row.segment.site_width.max(1);
        let middle = ((center.x - request.width / 2 - row.segment.origin.x) / site_width)
            .clamp(0, row.segment.count as i64);
        let cells = (request.width + site_width - 1) / site_width;
        cursors.push((middle, middle - cells));
        for side in [Side::Right, Side::Left] {
            if let Some(entry) = candidate(sites, &rows, &cursors, slot, side, request) {
                heap.push(Reverse(entry));
            }
        }
    }

    let mut picked: Vec<PlacedSite> = Vec::new();
    while (picked.len() as u32) < request.count {
        let Some(Reverse((_, slot, side, start))) = heap.pop() else {
            break;
        };
        let r = rows[slot];
        let row = &sites.rows[r];
        let cells =
            ((request.width + row.segment.site_width - 1) / row.segment.site_width.max(1)) as u32;
        if row.used.is_free(start, start + cells) {
            let location = Point {
                x: row.x_of(start),
                y: row.y(),
            };
            let orient = row.orient();
            sites.rows[r].used.insert(start, start + cells);
            picked.push(PlacedSite {
                location,
                orient,
                row: r,
            });
            match side {
                Side::Right => cursors[slot].0 = start as i64 + cells as i64,
                Side::Left => cursors[slot].1 = start as i64 - cells as i64,
            }
        }
        if let Some(entry) = candidate(sites, &rows, &cursors, slot, side, request) {
            heap.push(Reverse(entry));
        }
    }

    if (picked.len() as u32) < request.count {
        for (r, used) in saved {
            sites.rows[r].used = used;
        }
        return None;
    }

    // sites to the grid
    for site in &picked {
        let row = &sites.rows[site.row];
        let width = row.segment.site_width.max(1);
        let start = ((site.location.x - row.segment.origin.x) / width) as u32;
        let cells = ((request.width + width - 1) / width) as u32;
        grid.take_sites(row, start, cells);
    }

    // order across the trunk
    let normal = left_normal(request.heading);
    let forward = along(request.heading);
    let half = request.width / 2;
    picked.sort_by_key(|site| {
        let x = site.location.x + half;
        let y = site.location.y;
        (x * normal.0 + y * normal.1, x * forward.0 + y * forward.1)
    });
    Some(picked)
}

type Candidate = (i64, usize, Side, u32);

/// Next free start on one side of a row's cursor, with its distance from
/// the centre.
fn candidate(
    sites: &SiteMap,
    rows: &[usize],
    cursors: &[(i64, i64)],
    slot: usize,
    side: Side,
    request: &BlockRequest,
) -> Option<Candidate> {
    let row = &sites.rows[rows[slot]];
    let site_width = row.segment.site_width.max(1);
    let cells = ((request.width + site_width - 1) / site_width) as u32;
    let window = request.window;
    let first_site =
        ((window.xl - row.segment.origin.x + site_width - 1) / site_width).max(0) as u32;
    let last_site =
        ((window.xh - row.segment.origin.x) / site_width).clamp(0, row.segment.count as i64) as u32;
    // the next free start on this side whose cell lies in every tap area
    let mut from = match side {
        Side::Right => cursors[slot].0.max(first_site as i64),
        Side::Left => cursors[slot].1,
    };
    let start = loop {
        let start = match side {
            Side::Right => row.used.free_at_or_after(from as u32, cells, last_site)?,
            Side::Left => {
                if from < first_site as i64 {
                    return None;
                }
                let start = row.used.free_at_or_before(from as u32, cells)?;
                if start < first_site {
                    return None;
                }
                start
            }
        };
        let at = Point {
            x: row.x_of(start),
            y: row.y(),
        };
        if request.areas.iter().all(|area| area.contains(at)) {
            break start;
        }
        from = match side {
            Side::Right => start as i64 + 1,
            Side::Left => start as i64 - 1,
        };
    };
    let x = row.x_of(start) + request.width / 2;
    let y = row.y() + row.segment.site_height / 2;
    let (dx, dy) = ((x - request.center.x).abs(), (y - request.center.y).abs());
    let distance = match request.heading.direction() {
        Direction::Vertical => dx + ALONG_WEIGHT * dy,
        Direction::Horizontal => ALONG_WEIGHT * dx + dy,
    };
    Some((distance, slot, side, start))
}
