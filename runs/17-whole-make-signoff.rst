``make signoff`` from a clean checkout (run 17)
===============================================

This run started ``make signoff`` in one piece, for the first time, from a
clean checkout of commit 2217ee3 on a new machine whose build folder was
empty, with the thread counts of run 13:

::

   make signoff THREADS=8 CPUS=0-7 ROUTE_THREADS_DRT=12 ROUTE_CPUS=0-11

The target runs ``make place gds views``, then ``signoff run --record``,
then the project's own scripts (four-state, scan shift, the broken chain,
clock report and SLVT share), and fails at the end if any step failed.

Stages and times
----------------

Every stage that ended gave run 13's figures:

::

   [18:41:16] detail_place: 117137 cells (28456 sequential), 6805 taps, 8 macros
   clk_core: 28046 sinks, latest 662.3 ps, earliest 569.3 ps, skew 93.0 ps
   [18:48:38] cts: 129526 cells, 29811 sequential
   [20:37:46] repair: stage repair
   cells 150929, sequential 29811, cell area 23582.8 um2, fill and taps left out
   setup wns -49.6 ps, tns -9555.1 ps
   hold worst -40.5 ps, tns -724.3 ps
   cells 151409, sequential 29811, cell area 23631.8 um2, fill and taps left out
   hold worst 15.0 ps, tns 0.0 ps
   stage global_route
   setup wns -75.2 ps, tns -9075.9 ps
   hold worst -28.7 ps, tns -5068.3 ps
   clk_core: 28046 sinks, latest 673.8 ps, earliest 572.8 ps, skew 101.0 ps

This machine ran at the pace of run 13's second machine, not run 16's:
synthesis 544 s, detailed placement 1,533 s, the tree 392 s, repair 6,552 s
(2,782 s in run 16, 6,037 s in run 13), shift-mode repair 550 s and global
routing 651 s. Detailed routing started at 20:58 on twelve threads; pin
access took 15 minutes, and the first two iterations 44 minutes each, with
run 13's violation counts (39,876, then 5,777) at a peak of 47.8 GB, 8 GB
of it in swap:

::

   [INFO DRT-0199]   Number of violations = 39876.
   [INFO DRT-0267] cpu time = 07:43:51, elapsed time = 00:43:40, memory = 44548.57 (MB), peak = 44547.54 (MB)
   [INFO DRT-0199]   Number of violations = 5777.
   [INFO DRT-0267] cpu time = 07:49:18, elapsed time = 00:44:05, memory = 45441.80 (MB), peak = 47799.68 (MB)

Where it stopped
----------------

When this record was written (22:58), detailed routing was in its third
iteration, five hours after the start; that iteration ended at about 23:10
with 3,936 violations, as in run 13. The finish stage,
the threshold-voltage ECO, the GDS, the views, the whole ``signoff run
--record`` (three hours in run 13) and the project's scripts had not run,
and the session's time could not hold them. No figure of this run past
global routing is known, and ``runs/signoff.csv`` is still run 13's.

On a machine of run 16's pace the flow took 2 h 48 min, and ``make
signoff`` would fit in one session if started at once; on this one the
stage times so far, with run 13's times for the stages still to come, put
the flow alone at over six hours. A later session that finds this run's
build folder can go on from its saved stages, since each stage is redone
only when the content of its inputs changes.

The machine's spare cores (12 to 14, and 8 to 11 before detailed routing)
ran the clock-tree trials of runs 17a to 17d and the global-route repair of
runs 17e and 17f on this run's databases, each by hand and in a build folder
of its own.
