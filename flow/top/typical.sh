#!/bin/sh
# ==========================================================================
# typical.sh
# Typical Liberty views of the hardened masters
# ==========================================================================
# usage: typical.sh ARRANGEMENT OUT [BLOCKS]
set -e

arrangement=$1
out=$(realpath -m "$2")
repo=$(cd "$(dirname "$0")/../.." && pwd)
blocks=$(realpath -m "${3:-$repo/build/$arrangement/blocks}")
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# signoff times a typical corner too, and the masters ship slow and fast
# views only. The masters use all three flavours and one fakeram each.
libs=""
for vt in SLVT LVT RVT; do
  libs="$libs $lib/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
  libs="$libs $lib/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
  libs="$libs $lib/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
  libs="$libs $lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
  libs="$libs $lib/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
done
libs="$libs $lib/fakeram7_256x32.lib $lib/fakeram7_2048x39.lib"

# A master that stopped at its clock tree (4_cts.odb beside its views)
# gets its view from that database with placement parasitics.
for master in swc_parser swc_bank swc_sched; do
  if [ -s "$blocks/$master/6_final.odb" ]; then
    script=views.tcl
  elif [ -s "$blocks/$master/4_cts.odb" ]; then
    script=placed_views.tcl
  else
    echo "typical.sh: $blocks/$master has neither 6_final.odb nor 4_cts.odb" >&2
    exit 1
  fi
  VIEW_CORNER=typical VIEW_LIB_FILES="$libs" VIEW_RESULTS="$blocks/$master" VIEW_OUT="$out" \
  VIEW_DB="$blocks/$master/4_cts.odb" \
  DESIGN_NAME=$master BLOCK_SDC="$repo/flow/blocks/$master.sdc" BLOCKS_DIR="$repo/flow/blocks" \
    openroad -no_init -exit "$repo/flow/blocks/$script" > "$out/${master}_typical.log" 2>&1 || {
      tail -20 "$out/${master}_typical.log"
      exit 1
    }
  test -s "$out/${master}_typical.lib"
done
