Timing constraints
==================

Plainsong-HDM has three clock inputs and two timing modes. The clk_core and
hclk trees each start at a clock multiplexer beside the southwest pins
(u_clock_mux_core, u_clock_mux_hclk), which selects scan_clk while test_mode
is 1. Below its multiplexer, the clk_core tree splits into the eight regional
clock gates. The constraints for the two modes are ``constraints/func.sdc`` and
``constraints/shift.sdc``. Both source ``constraints/common.tcl`` for the
clock slew, drive, load, derates and reset pins. All values are in ps and fF, the units of
the ASAP7 Liberty.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Mode
   * - clk_core
     - clk_core
     - 1000
     - 30
     - 8
     - func
   * - hclk
     - hclk
     - 4000
     - 120
     - 8
     - func
   * - scan_clk
     - scan_clk
     - 10000
     - 300
     - 8
     - shift

Each mode creates only the clocks that its multiplexer setting passes. In
``func``, scan_clk reaches nothing but the deselected multiplexer inputs, so
it gets no clock. The OpenROAD clock tree builder also crashes on a clock that
reaches only a deselected multiplexer input, and the flow builds the tree from
``func.sdc``. In ``shift``, clk_core and hclk are deselected in the same way.
Because case analysis fixes the multiplexer select in each mode, exactly one
clock passes each multiplexer, and no generated clock is defined on its output.

Clock paths have a maximum transition of 70 ps. The clock pin limit for ASAP7
is 60 ps at the typical corner, and the clock buffers switch about 1.45 times
slower at SS than at TT. A tree that meets 70 ps at SS, where the flow
repairs, therefore stays near 50 ps at TT, which leaves room for the part of
the slew that comes from the wire.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Other case analysis
     - Clock gates
   * - func
     - 0
     - 0
     - scan_in = 0
     - follow their enables
   * - shift
     - 1
     - 1
     -
     - open

In ``func``, scan_in reaches only the scan inputs of the chain heads, which
scan_en deselects, so it is held at 0 for timing. scan_out is 0 while
test_mode is 0 (see the interface, section Clocks and resets), so it needs no
delay. Note that the scan insertion must keep this, by gating each chain end
with test_mode, or scan_out becomes an unconstrained output in ``func``.

Port budgets
------------

Every input and output port is driven by BUFx4_ASAP7_75t_R and loaded with
10 fF, the clock and reset ports included. Each budget is the time used
outside the block, counted from the mean clock arrival at the registers.
``/opt/signoff/sdc.tcl`` provides ``at_mean_arrival``, which returns
``-clock CLOCK`` before the tree is built and adds a ``-reference_pin`` (the
register nearest the mean arrival) afterwards. The minimum delay of every port
is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock in func
     - Clock in shift
     - Input and output delay (ps)
   * - m2s_*, s2m_*
     - west
     - clk_core
     - scan_clk
     - 400
   * - mem0_* to mem3_*, mem_wd*
     - east
     - clk_core
     - scan_clk
     - 550
   * - hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata, hready,
       hreadyout, hrdata, hresp
     - south
     - hclk
     - scan_clk
     - 1800
   * - scan_in, scan_out
     - south
     - none
     - scan_clk
     - 3000

In ``shift``, every register runs on scan_clk, so the functional ports keep
their budgets and count them from scan_clk. The test controller drives
scan_in and strobes scan_out on its own copy of scan_clk. Each side is given
3 ns of the 10 ns cycle, which leaves 3.7 ns for the chain ends after the
300 ps setup uncertainty, enough to cross the 276 um die and pass a lockup
latch.

The specification's limits give budgets for the ``func`` ports only. The
project's sign-off configuration must therefore give the ``shift`` budgets in
the table, and the driver and load of clk_core, scan_clk, rst_core_n,
test_mode, scan_en, scan_in and scan_out. Without these entries, the sdc check
fails on those ports.

Crossings and exceptions
------------------------

