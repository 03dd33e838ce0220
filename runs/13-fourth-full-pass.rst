Fourth full pass
================

This run took the RTL of commit 8044ac8 (the frozen RTL with the two changes
made after run 12: the egress gate opened on STATUS.ready, and each regional
reset stage a kit flop) from synthesis to GDS and ran the sign-off on it in
five parts. It started twice. The first attempt reached detailed routing,
where it was lost when its machine was restarted. The second ran every stage
again from a clean checkout on a new machine, ``make place`` and then ``make
gds``, on cores 0 to 7 with eight threads, the defaults, except for detailed
routing (below). Every stage ran the scripts of commit e23f3be, whose flow
differs from that of 5b73b20 only in the ECO stage, and the sign-off ran
from commit 05b3d6f, whose flow is the same. Both attempts gave the same
figures at every stage that both ran (placement, the tree, repair, the
shift-mode repair and global routing), to the cell and the tenth of a
picosecond, so the figures below are those of the second.

.. image:: 13-fourth-full-pass.png
   :width: 100%

The picture shows the cell density of the final database in 4 um bins
(darker is denser, filler left out) and the eight SRAMs in their three
columns.

Placement
---------

Synthesis gave 112,509 cells. Placement and its repairs (``make place``,
37 minutes) gave:

::

   [10:52:45] detail_place: 117137 cells (28456 sequential), 6805 taps, 8 macros
   wns max -42.10
   tns max -237.31

Hold at placement, with ideal clocks, was +30.2 ps. The eight regional reset
stages now stand apart, each placed in its region (``scripts/reset_tree.tcl``
on the placed database, slow corner, placement parasitics, ideal clocks):

::

   stage                                  x_um     y_um   loads arrival_ps  slack_ps
   u_reset_egress.stage                  249.9    145.3     222      657.5     288.5
   u_reset_ingress.stage                  39.5    143.6    1105      904.2      37.4
   u_reset_match.stage                   111.0    144.7     654      670.0     270.8
   u_reset_park.stage                    140.2    126.4       5      273.7     633.4
   u_reset_sf0.stage                     137.9     89.9     168      623.7     309.0
   u_reset_sf1.stage                     198.7     45.4     168      905.4      40.9
   u_reset_sf2.stage                     208.4     58.0     168      663.9     266.0
   u_reset_sf3.stage                     250.3     84.2     168      572.8     364.0

On the final database, with its extraction and the built tree, the same
script gives:

::

   stage                                  x_um     y_um   loads arrival_ps  slack_ps
   u_reset_egress.stage                  249.9    145.3     238     1243.0     191.3
   u_reset_ingress.stage                  39.5    143.6    1105     1513.8       9.9
   u_reset_match.stage                   111.0    144.7     657     1322.5     159.6
   u_reset_park.stage                    140.2    126.4       5      897.0     601.4
   u_reset_sf0.stage                     137.9     89.9     168     1236.3     323.7
   u_reset_sf1.stage                     198.7     45.4     168     1397.1     188.1
   u_reset_sf2.stage                     208.4     58.0     168     1233.0     331.6
   u_reset_sf3.stage                     250.3     84.2     168     1148.8     400.8

"loads" counts the register inputs that each stage reaches, and the arrival
is that of the latest path from the stage's clock pin, through the reset
terms of the logic, to one of them (with the clock's insertion delay once
the tree is built). Every such path meets setup, at placement and routed.
Run 11's merged stage reached 2,034 loads.

Clock tree
----------

Storage gates are now split into clones of up to 20 flops within 40 um
(32 within 50 um before), a gate that drives its flops directly is an
ICGx8DC above 12 flops and an ICGx5 at or below, leaves are clustered at 20
flops within 45 um, and after the tree the flops over 85 ps of clock arrival
at SS on a net are given a BUFx8 of their own where they lie more than
15 um from the net's driver. The stage took 315 s:

