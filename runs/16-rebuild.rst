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

This machine ran faster than run 13's: repair 2,782 s (6,037 s in run 13),
detailed routing 3,277 s at a peak of 47.8 GB (7,457 s), the finish stage
410 s (871 s), and ``make place`` 25 minutes. The threshold-voltage ECO, the
GDS and any sign-off on this database had not ended when this record was
written, so the final figures are not compared here.

CI passed every step in 867 s (real time of ``.ci/run``), against 1,012 s
in ``ci-time.rst``: placement reached the end of detailed placement at
708 s, and the early sign-off and the floorplan check and its fault case
followed.

The cell ECO's test-enable split (``flow/eco_route.tcl``) was rewritten in
this session after run 15's far sinks: every sink of a net with a slow pin
now goes behind a buffer of its cluster (12 um, at most 16 sinks), not only
the slow sinks. It has not yet run on any database.
