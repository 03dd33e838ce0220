Second full pass
================

This run took the RTL of commit 81dd47c (the timing work of runs 08a to 08j
and the fix of the abandoned extent-map access) from synthesis to GDS with
the flow of commit 6815c54, and then ran the whole sign-off on it. The steps
were ``make place``, ``make cts``, ``make global_route``, ``make route`` and
``make gds``, each with ``CPUS=0-7 THREADS=8``, and detailed routing with
``ROUTE_CPUS=0-7 ROUTE_THREADS_DRT=8``. The RTL of the second timing work
(runs 09a to 09d) was not ready when the tree was built, so this pass does not
include it.

.. image:: 10-second-full-pass.png
   :width: 100%

The picture shows the cell density of the routed database in 4 um bins
(darker is denser, filler left out) and the eight SRAMs in their three
columns.

Placement
---------

The flow had no setup repair before the clock tree. ABC maps without wires
and builds fanout chains of BUFx2 cells (ten loads each, up to ten in a row)
and weak drivers on paths that it takes to be fast, and placement then made
them 300 to 600 ps too slow. Detailed placement now runs ``repair_timing``
on the worst fifth of the failing endpoints after ``repair_design``. Every
input port also gets a BUFx2 of its own (839), since sign-off wants a buffer
at each switching port.

.. list-table::
   :header-rows: 1

   * - Placed, SS, ideal clocks
     - Without setup repair
     - With setup repair
   * - WNS
     - -874.2 ps
     - -249.9 ps
   * - TNS
     - -750.3 ns
     - -329.9 ns
   * - placed cells
     - 115,024
     - 115,519

The repair took about seven minutes. Removing every synthesis buffer first
and letting ``repair_design`` rebuild the trees was tried on the placement of
run 07 and stopped after 15 minutes in its first pass.

Clock tree
----------

In run 07 each storage gate had a tree of its own in series with the regional
tree, which put up to 630 ps below the egress gate and needed 20,118
branch-balancing buffers. The tree script now splits every storage gate into
clones of at most 32 flops within 50 um, placed at the centre of their flops,
and sizes them to ICGx4 with no tree below (1,156 clones; 1,481 gates drive
their flops directly). A trial on the same placement with the clones limited
by count alone, and still given trees, reached 862.7 ps and 192.4 ps of skew;
with the span limit and no trees below, 713.6 ps and 110.5 ps.

The hclk tree is now delayed at its root by 19 BUFx4 cells to end with the
clk_core tree, for shift mode:

::

   [18:17:20] cts: 1156 storage gate clones of at most 32 flops
   [18:17:35] cts: 1481 storage gates drive their flops directly
   [18:20:38] cts: hclk midpoint 168.0 ps against clk_core 665.4 ps before, 635.7 ps after 19 delay buffers
   [18:21:24] cts: 121168 cells, 28813 sequential

Branch balancing added 3,489 buffers and region balancing 79.

Repair and routing
------------------

``repair_design`` with a fifth of the slew limit in hand inserted 1,004
buffers, and hold repair inserted 8,682 (17,342 in run 07):

::

   cells 130854, sequential 28813, cell area 20529.1 um2, fill and taps left out
   setup wns -603.5 ps, tns -597988.6 ps
   hold worst -12.4 ps, tns -846.6 ps

Most of the setup misses after the tree are storage gates' enables (558 of
5,142 failing endpoints, 350 of them worse than -200 ps): the clones' clock
pins are clocked about 150 ps ahead of the flops that compute their enables,
and each enable now drives up to 20 clones.

Global routing ended with no overflow in 511 s, with 1,479,880 um of wire.
Detailed routing on eight threads took 92.5 minutes and ended with no
violation, at a peak of 45.4 GB (1.4 to 2 GB of it in swap):

::

   [INFO DRT-0199]   Number of violations = 35323.
   [INFO DRT-0199]   Number of violations = 4477.
   [20:34:23] detail_route: 0 violations left by the router

Filler took 686,888 cells and check_antennas found no violation. The final
report, from the extracted SPEF at SS:

::

   setup wns -689.9 ps, tns -767422.8 ps
   hold worst -52.3 ps, tns -6724.7 ps
   clk_core: 27247 sinks, latest 735.0 ps, earliest 585.4 ps, skew 149.5 ps
   hclk: 85 sinks, latest 644.2 ps, skew 10.1 ps

The trunk and spine kept their non-default rule, but were again routed mostly
on M4 and M5 (spine 127.6 um on M4, 57.7 on M5 and 124.4 on M6).

Sign-off
--------

The whole ``signoff run --record -j 8`` ran on cores 0 to 7 in 99 minutes,
from a checkout of commit aad5b8b (the RTL of 81dd47c, the testbench of
93eded9) with copies of the synthesized netlist, the final database and the
GDS. The lock check reported N/A in that separate checkout and passes in the
project's own checkout. The figures went to
``runs/signoff.csv``. The verdict:

::

   SIGNOFF FAIL plainsong_hdm (not signed off): 23 passed; failed: clocks; open: mutants, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, design, structure, placement, grid, macros, corners, parasitics
     - pass
   * - bench, coverage, goals
     - pass: 12 of 12 runs, 1.0 message and 64 bytes a cycle, read latency 7
   * - gatesim, equiv, rtl
     - pass: 24 of 24 gate-level runs; 27,328 registers and 1,064 outputs
       proved equal to the synthesized netlist
   * - crossings, sdc, constrained, exceptions
     - pass (13 exceptions, each with its reason)
   * - routing, drc, lvs
     - pass: 133,097 nets, no open, short or rule violation
   * - power, ir
     - pass: 98.3 mW on the workload at TT; 1.28% drop on VDD and 1.10% on
       VSS against 2.5%
   * - slack
     - open: func setup -690 ps at SS (5,631 of 57,390 endpoints), -171 ps at
       TT, met at FF; func hold -40, -47 and -52 ps at SS, TT and FF; shift
       hold -142, -115 and -103 ps from the scan_in ports
   * - electrical
     - open: 280 pins over the slew limit at SS, and the 32 scan ports with
       no port buffer (fixed in the scan stitching after this run)
   * - clocks
     - fail: clock-pin slew at TT up to 169 ps against 60, at the clones
       that drive 32 flops with no tree; port registers up to 71 ps from the
       mean against 50 at SS
   * - mutants
     - open on this testbench: 25 of 30 (the testbench of 941921a catches
       26 of 30 on the frozen RTL)

The project's own scripts on the same database: the clock report gives
712.9, 562.1 and 472.9 ps of insertion and 149.5, 132.6 and 123.8 ps of skew
at SS, TT and FF (fail against 350 and 80), with 99.8% of the flops behind a
regional gate; the SLVT share is 9.4% (LVT 28.5%, RVT 62.1%); the scan shift
simulation passes on all 16 chains (1,706 or 1,707 cells each) and fails on
a broken one; the four-state simulation passes. The views (GDS, LEF,
netlist, SPEF and Liberty of each corner, each written in a session of its
own) were written by ``make views``.

The ECO stage was not run: the sign-off ended too late in the session to
route an ECO and check it. The next pass should build the tree on the frozen
RTL, repair setup after the tree (the storage gates' enables), give the
clones a small tree or a larger drive where the clock slew limit of 60 ps at
TT needs it, repair hold in shift mode for the scan_in ports, and then run the
ECO stage.
