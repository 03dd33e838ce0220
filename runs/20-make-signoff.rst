Three RTL mends and a metal ECO for M7.W.3 (run 20)
===================================================

This run lays out the RTL of commit 8d4ca28 from an empty build folder. It
mends three faults found at the ports, each with a testbench step that fails
on the RTL before it (commit 40a5150):

- The NDR and BISnp credit counts were 4 bits wide, so the sixteenth S2M
  credit granted wrapped the count to 0 and the block stopped sending NDR and
  BISnp. They now count up to 1023.
- An AHB address phase sampled at the first hclk edge after hresetn rises
  ended OKAY without the access, because the synchronized reset, still low at
  the next edge, put the slave back to IDLE. Such a transfer now holds the
  reset off for two edges and is carried out.
- A core reset cleared the register file's read data and error flag while
  its acknowledge was still on its way into hclk, so a read under way could
  end OKAY with 0. They are now kept through the reset.

The flow ran in the worktree with the thread counts of run 19:

::

   make place gds views THREADS=8 CPUS=0-7 ROUTE_THREADS_DRT=12 ROUTE_CPUS=0-11

A first ``signoff --only drc`` on its GDS found four M7.W.3 markers, and a
metal ECO stage was added (commit 04988f8, below). ``make gds views`` then
redid only that stage, the GDS and the views, and the whole
``signoff run --record -j 12`` and the project's scripts (four-state, scan
shift and its broken-chain case, clock report and SLVT share) ran on commit
04988f8, whose RTL and flow up to the ECO are those of 8d4ca28.

.. image:: 20-make-signoff.png

Stages
------

::

   clock_gating 109 s, synth 239 s, detail_place 785 s, cts 178 s,
   repair 2,926 s, repair_shift 202 s, global_route 622 s,
   detail_route 3,732 s, finish 452 s, eco 1,288 s, metal_eco 10 s, gds 20 s

Synthesis gave 111,806 cells (842 fewer than run 19), placement 116,376
and the tree 129,029. Placed setup at SS was -26.8 ps. The router's
violations ran 40,053, 5,749, 3,684, 89, 12, 12 and 0. The router peaked at
47.7 GB and used up to 12 GB of swap.

::

   clk_core: 28057 sinks, latest 652.0 ps, earliest 539.8 ps, skew 112.2 ps   (tree)
   repair:        setup wns -38.8 ps, hold worst -9.8 ps, 151,620 cells
   repair_shift:  152,040 cells
   trunk layers: clk_core_spine_out M4 141.9 M6 117.4 M5 6.8 um before, after: M6 259.4 M7 6.8 um
   trunk layers: clk_core_trunk_0_out M4 123.1 M5 46.2 um before, after: M6 123.1 M7 46.2 um
   global_route:  setup wns -79.5 ps, hold worst -29.5 ps, 152,185 cells
   routed:        setup wns -73.4 ps, hold worst -19.3 ps
   eco: 1263 cells swapped to SLVT, SLVT share 10.6%
   final:         setup wns -55.9 ps, tns -903.9 ps, hold worst -6.2 ps

Metal ECO for M7.W.3
--------------------

The first DRC check of the GDS ended with four markers of a rule that stock
blocks do not break:

::

   fail rule/M7.W.3: 4 of 'M7 horizontal width may not be an even integer multiple
   of its minimum width' at (49.04, 49.58), (49.04, 48.94), (275.22, 49.84) and 1 more

They lie at the ends of two of the five short M7 jogs that the router put in
the spine (clk_core_spine_out) between M6 tracks, 0.26 to 0.58 um long. The
trunk rule draws M6 and M7 at twice the minimum width, 64 nm, and the deck
flags a 64 nm edge on any M7 piece shorter than 641 nm. The other three
jogs lie outside the deck's sample and have the same shape. The long M7
segment of clk_core_trunk_0_out (46 um) is not flagged.

``flow/metal_eco.tcl`` sets the trunk rule's M7 width to 96 nm on the routed
database and writes ``final_metal.odb`` and ``final_metal.def``. The GDS,
the views, the scripts and sign-off read the new database. With it the DRC
check passed, but the routing check found three M7 spacing violations at
the widened jogs (below). The assumption that the router had left 64 nm
around each 64 nm wire did not hold for these neighbours.

Sign-off
--------

The whole ``signoff run --record -j 12`` took 5,371 s on the database with
the 96 nm metal ECO (03:24 to 04:58), and the project's scripts ran beside
it on three cores.

::

   SIGNOFF FAIL plainsong_hdm (not signed off): 23 passed; failed: routing, slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The pending list of that commit already named each failing item rather
than whole checks. The verdict is FAIL for three reasons. Four of its hold
rows (func and shift at SS and TT) had nothing left under them. Slew at FF
and the clock skew at the port registers failed with no row. The metal ECO
broke three M7 spacings. ``signoff/pending`` now lists every failing item of
this run with its figure, and has none of the four stale rows.

