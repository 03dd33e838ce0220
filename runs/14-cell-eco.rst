Cell ECO on run 13
==================

This run took run 13's final database (after the threshold-voltage ECO) and
ran the cell ECO on it (``make eco_route``): slew repair with the test
enables freed, delay cells in front of the failing hold endpoints, the new
and resized cells legalized alone, the touched nets opened, and global and
detailed routing again, then filler and the flow's own extraction. Its aim
was the two open items that need new cells: slew on the storage gates' test
enables (33 pins at SS, up to 372 ps against 320) and hold at FF on 392 input
paths from m2s_rwd_data into the ingress write-data registers (-27.6 ps in
sign-off's timing). Every stage before it kept its database (the stage
hashes matched). The ECO ran twice, with the scripts described under each
attempt.

Why the input paths miss hold
-----------------------------

Sign-off's hold report at FF (run 13's whole run) shows the cause. The port
budget counts from a clock arrival of 336.7 ps (a snoop-filter register),
the data reaches the ingress register through one input buffer at 384.7 ps,
and that register's clock arrives at 401.5 ps, behind a deeper tree below
the ingress gate:

::

   Startpoint: m2s_rwd_data[381] (input port clocked by clk_core)
   Endpoint: u_ingress.rwd_port_data[381]$_DFF_P_
                    0.0152    0.0022    0.3367 ^ u_sf_bank0.wbq_data[1][95]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1   15.1053    0.0465    0.0278    0.3736 v input757/Y (BUFx2_ASAP7_75t_R)
                       0.0570    0.0110    0.3847 v u_ingress.rwd_port_data[381]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       0.0188    0.0022    0.4015 ^ u_ingress.rwd_port_data[381]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                          -0.0276   slack (VIOLATED)

The same paths have about 330 ps of setup slack at SS, so two or three delay
cells each fit.

Attempt a: repair without the flow's cell list
----------------------------------------------

The first attempt ran beside the whole sign-off of run 13, on ten threads
(cores 5 to 14), and took 8,119 s. It ran out of memory once before, when it
started beside the sign-off on five threads with 16 GB of swap: the kernel
stopped it in the router's first iteration at 39 GB. With 52 GB of swap it
ran to its end.

::

   [19:45:37] eco: 287 cells added or resized by repair_design
   [19:46:19] eco: 655 hold cells added in func mode
   [19:46:32] eco: 1452 nets routed again
   [INFO DRT-0199]   Number of violations = 6236.      (iteration 0, 56 min)
   [INFO DRT-0199]   Number of violations = 280.       (iteration 1, 42 min)
   [INFO DRT-0199]   Number of violations = 120.
   [INFO DRT-0199]   Number of violations = 0.
   [21:53:02] eco: 0 violations left by the router

The router takes the whole die again even for 1,452 open nets: pin access
took 17 minutes and its first two iterations 98, with a peak of 47.2 GB, as
in a full detailed route.

The flow's own extraction of the result:

::

   stage eco_before                              (run 13's final database)
   setup wns -66.1 ps, tns -6573.5 ps
   hold worst -21.0 ps, tns -1784.9 ps

   stage eco_route
   cells 152340, sequential 29811, cell area 23690.7 um2
   setup wns -119.7 ps, tns -23684.2 ps
   hold worst -3.3 ps, tns -6.9 ps
   _171000__clone_1088/SE                320.00  416.15  -96.15 (VIOLATED)

Hold came to -3.3 ps, but setup fell by 54 ps and the worst test-enable slew
rose from 392 to 416 ps. The worst setup path shows why:

::

   Startpoint: s4_class[1]$_DFF_P_
   Endpoint: release_data[203]$_DFF_P_
        1    7.1  166.8  104.1 1520.8 ^ wire26691/Y (HB1xp67_ASAP7_75t_R)
        1    7.8  148.2  102.6 1623.4 ^ wire26690/Y (HB1xp67_ASAP7_75t_L)
                                 -119.7   slack (VIOLATED)

repair_design took hold cells (HB1xp67, about 100 ps each at SS and a slow
edge) as repeaters, about 190 of them, because the ECO session did not set
the flow's list of cells kept out of repair (``*xp*``, ``*x1p*``, scan flops,
clock gates and DFFHQx4), which synthesis and placement give to the flow on
make's command line. The dry run (``ECO_DRY_RUN=1``) that came before it had
shown setup TNS worse by 1.25 ns with the new nets unextracted, which was
not traced then. This attempt's database is not used. Its layout:

