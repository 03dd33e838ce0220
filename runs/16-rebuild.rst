Rebuild on a new machine
========================

This run rebuilt the chain from a clean checkout of commit 7263715 on a new
machine, with the thread counts of run 13 (``make place THREADS=8
CPUS=0-7``, then ``make gds THREADS=8 CPUS=0-7 ROUTE_THREADS_DRT=12
ROUTE_CPUS=0-11``), to see that the committed files rebuild run 13's
database. CI (``.ci/run`` with ``CPUS=8-14`` and an empty home) ran beside
it from a separate checkout of the same commit.

Every stage that had ended when this record was written gave run 13's
figures to the cell and the tenth of a picosecond:

::

   [14:40:16] detail_place: 117137 cells (28456 sequential), 6805 taps, 8 macros
   clk_core: 28046 sinks, latest 662.3 ps, earliest 569.3 ps, skew 93.0 ps
   [14:44:04] cts: 129526 cells, 29811 sequential
   cells 150929, sequential 29811, cell area 23582.8 um2, fill and taps left out
   setup wns -49.6 ps, tns -9555.1 ps
   hold worst -40.5 ps, tns -724.3 ps
   cells 151409, sequential 29811, cell area 23631.8 um2, fill and taps left out
   hold worst 15.0 ps, tns 0.0 ps
   [15:38:50] global_route: stage global_route
   setup wns -75.2 ps, tns -9075.9 ps
   hold worst -28.7 ps, tns -5068.3 ps
   clk_core: 28046 sinks, latest 673.8 ps, earliest 572.8 ps, skew 101.0 ps
   [INFO DRT-0199]   Number of violations = 0.

The threshold-voltage ECO then gave run 13's final figures as well:

::

   [16:57:37] eco: 1132 cells swapped to SLVT, SLVT share 11.2%
   [17:02:51] final: stage final
   setup wns -66.1 ps, tns -6573.5 ps
   hold worst -21.0 ps, tns -1784.9 ps

This machine ran faster than run 13's: repair 2,782 s (6,037 s in run 13),
detailed routing 3,277 s at a peak of 47.8 GB (7,457 s), the finish stage
410 s (871 s), the threshold-voltage ECO 1,354 s, and ``make place`` 25
minutes; the whole chain took 2 h 48 min. No sign-off ran on this database
in this session.

The ECO's one-corner lists (``flow/eco_list.sh`` by hand, 208 s on twelve
cores) again hold 33, 33 and 57 slow data pins at SS, TT and FF in each
mode, as on run 13.

CI passed every step in 867 s (real time of ``.ci/run``), against 1,012 s
in ``ci-time.rst``: placement reached the end of detailed placement at
708 s, and the early sign-off and the floorplan check and its fault case
followed.

The cell ECO's test-enable split (``flow/eco_route.tcl``) was rewritten in
this session after run 15's far sinks: every sink of a net with a slow pin
now goes behind a buffer of its cluster (12 um, at most 16 sinks), not only
the slow sinks. A session of ``flow/eco_route.tcl`` on this database with
``ECO_SPLIT_ONLY=1``, which stops after the splits, gave:

::

   eco: net net5755, 48 sinks in 8 clusters, each behind a BUFx6f
   eco: net net5746, 66 sinks in 10 clusters, each behind a BUFx6f
   eco: net net5760, 60 sinks in 5 clusters, each behind a BUFx6f

The whole ECO with these splits, its routing and their slew have not yet
run.
