``make signoff`` in one piece (run 18)
======================================

This run is the first ``make signoff`` to reach its end in one piece: from a
clean checkout of commit e5f6729 on a new machine whose build folder was
empty, with the thread counts of runs 13 and 17:

::

   make signoff THREADS=8 CPUS=0-7 ROUTE_THREADS_DRT=12 ROUTE_CPUS=0-11

It ran ``make place gds views``, then ``signoff run --record``, then the
project's own scripts, from 23:45 to 04:18 (4 h 33 min wall clock; the largest process
peaked at 48.9 GB resident), and ended with exit status 2, because the clock report
misses its targets. The flow of e5f6729 includes the slew repair on the
global routes (runs 17e and 17f) but not the trunk and spine move of runs
18a and 18b nor the constraints read again of runs 18c and 18d, which
were committed while this run went on, in a separate checkout.

Stages and times
----------------

::

   synth 282 s, detail_place 865 s, cts 178 s, repair 2,586 s,
   repair_shift 234 s, global_route 392 s, detail_route 3,549 s,
   finish 403 s, eco 1,340 s, gds 18 s; the flow ended at 02:46
   signoff run --record: 4,532 s; the project's scripts about 15 minutes

The stages through the shift-mode repair gave run 13's figures
(placement 117,137 cells, tree skew 93.0 ps, repair -49.6 and -40.5 ps,
151,409 cells). Global routing then took 142 buffers on 82 nets in its
slew repair, as in run 17f, and the router's violations ran 39,770, 5,442,
3,884, 62, 7, 7 and 0 (52 min, 47.7 GB peak):

::

   [02:12:29] routed: stage routed
   setup wns -83.6 ps, tns -22477.9 ps
   hold worst -28.0 ps, tns -2512.1 ps
   clk_core: 28046 sinks, latest 670.7 ps, earliest 566.2 ps, skew 104.5 ps
   [02:30:11] eco: 1141 cells swapped to SLVT, SLVT share 11.2%
   [02:32:07] eco: 52 cells slowed on hold paths
   [02:34:53] final: stage final
   setup wns -59.1 ps, tns -5947.0 ps
   hold worst -21.6 ps, tns -2210.9 ps

Run 13 had -87.0 ps routed and -66.1 ps final. The trunk and spine were
routed as in run 13 (spine 126.7 um on M4, 2.1 on M5 and 130.6 on M6; trunk
121.8 um on M4 and 45.7 on M5).

Sign-off
--------

::

   SIGNOFF OPEN plainsong_hdm (not signed off): 24 passed; open: slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack: func setup -59.1 ps at SS (265 endpoints, 5.83 ns in all: 231 in
  the match table, 9 in the decoder, and the worst from
  ``u_ingress.conflict_order_not_empty`` into ``u_decoder.ig1[0]``), met at
  TT and FF. Func hold -10.3, -18.6 and -28.4 ps at SS, TT and FF (6, 34 and
  441 endpoints; at FF 416 of them from input ports, the worst
  ``m2s_rwd_data[381]`` into ``u_ingress.rwd_port_data[381]``); shift hold
  -12.2, -21.6 and -29.7 ps (11, 67 and 464 endpoints) on the same paths.
- electrical: 23 pins over the 320 ps slew limit at FF alone, in both
  modes, the worst 332.8 ps on storage-gate clones' test enables
  (``_170835__clone_216/SE``); SS and TT now pass. Run 13 had 33 pins at SS
  and TT and 57 at FF, up to 392 ps.
- clocks: clock-pin slew at TT up to 69.1 ps against 60, on 16 of 28,123
  pins (the worst ``u_park_buffer.sram_wdata[511]``), in both modes.
- lock is N/A in the run's separate checkout; a
  ``signoff run --only lock`` from the project's own checkout passed
  (2 of 2 items). record wrote 18 figures to ``runs/signoff.csv``.

The project's scripts:

::

   FOUR-STATE PASS
   scan: PASS, every chain shifts            (16 chains of 1,756 and 1,757 flops)
   scan: FAIL, 15 passed, 1 failed           (the broken chain 3, as expected)
   FAIL SS insertion: largest insertion delay 648.6 ps, limit 350 ps
   FAIL SS skew: overall skew 104.5 ps (largest in a region 87.3 ps, ingress and decode), limit 80 ps
   PASS SS gated_share: gated share 99.7%, limit 85%
   FAIL TT insertion: 516.8 ps; FAIL TT skew: 98.0 ps
   FAIL FF insertion: 440.7 ps; FAIL FF skew: 100.4 ps
   PASS SLVT share 11.2%, limit 35%

The layout picture shows the cell density of the final database, from
``flow/layout_image.py``.

.. image:: 18-make-signoff.png
