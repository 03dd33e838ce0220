First full pass
===============

This run took the RTL of commit 9a21521 through the whole flow on a new
machine, from synthesis to GDS, with the stages of commits dcb4f0e and
96a4ade: ``make place``, then ``make gds`` with ``CPUS=0-7 THREADS=8``. Its
purpose was to reach a routed database and a whole sign-off run, however far
from closure, so that every miss is known.

.. image:: 07-first-full-pass.png
   :width: 100%

The picture shows the cell density of the routed database in 4 um bins
(darker is denser, filler left out) and the eight SRAMs in their three
columns.

Placement
---------

Synthesis and placement repeated run 06, since the RTL was the same. Two
fixes of the scan stitching and the tie cells went in first.

::

   [11:10:00] scan_stitch: removing dead _312423_ (BUFx2_ASAP7_75t_L) on scan_out[0]
   [11:10:11] detail_place: repair_tie_fanout TIELOx1_ASAP7_75t_L/L
   [INFO RSZ-0042] Inserted 296 tie TIELOx1_ASAP7_75t_L instances.
   [11:15:14] detail_place: 112864 cells (27157 sequential), 6616 taps, 8 macros
   wns max -886.15

The buffers that synthesis left on the tied scan_out nets had kept the ports'
net names once the chains took the ports, so the written netlist had two
drivers on every scan_out and the scan shift simulation could not run. The 16
buffers and their nets are now removed, and the scan shift simulation passes
on the placed netlist (16 of 16 chains, 1,679 or 1,680 flops each). One TIELO
had 307 loads across the die; repair_tie_fanout now gives each tied input its
own tie cell.

Clock tree
----------

The first tree stopped at once on ODB-0360, because global placement leaves
the root multiplexers FIRM and the trunk script moves them; they are now freed
before the move. The second tree hung the extent map's SRAM clock on a leaf
behind a storage gate, which would have clocked the SRAM with that gate's
enable. Only nets reached through buffers are candidates now.

The third tree, whose branches were built by the tree builder alone, had a
skew of 360.9 ps at SS, and hold before repair was -318 ps with a TNS of
-440.5 ns. Flops behind a storage gate arrive up to 360 ps after the flops
beside them, because the tree builder balances each listed net by itself.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement parasitics
     - Trees alone
     - With branch balancing
   * - latest clk_core arrival
     - 874.6 ps
     - 953.9 ps
   * - clk_core skew
     - 360.9 ps
     - 163.0 ps
   * - worst hold before repair (FF)
     - -318.3 ps
     - -140.3 ps
   * - hold TNS before repair
     - -440.5 ns
     - -248.4 ns
   * - cells after the tree
     - 116,473
     - 136,626

The branch balancing adds 20,118 BUFx4 cells, most of them (8,253) in the
egress region. The trunk and the regions are described with their measured
insertion delay in the clock trunk document.

Repair
------

Setup repair after the tree ran for 20 minutes on a tenth of the 10,328
failing endpoints and took the worst path from -950 to -740 ps, without
changing the failing count. It was stopped, and setup is left to the RTL.
Hold repair inserted 17,342 buffers in 26 minutes:

::

   [INFO RSZ-0046] Found 17796 endpoints with hold violations.
       final |      19 |   17342 |            0 |    +5.4% | -55.171 | -34931.250 | u_sf_bank2.sram_wdata[67]$_SDFFE_PP0N_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cells 153974, sequential 27157, cell area 22722.4 um2, fill and taps left out
   setup wns -951.4 ps, tns -2805425.5 ps
   hold worst -54.8 ps, tns -27211.5 ps

Most hold endpoints are scan inputs, since the shift paths are repaired with
the scan enable free.

Global route
------------

