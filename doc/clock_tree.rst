Plainsong-HDM clock trunk and trees
===================================

The clk_core tree of ``plainsong_hdm`` is built by ``flow/cts.tcl`` in three
parts: a hand-placed trunk from the clock pin to the middle of the die, an
east-west spine that feeds the eight regional clock gates, and the trees below
each gate, which the OpenROAD tree builder makes. The hclk tree is small and is
left to the tree builder alone.

Trunk and spine
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Cell
     - Where it is placed
     - Planned layers
   * - root multiplexer u_clock_mux_core
     - AO22x2_ASAP7_75t_L
     - beside the clk_core pin, at the southwest corner
     - M6 and M7, double width and spacing
   * - trunk buffers clk_core_trunk_N
     - BUFx24_ASAP7_75t_L
     - along the south edge, then north, at most 200 um apart
     - M6 and M7, double width and spacing
   * - spine driver clk_core_spine
     - BUFx24_ASAP7_75t_L
     - at the centroid of the clk_core sinks, on the spine
     - M6 and M7, double width and spacing
   * - regional gates u_gate_*
     - ICGx4_ASAP7_75t_L
     - on the spine, at the centroid of their own sinks
     - tree nets
   * - ungated tap clk_core_tap_free
     - BUFx16f_ASAP7_75t_L
     - on the spine, at the centroid of the ungated flops
     - tree nets

The spine runs at the mean height of the eight SRAM clock pins, which lie on
the boundary between the park-buffer macros and the macros above them. The
script finds every object by query (the clock ports' cells, the instances named
``u_gate_*`` and the SRAM clock pins), so it holds when the netlist changes.
The trunk and spine nets get a non-default rule of double width and spacing.
Clock nets above the leaves are routed on M4 to M7. After global routing,
the trunk and spine nets' runs on M4 and M5 are moved two layers up, to M6
and M7, in the router's segments and in the guides that the detailed router
reads (``flow/trunk_layers.tcl``), since the global router has one clock
layer range for all of these nets.

On the placement of run 07 the sink centroid lies 113 um from the west edge, so
the trunk is 155 um long and needs one buffer. The spine driver's net is 103
um long.

Trees below the gates
---------------------

Synthesis puts 325 storage clock gates behind the regional gates, some of
them with more than 600 flops. Before any tree is built, each storage gate is
split into clones that share its enable and test enable, with at most 20
flops within 40 um for each clone, and every clone is placed at the centre of
its flops. A clone then hangs on a leaf of its regional gate's tree and drives
its flops directly, with no tree of its own. Run 13 has 1,355 clones.

A gate that drives more than 12 flops is an ICGx8DC and a smaller one an
ICGx5. As ICGx4 cells with up to 32 flops they gave up to 169 ps of
clock-pin slew at TT in run 10, against the limit of 60 ps, and as ICGx8DC
cells with up to 32 flops still up to 105 ps at SS in run 12. The kit's
tables give ICGx8DC a rise of 46 ps into 46 fF at TT and ICGx5 one of 40 ps
into 23 fF.

Without the clones, a storage gate got a tree of its own in series with the
regional tree above it. That added up to 400 ps below the gate, and the
gate's enable was checked at an edge that came that much ahead of its flops.

The tree builder is given the regional gates' outputs, any storage gate whose
flops still spread over more than 60 um, the ungated tap and the hclk root. It
uses BUFx4, BUFx8 and BUFx12f in LVT, clusters of at most 20 sinks within
45 um, and M5 wire resistance for clock nets. Clusters of 30 sinks within 60
um on BUFx8 gave up to 111 ps of clock-pin slew at SS in run 12.

The ungated tree has only 68 sinks across the die, so the tree builder ends
it at branch buffers that drive up to ten flops each over long wires, up to
178 ps of clock-pin slew at SS. After the tree is built, every clock net with
a flop over 85 ps at SS gets its flops grouped within 20 um, and each group
more than 15 um from the driver gets a BUFx8 at its centre. On the placement
of run 12 this took 24 buffers on 10 nets and left no clock pin over 80 ps
at SS with placement parasitics, against 116 pins before the smaller clones
and clusters.

The SRAM clock pins are taken off their nets before the tree is built, so that
the tree builder does not put them on a branch of their own, and are hung
afterwards on the nearest leaf of their own net's tree. Only nets reached
through buffers are candidates, because a leaf behind a storage gate would
clock the SRAM with that gate's enable.

Two balancing steps follow:

1. Inside each region, every branch is delayed at its highest node with a chain
   of BUFx4 cells (25.6 ps each at the slow corner) until its latest sink lines
   up with the region's 99th percentile.
2. Every region is then delayed in front of its gate until the midpoints of
   the regions' arrivals line up with the latest one.

Last, the hclk tree is delayed at its root until its midpoint lines up with
that of clk_core. In shift mode scan_clk drives both trees and the ports count
from its mean arrival, so an hclk tree that ends 500 ps early breaks hold from
the hclk flops into the core side's synchronizers and at the AHB outputs. The
two clocks are asynchronous in func, where the AHB ports count from hclk's own
mean arrival, so the delay has no cost there.

Measured insertion delay
------------------------

