#!/usr/bin/env bash
# Decoder timing at the slow corner
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
budget=${1:-750}
out=build/unit/timing
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $out

# unpack the SS LVT libraries
echo "decoder timing: unpacking SS LVT Liberty into $out"
for group in AO INVBUF OA SIMPLE; do
    zcat $libs/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz > $out/$group.lib
done
cp $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $out/SEQ.lib
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.0\n' > $out/abc.constr

# synthesize as the flow does, with a Kogge-Stone carry map and the ABC script that maps for delay (ABC_AREA = 1)
dont_use="-dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*"
cat > $out/synth.ys <<SCRIPT
read_verilog rtl/hdm_decoder.v
synth -top hdm_decoder -flatten -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
opt -purge
rename -wire t:\$_*DFF*
dfflibmap -liberty $out/SEQ.lib $dont_use
opt
setundef -zero
abc -script $FLOW_HOME/scripts/abc_area.script -liberty $out/AO.lib -liberty $out/INVBUF.lib -liberty $out/OA.lib -liberty $out/SIMPLE.lib -liberty $out/SEQ.lib $dont_use -constr $out/abc.constr
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat
write_verilog -noattr $out/hdm_decoder.v
SCRIPT
echo "decoder timing: synthesizing, log in $out/yosys.log"
yosys -q -l $out/yosys.log $out/synth.ys > /dev/null
grep -E '^ +[0-9]+ cells$' $out/yosys.log | tail -1 | sed 's/^ */decoder timing: /'

# time each stage
echo "decoder timing: running sta at 1000 ps with 5% derate, budget $budget ps"
BUDGET=$budget OUT=$out sta -no_init -exit tests/unit/decoder_timing.tcl 2>&1 | tee $out/sta.log | grep -E '^(stage|PASS|FAIL)'
grep -q '^PASS' $out/sta.log
