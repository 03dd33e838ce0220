First placement and trial clock tree
====================================

This run took the first complete RTL of plainsong_hdm through synthesis,
floorplan, scan insertion and placement, then built a trial clock tree and
repaired hold. The RTL and constraints were a copy of the working tree taken
before the pipeline core was committed (a3ada2e), with MT_DEPTH at 48. You can
repeat it with ``make place`` and ``make cts_trial``. Every OpenROAD stage ran
on eight threads.

Results against the plan
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - cells
     - about 50,000 placed
     - 169,257 after synthesis (28,591 sequential, 16,061 BUFx2), 173,915
       placed, 183,794 after the tree and hold repair
   * - cell area after synthesis
     - 8,500 um2
     - 21,489 um2
   * - core
     - 276 x 138 um
     - 354.24 x 177.12 um
   * - utilization at the floorplan
     - 53%
     - 52.9%
   * - setup WNS at SS, ideal clocks
     - 0 ps or better
     - -1,262.8 ps
   * - setup TNS, failing endpoints
     - none
     - -10,813.6 ns, 17,000 of 118,848
   * - insertion delay at SS
     - 350 ps at most
     - 887 to 997 ps
   * - clk_core skew at SS
     - 80 ps at most
     - 110 ps
   * - gated share of clk_core flops
     - 85% at least
     - 99.8% (28,439 of 28,499)

The specification's ceiling is 100,000 cells, so this RTL is above it before
any clock tree or repair. Note that 16,061 of the cells are buffers that ABC
inserts for fanout.

Size
----

The flops alone are 28,591, and the three largest units hold most of them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Sequential cells
   * - u_egress
     - 8,817
   * - u_ingress
     - 8,286
   * - u_match_table
     - 5,141
   * - u_sf_bank0 to u_sf_bank3
     - 922 each
   * - u_regs
     - 854
   * - u_decoder
     - 763
   * - u_park_buffer
     - 591
   * - u_extent_map
     - 302
   * - u_ahb
     - 80
   * - top, gates and synchronizers
     - 72

Storage built from flops makes up most of these. The RwD data queue in
u_ingress (rwd_payload) has 5,760 flops, the write-data queue in u_egress
(u_wd_queue) 4,098, the subchannel request queues 2,352 and the write-data skid
buffer 1,170. ASAP7 has no flop with an enable, so every enabled bit also costs
a multiplexer. The floorplan follows the cell area, so the core grew to
354 x 177 um and the macro columns start at x 188 um instead of 110 um.

Timing at the slow corner
-------------------------

The placed design misses 1 GHz by over a full cycle. The report
(``build/flow/reports/timing_place.rpt``) shows the worst path:

::

   Startpoint: u_egress.port[1][0]$_DFFE_PP_
   Endpoint: u_regs.stray_count[5]$_SDFF_PP0_
   ...
                               2204.3   data arrival time
                               -1262.7   slack (VIOLATED)

It runs through about 40 cells, from the completion match in the egress
across the die to the stray-completion counter in the register file. The
worst paths of the other units are alike, with 25 to 35 levels of logic in one
cycle.

.. list-table::
   :header-rows: 1

   * - Endpoints in
     - Failing
     - Worst slack (ps)
   * - u_match_table
     - 4,888 of 5,141
     - -1,082
   * - u_decoder
     - 671 of 763
     - -983
   * - u_ingress
     - 772 of 8,286
     - -953
   * - u_egress
     - 7,561 of 8,817
     - -921
   * - u_sf_bank0 to u_sf_bank3
     - 702 to 752 of 922
     - -793 to -872
   * - u_extent_map
     - 13 of 302
     - -846
   * - u_park_buffer
     - 59 of 591
     - -315
   * - u_regs
     - 89 of 854
     - -1,263
   * - u_ahb
     - 0 of 80
     - +643

Placement cannot recover this. The pipeline needs more registers on these
paths, and the stray-completion count should be registered in the egress
before it crosses to u_regs.

Trial clock tree
----------------

The tree was built by ``clock_tree_synthesis`` with BUFx12 buffers and clock
wires estimated on M5, after the eight regional gates had been placed on the
spine. The insertion delay at SS is about three times the specification's
350 ps in every region.

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ps)
   * - u_clock_mux_core output
     - 244
   * - regional gate CLK pins
     - 384 to 695
   * - regional gate GCLK pins
     - 565 to 759
   * - sinks
     - 887 to 997

The plan allows 40 ps to the multiplexer output, 150 ps along the trunk, 40 ps
in the gate and 90 ps below it. Each segment is missed:

* The root multiplexer was left to the placer in this run and sat far from
  its pin. It is now placed beside the clk_core pin before global placement
  (run 04).
* The single ICGx1 of each gate drives between 600 and 10,800 sinks, so the
  gate takes 64 to 180 ps and the tree below it up to 430 ps.
* The tree builder balances the 60 ungated flops to the gated ones with 76
  delay buffers. The enable flop of the egress gate is then clocked at 975 ps
  while the gate itself is clocked at 337 ps, which costs the gating check
  639 ps of skew (``report_clock_skew``).

Hold repair
-----------

Hold was repaired with the slow and fast corners loaded.

::

   [INFO RSZ-0046] Found 3765 endpoints with hold violations.
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 4411 hold buffers.

The placed count rose from 179,383 after the tree to 183,794. One path was
left at -33.4 ps, from the mem_wd_ready input to
``u_egress.u_wd_skid.out_data[20]``.

Checks
------

``tests/check_floorplan.tcl`` passed all 51 of its items on the placed
database (utilization, keep-outs, rows, port edges, macro orientations, track
alignment, routing layers and all 16 chains of 1,785 or 1,786 flops). With
``FAULT=rotate_macro`` it failed the orientation and track items of
u_sf_bank0, and with ``FAULT=move_pin`` it failed the port-edge item, so the
check is seen to fail on a bad database.

``signoff run --early`` on ``build/flow/detail_place.odb`` ended:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 26 s
   PASS  exceptions   3 of 3 items passed, 348 s
   PASS  constrained  19 of 19 items passed, 349 s
   PASS  sdc          22 of 22 items passed, 352 s
   SIGNOFF PARTIAL plainsong_hdm (not signed off): 5 passed

Problems met and fixed
----------------------

The first problem stopped this run. The other two were met earlier, on a
stand-in netlist with the real ports and SRAMs, while the scripts were
written.

.. list-table::
   :header-rows: 1

   * - Problem
     - Before
     - After
   * - ORFS stopped at ``Synthesized memory size 4096 exceeds
       SYNTH_MEMORY_MAX_BITS`` on the 5,760-bit RwD data queue
     - synthesis failed
     - SYNTH_MEMORY_MAX_BITS set to 8,192, synthesis passed
   * - 16.2 um channels with 1.08 um keep-outs left rows of 13.99 um, which
       tapcell removed, so one channel held no cells
     - empty channel
     - channels of 15.9 um as planned with 0.8 um keep-outs, rows of 14.3 um
   * - repair_design skipped scan_en, which the constraints hold at 0, and
       left it unbuffered on every scan flop
     - 75 ns slew on SE pins
     - case analysis lifted during repair, scan_en buffered

Not checked
-----------

No routing, extraction, IR-drop or power run was made, so all timing above is
from placement estimates. Timing was read in ``func`` only, so shift-mode
paths and the lockup latches were not timed. The SRAM figures rest on the
kit's typical-only Liberty and are estimates. The trial tree did not move the
SRAM clock pins onto the register tree, and hold repair saw only the ``func``
constraints.
