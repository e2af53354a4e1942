#!/usr/bin/env bash
# ==========================================================================
# drc_test.sh
# Tiled DRC against a flat run, and kit cell markers
# ==========================================================================
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: drc_test.sh OUT" >&2
  exit 2
fi
flow=$(cd "$(dirname "$0")" && pwd)
out=$(realpath -m "$1")
rm -rf "$out"
mkdir -p "$out"
failed=0
fail() { echo "FAIL $*"; failed=1; }

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# Markers are put on the 10 um lattice of the tiled run: vias of V4.M5.AUX.2
# centred on a window edge and on a window corner, M5 spacing pairs and an
# over-wide M5 shape across window edges, vias near the far corner, and one
# device without a well tap.
cat > "$out/layout.py" <<'PYTHON'
import pya

def layout(path, short):
    ly = pya.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("drc_test")
    m4, v4, m5 = (ly.layer(n, 0) for n in (40, 45, 50))
    well, gate, active, nimplant, pimplant = (ly.layer(n, 0) for n in (1, 7, 11, 12, 13))
    box = lambda layer, x0, y0, x1, y1: top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))

    # Frame of M5 wires that fixes the lattice origin at (0, 0)
    box(m5, 0.0, 0.0, 0.024, 30.0)
    box(m5, 29.976, 0.0, 30.0, 30.0)

    # Power straps of 120 nm with 24 nm vias
    for x in (10.0, 20.0, 29.7):
        box(m5, x - 0.06, 0.5, x + 0.06, 29.5)
        for y in (5.0, 10.0, 15.0, 29.0):
            box(m4, x - 0.3, y - 0.06, x + 0.3, y + 0.06)
            box(v4, x - 0.012, y - 0.012, x + 0.012, y + 0.012)

    # M5 pairs 10 nm apart across the line y = 10 and 16 nm apart across y = 20
    box(m5, 3.0, 9.5, 3.024, 10.7)
    box(m5, 3.034, 9.5, 3.058, 10.7)
    box(m5, 14.5, 19.984, 15.5, 20.008)
    box(m5, 14.5, 20.024, 15.5, 20.048)

    # M5 of 600 nm, above the maximum width, across two window lines
    box(m5, 24.0, 2.0, 24.6, 21.0)

    # Latch-up: an n-channel device 3 um from a substrate tap passes, and a
    # p-channel device in a well that has no tap fails
    box(active, 2.0, 2.0, 2.2, 2.1)
    box(gate, 2.09, 1.9, 2.11, 2.2)
    box(nimplant, 1.9, 1.9, 2.3, 2.3)
    box(active, 5.0, 5.0, 5.2, 5.1)
    box(pimplant, 4.9, 4.9, 5.3, 5.3)
    box(well, 20.0, 20.0, 22.0, 22.0)
    box(active, 21.0, 21.0, 21.2, 21.1)
    box(gate, 21.09, 20.9, 21.11, 21.2)
    box(pimplant, 20.9, 20.9, 21.3, 21.3)

    # One short between two M5 wires
    box(m5, 6.0, 6.0, 6.024, 7.0)
    box(m5, 6.048, 6.0, 6.072, 7.0)
    if short:
        box(m5, 6.0, 6.4, 6.072, 6.424)
    ly.write(path)

layout(out_dir + "/clean.gds", False)
layout(out_dir + "/short.gds", True)
PYTHON
klayout -b -rd out_dir="$out" -r "$out/layout.py" > "$out/layout.log" 2>&1 || {
  cat "$out/layout.log"
  echo "drc_test.sh: layout not written" >&2
  exit 1
}

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# One window of 1 mm is the flat reference. The tiled runs share a cache,
# so that the second clean run and the run with the short reuse windows.
check() {
  local name=$1 gds=$2 tile=$3 cache=$4
  DRC_TILE_UM=$tile DRC_JOBS=4 DRC_CACHE=$cache "$flow/drc.sh" --gds "$out/$gds" "$out/$name" \
    > "$out/$name.txt" 2> "$out/$name.err" || {
      cat "$out/$name.err"
      fail "drc.sh on $gds with $tile um windows"
    }
}
figure() { awk -v key="$2" '$1 == key { print $2 }' "$out/$1.txt"; }
check flat clean.gds 1000 ""
check tiled clean.gds 10 "$out/cache"
check again clean.gds 10 "$out/cache"
check short short.gds 10 "$out/cache"
DRC_SAMPLE=1 check sampled clean.gds 10 ""

windows=$(figure tiled klayout_drc_windows)
[ "$windows" = 10 ] || fail "the 30 um layout gave ${windows:-no} windows, not 9 of 10 um and one for latch-up"
aux=$(awk '$1 == "klayout_drc" && $2 == "V4.M5.AUX.2" { print $3 }' "$out/flat.txt")
[ "$aux" = 12 ] || fail "the flat run counted ${aux:-no} V4.M5.AUX.2 markers, not the 12 vias"

# Latch-up: one marker, and the deck's own 30 um sizing finds the same
lup=$(awk '$1 == "klayout_drc" && $2 == "ACTIVE.LUP.1" { print $3 }' "$out/flat.txt")
[ "$lup" = 1 ] || fail "the flat run counted ${lup:-no} ACTIVE.LUP.1 markers, not 1"
sed 's/\.sized(1\.um)\.sized(29\.um)/.sized(30.um)/' "$out/flat/latchup.drc" > "$out/latchup_30.drc"
klayout -b -rd in_gds="$out/clean.gds" -rd report_file="$out/latchup_30.lyrdb" -r "$out/latchup_30.drc" \
  > "$out/latchup_30.log" 2>&1 || fail "the deck's own latch-up rule did not run (latchup_30.log)"
