#!/usr/bin/env bash
# ==========================================================================
# interface.sh
# Interface insertion of one hardened master at one corner
# ==========================================================================
#
# Usage: interface.sh ARRANGEMENT BLOCKS MASTER CORNER OUT
# Reads BLOCKS/MASTER/6_final.odb and .spef of a routed master, or the
# 4_cts.odb of a placed one, with the Liberty files that the master was
# hardened with, as ORFS lists them for the corner.

set -euo pipefail

# --------------------------------------------------------------------------
# Arguments
# --------------------------------------------------------------------------

if (( $# != 5 )); then
  echo "usage: interface.sh ARRANGEMENT BLOCKS MASTER CORNER OUT" >&2
  exit 2
fi
arrangement=$1 blocks=$(cd "$2" && pwd) master=$3 corner=$4 out=$5
root=$(cd "$(dirname "$0")/../.." && pwd)
config=$blocks/$master/config
case $corner in
  slow|fast) ;;
  *) echo "interface.sh: corner $corner is neither slow nor fast" >&2; exit 2 ;;
esac
# A routed master (make blocks) or a placed one (flow/blocks/placed.sh)
database=()
if [[ -s $blocks/$master/6_final.odb ]]; then
  database=(MASTER_DB="$blocks/$master/6_final.odb" MASTER_SPEF="$blocks/$master/6_final.spef")
else
  database=(MASTER_DB="$blocks/$master/4_cts.odb")
fi
for file in "$config/$master.mk" "$config/$master.sdc" "${database[@]#*=}"; do
  [[ -s $file ]] || { echo "interface.sh: $file is missing or empty" >&2; exit 1; }
done

# --------------------------------------------------------------------------
# Liberty files of the corner
# --------------------------------------------------------------------------

variable=${corner^^}_LIB_FILES
libs=$(make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config/$master.mk" \
         ARRANGEMENT="$arrangement" WORK_HOME="$blocks/$master/orfs" REPO_DIR="$root" \
         "print-$variable" | sed -n "s/^$variable: //p")
[[ -n $libs ]] || { echo "interface.sh: ORFS lists no $variable for $master" >&2; exit 1; }

# --------------------------------------------------------------------------
# Session
# --------------------------------------------------------------------------

mkdir -p "$(dirname "$out")"
env "${database[@]}" MASTER=$master CORNER=$corner MASTER_LIBS="$libs" \
  BLOCK_SDC="$config/$master.sdc" OUT="$out" \
  openroad -no_init -no_splash -exit "$root/flow/top/interface.tcl" > "${out%.tsv}.log" 2>&1 || {
    tail -20 "${out%.tsv}.log" >&2
    exit 1
  }
cat "$out"