The last full passes, runs 13 and 18, built the same tree, and their
reports after global routing agree to the tenth of a picosecond. Each region's share, from
the flow's report after global routing (late arrivals at SS with the
constraints' derates and global-route parasitics, from the clk_core port; the
trunk column includes the delay buffers in front of each gate, and the sink
counts include the SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - Multiplexer (ps)
     - Trunk and spine (ps)
     - Gate (ps)
     - Below the gate (ps)
     - Latest (ps)
     - Skew (ps)
   * - egress
     - 8,265
     - 36.1
     - 226.1
     - 42.7
     - 332.1
     - 660.1
     - 70.6
   * - ingress
     - 11,469
     - 36.1
     - 231.1
     - 42.1
     - 341.5
     - 673.8
     - 56.4
   * - match
     - 3,893
     - 36.1
     - 247.0
     - 46.3
     - 302.3
     - 654.8
     - 57.9
   * - park
     - 592
     - 36.1
     - 378.2
     - 30.4
     - 172.7
     - 640.5
     - 48.8
   * - sf0
     - 938
     - 36.1
     - 395.7
     - 38.4
     - 169.3
     - 662.6
     - 39.4
   * - sf1
     - 938
     - 36.1
     - 348.6
     - 34.7
     - 188.3
     - 630.8
     - 42.4
   * - sf2
     - 938
     - 36.1
     - 326.1
     - 34.6
     - 219.9
     - 639.8
     - 67.0
   * - sf3
     - 938
     - 36.1
     - 360.2
     - 38.3
     - 170.3
     - 628.0
     - 44.7
   * - ungated
     - 75
     - 36.1
     - 329.2
     - 24.4
     - 251.8
     - 664.6
     - 38.9

Over all 28,046 clk_core sinks the flow's report gives a latest arrival of
673.8 ps and 101.0 ps of skew at this stage. On the routed and extracted
final database of run 18 the project's clock report (``make clock_report``
in ``make signoff``, one corner in each session) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest arrival (ps)
     - Skew (ps)
     - Widest region (ps)
   * - SS
     - 648.6
     - 104.5
     - 87.3, ingress and decode
   * - TT
     - 516.8
     - 98.0
     - 83.1, ingress and decode
   * - FF
     - 440.7
     - 100.4
     - 82.4, ingress and decode

against the specification's 350 ps and 80 ps, with 99.7% of the clk_core
flops behind a regional gate (85% asked). The hclk tree has 85 sinks and is
delayed at its root to the clk_core midpoint.

Against the plan's segment budget (multiplexer 40, trunk and spine 150, gate
40, below the gate 90), the multiplexer and the gates keep to theirs. The
trunk columns, 226 to 396 ps, include the delay buffers in front of the
gates; without them the multiplexer, trunk and spine bring the clock to the
gates at 210 to 290 ps with the flow's estimate (the trials of run 17),
against 190 ps for those segments. The trees below the gates take 169 to 342
ps: the largest regions, egress and ingress
with 8,265 and 11,469 sinks, set the insertion delay, and every other region
is delayed to match them. The storage gates no longer add a tree of their
own: they are split into clones next to their flops (run 10 onwards).

The trunk and spine kept their non-default rule but were routed partly on M4
and M5 (spine 126.7 um on M4, 2.1 um on M5 and 130.6 um on M6; trunk 121.8
um on M4 and 45.7 um on M5), because the clock layer range covers M4 to M7
for every clock net.

Run 07, the first full pass, had a latest arrival of 946.1 ps and 186.0 ps of
skew at SS, when each storage gate still drove a tree of its own.

What the next tree must change
------------------------------

Trials at the tree stage on the placement of run 17 (the run record of the
clock tree trials) traced the latest path of each region. Before any gate
the multiplexer, trunk and spine take 210 to 290 ps with the flow's
estimate, half of it wire; below the gate the tree builder's tree branches in
two at its upper levels, about 30 ps a level, and the egress region's latest
sink sits six tree buffers, two balancing buffers and a storage gate below
its gate. The tree is as late before its balancing as after it, and the
balancing buffers are nine tenths of its clock cells. A shallower tree of the
project's own (``flow/clock_flat.tcl``, off by default) cut the median
arrival by 40 to 76 ps but not the latest, because its long upper nets are
slow and the balancing lines every branch up with the latest.

The trunk and spine are now moved to M6 and M7 after global routing. On
run 18's repaired database this brought the latest arrival at global route
from 673.8 to 616.9 ps at SS, and skew went from 101.0 to 106.9 ps (the
run record of the trunk layers, run 18b). Run 19 is the first to route
them: the spine has 255.9 um on M6 and 2.3 um on M7, the trunk 122.8 um on
M6 and 45.6 um on M7, and under 6 um of either on M4 and M5. Its clock
report gives a latest arrival of 598.0, 464.5 and 392.9 ps and a skew of
118.9, 101.7 and 96.1 ps at SS, TT and FF. Its tree had come out with more
skew than run 18's before any routing (118.2 against 93.0 ps), most of it
in the ingress and decode region (111.5 ps at SS, routed). Run 20 routed
the spine with 259.4 um on M6 and 6.8 um on M7 and the trunk with 123.1 um
on M6 and 46.2 um on M7. The router put the spine's M7 in five short jogs,
whose 64 nm width the kit's M7.W.3 forbids on pieces that short, so a metal
ECO narrows the trunk rule's M7 to 32 nm on the routed database (96 nm broke
three M7 spacings). Its clock
report gives 597.0, 460.7 and 385.6 ps and a skew of 128.0, 99.9 and 85.8 ps
at SS, TT and FF, with the widest spread in the egress region (96.2 ps at
SS). The next tree should still shorten the long upper
nets of the trees below the gates, with buffers spaced along them or an
upper level of equal wire lengths, rather than cutting levels.
