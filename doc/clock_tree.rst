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
Clock nets above the leaves are routed on M4 to M7.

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

Figures are late arrivals at the slow corner with the constraints' derates,
from the clk_core port, on the routed and extracted database of run 07. The
trunk column includes the delay buffers in front of each gate. The sink
counts include the gates below the regional gate and the SRAM clock pins.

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
     - 8,254
     - 35.8
     - 173.9
     - 56.7
     - 629.6
     - 918.1
     - 158.1
   * - ingress
     - 10,750
     - 35.8
     - 404.7
     - 38.8
     - 400.0
     - 901.4
     - 73.0
   * - match
     - 3,465
     - 35.8
     - 445.7
     - 34.3
     - 350.1
     - 887.9
     - 58.4
   * - park
     - 592
     - 35.8
     - 604.4
     - 28.3
     - 194.6
     - 885.1
     - 50.2
   * - sf0
     - 924
     - 35.8
     - 523.5
     - 37.1
     - 278.3
     - 896.7
     - 71.7
   * - sf1
     - 924
     - 35.8
     - 527.4
     - 34.0
     - 270.0
     - 889.2
     - 66.5
   * - sf2
     - 924
     - 35.8
     - 524.5
     - 41.1
     - 322.6
     - 946.1
     - 185.6
   * - sf3
     - 924
     - 35.8
     - 528.6
     - 34.4
     - 230.7
     - 851.5
     - 35.3
   * - ungated
     - 58
     - 35.8
     - 631.8
     - 23.2
     - 167.1
     - 879.9
     - 42.5

Over all 26,815 clk_core sinks the latest arrival is 946.1 ps and the skew is
186.0 ps, against the specification's 350 ps and 80 ps. The project's clock
report, which leaves out the 22 ps of the port's driver model, gives 924.0 ps
and 186.0 ps, and 99.8% of the clk_core flops (26,749 of 26,807) behind a
regional gate. The hclk tree has 85 sinks, a latest arrival of 233.4 ps and
71.7 ps of skew. The snoop-filter bank 2 region has the largest skew, because
its SRAM clock hangs on an upper net of the tree, 79.5 um from its driver.

Against the plan's segment budget (multiplexer 40, trunk and spine 150, gate
40, below the gate 90), the multiplexer and the gates keep to theirs, and the
trunk and spine alone (the egress column, which has no delay buffers) take
174 ps. The trees below the gates take two to seven times their 90 ps, because
each storage gate adds a second tree in series below its regional gate's
tree. The egress region, whose 8,254 sinks spread over the east third of the
die, takes 630 ps, and every other region is delayed to match it.

The trunk and spine kept their non-default rule but were routed on M4 and M5,
because the clock layer range had to be widened to M4 for global routing to
converge. The next run must hold those nets alone to M6 and M7.

What the next tree must change
------------------------------

The insertion delay is set by the egress branch, so that is where the next
change goes. Storage gates driving their flops through a tree of their own
cost a gate and two or three levels each. Either larger storage gates placed
at their flops' centroid, driving the leaves directly, or a tree builder run
that sees every flop below a regional gate as one net, would cut the series
trees. The 20,118 branch-balancing buffers and the 17,342 hold buffers both
follow from the spread below the gates, so a faster tree also makes the design
smaller.
