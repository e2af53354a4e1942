#!/usr/bin/env bash
# ==========================================================================
# drc.sh
# Whole-die KLayout DRC of a routed top
# ==========================================================================
set -euo pipefail

usage() {
  cat >&2 <<EOF
usage: drc.sh DEF BLOCKS OUT     stream DEF with every master's GDS, then check
       drc.sh --gds GDS OUT      check a streamed GDS
environment: DRC_JOBS (4), DRC_TILE_UM (20), DRC_MARGIN_UM (1), DRC_CACHE (none),
             DRC_WINDOW_S (3600, time allowed to one window),
             DRC_SAMPLE (0 for the whole die, else about that many main windows)
EOF
  exit 2
}

flow=$(cd "$(dirname "$0")" && pwd)
platform=$FLOW_HOME/platforms/asap7
jobs=${DRC_JOBS:-4}
tile=${DRC_TILE_UM:-20}
margin=${DRC_MARGIN_UM:-1}
masters="swc_parser swc_bank swc_sched"

if [ "${1:-}" = --gds ]; then
  [ $# -eq 3 ] || usage
  gds=$(realpath "$2")
  out=$(realpath -m "$3")
  def=
else
  [ $# -eq 3 ] || usage
  def=$(realpath "$1")
  blocks=$(realpath "$2")
  out=$(realpath -m "$3")
  gds=$out/top.gds
fi
mkdir -p "$out"
rm -rf "$out/main" "$out/latchup"
rm -f "$out"/{drc.txt,drc_time.txt,markers.tsv,queue.txt,failed.txt,*.time}
seconds() { date +%s.%N; }
measure() { /usr/bin/time -f "%e %M" -o "$1" "${@:2}"; }

# --------------------------------------------------------------------------
# Stream
# --------------------------------------------------------------------------

if [ -n "$def" ]; then
  lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
  lefs="$lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
  streams="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
  for master in $masters; do
    for file in "$blocks/$master/$master.lef" "$blocks/$master/$master.gds"; do
      if [ ! -s "$file" ]; then
        echo "drc.sh: $file missing; every master needs its routed GDS" >&2
        exit 1
      fi
    done
    lefs="$lefs $blocks/$master/$master.lef"
    streams="$streams $blocks/$master/$master.gds"
  done
  python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" --output "$out/klayout.lyt" \
    --lef-files $lefs --reference-dir "$(dirname "$def")"

  # The fakeram macros have abstracts only, so their cells stay empty
  GDS_ALLOW_EMPTY="fakeram.*" measure "$out/stream.time" \
    klayout -zz -rd design_name=swc -rd in_def="$def" \
    -rd in_files="$streams" -rd seal_file="" -rd out_file="$gds" \
    -rd tech_file="$out/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$out/stream.log" 2>&1 || {
      grep ERROR "$out/stream.log" >&2 || tail -20 "$out/stream.log" >&2
      echo "drc.sh: streaming $def failed, see $out/stream.log" >&2
      exit 1
    }
fi

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------

# Each window runs the platform's deck flat in a process of its own, so the
# deck's own mode, tiling and thread lines are taken out of the run-time
# copies. The latch-up rule sizes by 30 um, and it runs apart on the front
# end layers in windows whose margin covers that reach.
#
# Its sizing of every device by 30 um at once did not end within an hour on
# a window of the mini die. Sizing by 1 um first merges the devices of a
# row, and two square sizings of a Manhattan shape add up exactly, so the
# copy sizes by 1 um and then by 29 um (under a minute on the same window).
python3 - "$platform/drc/asap7.lydrc" "$out" <<'PYTHON'
import re, sys
from xml.etree import ElementTree
text = ElementTree.parse(sys.argv[1]).findtext("text")
text, removed = re.subn(r"^(deep|flat|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
lines = text.splitlines()
latchup = [number for number, line in enumerate(lines) if '.output("ACTIVE.LUP.1"' in line]
layers = [number for number, line in enumerate(lines) if re.match(r"^\w+ = input\(\d+, 0\)$", line)]
if (removed != 5 or len(latchup) != 2 or not layers or max(layers) > min(latchup)
        or any(lines[number].count(".sized(30.um)") != 1 for number in latchup)):
    sys.exit(f"{sys.argv[1]}: not the deck that drc.sh was written for")
finished = 'puts "DECK FINISHED"'
main = [line for number, line in enumerate(lines) if number not in latchup]
front = lines[:max(layers) + 1] + [lines[number].replace(".sized(30.um)", ".sized(1.um).sized(29.um)")
                                   for number in latchup]
open(sys.argv[2] + "/main.drc", "w").write("\n".join(main + [finished]) + "\n")
open(sys.argv[2] + "/latchup.drc", "w").write("\n".join(front + [finished]) + "\n")
PYTHON

# --------------------------------------------------------------------------
# Windows
# --------------------------------------------------------------------------

# Main rules on windows of DRC_TILE_UM, latch-up on 100 um windows of the
# well, active, gate and implant layers. DRC_JOBS processes cut each set.
cut_windows() {
  local name=$1 size=$2 reach=$3 layers=$4 sample=$5 part pids=()
  for part in $(seq 0 $((jobs - 1))); do
    measure "$out/cut_$name.$part.time" klayout -b -rd in_gds="$gds" -rd out_dir="$out/$name" \
      -rd size_um="$size" -rd margin_um="$reach" -rd layers="$layers" -rd part="$part" -rd parts="$jobs" \
      -rd sample="$sample" -r "$flow/drc_windows.py" > "$out/cut_$name.$part.log" 2>&1 &
    pids+=($!)
  done
  for part in "${!pids[@]}"; do
    if ! wait "${pids[$part]}" || [ ! -s "$out/$name/windows.$part.txt" ]; then
      tail -5 "$out/cut_$name.$part.log" >&2
      echo "drc.sh: cutting $gds failed, see $out/cut_$name.$part.log" >&2
      exit 1
    fi
  done
  { grep -h '^#' "$out/$name/windows.0.txt"; grep -hv '^#' "$out/$name"/windows.*.txt; } > "$out/$name/windows.txt"
  if [ "$(cat "$out/$name"/windows.*.txt | grep '^#' | sort -u | wc -l)" -ne "$(grep -c '^#' "$out/$name/windows.0.txt")" ]; then
    echo "drc.sh: the cutting processes disagree on the lattice" >&2
    exit 1
  fi
}
# A sample takes about DRC_SAMPLE main windows and a quarter as many of
# the latch-up set, at places that depend on the die alone
sample=${DRC_SAMPLE:-0}
cut_windows main "$tile" "$margin" "" "$sample"
cut_windows latchup 100 31 "1,7,11,12,13" "$(( sample > 0 ? (sample + 3) / 4 : 0 ))"

# Reuse
# With DRC_CACHE set, a window whose shapes, deck and KLayout are those of
# a window checked before takes that window's markers.
cache=${DRC_CACHE:-}
[ -z "$cache" ] || mkdir -p "$cache"
for name in main latchup; do
  deck=$( { cat "$out/$name.drc"; klayout -v; } | sha256sum | cut -c1-16)
  grep -v '^#' "$out/$name/windows.txt" | while read -r path column line digest; do
    base=${path%.*}
    key=$deck-$name-$digest
    if [ -n "$cache" ] && [ -s "$cache/$key.lyrdb" ]; then
      cp "$cache/$key.lyrdb" "$base.lyrdb"
      echo "DECK FINISHED in an earlier run ($key)" > "$base.log"
    else
      # xargs -L joins a line that ends in a blank to the next one
      echo "$path $out/$name.drc${cache:+ $cache/$key.lyrdb}"
    fi
  done
done > "$out/queue.txt"

# Each window goes into the cache as soon as it is checked, so that a run
# that is stopped can be taken up again.
began=$(seconds)
export DRC_WINDOW_S=${DRC_WINDOW_S:-3600}
xargs -r -P "$jobs" -L 1 sh -c '
  base=${1%.*}
  /usr/bin/time -f "%e %U %S %M" -o "$base.time" timeout -k 60 "$DRC_WINDOW_S" \
    klayout -b -rd in_gds="$1" -rd report_file="$base.lyrdb" -r "$2" > "$base.log" 2>&1
  if [ -n "$3" ] && grep -q "DECK FINISHED" "$base.log" && [ -s "$base.lyrdb" ]; then
    cp "$base.lyrdb" "$3.$$" && mv "$3.$$" "$3"
  fi
' window < "$out/queue.txt" || true
ended=$(seconds)

for name in main latchup; do
  grep -v '^#' "$out/$name/windows.txt" | while read -r path column line digest; do
    base=${path%.*}
    if ! grep -q "DECK FINISHED" "$base.log" 2> /dev/null || [ ! -s "$base.lyrdb" ]; then
      echo "drc.sh: $base.log: deck did not finish" >&2
      echo "$base"
    fi
  done
done > "$out/failed.txt"
if [ -s "$out/failed.txt" ]; then
  exit 1
fi

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

python3 "$flow/drc_count.py" "$out/main/windows.txt" "$out/latchup/windows.txt" \
  --markers "$out/markers.tsv" > "$out/drc.txt"

# Wall and processor time of each step, and the largest resident set of
# any one process
{
  [ ! -f "$out/stream.time" ] || tail -1 "$out/stream.time" | awk '
    { printf "%-28s %.0f\n%-28s %.0f\n", "klayout_drc_stream_s", $1, "klayout_drc_stream_mb", $2 / 1024 }'
  for name in main latchup; do
    tail -q -n 1 "$out"/cut_$name.*.time | awk -v name="$name" '
      $1 > wall { wall = $1 } $2 > peak { peak = $2 }
      END { printf "%-28s %.0f\n%-28s %.0f\n", "klayout_drc_cut_" name "_s", wall, "klayout_drc_cut_" name "_mb", peak / 1024 }'
  done
  find "$out/main" "$out/latchup" -name '*.time' -exec cat {} + | awk -v wall="$(awk "BEGIN { print $ended - $began }")" \
    -v jobs="$jobs" -v queued="$(wc -l < "$out/queue.txt")" '
    NF == 4 { cpu += $2 + $3; if ($4 > peak) peak = $4 }
    END {
      printf "%-28s %d\n", "klayout_drc_jobs", jobs
      printf "%-28s %d\n", "klayout_drc_windows_run", queued
      printf "%-28s %.0f\n", "klayout_drc_deck_s", wall
      printf "%-28s %.0f\n", "klayout_drc_deck_cpu_s", cpu
      printf "%-28s %.0f\n", "klayout_drc_window_mb", peak / 1024
    }'
} > "$out/drc_time.txt"
cat "$out/drc.txt" "$out/drc_time.txt"
