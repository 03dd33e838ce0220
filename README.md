# Plainsong-HDM

Plainsong-HDM is the host-managed memory decoder and back-invalidate snoop
filter of a CXL memory-expander controller. It takes CXL.mem requests and
writes from the link layer, maps each host address through eight interleave
windows and a 1,024-entry extent map onto four DDR5 subchannels, keeps the
host's caches coherent through an inclusive four-bank snoop filter that
issues BISnp, and orders requests that meet on one line in a match table. It
is one flat level, `plainsong_hdm`, in ASAP7 at 1.0 GHz, with eight SRAM
macros.

![Routed design](runs/19-make-signoff.png)

The picture shows the cell density of the routed design of run 19 (darker is
denser, filler left out): link ports on the west edge, the decoder and match
table in the middle, the three macro columns (snoop filter over park buffer,
extent map over the third park-buffer macro) and the subchannel ports and the
egress queues on the east edge.

## Status

The design is **not signed off**. The last whole run, run 19
(`runs/19-make-signoff.rst`), took commit 24d4f5a from a clean checkout to
GDS, the hand-off views and the whole `signoff run --record` with
`make signoff`, in 4 h 20 min. It ended SIGNOFF FAIL with 23 checks passed,
because one DRC marker was not yet on the pending list. These items are
open, each with its row in `signoff/pending`:

- setup -55.7 ps at SS (234 endpoints, 206 in the match table), met at TT
  and FF;
- func hold -2.1, -2.2 and -5.6 ps at SS, TT and FF on 1 to 3 scan inputs,
  and shift hold -19.0 ps at SS on 19 AHB input paths;
- 3 pins over the 320 ps slew limit at SS (up to 334.3 ps);
- clock-pin slew at TT up to 75.5 ps against 60 ps, on 10 pins;
- one V1.S.2 marker in the DRC deck's sample, which the router did not
  report;
- clk_core insertion delay 598.0 ps and skew 118.9 ps at SS, against 350 and
  80 ps (`make clock_report`);
- 117,221 placed cells and 151,507 at the end, against the planned 50,000
  and the ceiling of 100,000.

The lock check is not applicable in a separate checkout and passes in the
project's own. Every other check of the command passes, as do the
four-state simulation, the scan shift and its broken-chain case, and the SLVT
share (11.2%).

Run 19 is the first whole run in which the trunk and spine move to M6 and
M7 after global routing (`runs/18a-trunk-layers.rst`) and the repair,
routing, finish and ECO stages read the constraints again once parasitics
are in place (`runs/18c-port-reference.rst`). Against run 18, func hold at
FF went from 441 failing endpoints to 3, and the insertion delay at SS from
648.6 to 598.0 ps.

The cell ECO (`make eco_route`) mends the final database and routes it again.
It is outside the signed-off chain. Its best trial, run 15
(`runs/15-cell-eco.rst`), took setup at SS to -26.1 ps and hold at FF to
-6.4 ps in sign-off's timing, but raised test-enable slew to 668 ps and
clk_core skew to 197 ps, so it was not adopted.