::

   [10:55:57] cts: 11 clock nets with a flop over 85 ps, 24 buffers at far flops
   clk_core: 28046 sinks, latest 662.3 ps, earliest 569.3 ps, skew 93.0 ps
   hclk: 85 sinks, latest 625.7 ps, skew 11.6 ps
   [10:58:57] cts: 129526 cells, 29811 sequential

There are 1,355 clones, 1,680 gates that drive their flops directly, 75
ungated sinks and 9,517 branch-balancing buffers. The gated share is 99.7%.

Repair
------

The repair stage is unchanged since run 12: ``repair_design``, setup repair
on the worst fifth of the failing endpoints, and hold repair with a 15 ps
margin, both corners loaded and the scan enable free. It took 6,037 s on the
second machine against 3,969 s on the first, for the same result:

::

   [11:01:26] repair_before: stage repair_before
   setup wns -977.1 ps, tns -396518.7 ps
   hold worst -68.9 ps, tns -85381.4 ps
   [INFO RSZ-0038] Inserted 1023 buffers in 428 nets.
   [11:33:03] repair_setup: stage repair_setup
   setup wns -49.5 ps, tns -10419.4 ps
   [INFO RSZ-0032] Inserted 4209 hold buffers.
   [12:39:31] repair: stage repair
   cells 150929, sequential 29811, cell area 23582.8 um2, fill and taps left out
   setup wns -49.6 ps, tns -9555.1 ps
   hold worst -40.5 ps, tns -724.3 ps

Setup repair left 130,539 cells, and hold repair found 21,406 endpoints
short of its margin (22,020 in run 12) and took the count to 150,929: 20,390
cells (21,431 in run 12), although its summary line counts 4,209 hold
buffers. It ended with RSZ-0064 (not every hold check repaired within the
margin), and the worst left, -40.5 ps, is the scan input of s2m_ndr_valid's
register.

Shift-mode repair
-----------------

The first attempt's shift-mode repair put a hold buffer of 138 ps at SS on
the functional input mem_wd_ready, which drives storage-gate enables, and
func setup at global route fell to -198.6 ps. Functional inputs are now left
out of that repair (``set_false_path -hold`` from them, in its own session):
sign-off found no functional input short of hold in shift mode in run 12.

The stage now also frees test_mode, because OpenSTA passes no clock edge
through an ICG whose SE is held at 1 and left the registers behind the gates
untimed in this mode, and pads each chain head with HB4xp67 delay cells until
its scan_in path has 120 ps of hold slack, since routing took 55 to 83 ps
from those paths in run 12. It took 513 s:

::

   [12:41:28] repair_shift_before: stage repair_shift_before
   hold worst -56.2 ps, tns -913.6 ps
   [INFO RSZ-0046] Found 436 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 434 hold buffers.
   [12:46:30] repair_shift: 46 delay cells at the chain heads
   [12:48:06] repair_shift: stage repair_shift
   cells 151409, sequential 29811, cell area 23631.8 um2, fill and taps left out
   hold worst 15.0 ps, tns 0.0 ps

The heads ended with 120.2 to 147.8 ps of hold slack in this mode.

Routing
-------

Global routing, unchanged since run 12, ended with no overflow (3 min 34 s
of routing; 1,590,302 um of wire, 1,567,116 in run 12):

::

   [12:59:49] global_route: stage global_route
   cells 151409, sequential 29811, cell area 23631.8 um2, fill and taps left out
   setup wns -75.2 ps, tns -9075.9 ps
   hold worst -28.7 ps, tns -5068.3 ps
   clk_core: 28046 sinks, latest 673.8 ps, earliest 572.8 ps, skew 101.0 ps

Run 12 was at -86.8 ps, 741.3 ps and 130.1 ps here. Each region's share of
the insertion delay at SS with global-route parasitics:

