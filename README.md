# Plainsong-HDM

Plainsong-HDM is the host-managed memory decoder and back-invalidate snoop
filter of a CXL memory-expander controller. It takes CXL.mem requests and
writes from the link layer, maps each host address through eight interleave
windows and a 1,024-entry extent map onto four DDR5 subchannels, keeps the
host's caches coherent through an inclusive four-bank snoop filter that
issues BISnp, and orders requests that meet on one line in a match table. It
is one flat level, `plainsong_hdm`, in ASAP7 at 1.0 GHz, with eight SRAM
macros.

![Routed design](runs/18-make-signoff.png)

The picture shows the cell density of the routed design of run 18 (darker is
denser, filler left out): link ports on the west edge, the decoder and match
table in the middle, the three macro columns (snoop filter over park buffer,
extent map over the third park-buffer macro) and the subchannel ports and the
egress queues on the east edge.

## Status

The design is **not signed off**. `make signoff` ran to its end in one
piece for the first time in run 18 (`runs/18-make-signoff.rst`): from a
clean checkout of commit e5f6729 on a new machine with an empty build
folder, it took the RTL of commit 8044ac8 from synthesis to the GDS and the
hand-off views in 3 h 1 min, then ran the whole `signoff run --record`
(4,532 s) and the project's own scripts, 4 h 33 min in all. The sign-off
ended SIGNOFF OPEN: 24 checks pass, and slack, clocks and electrical stay
open (the lock check is not applicable in a checkout without the locked
copy beside it, and passes in the project's own checkout):

- setup -59.1 ps at SS (265 endpoints, 231 of them in the match table), met
  at TT and FF;
- hold -10.3, -18.6 and -28.4 ps at SS, TT and FF in func and -29.7 ps at
  FF in shift, at FF nearly all on input ports into the ingress write-data
  registers;
- 23 pins over the 320 ps slew limit at FF alone (up to 332.8 ps, on
  storage-gate clones' test enables), where run 13 had 57 at FF and 33 at
  SS and TT: the slew repair on the global routes is in this run;
- clock-pin slew at TT up to 69.1 ps against 60, on 16 pins.

Of the project's scripts, the four-state simulation and the scan shift
pass, the broken-chain case fails as it must, the SLVT share is 11.2%, and
the clock report misses its insertion (648.6 ps at SS) and skew (104.5 ps)
targets, so `make signoff` ends with an error. `runs/signoff.csv` holds run
18's figures, and every miss stands in `signoff/pending`.

Two flow changes came after run 18's checkout. Each has run by hand on run
18's databases, and neither has yet been through detailed routing:

- The trunk and spine move to M6 and M7 after global routing
  (`flow/trunk_layers.tcl`, runs 18a and 18b,
  `runs/18a-trunk-layers.rst`): the latest clk_core arrival at global
  route fell from 673.8 to 616.9 ps at SS, and skew rose from 101.0 to
  106.9 ps.
- The repair, global-route, finish and ECO stages read the constraints
  again once parasitics are in place (runs 18c and 18d,
  `runs/18c-port-reference.rst`). The port budgets count from the register
  nearest the mean clock arrival when the constraints are read; read before
  any parasitics, they counted from a register 19 ps later at FF than the
  one that sign-off picks, so the hold repair never reached the input ports
  that sign-off finds short. On run 18's repaired database a hold repair
  with the constraints read again met every func hold endpoint at placement
  (worst 7.1 ps, 978 more buffers), with setup WNS unchanged.

Run 18e ran the repair, shift-mode repair and global-route stages of commit
284afb9, with both changes, on run 18's tree: at global route the hold TNS
in the two-corner session fell from -5.07 to -0.07 ns (worst -19.7 ps, on
scan inputs) and the latest clk_core arrival from 673.8 to 616.6 ps, while
the worst setup path, in the decoder, came out 4.8 ps worse at -80.0 ps.

The cell ECO (`make eco_route`) mends the final database and routes it
again. Runs 14a and 14b repaired slew with `repair_design` and timed hold in
the ECO's own two-corner session; 14b kept setup at -66.3 ps and took hold
at FF to -11.1 ps, but left test-enable slew up to 702 ps
(`runs/14-cell-eco.rst`). Run 15 (commit 6c6e90a, `runs/15-cell-eco.rst`)
works from lists that a one-corner timing of each mode and corner gives
(`flow/eco_list.tcl`, which matched sign-off's hold figures on run 13),
splits the slow test-enable and clock nets by hand, clocks the registers
that start failing paths earlier and those that end them later, and adds
hold cells from the lists. In sign-off's timing (`--only` runs on a
separate checkout) it took setup at SS from -66.1 to -26.1 ps (35
endpoints) and hold at FF from -27.6 to -6.4 ps, with SS and TT hold met,
but test-enable slew rose to 668 ps on one rerouted net, whose new route
reaches its far sinks through a longer series path (Elmore delay 169 ps
against 94 ps before), and the clock edits took clk_core skew from 105 to 197 ps and the
latest arrival from 671 to 731 ps in the flow's report. Sign-off's layout,
logic, gatesim, LVS and DRC checks passed on it; its clocks check was
stopped before it ended. It is not part of the signed-off chain, which keeps
run 13's database.

RTL freeze is declared at commit 922e7c0, the second RTL timing work (runs
09a to 09d), which brings placed setup at SS to -41.9 ps, inside the -50 ps
allowed at placement. From here on an RTL change needs a reason from a
report, a review or a failing test, and CI runs coverage with the testbench
and mutants. The frozen RTL keeps the behaviour of 81dd47c at the ports
cycle for cycle, and run 12 took it to GDS. Two RTL changes came after run
12's inputs, and run 13 is the first to place and route them. The egress
gate has been opened on STATUS.ready as well, because memN_cpl_ready stayed 0
after the clear until the first message or extent-map access, against the
interface description, which a new step of the core_reset run showed
failing. Each regional reset stage is now one kit flop in hdm_reset_stage,
because synthesis merged the eight inferred stages into one flop whose reset
net crossed the die through up to 12 buffer levels; in run 13 the eight
stages sit in their regions, and every path from them meets setup routed
(worst +9.9 ps at SS, `scripts/reset_tree.tcl`).

Runs 16 and 17 rebuilt run 13's chain from clean checkouts on new
machines and gave its figures at every stage that they reached
(`runs/16-rebuild.rst`, `runs/17-whole-make-signoff.rst`); run 17's
machine was too slow for the whole of `make signoff` in one session. Trials
of the clock tree at the tree stage (`runs/17a-clock-tree-trials.rst`)
traced the insertion delay: the trunk and spine bring the clock to the
regional gates at 210 to 290 ps at SS, half of it wire, and a shallower tree
below the gates cut the median arrival but not the latest, so the flow
keeps the tree builder.

Seven mutants survive the testbench, and each is reasoned, not proved, to
change nothing that the interface defines. The egress reset stage clocked on
the falling edge (10) asserts and releases that region's reset one cycle
ahead of the others, and no message or completion reaches the egress region
in the cycles around either edge, because the filter clear that follows a
reset lasts hundreds of cycles. The match-table gate enable held on (9) and
the table's stage-4 line flag reset to 1 (101) only add clock edges, because
that flag is used only together with the stage-3 flag, which is 0 through
reset, and is reloaded with 0 at the first edge after it. Bank 2's SRAM
enable held on (14) only adds idle reads and rewrites set 0 with the zeros of
the clear. An entry held again without its pending flag (22) needs a held
read whose flag is clear on a line with a pending back-invalidate, and every
back-invalidate created while a read is held or replaying sets that flag
through the victim's held entries. The AHB word register loaded in every
idle cycle (92) still holds the access's own address once the request leaves
idle. The ingress NDR reservation flags left out of reset (93) shift in
zeros, because no message is picked before the clear ends, so they are empty
when traffic starts.

| Target | Required | Measured | Run |
|---|---|---|---|
| M2S messages a cycle | at least 1.0 | 1.000 | bench `test=workload`, commit 93eded9 |
| Write data a cycle | at least 64 B | 64.0 B | bench `test=workload`, commit 93eded9 |
| Read latency, port to port | at most 7 cycles | 7 | bench `test=workload`, commit 93eded9 |
| Testbench | 12 runs pass | 12 of 12 | `signoff --only bench`, commit 3cf8e7d |
| Coverage | 90% of lines and branches | 99.73% and 99.52% | `signoff --only coverage`, commit 3cf8e7d |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff --only mutants`, commit 3cf8e7d |
| Placed cells | about 50,000, at most 100,000 | 117,137 placed; 150,929 after the tree, setup repair and hold repair, 151,409 after the shift-mode hold repair, 151,551 after the slew repair on the global routes | run 18, commit e5f6729 |
| Setup slack at SS after placement | about -50 ps or better | -41.2 ps (TNS -3.7 ns); -41.9 ps in run 09d | run 11, commit 0a80781 |
| clk_core insertion delay | at most 350 ps | 648.6 ps at SS, 440.7 ps at FF | run 18, routed, `make clock_report` |
| clk_core skew | at most 80 ps | 104.5 ps at SS, 100.4 ps at FF | run 18, routed, `make clock_report` |
| clk_core flops behind a regional gate | at least 85% | 99.7% | run 18, routed, `make clock_report` |
| Scan chains | 16, balanced | 16 of 1,756 or 1,757 flops; the shift simulation passes on the routed netlist and fails on a broken chain | run 18, `make scan_shift scan_shift_broken` |
| SLVT share | at most 35% | 11.2% | run 18, routed, after the ECO, `scripts/vt_share.tcl` |
| Static IR drop per rail | at most 2.5% | 1.80% on VDD, 1.62% on VSS | run 18, `signoff run --record`, commit e5f6729 |
| Setup and hold at SS and FF, routed | no violation | setup -59.1 ps at SS, met at TT and FF; hold -10.3 ps at SS and -28.4 ps at FF in func, -29.7 ps at FF in shift (input ports into the ingress write-data registers) | run 18, `signoff run --record`, commit e5f6729 |
| Detailed routing, DRC and LVS | no violation | 0 violations from the router; `signoff` lvs and routing pass, and the DRC deck finds no marker in the 116 of 578 windows that it sampled | run 18 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; slack, clocks and electrical open | run 18, `make signoff` (`signoff run --record`), commit e5f6729 |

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
- `doc/model_checking.rst`: the Murphi models and what they found.
- `runs/`: the table of runs and a record of each run that decided something.
