#!/usr/bin/env bash
# Scan shift simulation on the final netlist
set -euo pipefail

cd "$(dirname "$0")/../.."
database=${DB:-build/route/final_metal.odb}
netlist=${NETLIST:-}
out=${SCAN_OUT:-}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Read the options
# --break reconnects one scan input in a copy of the netlist, and the run
# must then fail on that chain.
break_chain=""
while [ $# -gt 0 ]; do
  case $1 in
    --break) break_chain=${2:-3}; shift ;;
    *) echo "scan: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done
out=${out:-build/reports/scan${break_chain:+_break}}
mkdir -p "$out"

# Write the netlist from the routed database unless one is given
if [ -z "$netlist" ]; then
  if [ -f build/route/final.v ] && [ -z "${DB:-}" ]; then
    netlist=build/route/final.v
  else
    if [ ! -f "$database" ]; then
      echo "scan: FAIL, no database $database" >&2
      exit 2
    fi
    netlist=$out/final.v
    echo "scan: writing $netlist from $database"
    echo "read_db $database
write_verilog $netlist" > "$out/write_netlist.tcl"
    openroad -threads 2 -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || {
      echo "scan: FAIL, write_verilog stopped, see $out/write_netlist.log" >&2
      exit 2
    }
  fi
fi
if [ ! -f "$netlist" ]; then
  echo "scan: FAIL, no netlist $netlist" >&2
  exit 2
fi

# Trace the chains and write the bench include
echo "scan: tracing the chains in $netlist"
python3 tests/scan/trace_chains.py --netlist "$netlist" --out "$out" --kit "$kit" \
  ${break_chain:+--break-chain "$break_chain"}
design=$netlist
if [ -n "$break_chain" ]; then
  design=$out/broken.v
fi

# Compile with the kit's combinational models
# The kit's sequential models are left out because their zero-delay UDPs race
# along the clock tree. cells.v models those cells with nonblocking updates.
echo "scan: compiling $design"
mapfile -t kit_files < "$out/kit_files.txt"
iverilog -g2012 -o "$out/scan_tb.vvp" -I "$out" -s scan_tb \
  tests/scan/scan_tb.v tests/scan/cells.v "$out/cell_wrappers.v" \
  models/fakeram_256x128.v models/fakeram7_64x256.v \
  "${kit_files[@]}" "$design" > "$out/compile.log" 2>&1 || {
  echo "scan: FAIL, compilation stopped" >&2
  tail -n 20 "$out/compile.log" >&2
  exit 2
}

# Shift
echo "scan: simulating"
vvp -n "$out/scan_tb.vvp" | tee "$out/simulation.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/simulation.log" || true)
if [ -z "$summary" ]; then
  echo "scan: FAIL, the simulation gave no result" >&2
  exit 2
fi
if [ "$summary" != "16 passed, 0 failed" ]; then
  echo "scan: FAIL, $summary"
  exit 1
fi
echo "scan: PASS, every chain shifts"