::

   region     sinks  mux_ps trunk_ps gate_ps below_ps late_max  skew_ps early_min
   egress      8265    36.1    226.1    42.7    332.1    660.1     70.6    330.4
   ingress    11469    36.1    231.1    42.1    341.5    673.8     56.4    330.4
   match       3893    36.1    247.0    46.3    302.3    654.8     57.9    320.1
   park         592    36.1    378.2    30.4    172.7    640.5     48.8    320.1
   sf0          938    36.1    395.7    38.4    169.3    662.6     39.4    320.1
   sf1          938    36.1    348.6    34.7    188.3    630.8     42.4    320.1
   sf2          938    36.1    326.1    34.6    219.9    639.8     67.0    320.1
   sf3          938    36.1    360.2    38.3    170.3    628.0     44.7    320.1
   ungated       75    36.1    329.2    24.4    251.8    664.6     38.9    320.1

The slew misses at this stage are the storage-gate clones' test enables (up
to 374.2 ps against 320). One of them, _170914__clone_461/SE, is on a net of
57 clone enables driven by wire5753, a BUFx24 that repair_design put in a
chain of such buffers along the test-enable net. Its slew there is 203.8 ps
with placement parasitics and 354.5 ps with global-route parasitics, so the
repair, which sees only the first, left it in range.

Detailed routing ran on twelve threads on cores 0 to 11 in this attempt
(``ROUTE_THREADS_DRT=12 ROUTE_CPUS=0-11``), because repair had run half as
long again on the second machine as on the first; run 12 and the first
attempt used eight. Routing took 1 h 45 min (the stage 7,457 s, with pin
access) at a peak of 47.8 GB, 5 GB of it in swap, and ended with no
violation:

::

   [INFO DRT-0199]   Number of violations = 39876.
   [INFO DRT-0199]   Number of violations = 5777.
   [INFO DRT-0199]   Number of violations = 3936.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [15:04:16] detail_route: 0 violations left by the router

The finish stage (871 s) placed 630,437 filler cells, found no antenna
violation (ANT-0002, ANT-0001: 0), extracted the routed database and wrote
``routed.odb``:

::

   [15:18:47] routed: stage routed
   cells 151409, sequential 29811, cell area 23631.8 um2, fill and taps left out
   setup wns -87.0 ps, tns -24387.7 ps
   hold worst -22.3 ps, tns -1960.9 ps
   clk_core: 28046 sinks, latest 671.3 ps, earliest 566.7 ps, skew 104.6 ps

Run 12 was at -73.3 ps, -42.6 ps, 711.0 ps and 110.0 ps here. The worst
setup endpoints are the match table's wait_valid flags, and the worst slew is
394.3 ps on storage-gate clones' test enables. The trunk and spine kept their
rule but were again routed partly on M4 and M5 (spine 126.7 um on M4, 2.1 on
M5 and 130.6 on M6; trunk 121.8 um on M4 and 45.7 on M5).

ECO
---

The threshold-voltage ECO (``flow/eco.tcl``) ran on the routed database for
the first time in the chain to the GDS, with the flow's own SPEF, and wrote
``final.odb``. It first swaps to SLVT the drivers of nets that reach a pin
over 290 ps of slew, with test_mode and scan_en free, then swaps the cells on
failing setup paths to SLVT in three rounds, keeping cells whose outputs have
under 20 ps of hold slack and the cells of the clock tree, and then slows
cells on failing hold paths where 60 ps of setup slack remains. It took
about 40 minutes:

::

   [15:26:21] eco_before: stage eco_before
   setup wns -87.0 ps, tns -24387.7 ps
   hold worst -22.3 ps, tns -1960.9 ps
   [15:26:47] eco: 12265 cells drive clock nets and keep their flavour
   [15:30:57] eco: 399 pins over 290 ps on 84 nets; 81 drivers swapped to SLVT, 3 kept; 199 pins over 290 ps after
   [15:41:40] eco: round 1, 989 cells swapped, setup -68.9 ps, hold -22.3 ps
   [15:47:06] eco: round 2, 85 cells swapped, setup -68.2 ps, hold -22.3 ps
   [15:53:03] eco: round 3, 58 cells swapped, setup -66.1 ps, hold -22.3 ps
   [15:53:03] eco: 1132 cells swapped to SLVT, SLVT share 11.2%
   [15:56:57] eco: hold round 1, 30 cells slowed, setup -66.1 ps, hold -21.0 ps
   [16:02:17] final: stage final
   setup wns -66.1 ps, tns -6573.5 ps
   hold worst -21.0 ps, tns -1784.9 ps

