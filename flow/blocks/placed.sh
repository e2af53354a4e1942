#!/usr/bin/env bash
# ==========================================================================
# placed.sh
# Block views of one master before routing
# ==========================================================================
set -euo pipefail

# The whole body is one function, so an edit during a run cannot change it
main() {
  if [[ $# -lt 3 ]]; then
    echo "usage: placed.sh mini|swc MASTER BLOCKS_DIR [CORES]" >&2
    exit 2
  fi
  local arrangement=$1 design=$2 blocks=$3 cores=${4:-1}

  flow_dir=$(cd "$(dirname "$0")/.." && pwd)
  repo_dir=$(dirname "$flow_dir")
  blocks=$(realpath -m "$blocks")

  # harden.sh keeps the routed views under build/<arrangement>/blocks, where
  # these would pass for them
  if [[ $blocks == "$(realpath -m "${BUILD_DIR:-$repo_dir/build}/$arrangement/blocks")" ]]; then
    echo "placed.sh: $blocks holds routed views; give another folder" >&2
    exit 2
  fi

  out_dir=$blocks/$design
  work_dir=$out_dir/orfs
  config_dir=$out_dir/config
  # ORFS's goals are not safe under a parent make's -j (see harden.sh).
  unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES
  orfs="make -C $FLOW_HOME DESIGN_CONFIG=$config_dir/$design.mk ARRANGEMENT=$arrangement WORK_HOME=$work_dir REPO_DIR=$repo_dir"

  # Input hash, the same as a full hardening's
  hash=$("$flow_dir/blocks/harden.sh" --hash "$arrangement" "$design")
  stamp=$out_dir/inputs.sha256
  outputs=(4_cts.odb "$design.lef" "${design}_slow.lib" "${design}_fast.lib")
  if [[ -f $stamp && $(cat "$stamp") == "$hash" ]] && (cd "$out_dir" && ls "${outputs[@]}" > /dev/null 2>&1); then
    echo "$arrangement $design unrouted views: up to date"
    exit 0
  fi

  mkdir -p "$out_dir"
  exec 9> "$out_dir/.lock"
  flock -n 9 || {
    echo "$arrangement $design: another run holds $out_dir/.lock" >&2
    exit 1
  }

  # Stock flow to the clock tree, on a copy of the configuration
  # The flow stops before routing, which takes most of a hardening. It
  # goes as far as the tree because a view without one gives the top a
  # clock pin of up to 1.7 pF and no insertion delay, and the top's tree
  # then balances against that with hundreds of delay buffers.
  rm -rf "$work_dir" "$config_dir" "$stamp"
  rm -f "$out_dir"/4_cts.odb "$out_dir/$design".* "$out_dir/$design"_* "$out_dir"/runtime.txt
  cp -r "$flow_dir/blocks" "$config_dir"
  start=$(date +%s)

  # Skipping the metrics reports saves time and leaves the database as it is
  $orfs NUM_CORES="$cores" SKIP_REPORT_METRICS=1 cts > "$out_dir/flow.log" 2>&1 || {
    tail -30 "$out_dir/flow.log"
    echo "$arrangement $design: flow failed, see $out_dir/flow.log" >&2
    exit 1
  }

  results=$work_dir/results/asap7/$design/base
  cp "$results/4_cts.odb" "$out_dir/"
  variable() { $orfs --no-print-directory "print-$1" | sed -n "s/^$1: //p"; }

  # Views, one corner a session
  for corner in slow fast; do
    VIEW_CORNER=$corner VIEW_LIB_FILES=$(variable "${corner^^}_LIB_FILES") VIEW_DB=$out_dir/4_cts.odb \
    VIEW_OUT=$out_dir DESIGN_NAME=$design BLOCK_SDC=$config_dir/$design.sdc \
      openroad -no_init -threads 1 -exit "$config_dir/placed_views.tcl" > "$out_dir/views_$corner.log" 2>&1 || {
        tail -30 "$out_dir/views_$corner.log"
        exit 1
      }
  done
  VIEW_DB=$out_dir/4_cts.odb VIEW_OUT=$out_dir DESIGN_NAME=$design \
  MAX_ROUTING_LAYER=$(variable MAX_ROUTING_LAYER) OBSTRUCT_MACRO_LAYERS=$(variable OBSTRUCT_MACRO_LAYERS) \
    openroad -no_init -threads 1 -exit "$config_dir/placed_abstract.tcl" > "$out_dir/abstract.log" 2>&1 || {
      tail -30 "$out_dir/abstract.log"
      exit 1
    }
  if [[ -f $config_dir/$design.islands.tcl ]]; then
    VIEW_DB=$out_dir/4_cts.odb VIEW_OUT=$out_dir DESIGN_NAME=$design ARRANGEMENT=$arrangement \
    ISLANDS_FILE=$config_dir/$design.islands.tcl \
      openroad -no_init -threads 1 -exit "$config_dir/islands_abstract.tcl" >> "$out_dir/abstract.log" 2>&1 || {
        tail -30 "$out_dir/abstract.log"
        exit 1
      }
  fi

  # Results
  for file in "${outputs[@]}"; do
    test -s "$out_dir/$file" || {
      echo "$arrangement $design: $file missing" >&2
      exit 1
    }
  done
  grep -q "^MACRO $design\$" "$out_dir/$design.lef" || {
    echo "$arrangement $design: $design.lef holds no MACRO $design" >&2
    exit 1
  }
  echo "seconds $(( $(date +%s) - start ))" > "$out_dir/runtime.txt"
  echo "$hash" > "$stamp"
  echo "$arrangement $design unrouted views: done in $(cut -d' ' -f2 "$out_dir/runtime.txt") s"
}

main "$@"
