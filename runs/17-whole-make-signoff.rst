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
routing 651 s. Detailed routing started at 20:58.

STATUS