The RTL was frozen at commit 922e7c0 (placed setup at SS -41.9 ps), and
three RTL changes with a failing test or report behind them came after it.
Two are in commit 8044ac8 (`runs/13-fourth-full-pass.rst`). The third, in
commit 24d4f5a, opens the ingress gate on the M2S credit pulses, because a
new step of the core_reset run showed a MemWr lost when the link sent it at
the first possible edge after a core reset. Run 19 is the first whole run
with it. Seven mutants survive the
testbench, and each is reasoned, not proved, to change nothing that the
interface defines (`doc/verification.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| M2S messages a cycle | at least 1.0 | 1.000 | bench `test=workload`, run 19, commit 24d4f5a |
| Write data a cycle | at least 64 B | 64.0 B | bench `test=workload`, run 19, commit 24d4f5a |
| Read latency, port to port | at most 7 cycles | 7 | bench `test=workload`, run 19, commit 24d4f5a |
| Testbench | 12 runs pass | 12 of 12 | `signoff run --record`, run 19, commit 24d4f5a |
| Coverage | 90% of lines and branches | 99.73% and 99.52% | `signoff run --record`, run 19, commit 24d4f5a |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff run --record`, run 19, commit 24d4f5a |
| Placed cells | about 50,000, at most 100,000 | 117,221 placed; 150,840 after the tree, setup repair and hold repair, 151,306 after the shift-mode hold repair, 151,507 after the slew repair on the global routes | run 19, commit 24d4f5a |
| Setup slack at SS after placement | about -50 ps or better | -41.2 ps (TNS -3.7 ns); -41.9 ps in run 09d | run 11, commit 0a80781 |
| clk_core insertion delay | at most 350 ps | 598.0 ps at SS, 392.9 ps at FF | run 19, commit 24d4f5a, routed, `make clock_report` |
| clk_core skew | at most 80 ps | 118.9 ps at SS, 96.1 ps at FF | run 19, commit 24d4f5a, routed, `make clock_report` |
| clk_core flops behind a regional gate | at least 85% | 99.7% | run 19, commit 24d4f5a, routed, `make clock_report` |
| Scan chains | 16, balanced | 16 of 1,756 or 1,757 flops; the shift simulation passes on the routed netlist and fails on a broken chain | run 19, commit 24d4f5a, `make scan_shift scan_shift_broken` |
| SLVT share | at most 35% | 11.2% | run 19, commit 24d4f5a, routed, after the ECO, `scripts/vt_share.tcl` |
| Static IR drop per rail | at most 2.5% | 1.47% on VDD, 1.86% on VSS | run 19, commit 24d4f5a, `signoff run --record` |
| Setup and hold at SS and FF, routed | no violation | setup -55.7 ps at SS, met at TT and FF; func hold -2.1 ps at SS and -5.6 ps at FF on scan inputs, shift hold -19.0 ps at SS on AHB inputs | run 19, commit 24d4f5a, `signoff run --record` |
| Detailed routing, DRC and LVS | no violation | 0 violations from the router; `signoff` lvs and routing pass, and the DRC deck finds one V1.S.2 marker in the 116 of 578 windows that it sampled | run 19, commit 24d4f5a |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; drc failed (one marker, now pending); slack, clocks and electrical open | run 19, commit 24d4f5a, `make signoff` (`signoff run --record`) |

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout's Python module in
`$PYTHON_EXE`. `make model` also needs Rumur, which `model/run.sh` installs
with apt-get when it is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command (see Continuous integration): testbench, coverage and mutants through `signoff`, the four-state and unit simulations, the flow to detailed placement without its repairs, `signoff --early` on that database, and the floorplan and scan check with its fault case |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of the ordering rules (outside CI, about 12 minutes) |
| `make place` | synthesis, floorplan, macros, pins, taps, power grid, scan, placement and a slow-corner timing report, in `build/flow` |
| `make cts`, `make global_route`, `make route`, `make gds` | the clock trunk and tree, setup and hold repair in both modes, global routing with a slew repair on the global routes, detailed routing, filler, the threshold-voltage ECO that writes `build/route/final.odb`, and the GDS (`flow/route.mk`) |
| `make eco_route` | the cell ECO on the final database, outside the signed-off chain: one-corner timing lists of each mode and corner, hand-made splits of slow test-enable and clock nets, clock edits for setup, hold cells, routing again (`build/route/eco_route.odb`), then extraction and reports in a session of their own, and `eco_route.gds` |
| `make views` | the hand-off views from the routed database (`flow/views.mk`): GDS, LEF, netlist, SPEF and Liberty for each corner, and the SDC of both modes |
| `make signoff` | everything from a clean checkout to GDS and the views, the whole `signoff run` with `--record`, and the project's own scripts: four-state simulation, scan shift (and its broken-chain case), clock report and SLVT share |

`build/` is where every run writes. Each flow stage saves its database and
is redone only when the content of its inputs changes.

The sign-off configuration is `signoff/plainsong_hdm.toml`, which includes the
specification's limits in `signoff/plainsong_hdm.limits.toml`.

## Continuous integration

CI runs `.ci/run` on every landing. It installs make, Python and util-linux
with apt-get, gives the tools an empty home folder and runs `make ci`, which
is `scripts/ci.sh`. Set `CPUS` to a list of cores in taskset syntax (for
example `CPUS=8-14 bash .ci/run`) to keep every step on those cores, or
leave it unset to use every core that CI may run on. OpenROAD runs eight
threads, the function checks get one job fewer than there are cores, and the
early sign-off one job a core.

| Step | What it runs | Starts |
|---|---|---|
| function | `signoff run --only lock,design,bench,coverage,mutants` | at once |
| four_state, unit | `tests/four_state/run.sh` and `tests/unit/run.sh` | at once |
| place | `make place_ci`: synthesis, floorplan, macros, pins, taps, power grid, scan, global placement, scan stitching and detailed placement without its repairs | at once |
| early | `signoff run --early build/flow/detail_place_ci.odb` | when place ends |
| floorplan | `make check_ci`: `tests/check_floorplan.tcl` on the CI database | when place ends |
| floorplan_fault | `make check_ci_fault`: the same check with one snoop-filter macro turned to R0, which must fail | when place ends |

CI fails when any step fails. After a failed placement the three steps that
judge its database fail without running. Each step that runs beside another
writes its log to `build/ci/`, and CI prints that log once the step has
ended.

CI's detailed placement (`flow/detail_place_ci.tcl`) is that of `make place`
with its two repairs left out: `repair_design` (slew, capacitance and fanout)
and `repair_timing -setup`. Without them detailed placement takes 28 s,
against 978 s in run 11. The early sign-off and the floorplan check do
not depend on them, because they judge constraints, taps, macros, pins, rows,
keep-outs, routing layers and scan chains. They gave the same items and
figures on databases with both repairs, with `repair_design` alone and with
neither. The CI database is `build/flow/detail_place_ci.odb`, written by a
stage of its own, so it never stands in for the database of `make place` or
the other way round. Placed slack, slew and capacitance are judged by
`make place` alone, and CI writes no timing report.

A whole CI run on seven cores took 867 s on the machine of run 16
(`runs/16-rebuild.rst`) and 1,012 s before (`runs/ci-time.rst`), against
2,048 s for the last run before these changes on the CI machine.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, messages, registers and ordering, enough to
  verify the block from.
- `doc/integration.rst`: resets, credits, port timing, pin order and the chip
  grid that the IR analysis assumes.
- `doc/constraints.rst`: the timing constraints of both modes.
- `doc/clock_tree.rst`: the clock trunk, spine, gates and trees, with the
  measured insertion delay of each region.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `doc/verification.rst`: the testbench runs, the mutants that survive and
  the other simulations.
- `doc/model_checking.rst`: the Murphi models and what they found.
- `runs/`: the table of runs and a record of each run that decided something.