hclk and clk_core are asynchronous. The only signals that cross are the
register handshake and the core reset state, which rst_core_n clears directly
in u_reset_sync_core_to_hclk. Each crossing is bounded with
``set_max_delay -ignore_clock_latency`` and has its hold check removed with
``set_false_path -hold``. No clock groups are used. The two handshake bounds
are set between the clocks hclk and clk_core, because the handshake is the
only path between them in ``func`` (the scan chain's lockup latch also
crosses, but scan_en holds it unused in this mode) and because synthesis names
some u_ahb flops after the u_regs wires that they drive, which a bound by
cell name would miss.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound (ps)
     - Mode
     - Reason
   * - hclk
     - clk_core
     - 1000
     - func
     - req through the two-flop synchronizer in u_regs, with write, word and
       wdata held stable while req is asserted
   * - clk_core
     - hclk
     - 1000
     - func
     - ack through the two-flop synchronizer in u_ahb, with rdata and error
       held stable from ack until the next request, through a core reset too
   * - rst_core_n
     - u_reset_sync_core, u_reset_sync_core_to_hclk
     - 1000
     - both
     - asynchronous reset pin, which also carries the core reset state into
       hclk through the second synchronizer
   * - hresetn
     - u_reset_sync_hclk
     - 1000
     - both
     - asynchronous reset pin

The bound is one clk_core period. u_regs acts on a request no earlier than
two clk_core edges after the first synchronizer stage samples req, and u_ahb
launches the held data no later than req. Data that arrives within one
period of its launch has therefore settled at least one clk_core period before
it is used. In the other direction the margin is larger, because hclk is the
slower clock. The reset pins get no input delay. Their bound keeps each
synchronizer close to its pin, and removal is not checked because each
synchronizer releases on its own clock.

In ``shift``, u_ahb and u_regs both run on scan_clk, so the handshake paths
are timed as ordinary single-cycle paths and only the reset pin exceptions
apply.

Derates
-------

.. list-table::
   :header-rows: 1

   * - Objects
     - Early
     - Late
   * - Cell and net delays
     - 0.95
     - 1.05
   * - SRAM cells (fakeram*)
     - 0.90
     - 1.10

The SRAM Liberty is typical only, so its arcs are derated by 10% at every
corner, and timing figures through the SRAMs are estimates.

Use in the flow
---------------

Read the SDC once before the clock tree is built. After clock tree synthesis,
set ``::clock_tree_built`` to 1 and source the SDC again, before timing
repair. The clocks are then propagated and the port delays gain their
reference pins. Signoff reads the SDC in the same way.

The SDC finds registers by their flat instance names, which begin with the
top-level instance (for example ``u_reset_sync_core.*`` and
``u_reset_sync_core_to_hclk.*``). The synthesis must flatten with the ``.``
separator and keep each register's name, as the ORFS synthesis does.

Note that OpenSTA passes no rising edge through an ICG whose SE pin is held at
1. In your own ``sta`` or ``openroad`` session in ``shift``, the registers
behind the regional gates are therefore untimed, and check_setup lists their
endpoints as unconstrained. Signoff times them.

Checks
------

When these constraints were written, rtl/ still lacked hdm_sf_bank,
hdm_match_table and hdm_egress. The constraints were therefore checked on a
synthesized stand-in that contains the real clock multiplexers, clock gates,
synchronizers, hdm_ahb and hdm_regs, small register paths in place of the
other units, and the eight SRAMs. It was read in OpenSTA with and without
stitched scan chains, in both modes, at SS and FF, and read a second time with
``::clock_tree_built`` set to 1.

.. list-table::
   :header-rows: 1

   * - Check
     - func
     - shift
   * - check_setup -verbose: unclocked registers, loops, unconstrained
       endpoints
     - none
     - none outside the gated registers noted above
   * - Inputs without an input delay
     - rst_core_n, hresetn, scan_clk
     - rst_core_n, hresetn, clk_core, hclk
   * - Exceptions that match no path
     - none
     - none
   * - signoff --early: sdc, constrained, exceptions
     - pass
     - pass

The signoff result needs the port entries described under Port budgets. The
slack on the stand-in means nothing for the design and is not given. Rerun
these checks on the synthesized RTL once it is complete, and check slack on
the placed design.