- slack: setup -55.9 ps at SS on 87 endpoints (0.88 ns in all). Of these,
  49 are the match table's wait indexes fed from
  ``u_sf_bank3.found_victim_tag`` and 25 are storage-gate enables (worst
  -24.4 ps). 12 are in the decoder from ``u_ingress.req_port[0]``, the worst
  into ``u_decoder.hit1``, and 1 is in bank 3. Met at TT and FF. Hold
  -6.2 ps at FF in both modes, on the extent-map SRAM's address pin and on
  m2s_rwd_data inputs, met at SS and TT.
- electrical: 4 pins over 320 ps at SS (up to 342.0 ps) and 8 at FF (up to
  326.5 ps, storage-gate test enables), in both modes.
- clocks: clock-pin slew at TT up to 66.3 ps on 5 pins. The clock
  arrivals at the port registers spread 56.5 ps from their mean at SS,
  against 50 ps, on 12 of 1,720 port registers (the earliest
  ``u_egress.port[0][4]``).
- routing: 3 M7 spacing violations, all between a widened spine jog and a
  neighbour: VDD at (275.14, 49.68), ``u_gate_sf1.gated_clk`` at (196.00,
  49.97) and ``u_park_buffer.rdata1[200]`` at (195.84, 49.97). The note
  "nets with a non-default rule were held to the LEF's spacing" applies. The
  96 nm width took the jogs closer to their neighbours than the LEF allows,
  so the ECO's claim of 48 nm on every side was wrong for these three.
- drc passed (the deck's sample of 113 of 561 windows), and so did lvs, ir
  (1.79% on VDD and 1.38% on VSS), power (121.3 mW), bench (12 of 12
  runs), coverage (99.73% of lines, 99.53% of branches) and mutants (26 of
  30 and 16 of 20, eight survivors, one of them new and reasoned in the
  verification document).

The project's scripts:

::

   FOUR-STATE PASS
   scan: PASS, every chain shifts
   scan: FAIL, 15 passed, 1 failed           (the broken chain, as it must)
   FAIL SS insertion: largest insertion delay 597.0 ps, limit 350 ps
   FAIL SS skew: overall skew 128.0 ps (largest in a region 96.2 ps, egress), limit 80 ps
   PASS SS gated_share: gated share 99.7%, limit 85%
   FAIL TT insertion: 460.7 ps; FAIL TT skew: 99.9 ps
   FAIL FF insertion: 385.6 ps; FAIL FF skew: 85.8 ps
   PASS SLVT share 10.6%, limit 35%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - setup at SS, sign-off
     - -55.7 ps, 234 endpoints
     - -55.9 ps, 87 endpoints
   * - hold, worst corner, sign-off
     - -19.0 ps shift at SS
     - -6.2 ps at FF
   * - pins over the slew limit
     - 3 at SS
     - 4 at SS, 8 at FF
   * - clk_core insertion delay at SS, clock report
     - 598.0 ps
     - 597.0 ps
   * - clk_core skew at SS, clock report
     - 118.9 ps
     - 128.0 ps
   * - clock-pin slew at TT
     - 75.5 ps, 10 pins
     - 66.3 ps, 5 pins
   * - IR drop, VDD and VSS
     - 1.47% and 1.86%
     - 1.79% and 1.38%
   * - DRC and routing
     - one V1.S.2 marker in the sample
     - 4 M7.W.3 markers before the metal ECO; after it none in the sample,
       and 3 M7 spacing violations in the routing check

Run 20a: the metal ECO at 32 nm
--------------------------------

The metal ECO was then set to the minimum width, 32 nm, on the same
routed database (only the metal_eco and gds stages ran again), and
``signoff run --only routing,drc,lvs -j 12`` judged the result:

::

   PASS  lvs          7 of 7 items passed, 284 s
   PASS  drc          3 of 3 items passed, 686 s
   PASS  routing      6 of 6 items passed, 1234 s
   SIGNOFF PARTIAL plainsong_hdm (not signed off): 3 passed

The routing row is therefore gone from ``signoff/pending``. Timing, clocks,
electrical and the other checks were not run on this database. The
change narrows the 46 um M7 segment of clk_core_trunk_0_out as well. By
the setRC figures (12.5 ohm/um at 32 nm), that adds about 290 ohm on the
trunk, a few picoseconds on every clk_core arrival. This is an estimate, not
a measured figure.

What is left
------------

- Setup at SS (-55.9 ps), the slew pins at SS and FF and the clock targets
  are open, as in run 19. The ingress and egress regions' spread and the
  decoder's inputs from ``u_ingress.req_port`` are the places to look.
- A whole sign-off run on the 32 nm database. The trunk rule's source in
  the clock tree stage should change with it, so that the router draws
  M7 at a width that M7.W.3 allows.
- The cell ECO (``make eco_route``) has not run on this database.
