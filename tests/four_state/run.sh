#!/bin/sh
# Four-state simulation of the RTL after reset

set -e
cd "$(dirname "$0")/../.."
out=build/tb/four_state
mkdir -p "$out"

stdcell="$FLOW_HOME/platforms/asap7/verilog/stdcell"
if [ ! -d "$stdcell" ]; then
    echo "FOUR-STATE FAIL: no kit cell models in $stdcell"
    exit 1
fi

# Take the RTL list from design.json so that it follows the design
echo "reading the RTL list from design.json"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=$(ls models/*.v 2>/dev/null || true)
if [ -z "$models" ]; then
    echo "FOUR-STATE FAIL: no SRAM models in models/"
    exit 1
fi
libraries=""
for file in "$stdcell"/asap7sc7p5t_*.v; do
    libraries="$libraries -l $file"
done

echo "compiling with iverilog"
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb $libraries \
        tests/four_state/four_state_tb.v $models $rtl > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "FOUR-STATE FAIL: compile"
    exit 1
fi

# Plusargs pass through; +skip_reset leaves both resets off and must fail
echo "simulating"
vvp -n "$out/four_state.vvp" "$@" | tee "$out/run.log"
if grep -q "^FOUR-STATE PASS" "$out/run.log"; then
    exit 0
fi
echo "FOUR-STATE FAIL: see $out/run.log"
exit 1
