Clock tree trials at the tree stage (runs 17a to 17d)
=====================================================

These trials ask where the clk_core insertion delay goes, and whether a
shallower tree below the regional gates shortens it. Each ran the clock-tree
stage (``flow/cts.tcl``) alone, by hand, on the placed database of run 17,
which ``make signoff`` built from a clean checkout of commit 2217ee3 and
which matches run 13's placement (117,137 cells, and the same tree figures
at this stage). Each was judged at the tree stage with placement parasitics
at SS, clock wires estimated with M5's resistance and capacitance, as the
flow does there. No trial went on to repair or routing, and the flow keeps
the tree builder: ``flow/clock_flat.tcl`` runs only with ``CTS_FLAT=1``.

The figures below come from ``flow/clock_paths.tcl``, which prints each
region's spread of late sink arrivals and the cells on the path to its latest
sink, and the pictures from ``flow/clock_image.py``.

The flow's tree, for reference
------------------------------

The stage as the flow runs it gave run 13's figures (clk_core latest 662.3
ps, skew 93.0 ps). The same script with this commit's trial hooks left off,
run again on cores 12 to 14, wrote a region report identical to the chain's.
The path to the latest sink of the egress region, arrivals in ps:

::

   egress   sinks  8265  min 594.3  p10 622.4  p50 636.4  p90 645.3  p99 654.0  max 662.3 ps
     clk_core_trunk_0          BUFx24    in   58.8  out   91.7  fanout 1
     clk_core_spine            BUFx24    in  135.0  out  190.5  fanout 9
     clk_core_delay_egress_34  BUFx4     in  237.1  out  291.5  fanout 1
     u_gate_egress.gate        ICGx4     in  291.8  out  335.1  fanout 2
     clkbuf_0_clk_egress       BUFx12f   in  358.5  out  394.5  fanout 2
     clkbuf_1_1_0_clk_egress   BUFx12f   in  400.3  out  426.1  fanout 2
     clk_core_branch_596       BUFx4     in  432.3  out  466.1  fanout 1
     clkbuf_2_2_0_clk_egress   BUFx12f   in  466.4  out  489.0  fanout 2
     clkbuf_3_5_0_clk_egress   BUFx12f   in  493.8  out  518.1  fanout 2
     clkbuf_4_10__f_clk_egress BUFx12f   in  520.6  out  546.5  fanout 8
     clkbuf_leaf_44_clk_egress BUFx8     in  548.8  out  591.5  fanout 4
     clk_core_branch_674       BUFx4     in  593.0  out  636.3  fanout 1
     _170973_                  ICGx8DC   in  637.1  out  661.6  fanout 15

Before any gate, 210 to 290 ps has gone: the multiplexer and its wire to the
first trunk buffer 59 ps, that buffer 33 ps, the trunk wire 43 ps, the spine
driver 56 ps into its nine loads, and 20 to 95 ps of spine wire to the gates
(runs 17a and 17c, before any delay buffer), against 190 ps for the multiplexer, trunk and spine in the plan's
budget. Below the gate, the tree builder branches in two at each of its upper
levels, about 30 ps a level, so the egress path passes six tree buffers, two
balancing buffers and a storage gate.

.. image:: 17-clock-cells.png

The picture shows the clock cells of this tree: trunk buffers red, regional
gates black, tree buffers blue, balancing and delay buffers orange, storage
gates green, macros grey. The 9,561 balancing and delay buffers outnumber
the 994 tree buffers nearly ten to one, and stand in stacks at the tops of
early branches.

Run 17a: the tree builder's tree before balancing
-------------------------------------------------

With ``CTS_STOP_BEFORE_BALANCE=1`` the stage saves its database before the
branch and region balancing. The egress region then spans 506.8 to 666.8 ps
(p50 596.4), the ingress region 515.9 to 608.9 ps (p50 536.9), and the
snoop-filter banks end between 439 and 521 ps. The latest sink of the whole
tree, 666.8 ps, is already as late as after balancing, so the balancing does
not set the insertion delay: it raises the early branches to the late ones,
at the cost of cells and of the hold repair that follows from the early
ones it leaves.

Run 17b: shallow trees, balanced
--------------------------------

