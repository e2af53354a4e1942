#!/usr/bin/env bash
# ==========================================================================
# logic.sh
# Chip testbench and equivalence proof on a final netlist
# ==========================================================================

set -u -o pipefail

usage() {
  cat <<EOF
usage: logic.sh ARRANGEMENT FLOW [OUT]
  ARRANGEMENT  mini or swc
  FLOW         baseline or planned
  OUT          work folder, holds logic.txt (default build/ARRANGEMENT/judge/FLOW/logic)
Inputs may be moved with START, FINAL, BLOCKS, OWNER, CHANGES and REPORT.
JOBS sets the compile jobs (default 2).
EOF
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  usage >&2
  exit 2
fi

arrangement=$1
flow=$2
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build}
out=$(realpath -m -s "${3:-$build/$arrangement/judge/$flow/logic}")
jobs=${JOBS:-2}

case $flow in
  baseline|planned) ;;
  *) usage >&2; exit 2 ;;
esac

# ==========================================================================
# Inputs
# ==========================================================================

table=$root/tests/cases/$arrangement/buses.toml
start=${START:-$build/$arrangement/start/start.v}
final=${FINAL:-$build/$arrangement/$flow/6_final.v}
blocks=${BLOCKS:-$build/$arrangement/blocks}
owner=${OWNER:-$build/$arrangement/baseline/owner_stages.txt}
changes=${CHANGES:-$build/$arrangement/planned/plan/changes.jsonl}
report=${REPORT:-$build/$arrangement/planned/plan/report.json}
platform=${FLOW_HOME:-}/platforms/asap7
masters="swc_parser swc_bank swc_sched"

rm -rf "$out"
mkdir -p "$out" || exit 2
result=$out/logic.txt
log=$out/logic.log
: > "$log"

notes=()
note() {
  echo "logic.sh: $1: $2" | tee -a "$log" >&2
  notes+=("note $1 $2")
}

inputs=("$table" "$start" "$final")
if [ "$flow" = planned ]; then
  inputs+=("$changes" "$report")
else
  inputs+=("$owner")
fi
for master in $masters; do
  inputs+=("$blocks/$master/${master}_slow.lib")
done
missing=0
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    note inputs "$file is missing or empty"
    missing=1
  fi
done
for tool in yosys python3 verilator timeout; do
  if ! command -v $tool > /dev/null; then
    note inputs "$tool not found"
    missing=1
  fi
done
if [ ! -d "$platform/lib/NLDM" ]; then
  note inputs "FLOW_HOME does not hold platforms/asap7"
  missing=1
fi

# ==========================================================================
# Testbench on the final netlist
# ==========================================================================

tb_result=fail
tb_passed=0
tb_failed=0
if [ $missing -eq 0 ]; then
  # The owner's record counts the owner's stages alone, so each chip-pin
  # bus gets its I/O register as a fixed stage from the table
  if [ "$flow" = planned ]; then
    expected=$report
  else
    expected=$out/owner_with_io.txt
    python3 - "$owner" "$table" "$root/tests/cases/swc/tb" "$root/flow/judge" > "$expected" <<'PYTHON' || note testbench "the owner's record $owner is unreadable"
import sys
sys.path[:0] = sys.argv[3:5]
from buses import read_table
from stages import read_owner_record
table = {bus["name"]: bus for bus in read_table(sys.argv[2])}
print("bus stages fixed")
for name, row in read_owner_record(sys.argv[1]).items():
    print(name, row["stages"], int(table[name]["chip_pin"]))
PYTHON
  fi
  "$root/tests/cases/swc/tb/run.sh" --arrangement "$arrangement" --netlist "$final" \
    --stages "$expected" --netlist-only --no-icarus --build "$out/tb" --jobs "$jobs" \
    > "$out/testbench.log" 2>&1
  tb_status=$?
  # run.sh prints each passing run twice, once as it ends and once in its summary
  tb_passed=$(grep "^PASS  $arrangement/netlist " "$out/testbench.log" | awk '{print $3}' | sort -u | wc -l)
  tb_failed=$(grep "^FAIL  $arrangement/netlist" "$out/testbench.log" | awk '{print $3}' | sort -u | wc -l)
  if [ $tb_status -eq 0 ] && [ "$tb_passed" -gt 0 ] && [ "$tb_failed" -eq 0 ]; then
    tb_result=pass
  else
    note testbench "run.sh ended with $tb_status, see $out/testbench.log"
  fi
fi

# ==========================================================================
# Equivalence proof
# ==========================================================================

eq_result=fail
eq_outputs=0
eq_proven=0
clock_pins=0
flops_result=fail
flops_reference=0
flops_final=0
flops_missing=0
flops_extra=0
io_registers=0
io_bits=0

