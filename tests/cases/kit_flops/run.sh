#!/usr/bin/env bash
# ==========================================================================
# run.sh
# KLayout DRC of isolated kit cells
# ==========================================================================
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: run.sh OUT [TABLE]" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=$(realpath -m "$1")
table=$(realpath -m "${2:-$here/markers.tsv}")
rm -rf "$out"
mkdir -p "$out"

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

klayout -b -rd kit="$FLOW_HOME/platforms/asap7/gds" -rd table="$table" -rd instances=3 \
  -rd out_dir="$out" -r "$here/layout.py" > "$out/layout.log" 2>&1 || {
    tail -5 "$out/layout.log"
    echo "run.sh: layout not written, see $out/layout.log" >&2
    exit 1
  }

# --------------------------------------------------------------------------
# DRC
# --------------------------------------------------------------------------

# The flows' 20 um windows cut the layout (16 columns of 4 um by 9 um) into
# four main windows and one latch-up window. Sample and cache are cleared,
# because a caller's settings would otherwise skip or reuse windows.
DRC_TILE_UM=20 DRC_MARGIN_UM=1 DRC_JOBS=2 DRC_SAMPLE=0 DRC_CACHE= \
  "$repo/flow/top/drc.sh" --gds "$out/kit_flops.gds" "$out/drc" > "$out/drc.txt" 2> "$out/drc.err"
rc=$?
if [ $rc -ne 0 ]; then
  cat "$out/drc.err"
  echo "run.sh: drc.sh exited $rc" >&2
  exit 1
fi

# --------------------------------------------------------------------------
# Counts
# --------------------------------------------------------------------------

python3 "$here/check.py" --table "$table" --instances "$out/instances.tsv" \
  --markers "$out/drc/markers.tsv" --counts "$out/drc/drc.txt" || exit 1
