Runs
====

Each row is one run of the flow. Slack is setup at SS with 5% OCV, from
placement parasitics and ideal clocks unless the stage says otherwise. Hold is
at FF. Cell area is after synthesis for run 01 and at global placement for
the others. A dash means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - 01
     - first RTL, MT_DEPTH 48, no storage gates
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 169,265
     - 32,921
   * - 02
     - as 01
     - detailed placement, trial clock tree
     - -1,262.8
     - -10,813.6
     - \-
     - \-
     - \-
     - 173,915
     - 23,792
   * - 03
     - storage gates, MT_DEPTH 32
     - detailed placement
     - -1,257.2
     - -4,559.8
     - \-
     - \-
     - \-
     - 113,575
     - 17,713

   * - 04
     - as 02
     - clock tree, global route
     - -1,366
     - -12,718.8
     - -345 (at SS)
     - 0
     - \-
     - 175,201
     - 24,600

   * - 05
     - as 03
     - detailed placement, stock clock tree, hold repair
     - -1,251.8
     - -3,658.9
     - \-
     - \-
     - \-
     - 133,384
     - \-
   * - 06
     - commit 3a63813
     - detailed placement
     - -886.2
     - -2,058.6
     - \-
     - \-
     - \-
     - 112,577
     - 15,484
   * - 07
     - commit 9a21521, flow of d28aa79
     - GDS (trees, hold repair, global and detailed route, filler)
     - -979.3 (routed, extracted)
     - -3,176.0
     - -66.7
     - 0
     - 0 (router)
     - 153,974
     - 22,722
   * - 08a
     - commit 9a21521 (RTL of 3a63813)
     - detailed placement
     - -886.2
     - -2,058.6
     - \-
     - \-
     - \-
     - 112,577
     - 15,484
   * - 08b
     - commit 5bf4476
     - detailed placement
     - -831.2
     - -1,840.4
     - \-
     - \-
     - \-
     - 112,289
     - \-
   * - 08c
     - commit fb0e39a
     - detailed placement
     - -1,050.8
     - -1,857.8
     - \-
     - \-
     - \-
     - 113,121
     - \-
   * - 08d
     - commit d6f3083
     - detailed placement
     - -705.9
     - -1,214.0
     - \-
     - \-
     - \-
     - 110,770
     - \-
   * - 08e
     - commit 4e0bbcc
     - detailed placement
     - -982.1
     - -1,787.6
     - \-
     - \-
     - \-
     - 109,986
     - \-
   * - 08f
     - commit 00909de
     - detailed placement
     - -869.3
     - -793.1
     - \-
     - \-
     - \-
     - 114,430
     - \-
   * - 08g
     - commit 59dbebb
     - detailed placement
     - -934.6
     - -1,173.6
     - \-
     - \-
     - \-
     - 114,296
     - \-
   * - 08h
     - commit 19d4026
     - detailed placement
     - -656.0
     - -1,075.6
     - \-
     - \-
     - \-
     - 114,604
     - \-
   * - 08i
     - commit 961e158
     - detailed placement
     - -690.2
     - -1,191.3
     - \-
     - \-
     - \-
     - 114,408
     - \-
   * - 08j
     - commit 8c02395
     - detailed placement
     - -753.4
     - -960.3
     - \-
     - \-
     - \-
     - 114,860
     - 15,943
   * - 09a
     - commit 9b24bbb, setup repair at detailed placement
     - detailed placement
     - -243.9
     - -294.5
     - \-
     - \-
     - \-
     - 115,180
     - \-
   * - 09b
     - commit 0c5112b
     - detailed placement
     - -94.5
     - -4.7
     - \-
     - \-
     - \-
     - 116,482
     - \-
   * - 09c
     - 0c5112b and changes not committed
     - detailed placement
     - -98.5
     - -41.6
     - \-
     - \-
     - \-
     - 114,627
     - 16,333
   * - 09d
     - commit 5e34561
     - detailed placement
     - -41.9
     - -3.7
     - \-
     - \-
     - \-
     - 116,489
     - 16,500
   * - 10
     - commit 81dd47c, flow of 6815c54
     - GDS (storage gate clones, trees, hold repair, global and detailed
       route, filler)
     - -689.9 (routed, extracted)
     - -767.4
     - -52.3
     - 0
     - 0 (router)
     - 130,854
     - 20,529
   * - 11
     - commit 0a80781 (frozen RTL of 922e7c0)
     - detailed placement
     - -41.2
     - -3.7
     - \-
     - \-
     - \-
     - 116,825
     - 27,932

   * - 12
     - frozen RTL of 922e7c0, flow of 5e84901
     - GDS (storage gates sized by load, setup and hold repair after the
       tree, shift-mode hold repair, global and detailed route, filler)
     - -73.3 (routed, extracted)
     - -12.5
     - -42.6
     - 0
     - 0 (router)
     - 146,729
     - 23,031
   * - 13
     - RTL of 8044ac8, flow of e23f3be
     - GDS (clones of 20 flops, far-flop clock buffers, shift-mode repair
       off the functional inputs, detailed route on twelve threads,
       threshold-voltage ECO)
     - -66.1 (routed, extracted)
     - -6.6
     - -21.0
     - 0
     - 0 (router)
     - 151,409
     - 23,632
   * - 14a
     - as 13, cell ECO without the flow's dont-use list
     - cell ECO on run 13's final database, routed again (not used)
     - -119.7 (routed, extracted)
     - -23.7
     - -3.3
     - 0
     - 0 (router)
     - 152,340
     - 23,691
   * - 14b
     - as 14a, with the dont-use list
     - cell ECO on run 13's final database, routed again (not used: test-enable slew up to 702 ps)
     - -66.3 (routed, extracted)
     - -6.5
     - -2.8
     - 0
     - 0 (router)
     - 152,350
     - 23,696
   * - 15
     - as 13
     - cell ECO from one-corner lists, with clock edits, on run 13's final database, routed again (not used: test-enable slew up to 668 ps, clock skew 197 ps)
     - -26.1 (sign-off, SS)
     - -0.22
     - -6.4 (sign-off, FF)
     - 0
     - 0 (router)
     - 153,305
     - 23,757
   * - 16
     - as 13, flow of 7263715
     - GDS, rebuilt from a clean checkout on a new machine (run 13's figures
       at every stage)
     - -66.1 (routed, extracted)
     - -6.6
     - -21.0
     - 0
     - 0 (router)
     - 151,409
     - 23,632
   * - 17
     - as 13, flow of 2217ee3
     - ``make signoff`` from a clean checkout, stopped in detailed routing
       (the machine was too slow for one session)
     - -75.2 (global route)
     - -9.1
     - -28.7 (both corners' session)
     - 0
     - \-
     - 151,409
     - 23,632
   * - 17a to 17d
     - as 13
     - clock tree stage alone on run 17's placement, trials of the tree below
       the regional gates (not used; latest clk_core arrival 620 to 667 ps at
       SS against 662 ps for the flow's tree)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 17e, 17f
     - as 13
     - global route again on run 17's database, with slew repair on the
       global routes at a margin of 10% and 20% (17f's repair is now the
       flow's)
     - -75.2 (global route)
     - -9.1, -8.6
     - -28.7 (both corners' session)
     - 0
     - \-
     - 151,422; 151,551
     - 23,634; 23,650 (global route)
   * - 18
     - RTL of 8044ac8, flow of e5f6729
     - ``make signoff`` in one piece from a clean checkout: GDS, views,
       whole sign-off (OPEN: slack, clocks, electrical) and the project's
       scripts
     - -59.1 (sign-off, SS)
     - -5.8
     - -28.4 (sign-off, func at FF)
     - 0
     - 0 (router)
     - 151,551
     - 23,650
   * - 18a
     - as 13
     - global route by hand on run 18's tree stage, trunk and spine moved
       to M6 and M7 (now the flow's)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 18b
     - as 13
     - global route of commit 8bf2593 (slew repair, trunk and spine on M6
       and M7) by hand on run 18's repaired database
     - -75.2 (global route)
     - -6.6
     - -32.3 (both corners' session)
     - 0 (before the move)
     - \-
     - 151,551
     - 23,650 (global route)
   * - 18c
     - as 13
     - hold repair by hand on run 18's repaired database, constraints read
       again after the parasitics (now the flow's)
     - -49.6
     - -9.6
     - 7.1 (both corners' session)
     - \-
     - \-
     - 151,907
     - 23,683 (after the repair)
   * - 18d
     - as 13
     - shift-mode repair of the new flow by hand on run 18's repaired
       database
     - 909.7 (shift)
     - 0.0
     - 15.0 (shift)
     - \-
     - \-
     - \-
     - \-
   * - 18e
     - as 13
     - repair, shift-mode repair and global route of commit 284afb9 by hand
       on run 18's tree
     - -80.0 (global route)
     - -9.0
     - -19.7 (both corners' session)
     - 0 (before the move)
     - \-
     - 152,160
     - 23,713 (global route)
   * - 19
     - RTL and flow of 24d4f5a
     - ``make signoff`` in one piece from a clean checkout, with the trunk
       move, the constraints read again and the ingress gate fix: GDS,
       views, whole sign-off (FAIL: one DRC marker; open: slack, clocks,
       electrical) and the project's scripts
     - -55.7 (sign-off, SS)
     - -4.2
     - -5.6 (sign-off, func at FF)
     - 0
     - 0 (router), 1 marker in the deck's sample
     - 151,507
     - 23,647
   * - 20
     - RTL of 8d4ca28 (three port faults mended), flow of 04988f8
     - place, gds and views from an empty build folder, a metal ECO for
       M7.W.3 on the routed database, whole sign-off and the project's
       scripts
     - -55.9 (sign-off, SS)
     - -0.88
     - -6.2 (sign-off, FF)
     - 0
     - 0 (router), 4 M7.W.3 markers before the metal ECO, none after
     - 152,185
     - 23,743
   * - 20a
     - as 20
     - the metal ECO at 32 nm instead of 96 nm on run 20's routed database,
       and ``signoff --only routing,drc,lvs`` (all pass)
     - \-
     - \-
     - \-
     - 0
     - 0 (routing, drc and lvs pass)
     - 152,185
     - 23,743
   * - 21
     - as 20
     - the cell ECO in the chain on run 20's routed database, then the
       metal ECO and the whole ``signoff run --record``; sign-off figures
     - -45.0
     - -0.17
     - -15.4
     - 0
     - 0 (router), one V1.S.2 marker in the sample
     - 152,709
     - 23,779
   * - 21a
     - as 20
     - the hold pass after the cell ECO, then the metal ECO and
       ``signoff --only slack,electrical,routing,drc,lvs``; sign-off
       figures; build and logs lost with the machine
     - -45.2
     - \-
     - -3.3
     - 0
     - 0 (router), the same V1.S.2 marker
     - 152,877
     - 23,789
   * - 22
     - as 20, flow of 30f5c4b
     - run 21a's chain again from an empty build folder on a new machine;
       the same stage figures as runs 20 to 21a, and ``signoff --only
       slack`` with run 21a's figures
     - -45.2 (sign-off, SS)
     - -0.17
     - -3.3 (sign-off, FF)
     - 0
     - 0 (router); drc not run
     - 152,877
     - 23,789

Records: 01-first-synthesis.rst, first_placement.rst (run 02),
03-gated-placement.rst, 04-clock-tree-trial.rst,
05-gated-clock-tree-trial.rst, 06-placement-after-timing-work.rst,
07-first-full-pass.rst, 08-rtl-timing-work.rst (runs 08a to 08j),
09-rtl-timing-work.rst (runs 09a to 09d), 10-second-full-pass.rst,
11-frozen-rtl-placement.rst, 12-third-full-pass.rst, 13-fourth-full-pass.rst,
14-cell-eco.rst (runs 14a and 14b), 15-cell-eco.rst, 16-rebuild.rst (run
13's chain rebuilt on a new machine, no new figures), 17a-clock-tree-trials.rst
(runs 17a to 17d), 17e-global-route-repair.rst (runs 17e and 17f),
17-whole-make-signoff.rst (run 17), 18-make-signoff.rst (run 18),
18a-trunk-layers.rst (runs 18a and 18b), 18c-port-reference.rst (runs 18c,
18d and 18e), 19-make-signoff.rst (run 19), 20-make-signoff.rst (run 20), 21-cell-eco.rst
(runs 21 and 21a), 22-rebuild.rst (run 22), and
ci-time.rst (the
time of CI). The cell area of runs 08a, 08j,
09c, 09d and 11 is after synthesis, not at global placement.