With the clock layer range on M6 and M7 alone, the router found 23,131 clock
nets (the tree's upper levels and the 20,118 short nets of the delay chains)
and kept its overflow through 50 rounds. It then dropped the tree builder's
double spacing on the storage gates' roots and started another 50, at about
35 s a round, and the run was stopped. The clock range was widened to M4 to
M7 and the non-default rule kept only on the trunk and spine. The router then
ended with no overflow after 9 rounds:

::

   M2              651778        394365           60.51%             0 /  0 /  0
   M3             1192403        577281           48.41%             0 /  0 /  0
   M4             1238246        523387           42.27%             0 /  0 /  0
   M5             1316817        257827           19.58%             0 /  0 /  0
   M6             1120819        352689           31.47%             0 /  0 /  0
   M7             1142534         51685            4.52%             0 /  0 /  0
   Total          6662597       2157234           32.38%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1518529 um
   setup wns -964.4 ps, tns -3298290.7 ps
   hold worst -63.0 ps, tns -44588.2 ps

Repair at global route was left out: repair_design alone ran past nine
minutes there, on top of the 26 minutes of hold repair after the tree. The
last hold fixes belong to the ECO stage. After global routing the latest
clk_core arrival was 962.3 ps and the skew 192.1 ps at SS.

Detailed route
--------------

Detailed routing ran on twelve threads (cores 0 to 11) and ended with no
violation after 73 minutes:

::

   [INFO DRT-0199]   Number of violations = 5679.      (after the 1st round)
   [INFO DRT-0199]   Number of violations = 0.
   [15:24:48] detail_route: 0 violations left by the router
   [INFO DRT-0267] cpu time = 11:14:45, elapsed time = 01:06:17, memory = 40380.43 (MB), peak = 47490.00 (MB)

Its memory reached 47.5 GB, all that the machine has, and a 16 GB swap file
was added by hand during the first round to keep it alive. Eight threads
would need less, and the next run should use them or a machine with more
memory.

The trunk and spine kept their double-width, double-spacing rule, but with
the clock range widened to M4 the router put them on M4 and M5 instead of M6
and M7:

::

   drt: clk_core_spine_out 102.958 5 17 0 0.025 0.945 101.412 0.576 0 0 0 0 0
   drt: clk_core_trunk_0_out 153.505 2 10 0 0.01 0.41 107.773 45.312 0 0 0 0 0

The next run must hold the trunk nets alone to M6 and M7.

Filler and checks
-----------------

Filler took 564,091 cells, check_antennas found no violation, and both
supply nets are connected. The SLVT share of the 153,974 logic cells is 6.1%
(LVT 35.0%, RVT 58.9%, ``scripts/vt_share.tcl``).

Sign-off
--------

No whole ``signoff run`` was made on this database. The checks were run as
five groups side by side, each with its own folder, from a checkout of commit
5a93141 whose RTL is that of 9a21521 (timing, layout, logic, decks and
gatesim), and the logic checks were run again with the crossing and latch
entries that the configuration has now. The lock check needs the project's
own checkout and was run there. Results, with the tool's own lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size
     - pass
   * - bench, coverage, mutants
     - fail: the hclk_reset run now includes the abandoned extent-map write,
       which this RTL gets wrong (fixed in commit 7d4557f), so coverage and
       mutants could not run
   * - gatesim
     - fail: 22 of 24 pass; hclk_reset fails on the synthesized and the
       final netlist from every start, as on the RTL
   * - equiv
     - pass (6 of 6), with scan_en and test_mode at 0
   * - structure
     - fail: 101 constant outputs and 143 unread inputs not listed under
       [[allow]]; the 3 lockup latches pass with the new entry
   * - crossings
     - fail without [[crossing]] entries (9,527 crossings unlisted); pass (8
       of 8) with the entries of the register handshake and the resets
   * - placement, grid, macros, power, routing
     - pass; 93.3 mW on the workload, 1,253,900 um of wire
   * - ir
     - pass: 1.51% on VDD and 1.29% on VSS against 2.5%. The first reading,
       3.75% and 4.51% at the east edge, used feed points from an earlier,
       narrower placement that left out the M7 straps east of x = 280 um
   * - drc
     - pass (3 of 3, 32 minutes)
   * - lvs
     - pass (the kit has no LVS deck: metal and vias traced to the pins)
   * - corners, parasitics
     - pass
   * - slack
     - fail, below
   * - electrical
     - fail: 1,134 pins over the 320 ps slew limit at SS, 47 input ports with
       no buffer

::

   fail setup/func/SS: -0.97933 ns (at least 0), u_match_table.line_s4_reg[19]$_DFF_P_/QN to _132397_/ENA; 11251 of 55302 endpoints miss, by 3176 ns in all
   fail hold/func/SS: -0.063246 ns (at least 0), u_egress.reads[4][1]$_SDFF_PP0_/QN to u_sf_bank2.sram_wdata[47]$_SDFFE_PP0N_/SI; 886 of 55283 endpoints miss, by 20.64 ns in all
   fail setup/func/FF: -0.062872 ns (at least 0), u_ingress.wbq_free_reg[6]$_SDFF_PP0_/QN to u_decoder.k1[2]$_SDFF_PP0_/D; 236 of 55302 endpoints miss, by 3.11 ns in all
   fail hold/func/FF: -0.060483 ns (at least 0), u_egress.reads[4][1]$_SDFF_PP0_/QN to u_sf_bank2.sram_wdata[47]$_SDFFE_PP0N_/SI; 1987 of 55283 endpoints miss, by 42.97 ns in all
   fail hold/shift/SS: -0.66138 ns (at least 0), u_regs.request_sync.d$_DFF_P_/QN to u_regs.request_sync.stage1$_DFF_P_/D; 1720 of 55318 endpoints miss, by 325.7 ns in all
   fail output_hold/shift/SS: -0.49329 ns (at least 0), hrdata[28]$_SDFFE_PN0P_/QN to hrdata[28]; 34 of 979 endpoints miss, by 16.53 ns in all

The setup misses are the RTL's (placed WNS -886 ps on this RTL), made worse
by about 100 ps of clock skew and by the storage gates' enables, whose
launching flops are clocked several hundred picoseconds after the gates. The
func hold misses are scan inputs that hold repair left with RSZ-0064 and were
meant for the ECO stage, which was not run. In shift mode scan_clk reaches the
hclk tree (233 ps) far earlier than the clk_core tree (about 900 ps), so paths
from the hclk side into the core side and the hclk outputs miss hold; the
tree must bring the two closer, or shift-mode hold repair must see those
paths.

The project's own scripts on this database: the scan shift simulation passes
on all 16 chains and fails, as it must, when chain 3 is broken (15 passed, 1
failed); the SLVT share is 6.1%; the clock report gives 924.0, 702.7 and
573.0 ps of insertion and 186.0, 142.2 and 117.5 ps of skew at SS, TT and FF,
with 99.8% of the flops behind a regional gate. It first reported 18.6%, because it stopped at the storage
gates; that was corrected.

The hand-off views (``make views``) were written from this database: GDS, LEF,
netlist, SPEF and Liberty at SS, TT and FF, and the SDC of both modes.

Stopped unfinished after 60 minutes, to land: the timing group's clocks,
sdc, constrained and exceptions checks (still in a single-threaded audit of
func at SS) and the logic group's rtl check. sdc, constrained and exceptions
pass in ``signoff --early`` on the placed database in CI; clocks and rtl have
no result. Not run on this database: the ECO stage, and a whole ``signoff
run`` with ``--record``, so ``runs/signoff.csv`` was not written.

What follows from this run
--------------------------

- Setup: the RTL still misses by 650 to 750 ps after placement (runs 08a to
  08j), so the RTL comes first, and setup repair after the tree stays off
  until it is close.
- Clock: storage gates driving a tree of their own in series with the
  regional tree set the insertion delay and, through branch balancing, cost
  20,118 buffers; the storage gates' enables then miss their gating checks.
  The next tree should reach the flops below a regional gate in one tree.
- Shift mode: scan_clk reaches the hclk tree about 700 ps before the clk_core
  tree, which the shift-mode hold misses follow from.
- The trunk nets alone must be held to M6 and M7.
- Detailed routing at twelve threads needs more than the machine's 47 GB.
