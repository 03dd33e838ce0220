# Plainsong-HDM

Plainsong-HDM is the host-managed memory decoder and back-invalidate snoop
filter of a CXL memory-expander controller. It takes CXL.mem requests and
writes from the link layer, maps each host address through eight interleave
windows and a 1,024-entry extent map onto four DDR5 subchannels, keeps the
host's caches coherent through an inclusive four-bank snoop filter that
issues BISnp, and orders requests that meet on one line in a match table. It
is one flat level, `plainsong_hdm`, in ASAP7 at 1.0 GHz, with eight SRAM
macros.

![Placed design](runs/06-placement-after-timing-work.png)

The picture shows the placed design of run 06: link ports on the west edge,
the decoder and match table in the middle, the three macro columns (snoop
filter over park buffer, extent map over the third park-buffer macro) and the
subchannel ports on the east edge.

## Status

The design is **not signed off**. It has been taken through placement, and a
trial clock tree has been built on an earlier placement. It has not been
routed, and no whole `signoff` run has been made. The open items are listed
in `signoff/pending`, and the run records in `runs/` give the figures. RTL
freeze has not been declared: the RTL still has to close timing at placement.

| Target | Required | Measured | Run |
|---|---|---|---|
| M2S messages a cycle | at least 1.0 | 1.000 | bench `test=workload`, commit 8c02395 |
| Write data a cycle | at least 64 B | 64.0 B | bench `test=workload`, commit 8c02395 |
| Read latency, port to port | at most 7 cycles | 7 | bench `test=workload`, commit 8c02395 |
| Testbench | 12 runs pass | 12 of 12 | `make bench`, commit 8c02395 |
| Mutants caught | 26 of 30, 14 of 20 | 24 of 30, 15 of 20 | `signoff --only mutants`, RTL of 3a63813 with the bench of this landing |
| Placed cells | about 50,000, at most 100,000 | 114,860 (133,384 with a stock tree and hold repair on run 03's netlist) | runs 08j and 05 |
| Setup slack at SS after placement | about -50 ps or better | -753 ps (TNS -960 ns); -656 ps at best | runs 08j and 08h |
| clk_core insertion delay | at most 350 ps | 485 to 614 ps | run 04 (trial tree) |
| clk_core skew | at most 80 ps | 128.7 ps | run 04 (trial tree) |
| clk_core flops behind a regional gate | at least 85% | 99.8% | run 04 (trial tree) |
| Scan chains | 16, balanced | 16 of 1,675 flops | run 03, `make check` |
| SLVT share | at most 35% | not measured on the design | |
| Static IR drop per rail | at most 2.5% | not measured | |
| Setup and hold at SS and FF, routed | no violation | not measured | |

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout's Python module in
`$PYTHON_EXE`. `make model` also needs Rumur, which `model/run.sh` installs
with apt-get when it is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench and mutants through `signoff`, the four-state and unit simulations, the flow to detailed placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of the ordering rules (outside CI, about 16 minutes) |
| `make place` | synthesis, floorplan, macros, pins, taps, power grid, scan, placement and a slow-corner timing report, in `build/flow` |
| `make cts`, `make route`, `make gds`, `make eco` | the clock trunk and tree, timing repair, routing, GDS and ECO stages (`flow/route.mk`), tried so far only on the first placement |
| `make views` | the hand-off views from the routed database (`flow/views.mk`) |

`build/` is where every run writes. Each flow stage saves its database and
is redone only when the content of its inputs changes.

The sign-off configuration is `signoff/plainsong_hdm.toml`, which includes the
specification's limits in `signoff/plainsong_hdm.limits.toml`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, messages, registers and ordering, enough to
  verify the block from.
- `doc/integration.rst`: resets, credits, port timing, pin order and the chip
  grid that the IR analysis assumes.
- `doc/constraints.rst`: the timing constraints of both modes.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `doc/model_checking.rst`: the Murphi models and what they found.
- `runs/`: the table of runs and a record of each run that decided something.
