#!/usr/bin/env bash
# ==========================================================================
# faults.sh
# Judge on planted faults in copies of its inputs
# ==========================================================================
# usage: faults.sh ARRANGEMENT BUILD SCRATCH
set -u -o pipefail

arrangement=$1
build=$(realpath "$2")
scratch=$(realpath -m "$3")
here=$(dirname "$(realpath "$0")")
table=$(realpath "$here/../../tests/cases/$arrangement/buses.toml")

# Judge inputs
inputs=$(cd "$build" && find rerun baseline planned judge \
  \( -name figures.txt -o -name '*_figures.txt' -o -name plan_time.txt -o -name report.json \
     -o -name correlation.json -o -name replay.txt -o -name '*.tsv' -o -name check.rc \
     -o -name check.txt -o -name placement.txt -o -name owner_stages.txt \) \
  -not -path '*/drc/*' -not -path 'judge/faults/*' -not -path 'judge/scratch*')

# Lattice of a sampled DRC, for the flops on its checked windows
inputs="$inputs $(cd "$build" && find baseline planned -path '*/drc/main/windows.txt')"

copy() {
  rm -rf "$scratch/$1"
  mkdir -p "$scratch/$1"
  (cd "$build" && cp --parents $inputs "$scratch/$1/")
}

judge() {
  python3 "$here/judge.py" --arrangement "$arrangement" --bus-table "$table" \
    --build "$scratch/$1" --out "$scratch/$1/out" > "$scratch/$1.log" 2>&1
}

# A fault is caught when the judge fails the named bar of the planned chip
# with a value other than the clean copy's, or cannot judge at all.
run() {
  local name=$1 bar=$2
  judge "$name"
  local code=$?
  if [ -z "$bar" ]; then
    if [ "$code" -eq 2 ]; then
      echo "fault $name: caught, $(grep -m1 '^judge: cannot' "$scratch/$name.log")"
      return 0
    fi
    echo "fault $name: judge exited $code, expected 2"
    return 1
  fi
  if [ "$code" -ne 1 ]; then
    echo "fault $name: judge exited $code, expected 1"
    tail -3 "$scratch/$name.log"
    return 1
  fi
  python3 "$here/bar_changed.py" "$scratch/clean/out/judge.json" "$scratch/$name/out/judge.json" "$bar" "$name"
}

# Clean copy
copy clean
judge clean
clean=$?
echo "clean copy: judge exited $clean"
if [ "$clean" -gt 1 ]; then
  tail -3 "$scratch/clean.log"
  exit 1
fi

failed=0

# Added cell moved onto the scheduler
copy containment
awk -F'\t' 'BEGIN { OFS = "\t" } FNR == NR { start[$1] = 1; next }
  FNR > 1 && $1 == "u_sched" { x = ($5 + $7) / 2; y = ($6 + $8) / 2 }
  { rows[FNR] = $0; names[FNR] = $1; kinds[FNR] = $3 } END {
    for (i = 1; i <= FNR; i++) {
      if (!done && i > 1 && !(names[i] in start) && kinds[i] == "cell") {
        split(rows[i], f, "\t"); width = f[7] - f[5]; height = f[8] - f[6]
        f[5] = x; f[7] = x + width; f[6] = y; f[8] = y + height; done = 1
        rows[i] = f[1]; for (k = 2; k <= 9; k++) rows[i] = rows[i] "\t" f[k]
      }
      print rows[i]
    } }' "$build/judge/start/cells.tsv" "$build/judge/planned/cells.tsv" \
  > "$scratch/containment/judge/planned/cells.tsv"
run containment "added cells outside channels and islands" || failed=1

# Every setup endpoint of one corner late
copy setup
awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && $3 == "setup" { $6 = -12.5 } { print }' \
  "$build/judge/planned/signed_off/func_slow.tsv" > "$scratch/setup/judge/planned/signed_off/func_slow.tsv"
run setup "setup failing endpoints func" || failed=1

# One more hold miss at the fast corner, on an endpoint that passes
copy hold
awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && $3 == "hold" && $6 >= 0 && !done { $6 = -1.5; done = 1 } { print }' \
  "$build/judge/planned/signed_off/coresync_fast.tsv" > "$scratch/hold/judge/planned/signed_off/coresync_fast.tsv"
run hold "hold violations coresync" || failed=1

# A bus that grouper check refuses
copy stages
echo "rc 1" > "$scratch/stages/judge/planned/check.rc"
echo "wr0 planted: one bit with a stage too many" >> "$scratch/stages/judge/planned/check.txt"
if grep -q "^rc 1" "$build/judge/planned/check.rc"; then
  echo "fault stages: grouper check fails on the clean copy already, not shown"
  failed=1
else
  run stages "stages equal and within maximum" || failed=1
fi

# Added area over the limit
copy area
awk -F'\t' 'BEGIN { OFS = "\t" } FNR == NR { start[$1] = 1; next }
  FNR > 1 && !($1 in start) && $3 == "cell" && !done { $9 = $9 + 5000; done = 1 } { print }' \
  "$build/judge/start/cells.tsv" "$build/judge/planned/cells.tsv" > "$scratch/area/judge/planned/cells.tsv"
run area "added top-level cell area" || failed=1

# Overflow above the rerun's
copy overflow
awk '$1 == "grt_overflow_last" { $2 = $2 + 100 } { print }' "$build/planned/figures.txt" \
  > "$scratch/overflow/planned/figures.txt"
run overflow "global-route overflow" || failed=1

# A DRC marker of a rule that the rerun never shows
copy drc
awk '$1 == "klayout_drc_markers" { $2 = $2 + 1 } { print } END { print "klayout_drc PLANTED.S.1 1" }' \
  "$build/planned/figures.txt" > "$scratch/drc/planned/figures.txt"
run drc "new KLayout DRC markers" || failed=1
python3 - "$scratch/clean/out/judge.json" "$scratch/drc/out/judge.json" <<'PYTHON' || failed=1
import json, sys
before, after = (json.load(open(path))["flows"]["planned"]["klayout_new"] for path in sys.argv[1:])
if after["unexplained"] != before["unexplained"] + 1 or after["explained"] != before["explained"]:
    sys.exit(f"fault drc: unexplained markers {before['unexplained']} -> {after['unexplained']}, "
             f"explained {before['explained']} -> {after['explained']}, not one more unexplained")
print(f"fault drc: unexplained markers {before['unexplained']} -> {after['unexplained']}")
PYTHON

# Unreadable slack file
copy unreadable
echo "endpoint slack" > "$scratch/unreadable/judge/planned/signed_off/func_fast.tsv"
run unreadable "" || failed=1

exit $failed
