# Plainsong-HDM

Plainsong-HDM is the host-managed memory decoder and back-invalidate snoop
filter of a CXL memory-expander controller. It takes CXL.mem requests and
writes from the link layer, maps each host address through eight interleave
windows and a 1,024-entry extent map onto four DDR5 subchannels, keeps the
host's caches coherent through an inclusive four-bank snoop filter that
issues BISnp, and orders requests that meet on one line in a match table. It
is one flat level, `plainsong_hdm`, in ASAP7 at 1.0 GHz, with eight SRAM
macros.

![Routed design](runs/22-rebuild.png)

The picture shows the cell density of the routed design of run 22 (darker is
denser, filler left out): link ports on the west edge, the decoder and match
table in the middle, the three macro columns (snoop filter over park buffer,
extent map over the third park-buffer macro) and the subchannel ports and the
egress queues on the east edge.

## Status

The design is **not signed off**. The last whole `signoff run --record` is
that of run 21 (`runs/21-cell-eco.rst`). It took run 20's routed database
(the RTL of commit 8d4ca28) through the cell ECO of commit e6b43eb and the
32 nm metal ECO, and ended SIGNOFF FAIL with 24 checks passed. Run 21a then
added the hold pass of commit 8dfeaf0. Sign-off ran its slack,
electrical, routing, drc, lvs and clocks checks on it, and the routing and
clocks results were lost with that machine's build before they were read.
Run 22
(`runs/22-rebuild.rst`) built the whole committed chain again from an empty
build folder on a new machine. Every figure that its stages print and
that runs 20, 21 and 21a recorded came out the same. On run 22's database, `signoff run --only slack` gave run 21a's setup and
hold figures; its other checks were not run there.

These items are open, each with its row in `signoff/pending`:

- setup -45.2 ps at SS on 13 endpoints (run 21a; in run 21, 9 of its 14
  were in the decoder from `u_ingress.req_port`); met at TT and FF;
- hold at FF -1.9 ps in func and -3.3 ps in shift on one endpoint,
  `m2s_rwd_mask[32]` into `u_ingress.rwd_port_mask[32]`, after the hold
  pass (run 21a). The hold pass's own list read that endpoint at +12.3 ps,
  so it added no cell there (run 22);
- clock-pin slew at TT up to 85.7 ps against 60 ps, on 8 pins (run 21; the
  hold pass adds no clock pin, and the check was not run on it);
- one V1.S.2 marker in the DRC sample (runs 21 and 21a);
- clk_core insertion delay 637.9 ps and skew 165.8 ps at SS, against 350 and
  80 ps (`make clock_report`, run 21);
- 116,376 placed cells and 152,877 at the end, against the planned 50,000
  and the ceiling of 100,000;
- full-rate writes hold only while media completions return within
  MT_DEPTH - 10 cycles, not MT_DEPTH: 0.762 writes a cycle with every
  completion at MT_DEPTH cycles (the testbench's `+test=write_rate`, which
  `design.json` does not list because it fails).

The lock check is not applicable in a separate checkout and passes in the
project's own. In run 21 every other check of the command passed, LVS among
them, as did the four-state simulation, the scan shift and its broken-chain
case, and the SLVT share (10.5%).

Run 20's RTL mends three faults at the ports, each with a testbench step
that fails on the RTL before it (commit 40a5150): the S2M credit counts now
count up to 1,023 instead of wrapping at 16, an AHB transfer whose address
phase falls at the first hclk edge after hresetn rises is carried out, and a
read under way when rst_core_n asserts ends with ERROR or with a value that
the register held. Eight mutants survive the testbench, and each is
reasoned, not proved, to change nothing that the interface defines
(`doc/verification.rst`).

After the threshold-voltage ECO, the chain runs a cell ECO
(`flow/eco_route.tcl`, from run 21). The ECO reads one-corner timing lists
of each mode and corner (`flow/eco_list.tcl`). It makes these edits:

- it splits slow test-enable and clock leaf nets;
- it gives a stronger flop to a register that drives a slow net;
- it moves the clock of the clk_core registers on port paths to within
  40 ps of their mean;
- it makes clock edits for setup, and no edit takes a port register
  outside that window;
- it adds hold cells.