The last figures are from a new extraction of the final database. Setup TNS
fell from -24.4 to -6.6 ns. Pins over the 320 ps slew limit in the stage
report went from 98 to 65, but the worst, the test enables of the clones of
_171001_, moved only from 394.3 to 392.3 ps: on those nets the wire, not the
driver, sets the edge, or their drivers were among the three kept; which of
the two was not traced. The clock tree is unchanged by the ECO (latest
671.3 ps, skew 104.6 ps at SS). The GDS was streamed from ``final.def`` in
34 s.

Sign-off
--------

The sign-off started at 16:05 from a checkout of commit 05b3d6f with copies
of the synthesized netlist, the final database and the GDS, in five runs of
``signoff run --only`` side by side (timing; layout; decks; logic; function
and project), because a whole run had taken 100 minutes on the first machine
and this one ran the repair half as long again. Their results are below as
far as they had ended when this record was written; a run split so cannot
use ``--record``, so ``runs/signoff.csv`` keeps run 12's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, gatesim, mutants, goals, record
     - pass: 17 of 17 bench items, 99.73% of lines and 99.52% of branches,
       24 of 24 gate-level runs, 26 of 30 and 17 of 20 mutants caught; 1.0
       message and 64 bytes a cycle, read latency 7 (the function and
       project run ended, SIGNOFF PARTIAL, in 3,073 s)
   * - size, structure, equiv, crossings, rtl
     - pass (the logic run ended, SIGNOFF PARTIAL, in 1,899 s)
   * - placement, grid, macros, power, ir
     - pass: 1.81% drop on VDD and 1.62% on VSS against 2.5%
   * - routing, lvs
     - pass
   * - drc
     - pass in the deck: no marker in the 116 of the die's 578 windows that
       it sampled (run 12's sample had one V1.S.2 marker). The check itself
       failed only on the open item kept for run 12's marker, under which
       nothing failed, and that item is now removed
   * - corners, parasitics
     - pass
   * - slack
     - open: func setup -66.1 ps at SS on 279 endpoints (6.4 ns in all),
       248 of them in the match table, from bank 2's lookup stage into its
       bisnp_ready and wait_valid flags, and the worst from the ingress
       conflict-order flag into the decoder; met at TT and FF. Func hold
       -9.9, -19.1 and -27.6 ps at SS, TT and FF (6, 29 and 405 endpoints,
       392 of the last from input ports, m2s_rwd_data into the ingress
       write-data registers the worst); shift hold -13.6, -20.2 and -27.1 ps
       on the same paths
   * - electrical
     - open: 33 pins over the 320 ps slew limit at SS and TT and 57 at FF
       (worst 372 and 392 ps), all at SS on storage gates' test enables (28
       clones and 5 gates); one pin 0.07 fF over its capacitance limit at
       FF. This row first said 34 and 58, counting the first pin of the
       report twice

The flow's own final report gave the same worst setup slack, -66.1 ps, but
a different worst hold endpoint (-21.0 ps on a scan input in the egress),
because it times both corners in one session and its port budgets count
from a clock arrival that mixes them. The input-port hold misses are new:
in run 12 the misses were scan inputs and scan_in ports. The shift-mode
repair now leaves the functional inputs to the functional repair; what
slack these paths had after that repair and after the shift-mode repair was
not read, so which step or routing took it is not known.

When this record was last written (17:25), the timing run had not yet
judged clocks, sdc, constrained and exceptions; its audit of the slow
corner's constraints had been running for about 50 minutes on one thread.
Those four checks are judged in the whole run below. The four-state
simulation, which reads the RTL, was not rerun.