prove() {
  # Cell functions from the platform's Liberty, unpacked for Yosys
  mkdir -p "$out/lib"
  cell_libs=()
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_nldm_2*.lib.gz \
             "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_2*.lib.gz; do
    plain=$out/lib/$(basename "$lib" .gz)
    gzip -dc "$lib" > "$plain" || return 1
    cell_libs+=("$plain")
  done
  cell_libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
  partition_libs=()
  for master in $masters; do
    partition_libs+=("$blocks/$master/${master}_slow.lib")
  done

  # Start netlist as JSON with its registers, then the reference with its
  # stages. The start's registers are the I/O registers, which are fixed
  # stages and no added ones.
  yosys -q -l "$out/start.log" -p "read_liberty -lib ${cell_libs[*]} ${partition_libs[*]}; \
    read_verilog $start; hierarchy -check -top swc; \
    tee -q -o $out/start_flops.txt select -list t:*DFF* t:SDF* t:DHL* t:DLL* t:ICG*; \
    write_json $out/start.json" > /dev/null 2>&1 && [ -f "$out/start_flops.txt" ] \
    || { note equivalence "Yosys did not read $start, see $out/start.log"; return 1; }

  if [ "$flow" = planned ]; then
    stage_source=(--changes "$changes" --report "$report")
  else
    stage_source=(--owner "$owner")
  fi
  python3 "$here/stages.py" --table "$table" --netlist "$out/start.json" "${stage_source[@]}" \
    --out "$out/reference.json" --flops "$out/flops.txt" >> "$log" 2>&1 \
    || { note equivalence "stages.py failed, see $log"; return 1; }

  # Every register by name: stage flops, and the start's registers kept
  sed -n 's|^swc/||p' "$out/start_flops.txt" | sort > "$out/start_registers.txt"
  io_registers=$(wc -l < "$out/start_registers.txt")
  cut -d' ' -f1 "$out/flops.txt" | cat - "$out/start_registers.txt" | sort > "$out/reference_flops.txt"
  flops_reference=$(wc -l < "$out/reference_flops.txt")

  # Cones reach one cycle beyond the deepest stage that the table allows,
  # and every bit of a chip-pin bus has one I/O register
  table_figures=$(python3 - "$table" <<'PYTHON'
import sys, tomllib
buses = tomllib.load(open(sys.argv[1], "rb"))["bus"]
print(max(int(bus["max_stages"]) for bus in buses) + 2,
      sum(int(bus["width"]) for bus in buses if "/" not in bus["from"] or "/" not in bus["to"]))
PYTHON
  ) || return 1
  read -r depth io_bits <<< "$table_figures"

  CELL_LIBS="${cell_libs[*]}" PARTITION_LIBS="${partition_libs[*]}" REFERENCE=$out/reference.json \
    FINAL=$final FLOPS=$out/reference_flops.txt DEPTH=$depth OUT=$out \
    timeout 3600 yosys -q -l "$out/equiv.log" -c "$here/equiv.tcl" > /dev/null 2>&1
  eq_status=$?

  if [ -s "$out/equiv_status.txt" ]; then
    eq_outputs=$(sed -n 's/^Found \([0-9]*\) \$equiv cells.*/\1/p' "$out/equiv_status.txt" | head -1)
    eq_proven=$(sed -n 's/.*Of those cells \([0-9]*\) are proven.*/\1/p' "$out/equiv_status.txt" | head -1)
  fi
  eq_outputs=${eq_outputs:-0}
  eq_proven=${eq_proven:-0}
  for side in gold gate; do
    count=0
    if [ -s "$out/${side}_clock_pins.txt" ]; then
      count=$(sed -n 's/^\([0-9]*\) objects\.$/\1/p' "$out/${side}_clock_pins.txt")
    fi
    printf -v "pins_$side" '%s' "${count:-0}"
  done
  clock_pins=$pins_gate

  # Registers by name, reference against final
  if [ -f "$out/final_flops.txt" ]; then
    sed -n 's|^gate/||p' "$out/final_flops.txt" | sort > "$out/final_flop_names.txt"
    flops_final=$(wc -l < "$out/final_flop_names.txt")
    flops_missing=$(comm -23 "$out/reference_flops.txt" "$out/final_flop_names.txt" | wc -l)
    flops_extra=$(comm -13 "$out/reference_flops.txt" "$out/final_flop_names.txt" | wc -l)
    if [ "$io_registers" -ne "$io_bits" ]; then
      note stage_flops "the start holds $io_registers registers, the chip-pin buses $io_bits bits"
    elif [ "$flops_missing" -eq 0 ] && [ "$flops_extra" -eq 0 ]; then
      flops_result=pass
    else
      note stage_flops "$flops_missing reported flops not in the final netlist, $flops_extra unreported flops in it"
    fi
  else
    note stage_flops "no flop list from Yosys, see $out/equiv.log"
  fi

  if [ $eq_status -eq 0 ] && [ "$eq_outputs" -gt 0 ] && [ "$eq_proven" -eq "$eq_outputs" ] \
     && [ "$pins_gold" -eq "$flops_reference" ] && [ "$pins_gate" -eq "$flops_reference" ]; then
    eq_result=pass
  else
    note equivalence "Yosys ended with $eq_status, $eq_proven of $eq_outputs outputs proven, \
$pins_gate of $flops_reference clock pins, see $out/equiv.log"
  fi
}

if [ $missing -eq 0 ]; then
  prove
fi

# ==========================================================================
# Result
# ==========================================================================

overall=fail
if [ $tb_result = pass ] && [ $eq_result = pass ] && [ $flops_result = pass ]; then
  overall=pass
fi

{
  printf '%-12s %s\n' arrangement "$arrangement"
  printf '%-12s %s\n' flow "$flow"
  printf '%-12s %-4s runs %d passed %d\n' testbench $tb_result $((tb_passed + tb_failed)) "$tb_passed"
  printf '%-12s %-4s outputs %d proven %d clock_pins %d\n' equivalence $eq_result \
    "$eq_outputs" "$eq_proven" "$clock_pins"
  printf '%-12s %-4s reference %d io_registers %d final %d missing %d extra %d\n' stage_flops \
    $flops_result "$flops_reference" "$io_registers" "$flops_final" "$flops_missing" "$flops_extra"
  printf '%-12s %s\n' logic $overall
  for line in "${notes[@]}"; do
    echo "$line"
  done
} > "$result"
cat "$result"

[ $overall = pass ]
