Trunk and spine on M6 and M7 (runs 18a and 18b)
===============================================

Run 13 routed the clk_core trunk and spine partly on M4 and M5, because the
global router's clock layer range (M4 to M7) applies to every clock net
above the leaves and it has no range for one net. Run 17a traced about half
of the 210 to 290 ps that the trunk and spine take at SS to their wire.

This trial ran by hand on run 18's tree-stage database (``cts.odb``, before
setup and hold repair), on cores 12 to 14 with three threads, beside run 18.
It routed the design with the layer settings and capacities of
``flow/global_route.tcl`` (without that stage's slew repair), and then:

- tried to route the trunk, spine and delay-chain nets again with
  ``global_route -start_incremental``, a clock range of M6 to M7 and each
  net's load disconnected and connected again. The router left every route
  and guide as it was, so this way was dropped;
- wrote the global route segments, moved the runs of the two long nets
  (``clk_core_trunk_0_out`` and ``clk_core_spine_out``) from M4 to M6 and
  from M5 to M7 in the same gcells, with via stacks to the pins, and read
  the segments back, so that ``estimate_parasitics -global_routing`` sees
  the moved wires;
- moved the same nets' guides in the database, which the detailed router
  reads, in the same way (``flow/trunk_layers.tcl``).

Guides before and after, in um of guide length:

::

   trunk layers: clk_core_spine_out M6 131.1 M4 131.7 M5 4.6 um before, after: M6 262.8 M7 4.6 um
   trunk layers: clk_core_trunk_0_out M5 46.7 M4 123.7 um before, after: M7 46.7 M6 123.7 um

The clock regions at SS from the global-route parasitics
(``report_clock_regions``), before and after the move:

::

   region     sinks  mux_ps trunk_ps gate_ps below_ps late_max  skew_ps early_min
   ingress    11469    36.1    231.1    41.9    343.1    675.3     56.6    514.7   (before)
   ingress    11469    36.1    174.2    41.9    343.1    618.4     56.6    458.7   (after)
   egress      8265    36.1    226.4    43.0    334.6    663.2     72.6    514.7   (before)
   egress      8265    36.1    163.5    42.5    334.6    599.8     72.6    458.7   (after)

   clk_core: 28046 sinks, latest 675.3 ps, earliest 572.9 ps, skew 102.4 ps   (before)
   clk_core: 28046 sinks, latest 618.4 ps, earliest 509.4 ps, skew 109.0 ps   (after)

The trunk and spine share fell by 49 to 64 ps in every region. The match
and ingress regions gained least (49 and 57 ps; the others 60 to 64), so the
skew rose by 6.6 ps; why those two gained less was not traced. Setup and hold were not judged,
since the database had not been repaired.

The move is now part of ``flow/global_route.tcl``, after the slew repair on
the global routes.

Run 18b: the committed stage on run 18's repaired database
-----------------------------------------------------------

Run 18b ran ``flow/global_route.tcl`` of commit 8bf2593 by hand on run 18's
``repair_shift.odb`` (cores 12 to 14, three threads, 7 min 47 s, 5.1 GB
peak), beside run 18's own global-route stage, which ran the same database
with the script of commit e5f6729 (without the move). Both took 142 buffers
on 82 nets in the slew repair. The stage reports, without and with the move:

::

   run 18 (e5f6729), global_route stage
   setup wns -75.2 ps, tns -8611.4 ps
   hold worst -28.7 ps, tns -5068.3 ps
   clk_core: 28046 sinks, latest 673.8 ps, earliest 572.8 ps, skew 101.0 ps

   run 18b (8bf2593)
   trunk layers: clk_core_spine_out M6 133.4 M4 130.0 M5 3.4 um before, after: M6 263.3 M7 3.4 um
   trunk layers: clk_core_trunk_0_out M5 46.7 M4 123.7 um before, after: M7 46.7 M6 123.7 um
   setup wns -75.2 ps, tns -6604.1 ps
   hold worst -32.3 ps, tns -3214.1 ps
   clk_core: 28046 sinks, latest 616.9 ps, earliest 510.0 ps, skew 106.9 ps

The worst setup path (into ``u_decoder.ig1[1]``) starts and ends 57 ps
earlier and keeps its slack. The worst hold misses in the two-corner
session are the same scan inputs (``release_data[562]`` and others), 3.6 ps
worse, for a reason not yet traced; the
routed hold repair of the ECO stage has not run on this database. The
router's overflow figures are from before the move, which was not routed
again to count it. No detailed routing has yet run on moved guides: run 18
(``make signoff`` from commit e5f6729) routes without the move, since a
detailed routing beside it would not fit in the machine's memory.
