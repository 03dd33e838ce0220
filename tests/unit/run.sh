#!/usr/bin/env bash
# Peripheral unit benches

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out
passed=0
failed=0

# record one bench result from its log
verdict() {
    local name=$1
    local label=$2
    local log=$3
    if grep -q "^PASS $name" $log && ! grep -q "^FAIL" $log; then
        echo "PASS $label"
        passed=$((passed + 1))
    else
        grep "^FAIL" $log | head -5
        echo "FAIL $label (log in $log)"
        failed=$((failed + 1))
    fi
}

# build and run a bench with Verilator
run_verilator() {
    local name=$1
    local top=$2
    shift 2
    echo "unit: building $name with Verilator"
    mkdir -p $out/$name
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $top -Mdir $out/$name/obj "$@" > $out/$name.build.log 2>&1; then
        echo "FAIL $name: Verilator build failed (log in $out/$name.build.log)"
        failed=$((failed + 1))
        return
    fi
    echo "unit: running $name"
    $out/$name/obj/V$top $plusargs > $out/$name.log 2>&1
    grep -E "^$name: " $out/$name.log
    verdict $name $name $out/$name.log
}

# build and run a bench with Icarus
run_icarus() {
    local name=$1
    local label=$2
    local top=$3
    shift 3
    echo "unit: building $label with Icarus"
    mkdir -p $out/$label
    if ! iverilog -g2012 -o $out/$label/$top.vvp -s $top "$@" > $out/$label.build.log 2>&1; then
        echo "FAIL $label: Icarus build failed (log in $out/$label.build.log)"
        failed=$((failed + 1))
        return
    fi
    echo "unit: running $label"
    vvp -n $out/$label/$top.vvp $plusargs > $out/$label.log 2>&1
    grep -E "^$name: " $out/$label.log
    verdict $name $label $out/$label.log
}

# Pass plusargs to every bench. +inject_error makes each bench expect one
# wrong value, so this script must then fail.
plusargs="$*"

run_verilator decoder decoder_tb tests/unit/decoder_tb.sv rtl/hdm_decoder.v
run_verilator registers registers_tb tests/unit/registers_tb.sv rtl/hdm_ahb.v rtl/hdm_regs.v rtl/hdm_sync.v
run_verilator sram sram_tb tests/unit/sram_tb.sv rtl/hdm_sram_256x128.v rtl/hdm_sram_64x256.v models/fakeram_256x128.v models/fakeram7_64x256.v
run_icarus sram sram_icarus sram_tb tests/unit/sram_tb.sv rtl/hdm_sram_256x128.v rtl/hdm_sram_64x256.v models/fakeram_256x128.v models/fakeram7_64x256.v

# the kit's cell models simulate in Icarus only
run_icarus cells cells cells_tb tests/unit/cells_tb.v rtl/hdm_reset_sync.v rtl/hdm_reset_stage.v rtl/hdm_clock_gate.v rtl/hdm_clock_mux.v rtl/hdm_sync.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v

echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