Whole sign-off run
------------------

A whole ``signoff run signoff/plainsong_hdm.toml --record -j 10`` ran in
the next session on the same database, the same GDS and the same
synthesized netlist, from a checkout of commit 923d51c (the flow and
constraints of 05b3d6f), on cores 0 to 9. It took 11,385 s, beside the cell
ECO of run 14 for most of that time, and wrote ``runs/signoff.csv``:

::

   SIGNOFF OPEN plainsong_hdm (not signed off): 25 passed; open: slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2359 s
   OPEN  electrical   5 of 13 items passed, 2379 s
   OPEN  slack        35 of 42 items passed, 2391 s
   PASS  exceptions   3 of 3 items passed, 8299 s
   OPEN  clocks       11 of 13 items passed, 8299 s
           fail slew/func/TT: 69.243 ps (at most 60), u_park_buffer.sram_wdata[511]$_DFF_P_/CLK; 15 of 28123 pins over
   PASS  constrained  19 of 19 items passed, 8300 s
   PASS  sdc          22 of 22 items passed, 8303 s
   PASS  ir           2 of 2 items passed, 8863 s
   PASS  routing      6 of 6 items passed, 11287 s

Every check gave the figures of the five-part run, and the four that had not
ended there are now judged: sdc, constrained and exceptions pass, and clocks
is open on clock-pin slew at TT alone, 15 of 28,123 pins over the 60 ps
limit, the worst 69.2 ps, against 219 pins and 110.0 ps in run 12. The audits
of the slow corner's constraints, one thread each, ended about 98 minutes
after the slack check, and the routing check ended last, at 11,287 s. The DRC deck sampled the same
116 windows and found no marker. The hand-off views (``make views``) were
written from the final database in the same session, in 15 minutes on five
cores.

Project scripts
---------------

The project's own scripts ran on the final database on cores 13 and 14
(``make clock_report vt_share scan_shift scan_shift_broken``):

::

   PASS SLVT share 11.2%, limit 35%
   FAIL SS insertion: largest insertion delay 649.2 ps, limit 350 ps
   FAIL SS skew: overall skew 104.6 ps (largest in a region 86.2 ps, ingress and decode), limit 80 ps
   PASS SS gated_share: gated share 99.7%, limit 85%
   FAIL TT insertion: largest insertion delay 517.3 ps, limit 350 ps
   FAIL TT skew: overall skew 99.2 ps (largest in a region 84.0 ps, ingress and decode), limit 80 ps
   FAIL FF insertion: largest insertion delay 441.1 ps, limit 350 ps
   FAIL FF skew: overall skew 101.5 ps (largest in a region 83.2 ps, ingress and decode), limit 80 ps
   PASS FF gated_share: gated share 99.7%, limit 85%
   trace_chains: 28108 scan flops, lengths 1756 to 1757
   scan: PASS, every chain shifts
   scan: FAIL, 15 passed, 1 failed        (the broken-chain case, as expected)

What comes next
---------------

- The test-enable nets of the storage-gate clones are repaired with
  placement parasitics, which put their slew at about 200 ps where global
  routing gives 355 and the routed extraction 394. They need a repair with
  global-route parasitics, or a shorter reach for each test-enable buffer.
- The clock tree is still about 320 ps over its insertion target and 25 ps
  over its skew target at SS, nearly all of it below the regional gates.
- Setup is -66.1 ps at SS in the flow's report, on the match table's
  wait_valid flags, and hold -21.0 ps on scan inputs.
- The trunk and spine are still routed partly on M4 and M5.
- Hold at FF misses on 392 paths from input ports into the ingress
  registers. The cell ECO (``make eco_route``), which adds hold cells and
  routes again, has not yet run to its end on any database.
- A whole ``signoff run --record`` took 190 minutes on ten cores beside the
  cell ECO, its routing check and the audits of the slow corner last, so it
  has to start early in a session.
