Plainsong-HDM integration notes
===============================

Plainsong-HDM is one flat block, ``plainsong_hdm``, in ASAP7 at 1.0 GHz. It
sits between the CXL link layer on its west edge and four DDR5 subchannel
controllers on its east edge, with its AHB-Lite port, clocks and resets at the
west end of its south edge. The interface description gives its ports,
messages and registers. These notes give what the chip around it must provide.
Figures that no run has measured yet are marked as such.

Resets
------

Each clock domain has its own active-low reset. Both are asserted
asynchronously and released inside the block, and every flop behind them
resets synchronously. You must therefore keep clk_core running while
rst_core_n is low. Keep hclk running at all times. The block's outputs reach
their reset values at the second clock edge after the assertion.

rst_core_n is the reset of the whole clk_core domain. You must reset the link
layer's CXL.mem state and the memory controllers' queues with it, because the
block forgets every request in flight and will not answer a completion or
BIRsp that belongs to the time before the reset. While the core is in reset,
an AHB access ends with ERROR within four hclk cycles and has no effect, with
the one exception for a short core reset given in the interface description,
Registers. The
extent map keeps its contents, but the windows and every other register except
ID and CONTROL return to 0, so software must program the windows again.

hresetn alone resets only the AHB side. The access in progress is abandoned,
and a write in it may or may not take effect. An access whose address phase
falls at the first hclk edge after hresetn rises, or at any later edge, is
carried out. The clk_core domain keeps running and link traffic is not
disturbed.

Credits
-------

After rst_core_n is released the block clears its snoop filter, which takes at
most 260 clk_core cycles. STATUS.ready then reads 1, and the credit outputs
pulse once for each initial credit, one pulse a cycle on each channel. The
link layer must start every count at zero after a core reset.

The link layer must keep one Req credit for BIConflict: it sends a MemRd or
MemInv only while it holds two or more Req credits. Allocating reads that wait
for a back-invalidate slot can otherwise fill the Req queue, and the host could
not send the BIConflict that it needs before it answers a BISnp.

.. list-table::
   :header-rows: 1

   * - Channel
     - Initial credits
     - Last initial credit, cycles after release
   * - M2S Req
     - 8
     - at most 267
   * - M2S RwD
     - 10
     - at most 269
   * - M2S BIRsp
     - 4
     - at most 263

The S2M channels work the other way. The block starts with no S2M credit and
sends only while it holds one. The link layer must grant S2M credits only
after the block's first M2S credit pulse following a core reset. The block's
S2M credit counters are still in reset at the first three clk_core edges after
rst_core_n rises, and a credit granted there is lost. A link layer that grants
all its credits there leaves the block with none, and the block hangs.

The credit loop is four cycles, so the link layer must grant at least four
credits on s2m_ndr_crd and on s2m_bisnp_crd for one message a cycle on each.
It must never have more than 1,023 granted and unused on one channel, because
the block counts up to 1,023 on each. With fewer than four, NDR and BISnp run
slower, and because the block reserves queue slots before it admits a
message, a full NDR or BISnp queue also holds back admission and write
completions.

Memory controllers
------------------

A controller must return the write flag, wtag, gen and epoch of each request
in its completion, present a read's completion only after it has sent the read
data to the link layer, and present a write's completion once the write is
ordered in media. The block counts reads in flight with 10-bit counters, so a
subchannel must never have more than 1,023 reads outstanding. Writes run at the
full link rate while every write completion returns within MT_DEPTH - 10
cycles of the edge at which the controller sampled the write. MT_DEPTH is 32,
so that bound is 22 cycles. This falls short of the specification, which asks
for full-rate writes (1.00 a cycle, 64 B a cycle) while completions return
within MT_DEPTH cycles, and it is an open miss. With every completion at
exactly 32 cycles, writes run at 0.762 a cycle (48.8 B a cycle), measured by
the testbench's write_rate run on commit 31577d4.

memN_cpl_ready is 0 through a core reset and the filter clear. After the clear
it is 1 whenever the block can take a completion, with no message or register
access needed first, so a controller may present a completion at any time.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay, in and out
   * - m2s_*, s2m_*
     - west
     - clk_core
     - 400 ps
   * - mem*
     - east
     - clk_core
     - 550 ps
   * - h*
     - south, west end
     - hclk
     - 1.8 ns
   * - scan_in, scan_out
     - south
     - scan_clk
     - shift mode only

The outside delay is the part of the cycle that the chip may use outside the
block. Each budget assumes a driver of BUFx4_ASAP7_75t_R and a load of 10 fF.
Every input goes straight into a flop and every output comes straight from a
flop, so no path runs from an input port to an output port.

The budgets count from the mean clock arrival at the block's port registers,
not from the clk_core or hclk pin. Your flops at the other end of each port
must be clocked at that mean arrival, within the chip's own skew. The block's
target for clk_core insertion delay is at most 350 ps with 80 ps of skew. The
clock tree document gives the measured arrival of each region, and the Liberty
views carry the latency of each port.

Pin order
---------

The pin-order view is flow/pin_order.txt. The flow places every port from it,
and the LEF of the hand-off follows it. The link ports are on the west edge and
the subchannel and write-data ports on the east edge. The AHB-Lite port,
clk_core, rst_core_n, hclk, hresetn, scan_clk, test_mode and scan_en are on the
south edge at its west end, near the clock corner, and the scan ports are on
the south edge. Within each edge the order follows the data path, so you should
route the chip's buses in the same order.

Power grid
----------

The block's supply pins are its M7 straps, VDD and VSS. It uses nothing above
M7, and M8 and M9 belong to the chip. The IR analysis feeds the block only
where the chip's M8 straps cross the M7 straps, and it assumes one M8 strap for
each rail every 40 um over the whole block, the first VDD strap 10 um above
the die's lower edge and each VSS strap 20 um above a VDD strap. If the chip's
M8 straps are wider apart than that, the block's figure no longer holds. The
feed points are listed in signoff/power_sources.toml, which
scripts/power_sources.py writes from the block's database.

The block's limit is 2.5% of the supply on each rail. It is the block's share
of the chip's IR budget, because the drop in the chip's grid adds to it. The
analysis takes 5 mW for each 256x128 SRAM and 3 mW for each 64x256, and the
logic's power from the testbench's workload.

Hand-off views
--------------

``make views`` builds the GDS, LEF, netlist, SPEF and Liberty of the slow,
typical and fast corners, and copies the SDC of both modes (``func`` and
``shift``) with the shared ``common.tcl``, into ``build/views``. Each Liberty
view is written in a session with only its own corner loaded, and from
constraints without the port drivers, so that its clock-to-output times are
the block's own. The kit has one set of extraction rules, so the three SPEF
files are the same. Figures in the views that rest on the SRAMs' typical-only
models are estimates at the other corners.
