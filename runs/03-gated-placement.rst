Placement of the gated netlist
==============================

This run took the netlist with storage clock gates and MT_DEPTH 32 through
the project's stages to detailed placement, on eight threads, in a build
folder of its own (``make -f flow/flow.mk BUILD=build/flow2 place``). Its
RTL was the working tree between commits f9a518d and 1794e95, while the
testbench faults were being fixed, so its netlist differs from both in a few
hundred cells.

.. image:: 03-gated-placement.png
   :width: 100%

::

    synth: 109554 cells, 26996 um2
    [08:01:14] core: (15564 + 11691) / 0.53 = 51424 um2, so 320.7 x 160.4 um at 2:1
    [08:05:31] global_place: cells 17713 um2 in 40042 um2 of rows (44.2%), density 0.52
    [08:16:05] detail_place: 113575 cells (27079 sequential), 6680 taps, 8 macros
    wns max -1257.17
    tns max -4559770.00

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (run 02)
     - This run
   * - cells after synthesis
     - 169,265
     - 109,554
   * - placed cells
     - 173,915
     - 113,575
   * - core
     - 354.24 x 177.12 um
     - 324.00 x 162.00 um
   * - setup WNS at SS, ideal clocks
     - -1,262.8 ps
     - -1,257.2 ps
   * - setup TNS
     - -10,814 ns
     - -4,560 ns
   * - scan chains
     - 16
     - 16 of 1,675 flops

The floorplan and scan check (``tests/check_floorplan.tcl``) passed all 51 of
its items on this database. It was seen to fail on the same database with a
snoop-filter macro turned to R0 (FAULT=rotate_macro, 3 items) and with one
link port moved to the east edge (FAULT=move_pin, 1 item), and ``signoff run --early`` passed lock,
placement (taps), sdc, constrained and exceptions in both modes.

Timing
------

The storage gates halved the negative slack in total, but not the worst path.
The 5,000 worst endpoints fall into a few groups, each a piece of RTL that
does too much in one cycle:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - From
     - To
     - Logic
   * - -1,257
     - u_egress completion ports
     - NDR slot write enables and the match table
     - write-completion match, ticket order and NDR push in one cycle
   * - -1,008
     - decision stage (s4)
     - u_match_table, u_sf_bank0 to 3
     - decision, allocation and forwarding in one cycle
   * - -938
     - subchannel free counts
     - u_decoder stage 1
     - admission feeding the decoder's input in the same cycle
   * - -915
     - decode-miss address
     - u_match_table and clock-gate enables
     - miss handling after the decode
   * - -1,083
     - u_egress
     - stray-completion count
     - count across the die, unregistered

These are being shortened in the RTL. Not run on this database: the clock
tree, hold repair, routing and every check at the fast corner.