grep -o "<value>[^<]*</value>" "$out/latchup_30.lyrdb" | sort > "$out/latchup_30.txt"
grep -o "<value>[^<]*</value>" "$out/flat/latchup/window_0_0.lyrdb" | sort > "$out/latchup_split.txt"
[ -s "$out/latchup_30.txt" ] && cmp -s "$out/latchup_30.txt" "$out/latchup_split.txt" \
  || fail "sizing by 1 and 29 um marks otherwise than by 30 um"

# Reuse: nothing is checked again on the same layout, and only the window
# around the short on the doctored one
[ "$(figure again klayout_drc_windows_run)" = 0 ] || fail "the second clean run checked windows again"
cmp -s "$out/tiled/drc.txt" "$out/again/drc.txt" || fail "the second clean run counted otherwise"
run=$(figure short klayout_drc_windows_run)
[ "${run:-0}" -ge 1 ] && [ "$run" -le 4 ] || fail "the run with the short checked ${run:-no} windows, not those around it"

# Tiled against flat, both ways, so that no rule gains or loses a marker
python3 "$flow/drc_compare.py" "$out/flat/drc.txt" "$out/tiled/drc.txt" > "$out/flat_tiled.txt"
[ $? -eq 0 ] || fail "tiled run has markers that the flat run lacks (flat_tiled.txt)"
python3 "$flow/drc_compare.py" "$out/tiled/drc.txt" "$out/flat/drc.txt" > "$out/tiled_flat.txt"
[ $? -eq 0 ] || fail "tiled run lost markers of the flat run (tiled_flat.txt)"

# The short must show as new markers
python3 "$flow/drc_compare.py" "$out/tiled/drc.txt" "$out/short/drc.txt" \
  --reference-markers "$out/tiled/markers.tsv" --run-markers "$out/short/markers.tsv" > "$out/short_new.txt"
rc=$?
[ $rc -eq 1 ] || fail "the compare returned $rc on the layout with a short, not 1"
grep -q "^new .* at (6\.0" "$out/short_new.txt" || fail "no new marker listed at the short (short_new.txt)"

# A sample of one main window checks the centre one of the nine, and counts
# what the tiled run gave that window, with the whole latch-up set
[ "$(figure sampled klayout_drc_windows)" = 2 ] || fail "the sample checked $(figure sampled klayout_drc_windows) windows, not 2"
expected=$(awk -F'\t' 'NR > 1 {
    column = int((($2 + $4) / 2) / 10); line = int((($3 + $5) / 2) / 10)
    column = column < 0 ? 0 : (column > 2 ? 2 : column); line = line < 0 ? 0 : (line > 2 ? 2 : line)
    if ($1 == "ACTIVE.LUP.1" || (column == 1 && line == 1)) n++ } END { print n + 0 }' "$out/tiled/markers.tsv")
[ "$(figure sampled klayout_drc_markers)" = "$expected" ] \
  || fail "the sample counted $(figure sampled klayout_drc_markers) markers, not the tiled run's $expected there"
grep -v "window_1_1" "$out/sampled/main/windows.txt" > "$out/sample_missing.txt"
python3 "$flow/drc_count.py" "$out/sample_missing.txt" > /dev/null 2>&1 \
  && fail "drc_count.py read a sample without its window"

# Unreadable counts fail the compare
sed '/^klayout_drc_markers/d' "$out/tiled/drc.txt" > "$out/broken.txt"
python3 "$flow/drc_compare.py" "$out/tiled/drc.txt" "$out/broken.txt" > /dev/null 2>&1
rc=$?
[ $rc -eq 2 ] || fail "the compare returned $rc on counts without a total, not 2"

# A master without its GDS stops the run
mkdir -p "$out/blocks/swc_parser"
echo "placeholder" > "$out/blocks/swc_parser/swc_parser.lef"
"$flow/drc.sh" "$out/clean.gds" "$out/blocks" "$out/missing" > /dev/null 2> "$out/missing.err"
rc=$?
[ $rc -eq 1 ] && grep -q "swc_parser.gds missing" "$out/missing.err" \
  || fail "drc.sh returned $rc without a master's GDS, not 1 with its name"

# --------------------------------------------------------------------------
# Kit flops
# --------------------------------------------------------------------------

# Isolated instances of kit cells must carry exactly the markers of the
# case's table, and the check must refuse a table that calls DFFHQNx1 clean
# and a run whose marker list is missing.
kit=$flow/../../tests/cases/kit_flops
"$kit/run.sh" "$out/kit_flops" > "$out/kit_flops.txt" 2>&1 \
  || fail "kit cell markers differ from their table (kit_flops.txt)"
sed 's/^\(DFFHQNx1_ASAP7_75t_R  *\).*/\1none/' "$kit/markers.tsv" > "$out/kit_clean.tsv"
kit_check() {
  python3 "$kit/check.py" --table "$1" --instances "$out/kit_flops/instances.tsv" \
    --markers "$2" --counts "$out/kit_flops/drc/drc.txt" > /dev/null 2>&1
}
kit_check "$out/kit_clean.tsv" "$out/kit_flops/drc/markers.tsv"
rc=$?
[ $rc -eq 1 ] || fail "the kit cell check returned $rc on a table that calls DFFHQNx1 clean, not 1"
kit_check "$kit/markers.tsv" "$out/kit_flops/drc/missing.tsv"
rc=$?
[ $rc -eq 2 ] || fail "the kit cell check returned $rc without a marker list, not 2"

sed "s/^/short: /" "$out/short_new.txt"
grep "^pass " "$out/kit_flops.txt" | sed "s/^pass */kit: /"
if [ $failed -eq 0 ]; then
  echo "pass tiled counts equal flat counts rule by rule, the short is caught, kit cells carry their markers"
fi
exit $failed
