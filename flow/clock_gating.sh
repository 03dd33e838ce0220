#!/usr/bin/env bash
# Storage clock gating run
set -euo pipefail
out=$1
lib_dir=$(dirname "$out")
mkdir -p "$lib_dir"

# Unpack the library of the clock mux cell
ao_lib="$lib_dir/asap7sc7p5t_AO_RVT_SS.lib"
[ -f "$ao_lib" ] || zcat "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz > "$ao_lib"

# Run Yosys
export TMPDIR=/tmp
GATED_OUT=$out AO_RVT_LIB=$ao_lib yosys -c "$(dirname "$0")/clock_gating.tcl" -l "$out.log" | grep "^clock_gating:"
