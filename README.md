# Plainsong-HDM

Plainsong-HDM is the host-managed memory decoder and back-invalidate snoop
filter of a CXL memory-expander controller. It takes CXL.mem requests and
writes from the link layer, maps each host address through eight interleave
windows and a 1,024-entry extent map onto four DDR5 subchannels, keeps the
host's caches coherent through an inclusive four-bank snoop filter that
issues BISnp, and orders requests that meet on one line in a match table. It
is one flat level, `plainsong_hdm`, in ASAP7 at 1.0 GHz, with eight SRAM
macros.

![Routed design](runs/20-make-signoff.png)

The picture shows the cell density of the routed design of run 20 (darker is
denser, filler left out): link ports on the west edge, the decoder and match
table in the middle, the three macro columns (snoop filter over park buffer,
extent map over the third park-buffer macro) and the subchannel ports and the
egress queues on the east edge.

## Status

The design is **not signed off**. The last whole run, run 20
(`runs/20-make-signoff.rst`), laid out the RTL of commit 8d4ca28 from an
empty build folder, and the whole `signoff run --record` and the project's
scripts ran on commit 04988f8, which adds a metal ECO stage and changes
nothing before it. It ended SIGNOFF FAIL with 23 checks passed. Four
pending rows had nothing left under them, slew at FF and the clock skew at
the port registers failed with no row, and the metal ECO broke three M7
spacings. The pending list now names each of these misses.

The metal ECO now narrows those jogs to 32 nm instead (run 20a). On that
database `signoff run --only routing,drc,lvs` passes all three checks. The
rest of the sign-off, timing and clocks among them, has not run on it, so
the figures below are those of run 20's 96 nm database. The change also
narrows the trunk's 46 um M7 segment, which should make every clk_core
arrival a few picoseconds later.

These items are open, each with its row in `signoff/pending`:

- setup -55.9 ps at SS (87 endpoints), met at TT and FF;
- hold -6.2 ps at FF in both modes, on 2 and 3 endpoints;
- 4 pins over the 320 ps slew limit at SS (up to 342.0 ps) and 8 at FF (up
  to 326.5 ps, storage-gate test enables);
- clock-pin slew at TT up to 66.3 ps against 60 ps, on 5 pins;
- clock skew at the port registers 56.5 ps against 50 ps at SS, on 12 of
  1,720 port registers;
- clk_core insertion delay 597.0 ps and skew 128.0 ps at SS, against 350 and
  80 ps (`make clock_report`);
- 116,376 placed cells and 152,185 at the end, against the planned 50,000
  and the ceiling of 100,000;
- full-rate writes hold only while media completions return within
  MT_DEPTH - 10 cycles, not MT_DEPTH: 0.762 writes a cycle with every
  completion at MT_DEPTH cycles (the testbench's `+test=write_rate`, which
  `design.json` does not list because it fails).

The lock check is not applicable in a separate checkout and passes in the
project's own. Every other check of the command passes, DRC (on the deck's
sample of windows) and LVS among them, as do the four-state simulation, the scan shift and its
broken-chain case, and the SLVT share (10.6%).

Run 20's RTL mends three faults at the ports, each with a testbench step
that fails on the RTL before it (commit 40a5150): the S2M credit counts now
count up to 1,023 instead of wrapping at 16, an AHB transfer whose address
phase falls at the first hclk edge after hresetn rises is carried out, and a
read under way when rst_core_n asserts ends with ERROR or with a value that
the register held. Eight mutants survive the testbench, and each is
reasoned, not proved, to change nothing that the interface defines
(`doc/verification.rst`).

The metal ECO (`flow/metal_eco.tcl`, in `make gds`) narrows the clock
trunk's M7 wires from 64 to 32 nm on the routed database, because the kit's
M7.W.3 forbids an even multiple of the minimum width on the spine's short M7
jogs. It is part of the chain from commit 04988f8 on, and at 32 nm from the
commit that records run 20a. The cell ECO
(`make eco_route`) stays outside the chain. It last ran in run 15, with the
scripts of commit 6c6e90a on the database of run 13, and was not adopted
because it raised test-enable slew to 668 ps and clk_core skew to 197 ps.

| Target | Required | Measured | Run |
|---|---|---|---|
| M2S messages a cycle | at least 1.0 | 1.000 | bench `test=workload`, run 20, commit 04988f8 |
| Write data a cycle | at least 64 B | 64.0 B at completions within MT_DEPTH - 10 cycles | bench `test=workload`, run 20, commit 04988f8 |
| Full-rate writes at completions within MT_DEPTH cycles | 1.00 writes, 64 B a cycle | 0.762 writes, 48.8 B a cycle at MT_DEPTH 32 (a miss, pending) | bench `test=write_rate`, commit 31577d4 |
| Read latency, port to port | at most 7 cycles | 7 | bench `test=workload`, run 20, commit 04988f8 |
| Testbench | 12 runs pass | 12 of 12 | `signoff run --record`, run 20, commit 04988f8 |
| Coverage | 90% of lines and branches | 99.73% and 99.53% | `signoff run --record`, run 20, commit 04988f8 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | `signoff run --record`, run 20, commit 04988f8 |
| Placed cells | about 50,000, at most 100,000 | 116,376 placed; 151,620 after the tree, setup repair and hold repair, 152,040 after the shift-mode hold repair, 152,185 after the slew repair on the global routes | run 20, commit 8d4ca28 |
| Setup slack at SS after placement | about -50 ps or better | -26.8 ps (TNS -0.80 ns) | run 20, commit 8d4ca28 |
| clk_core insertion delay | at most 350 ps | 597.0 ps at SS, 385.6 ps at FF | run 20, routed, `make clock_report` |
| clk_core skew | at most 80 ps | 128.0 ps at SS, 85.8 ps at FF | run 20, routed, `make clock_report` |
| clk_core flops behind a regional gate | at least 85% | 99.7% | run 20, routed, `make clock_report` |
| Scan chains | 16, balanced | 16 of 1,757 or 1,758 flops; the shift simulation passes on the routed netlist and fails on a broken chain | run 20, `make scan_shift scan_shift_broken` |
| SLVT share | at most 35% | 10.6% | run 20, routed, after the ECO, `scripts/vt_share.tcl` |
| Static IR drop per rail | at most 2.5% | 1.79% on VDD, 1.38% on VSS | run 20, `signoff run --record` |
| Setup and hold at SS and FF, routed | no violation | setup -55.9 ps at SS, met at TT and FF; hold -6.2 ps at FF in both modes | run 20, `signoff run --record` |
| Detailed routing, DRC and LVS | no violation | 0 violations from the router; with the 32 nm metal ECO `signoff` routing, drc (on a sample of the die's windows) and lvs pass | run 20a, `signoff run --only routing,drc,lvs` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; routing (at 96 nm), slack, clocks and electrical failed, each item of the last three now pending | run 20, `signoff run --record` |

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
| `make cts`, `make global_route`, `make route`, `make gds` | the clock trunk and tree, setup and hold repair in both modes, global routing with a slew repair on the global routes, detailed routing, filler, the threshold-voltage ECO that writes `build/route/final.odb`, the metal ECO that writes `build/route/final_metal.odb`, and the GDS (`flow/route.mk`) |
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

A whole CI run on seven cores took 901 s on commit ef5bfba, beside a
sign-off run (`runs/ci-time.rst`), against 2,048 s for the last run before
the split of detailed placement on the CI machine.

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
