Trial clock tree on the gated netlist
=====================================

This run took the netlist with storage clock gates and MT_DEPTH 32 through
the project's stages to detailed placement in ``build/flow``, then built a
trial clock tree and repaired hold (``flow/cts_trial.tcl``). Its RTL was the
working tree between commits f9a518d and 1794e95, with the storage gating of
run 03 (258 storage gates). It differs from run 03 in two ways: the root
multiplexers are placed beside their clock pins before global placement, and
the clock tree and hold repair were run.

.. image:: 05-gated-clock-tree-trial.png
   :width: 100%

The picture shows the placed cell density in 4 um bins (darker is denser) and
the eight SRAMs in their three columns.

::

   [08:25:03] synthesis: 109757 cells (27099 sequential), cell area 15558 um2, macro area 11691 um2
   [08:25:03] core: (15558 + 11691) / 0.53 = 51412 um2, so 320.7 x 160.3 um at 2:1
   [08:25:03] core: 324.00 x 162.00 um, utilization 51.9%
   [08:28:44] global_place: u_clock_mux_core.mux     at (3.13, 2.43)
   [08:37:22] detail_place: 113798 cells (27103 sequential), 6680 taps, 8 macros
   wns max -1251.80
   tns max -3658865.25

Insertion delay
---------------

The tree was built by ``clock_tree_synthesis`` with BUFx12 buffers and clock
wires estimated on M5, after the eight regional gates had been placed on the
spine. Arrivals are at SS with the constraints' derates.

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - Insertion (ps)
     - Skew (ps)
   * - ingress
     - 10,748
     - 886 to 976
     - 90
   * - egress
     - 8,240 and the extent-map SRAM
     - 910 to 1,072
     - 161
   * - match
     - 3,411
     - 964 to 1,024
     - 60
   * - sf0 to sf3
     - 922 each and one SRAM each
     - 920 to 1,015
     - 18 to 65
   * - park
     - 589 and three SRAMs
     - 1,008 to 1,069
     - 60
   * - ungated
     - 54
     - 996 to 1,068
     - 72
   * - all
     - 26,738
     - 886 to 1,072
     - 186

The gated share is 99.8% (26,676 of 26,730 clk_core flops).

.. list-table::
   :header-rows: 1

   * - Segment
     - Plan (ps)
     - Run 02 (ps)
     - This run (ps)
   * - port to the multiplexer output
     - 40
     - 244
     - 109
   * - multiplexer to the gate CLK pins
     - 150
     - 140 to 450
     - 185 to 636
   * - through the gate
     - 40
     - 64 to 180
     - 72 to 194
   * - below the gate
     - 90
     - up to 430
     - 238 to 583
   * - total
     - 350 at most
     - 887 to 997
     - 886 to 1,072

Placing the multiplexer at its pin took 135 ps off the first segment, but the
tree builder gives the trunk no structure of its own. It buffers each gate's
clock separately from the multiplexer. The gates in the macro columns (park,
sf0 to sf3) get 567 to 746 ps before their CLK pin, while the egress gate,
farther east, gets 295 ps. Below the gates, the
storage gates add a level, and the single ICGx1 of a regional gate drives up
to 10,748 sinks. The tree builder then delays the 54 ungated flops to match
the gated ones, so the egress enable flop is clocked at 1,061 ps and its gate
at 260 ps, which costs the gating check 808 ps of skew:

::

   Clock clk_core
   1060.87 source latency enable_egress$_DFF_P_/CLK ^
   -260.19 target latency u_gate_egress.gate/CLK ^

The stock tree cannot meet the plan. The trunk and spine need to be built as
their own buffered net with the gates as its taps, and the trees below the
gates built with ``-clk_nets`` on the tap nets, so that the enable flops
stay near the gate's own clock.

Hold repair
-----------

Hold was repaired with the slow and fast corners loaded.

::

   [INFO RSZ-0046] Found 12987 endpoints with hold violations.
   [WARNING RSZ-0066] Unable to repair all hold violations.
   placed cells before hold repair: 120993
   placed cells after hold repair: 133384
   worst slack min -635.32

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells (no taps)
   * - detailed placement
     - 113,798
   * - after the clock tree
     - 120,993
   * - after hold repair
     - 133,384, of which 12,391 hold buffers

The hold buffers are counted by their instance names in the database. The
repair report gives 4,922, which is too low.

Two kinds of path that need no hold repair are timed in ``func`` and took
many of these buffers, and the worst of them were still failing when the
repair stopped:

* Scan paths from the lockup latches (hclk) into clk_core flops, at -635 ps
  (``scan_lockup_2`` to ``u_ingress.rwd_payload[2][64]/SI``). They only shift
  in ``shift``, where both trees run on scan_clk.
* The register request from u_ahb into its synchronizer, at -817 ps before
  repair (``u_regs.request_sync.stage1/D``). The storage-gating pass renames
  the flops behind u_ahb's output ports after the nets they drive (the request
  flop becomes ``u_regs.request_sync.d``), so the exceptions that name
  ``u_ahb.*`` no longer cover the crossing. The early sign-off run shows the
  same drop, from 1,796 excepted endpoints in run 02 to 322 here.

The hold count above is therefore an upper bound for this netlist, and the
constraints need the crossing named by something that survives flattening.

Checks
------

``tests/check_floorplan.tcl`` passed all 51 items on the placed database,
with the utilization at the floorplan at 51.9% and 16 chains of 1,675 or
1,676 flops. With ``FAULT=rotate_macro`` it failed three items (clock pin
side, M4 track, keep-out) and with ``FAULT=move_pin`` one (port edge), and
exited with 1 both times.

``signoff run --early`` on ``build/flow/detail_place.odb`` passed lock,
placement (taps), exceptions, constrained and sdc, and ended with
``SIGNOFF PARTIAL``. It listed the false paths at constraints/func.sdc:65 and
:72 as paths inside one clock that need the project's own proof.

The core height was rounded up to a multiple of 2.16 um, which left the
utilization at 51.9%. floorplan.tcl now rounds to the nearest multiple, which
for this netlist gives a height of 159.84 um and 53.3% by calculation. That
change was run on the floorplan stage alone, on the netlist of run 02.

Not checked
-----------

No routing, extraction or IR-drop run was made, and timing is from placement
estimates. Timing and hold repair used the ``func`` constraints only. The SRAM
clock pins were left on the tree builder's macro tree, and the SRAM figures
rest on the kit's typical-only Liberty, so they are estimates.
