Clock tree and global-route trials
==================================

The trunk, spine and regional gates of flow/cts.tcl were built on the
placement of run 02 (the first, ungated netlist of 173,915 cells), followed by
a start of timing repair and two global-route trials. Each ran on eight
threads, the global-route trials on four while another placement ran.

.. image:: 04-clock-tree-trial.png
   :width: 100%

The tree
--------

Both root multiplexers are LVT and placed beside their pins. The trunk is a
BUFx24 beside the multiplexer, one at 108 um and a spine driver at the centre
of the sinks, 210 um on M6 and M7 with a double-width, double-spacing rule.
The eight gates sit on the spine, and the tree builder builds each gated net
below them. The SRAM clock pins are taken off before the tree is built and
hung on a leaf of their own gate's tree after it.

::

    clk_core: 28507 sinks, latest 614.1 ps, earliest 485.4 ps, skew 128.7 ps
    clk_core flops behind a regional gate: 28439 of 28499 (99.8%)

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - Trunk (ps)
     - Gate (ps)
     - Below gate (ps)
     - Latest (ps)
     - Skew (ps)
   * - egress
     - 8,261
     - 151.2
     - 56.7
     - 297.0
     - 563.7
     - 78.3
   * - ingress
     - 10,755
     - 181.7
     - 42.7
     - 279.8
     - 562.9
     - 57.3
   * - match
     - 5,141
     - 257.0
     - 39.4
     - 204.2
     - 559.4
     - 26.5
   * - park
     - 594
     - 320.7
     - 30.0
     - 204.6
     - 614.1
     - 90.6

The trunk to the egress gate took 151 ps against its 150 ps budget. The trees
below the two largest gates took 280 to 300 ps for 8,000 to 11,000 sinks,
against 90 ps, and balancing then delayed every other region to match. The
insertion delay misses 350 ps by 135 to 265 ps, and the skew 80 ps by 49 ps.
The specification's budget of 90 ps below a gate does not hold for gates with
this many sinks.

Repair and global route
-----------------------

Timing repair after the tree took WNS from -1,329 to -1,133 ps in 40
iterations and 10 minutes, with 17,224 failing endpoints, and was stopped:
the misses are in the RTL's structure (run 02) and repair cannot close them.
Global route with the stock layer adjustment overflowed 334 times over the
first park-buffer macro and the channel mouth beside it, where M6 is the only
free horizontal layer. With 0.1 on M4 to M7 it routed with no overflow.

::

    M4      1434811   730941   50.94%   1 /  0 / 10      (adjustment 0.2)
    Total   8434118  2872645   34.06%   0 /  0 /  0      (adjustment 0.1)

Findings for the next run: a hold path of -404 ps from the hclk lockup latch
into a clk_core scan input in func mode, which the constraints must treat; a
tie cell driving 307 loads that placement must split; and 16 dead buffers on
the old scan_out nets. Detailed routing was not started.