.. image:: 14a-cell-eco.png
   :width: 100%

The picture shows the cell density of attempt a's database in 4 um bins
(darker is denser, filler left out); it differs from run 13's only in the
1,000 or so added cells.

Attempt b: the flow's cell list held in the ECO
-----------------------------------------------

The ECO now sets the same list as dont-use around repair_design, frees it
again for the delay cells, and logs the added cells by master in every run.
It ran alone on twelve threads (cores 0 to 11) from 21:57 to 23:26:
pin access and two full iterations of the router took 17, 26 and about 25
minutes, and the router left no violation (6,427, 322, 146, 1, 0).

::

   [22:04:02] eco: 296 cells added or resized by repair_design
   [22:04:40] eco: 655 hold cells added in func mode
   [22:04:50] eco: 161 x BUFx2_ASAP7_75t_L
   [22:04:50] eco: 55 x BUFx2_ASAP7_75t_SL
   [22:04:50] eco: 655 x HB1xp67_ASAP7_75t_L
   [22:04:50] eco: 1458 nets routed again

   stage eco_route
   cells 152350, sequential 29811, cell area 23696.0 um2
   setup wns -66.3 ps, tns -6457.7 ps
   hold worst -2.8 ps, tns -5.3 ps
   _171052_/SE                           320.00  702.37 -382.37 (VIOLATED)
   clk_core: 28046 sinks, latest 668.5 ps, earliest 562.7 ps, skew 105.8 ps

In the flow's own extraction, setup is as before (-66.3 against -66.1 ps,
TNS -6.5 ns against -6.6), and hold is -2.8 ps against -21.0 ps, with the
input paths into the ingress registers at -2.0 ps at worst. But the test
enables are far worse: 163 lines of the slew report are over 320 ps, the
worst 702 ps, on storage gates that were not over before. repair_design
buffered those nets with small buffers (BUFx2 is most of what it added).
The likely cause, not yet traced, is that the session times the old nets
from the extracted SPEF while the nets that repair_design creates have no
parasitics at all, so it sizes their drivers for no wire; the router then
gave them real wires. This database is not used either.

Sign-off's slack and electrical checks then ran on this database, copied in
place of the final database in a separate checkout of commit bc68934
(``signoff run --only slack,electrical``, 1,713 s):

::

   fail setup/func/SS: -0.066311 ns, u_ingress.conflict_order_not_empty to u_decoder.ig1[1]; 281 endpoints
   fail hold/func/FF: -0.011116 ns, m2s_rwd_data[78] to u_ingress.rwd_port_data[78]; 100 of 59167 endpoints miss
   fail slew/func/SS: 116 pins over; worst _171052_/SE 0.6846 ns (at most 0.32)
   fail slew/func/FF: 148 pins over; worst _171052_/SE 0.7024 ns (at most 0.32)

Hold at FF went from -27.6 ps on 405 endpoints to -11.1 ps on 100, and
setup is unchanged, but slew is far worse, so the signed-off chain keeps
run 13's database.

What comes next
---------------

- The slew repair of the test enables belongs before routing, with global
  route parasitics, not in the ECO: on a routed database repair_design saw
  no wire on the nets it made. The hold cells, which fixed the input paths,
  can stay in the ECO with no slew repair beside them.
- Every ECO that adds cells costs a full detailed route here (about 70
  minutes alone on twelve threads, 47.7 GB at its peak), so a dry run
  should be read for setup TNS and the new cells' masters before routing.
