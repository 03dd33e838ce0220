Placement of the frozen RTL
===========================

This run placed the RTL of the second timing work, merged into main with the
flow of run 10, by ``make place CPUS=7-14`` from synthesis on commit
0a80781, which includes the scan port buffers of commit fb4dff9. It checks on main
what run 09d measured in a build of its own, before the clock tree is built
on this RTL.

.. image:: 11-frozen-rtl-placement.png
   :width: 100%

The picture shows the placed cell density in 4 um bins and the eight SRAMs.

Synthesis gave 112,277 cells (27,932 um2). Setup repair at detailed placement
took the worst slack from -869 ps to -41 ps:

::

   [INFO RSZ-0094] Found 4409 endpoints with setup violations.
       final |      20 |    2426 |      168 |      1 |   126 |    +0.1% |  -41.126 |   -89794.1 |    -3607.3 |    280 | u_sf_bank3.tag_s2\[23\]$_DFF_P_/D
   [22:03:41] detail_place: 116825 cells (28449 sequential), 6680 taps, 8 macros
   wns max -41.23
   tns max -3669.48

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement parasitics, ideal clocks
     - Run 09d
     - Run 11
   * - WNS
     - -41.9 ps
     - -41.2 ps
   * - TNS
     - -3.7 ns
     - -3.7 ns
   * - placed cells
     - 116,489
     - 116,825

The worst group is still the decoder's stage 2 (``first1``) into the tags of
bank 3 (-41.2 ps), then bank 1's bypass select into its lookup state
(-38.9 ps). The register writes from hclk into the decoder's window checks
miss their 1,000 ps bound by up to 32.6 ps. One pin, in the write-data queue, is
3 ps over the 320 ps slew limit.

The scan shift simulation passes on this placed netlist, with the new buffers
at the 32 scan ports (16 of 16 chains, 1,756 to 1,757 cells each). The clock
tree, routing and sign-off were not run on this RTL.