The touched nets are then routed again. A hold pass (`flow/eco_hold.tcl`)
follows. It adds hold cells from lists that are read again on the routed
ECO database. The metal ECO (`flow/metal_eco.tcl`) comes last. It narrows
the clock trunk's M7 wires from 64 to 32 nm, because the kit's M7.W.3
forbids an even multiple of the minimum width on the spine's short M7
jogs. The figures below name the run that made them.

| Target | Required | Measured | Run |
|---|---|---|---|
| M2S messages a cycle | at least 1.0 | 1.000 | bench `test=workload`, run 20, commit 04988f8 |
| Write data a cycle | at least 64 B | 64.0 B at completions within MT_DEPTH - 10 cycles | bench `test=workload`, run 20, commit 04988f8 |
| Full-rate writes at completions within MT_DEPTH cycles | 1.00 writes, 64 B a cycle | 0.762 writes, 48.8 B a cycle at MT_DEPTH 32 (a miss, pending) | bench `test=write_rate`, commit 31577d4 |
| Read latency, port to port | at most 7 cycles | 7 | bench `test=workload`, run 20, commit 04988f8 |
| Testbench | 12 runs pass | 12 of 12 | `signoff run --record`, run 21, commit e6b43eb |
| Coverage | 90% of lines and branches | 99.73% and 99.53% | `signoff run --record`, run 21, commit e6b43eb |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | `signoff run --record`, run 21, commit e6b43eb |
| Placed cells | about 50,000, at most 100,000 | 116,376 placed; 151,620 after the tree, setup repair and hold repair, 152,040 after the shift-mode hold repair, 152,185 after the slew repair on the global routes (run 20, commit 8d4ca28); 152,709 after the cell ECO (run 21, commit e6b43eb); 152,877 after the hold pass | run 22, commit 30f5c4b |
| Setup slack at SS after placement | about -50 ps or better | -26.8 ps (TNS -0.80 ns) | run 20, commit 8d4ca28 |
| clk_core insertion delay | at most 350 ps | 637.9 ps at SS, 401.2 ps at FF | run 21, routed, `make clock_report` |
| clk_core skew | at most 80 ps | 165.8 ps at SS, 100.1 ps at FF | run 21, routed, `make clock_report` |
| clk_core flops behind a regional gate | at least 85% | 99.7% | run 21, routed, `make clock_report` |
| Scan chains | 16, balanced | 16 of 1,757 or 1,758 flops; the shift simulation passes on the routed netlist and fails on a broken chain | run 21, `make scan_shift scan_shift_broken` |
| SLVT share | at most 35% | 10.5% | run 21, routed, after the ECOs, `scripts/vt_share.tcl` |
| Static IR drop per rail | at most 2.5% | 1.80% on VDD, 1.38% on VSS | run 21, `signoff run --record` |
| Setup and hold at SS and FF, routed | no violation | setup -45.2 ps at SS, met at TT and FF; hold -1.9 ps (func) and -3.3 ps (shift) at FF on one endpoint, met at SS and TT | runs 21a and 22, `signoff run --only slack` |
| Detailed routing, DRC and LVS | no violation | 0 violations from the router; `signoff` routing and lvs pass, drc (on a sample of the die's windows) finds one V1.S.2 marker | run 21, `signoff run --record`; lvs and drc the same in run 21a |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; drc, slack, clocks and electrical failed, each failing item now pending (electrical failed on stale rows alone) | run 21, `signoff run --record` |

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
| `make cts`, `make global_route`, `make route`, `make gds` | the clock trunk and tree, setup and hold repair in both modes, global routing with a slew repair on the global routes, detailed routing, filler, the threshold-voltage ECO that writes `build/route/final.odb`, the cell ECO (`eco_route.odb`, with its extraction and report), the hold pass (`eco_hold.odb`), the metal ECO that writes `build/route/final_metal.odb`, and the GDS (`flow/route.mk`) |
| `make views` | the hand-off views from the routed database (`flow/views.mk`): GDS, LEF, netlist, SPEF and Liberty for each corner, and the SDC of both modes |
| `make signoff` | everything from a clean checkout to GDS and the views, the whole `signoff run` with `--record`, and the project's own scripts: four-state simulation, scan shift (and its broken-chain case), clock report and SLVT share |

`build/` is where every run writes. Each flow stage saves its database and
is redone only when the content of its inputs or its command line changes;
the checkout's own path is left out of that comparison.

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
