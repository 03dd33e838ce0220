``make signoff`` with the trunk move and the constraints read again (run 19)
============================================================================

This run is the second ``make signoff`` in one piece, from a clean checkout
of commit 24d4f5a on a machine whose build folder was empty, with the thread
counts of run 18:

::

   make signoff THREADS=8 CPUS=0-7 ROUTE_THREADS_DRT=12 ROUTE_CPUS=0-11

It is the first whole run with three changes since run 18. The trunk and
spine move to M6 and M7 after global routing (runs 18a and 18b). The repair,
routing, finish and ECO stages read the constraints again once parasitics
are in place (runs 18c to 18e). The ingress gate opens on the M2S credit
pulses, an RTL fix for a MemWr lost on the first credit after a core reset,
which a new step of the core_reset run found. A first start of this run on
commit 2847c22, without the fix, was stopped in its repair stage when the
fault turned up.

.. image:: 19-make-signoff.png

Stages
------

::

   clock_gating 110 s, synth 243 s, detail_place 774 s, cts 154 s,
   repair 2,740 s, repair_shift 188 s, global_route 523 s,
   detail_route 3,119 s, finish 471 s, eco 1,125 s, gds 18 s
   the flow (place, gds and views) ended at about 16:30

Synthesis gave 112,648 cells (147 more than run 18), placement 117,221 and
the tree 128,915. Placed setup at SS was -19.0 ps. The router's violations
ran 39,723, 5,604, 3,425, 71, 23, 10, 7 and 0.

::

   [14:03:25] cts: 128915 cells, 29884 sequential
   clk_core: 28046 sinks, latest 665.3 ps, earliest 547.1 ps, skew 118.2 ps
   [14:49:02] repair: stage repair
   cells 150840, sequential 29884, cell area 23576.0 um2, fill and taps left out
   setup wns -44.5 ps, tns -2876.6 ps
   [14:59:21] trunk layers: clk_core_spine_out M4 136.2 M5 9.1 M6 126.0 um before, after: M6 262.2 M7 9.1 um
   [14:59:21] trunk layers: clk_core_trunk_0_out M4 124.3 M5 46.7 um before, after: M6 124.3 M7 46.7 um
   [16:00:39] routed: stage routed
   setup wns -72.9 ps, tns -20654.4 ps
   hold worst -16.1 ps, tns -36.2 ps
   clk_core: 28046 sinks, latest 620.3 ps, earliest 501.4 ps, skew 118.9 ps
   [16:14:57] eco: 1333 cells swapped to SLVT, SLVT share 11.2%
   [16:19:27] final: stage final
   setup wns -55.7 ps, tns -4225.3 ps
   hold worst -5.6 ps, tns -8.4 ps

The trunk and spine were routed on M6 and M7 for the first time (spine
255.9 um on M6 and 2.3 on M7, trunk 122.8 on M6 and 45.6 on M7, under 6 um
of either on M4 and M5).

Sign-off
--------

The flow ended at about 16:30, ``signoff run --record`` took 4,360 s, and
the project's scripts ended at 18:00, 4 h 20 min after the start. The
target ended with exit status 2 because the clock report misses its targets.

::

   SIGNOFF FAIL plainsong_hdm (not signed off): 23 passed; failed: drc; open: slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack: func setup -55.7 ps at SS on 234 endpoints (4.19 ns in all), 206
  of them in the match table's flags from bank 1's lookup stage, 18
  storage-gate enables from mem_wd_ready and 10 in the decoder, the worst
  from ``u_ingress.req_port[3]`` into ``u_decoder.ig1[1]``; met at TT and
  FF. Func hold -2.1, -2.2 and -5.6 ps at SS, TT and FF on 1, 2 and 3
  endpoints, all scan inputs. Shift hold -19.0, -13.8 and -5.6 ps on 19,
  20 and 20 endpoints, at SS and TT the AHB inputs haddr and hwdata into
  u_ahb's registers.
- electrical: 3 pins over the 320 ps slew limit at SS, in both modes (up to
  334.3 ps); TT and FF pass.
- clocks: clock-pin slew at TT up to 75.5 ps against 60, on 10 of 28,123
  pins (the worst ``u_match_table.low_match_s4[23]``), in both modes.
- drc: one V1.S.2 marker at (55.25, 14.41) in the 116 sampled windows,
  beside a VIA12 of the ingress clock leaf net clknet_leaf_124_clk_ingress.
  The router had reported none. It was not on the pending list, so the
  verdict is FAIL, not OPEN. The marker now has its row in
  ``signoff/pending``, and no fix has been tried.
- ir: 1.47% on VDD and 1.86% on VSS, against 2.5%.
- lock is N/A in the run's separate checkout. Every other check passes,
  routing and lvs among them.

The project's scripts:

::

   FOUR-STATE PASS
   scan: PASS, every chain shifts
   scan: FAIL, 15 passed, 1 failed           (the broken chain, as it must)
   FAIL SS insertion: largest insertion delay 598.0 ps, limit 350 ps
   FAIL SS skew: overall skew 118.9 ps (largest in a region 111.5 ps, ingress and decode), limit 80 ps
   PASS SS gated_share: gated share 99.7%, limit 85%
   FAIL TT insertion: 464.5 ps; FAIL TT skew: 101.7 ps
   FAIL FF insertion: 392.9 ps; FAIL FF skew: 96.1 ps
   PASS SLVT share 11.2%, limit 35%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - setup at SS, sign-off
     - -59.1 ps, 265 endpoints
     - -55.7 ps, 234 endpoints
   * - func hold at FF, sign-off
     - -28.4 ps, 441 endpoints
     - -5.6 ps, 3 endpoints
   * - shift hold, worst corner
     - -29.7 ps at FF, 464 endpoints
     - -19.0 ps at SS, 19 endpoints
   * - pins over the slew limit
     - 23 at FF
     - 3 at SS
   * - clk_core insertion delay at SS, clock report
     - 648.6 ps
     - 598.0 ps
   * - clk_core skew at SS, clock report
     - 104.5 ps
     - 118.9 ps
   * - clock-pin slew at TT
     - 69.1 ps, 16 pins
     - 75.5 ps, 10 pins
   * - IR drop, VDD and VSS
     - 1.80% and 1.62%
     - 1.47% and 1.86%

The hold fix worked as runs 18c to 18e predicted. Setup at global route was
worse than in run 18 (-107.9 against -75.2 ps): the tree came out with
118.2 ps of skew against 93.0, and the ingress region alone spread over
111.5 ps, so a path from ``u_ingress.stage_ndr_reg[1]`` to
``u_ingress.rwd_ahead[3][0]`` was launched 97 ps after its capture clock and
also carried two hold buffers (HB4xp67, 245 ps together) on the segment that
it shares with a hold path. The threshold-voltage ECO recovered it.

What is left
------------

- The ingress region's spread (111.5 ps at SS) is now the largest part of
  the skew and of the worst setup paths at global route. The tree below
  the ingress gate is the next place to look.
- Hold buffers put on a segment that a setup-critical path shares cost up
  to 245 ps on that path before the ECO.
- The DRC marker needs a scripted reroute of the nets at that spot on the
  routed database, then a sign-off run to show it gone.
- The cell ECO (``make eco_route``) has not run on this database.
