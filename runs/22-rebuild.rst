The whole chain from an empty build on a new machine (run 22)
==============================================================

The machine that held run 21's build was replaced, and its build folder
went with it. This run builds the committed flow again from an empty build
folder, in a separate checkout of commit 30f5c4b, whose RTL is that of run
20 (commit 8d4ca28) and whose chain is that of run 21a: the threshold-voltage
ECO, the cell ECO, the hold pass, the metal ECO, the GDS and the views.
It used the thread counts of runs 19 to 21:

::

   make place gds views THREADS=8 CPUS=0-7 ROUTE_THREADS_DRT=12 ROUTE_CPUS=0-11

CI ran beside it on cores 8 to 14 during synthesis and placement
(``ci-time.rst``).

Stages
------

::

   clock_gating 146 s, synth 340 s, detail_place 917 s, cts 195 s,
   repair 3,283 s, repair_shift 196 s, global_route 547 s,
   detail_route 3,638 s, finish 494 s, eco 1,437 s, eco_list 188 s,
   eco_route 3,312 s, eco_report 312 s, eco_hold_list 182 s,
   eco_hold 3,073 s, metal_eco 10 s, gds 21 s

Every figure that the stages print and that runs 20, 21 and 21a recorded
came out the same:

::

   timing (placed):  wns max -26.83 ps, tns max -802.19 ps
   global_route:     setup wns -79.5 ps, hold worst -29.5 ps
   eco: round 3, 42 cells swapped, setup -55.9 ps, hold -19.3 ps
   eco: 1263 cells swapped to SLVT, SLVT share 10.6%
   eco: hold round 1, 16 cells slowed, setup -55.9 ps, hold -6.2 ps
   eco: 1720 registers on port paths, clock arrival 491.2 to 607.8 ps, mean 547.2 ps at the slow corner
   eco: 9 port registers delayed, setup -55.9 ps
   eco: after the cell ECO's routing (eco_report): setup wns -45.0 ps, tns -166.6 ps; hold worst -15.4 ps, tns -99.5 ps
   eco_hold: 17596 hold endpoints and corners under 30 ps, 161 endpoints need cells
   eco_hold: 168 hold cells at 161 endpoints, 0 of them short of setup slack for all they need
   eco_hold: 329 nets routed again

The cell ECO's edits (82 BUFx4, 430 HB1xp67, 9 BUFx6f, 2 BUFx8, one
BUFx12f, two flops to SDFHx3, 884 nets routed again) and the hold pass's
counts are those of runs 21 and 21a. The cells are 152,877 at the end.

The one endpoint that missed hold in run 21a, ``m2s_rwd_mask[32]`` into
``u_ingress.rwd_port_mask[32]``, stands in the hold pass's FF list with
+12.27 ps on its D pin, so the pass, which aims at 8 ps, gave it no cell.
Sign-off read -1.9 ps there. Both time the port from a reference register
near the mean clock arrival, which each picks for itself, and the flow's
lists read the flow's own extraction, one file for every corner, where
sign-off extracts each corner itself. What makes the 14 ps was not
measured. A hold pass that reads sign-off's parasitics of each corner might
close the gap; it was not tried.

.. image:: 22-rebuild.png

The picture is the cell density of the routed design after the metal ECO.
The hold pass's router left no violation.

Sign-off
--------

Once the GDS was written, ``signoff run --only slack -j 12`` ran on this
database from the same checkout (861 s). It gave run 21a's figures (each
fail line is cut before the text of its pending row):

::

   fail setup/func/SS: -0.045195 ns (at least 0), u_ingress.req_port[2]$_DFF_P_/QN to u_decoder.first1[6]$_DFF_P_/D; 13 of 59221 endpoints miss, by 0.1673 ns in all
   fail hold/func/FF: -0.001927 ns (at least 0), m2s_rwd_mask[32] to u_ingress.rwd_port_mask[32]$_DFF_P_/D; 1 of 59202 endpoints miss, by 0.001927 ns in all
   fail hold/shift/FF: -0.003296 ns (at least 0), m2s_rwd_mask[32] to u_ingress.rwd_port_mask[32]$_DFF_P_/D; 1 of 59237 endpoints miss, by 0.003296 ns in all
   fail pending/hold/func/TT: nothing fails under the pending row plainsong_hdm:slack:hold/func/TT: remove the row
   fail pending/hold/shift/TT: nothing fails under the pending row plainsong_hdm:slack:hold/shift/TT: remove the row
   SIGNOFF FAIL plainsong_hdm (not signed off): 0 passed; failed: slack

The checkout's ``signoff/pending`` was that of commit 30f5c4b, with run
21's rows, so the check failed on the two TT rows, which commit 521bbc0
removes. Setup and hold are met at the other corners. The other checks
were not run on this database: the rows in ``signoff/pending`` give run
21a's figure for drc and run 21's for the clocks check and the clock
report.