``flow/clock_flat.tcl`` replaces the tree builder below the eight regional
gates and the ungated tap. It splits a net's loads (flops, storage gates)
into clusters, puts a buffer at each cluster's centre, and clusters those
buffers again until the root has few loads. This run split by halves (the
script then in use), with leaves of 16 loads within 40 um on BUFx12f and
levels above of 12 within 120 um on BUFx24, and ran the flow's balancing
after it:

::

   clk_core: 28046 sinks, latest 647.5 ps, earliest 497.1 ps, skew 150.4 ps

The shallow trees took 786 buffers, but the latest arrival moved only
from 662.3 to 647.5 ps and the skew rose from 93.0 to 150.4 ps.

Two attempts after this one gave no figures: the first never ended, because
a span read in nanometres instead of microns left every cluster with one
load (a level that does not reduce the count now ends the tree), and the
second, with ICGx8DC regional gates, failed the placement check after
legalization, since the larger gates stand fixed on the spine.

Run 17c: shallow trees before balancing
---------------------------------------

Cuts now leave whole clusters of nearly equal size. Leaves of 12 loads
within 30 um on BUFx16f, levels above of 10 on BUFx24, ICGx8DC regional
gates, saved before balancing (``CTS_FLAT=1 FLAT_LEAF=12 FLAT_LEAF_SPAN=30
FLAT_LEAF_CELL=BUFx16f_ASAP7_75t_L FLAT_UPPER=10 FLAT_UPPER_SPAN=400
FLAT_TOP=10 FLAT_GATE_CELL=ICGx8DC_ASAP7_75t_L CTS_STOP_BEFORE_BALANCE=1``):

::

   egress   sinks  8265  min 429.0  p10 485.0  p50 520.1  p90 548.9  p99 613.7  max 620.3 ps
   ingress  sinks 11469  min 410.7  p10 441.0  p50 498.4  p90 551.5  p99 594.8  max 597.7 ps
     u_gate_egress.gate        ICGx8DC   in  288.5  out  329.2  fanout 5
     wire4673                  BUFx12f   in  357.1  out  386.0  fanout 4
     clkbuf_flat_100           BUFx24    in  446.8  out  512.1  fanout 10
     clkbuf_flat_33            BUFx16f   in  530.2  out  578.4  fanout 12
     _171102__clone_1302       ICGx5     in  581.8  out  619.3  fanout 7

.. image:: 17c-clock-cells.png

Against run 17a, the median is 76 ps earlier in the egress region and 39 ps
earlier in the ingress region, but the spread from p10 to p99 grows from 56
to 129 ps in egress and from 52 to 154 ps in ingress, and the latest sinks
gain only 46 and 11 ps. The levels are few but slow: on the egress path the
net into the upper BUFx24 cost 60.8 ps of wire, and that BUFx24, driving ten
leaf buffers across its cluster, 65.3 ps (clock wires estimated on M5, at
19.3 ohm and 0.17 fF a micron).
The repair of long clock wires that the tree builder runs for hclk also put
a buffer (wire4673) between the egress gate and its tree.

Run 17d: shallow trees with short upper nets
--------------------------------------------

Leaves of 12 within 25 um on BUFx12f and levels above of 8 within 60 um on
BUFx16f (``FLAT_UPPER_SPAN=60``), before balancing: the ingress tree took
six levels, and the egress region spans 432.2 to 657.8 ps (p50 548.6), the
ingress region 434.5 to 642.4 ps (p50 543.1), no better than run 17c.

What they show
--------------

- The trunk and spine take 210 to 290 ps before the gates with the flow's
  estimate, up to 100 ps over the plan's segment, half of it wire. The trunk
  and spine have a non-default rule of double width on M6 and M7, where the
  resistance is a third of the estimate's, but they were routed partly on M4
  and M5 in run 13 (the open item on trunk layers). Holding them to M6 and M7
  and estimating them so is the first change for the next tree.
- A shallower tree cuts the median but not the tail: with the flow's
  balancing to each region's 99th percentile, the latest branch of each
  region sets its insertion delay. The tail branches are those that reach far
  sinks over long upper nets; they need shorter wires (buffers spaced along
  the long nets, or an H-shaped upper level with equal wire lengths) rather
  than fewer levels.
- The tree builder's tree is as late before balancing as after it, and its
  balancing buffers are nine tenths of its clock cells.

The insertion delay target (350 ps at SS) and the skew target (80 ps) stay
open; nothing here changes the flow's result.
