Port reference read with the parasitics (runs 18c, 18d and 18e)
================================================================

Sign-off's hold misses at FF in func mode lie on input ports (run 13: 392
of 405 endpoints, the m2s_rwd_data bits into the ingress write-data
registers the worst), although the repair stage repairs hold with a margin
of 15 ps. The port budgets count from the register whose clock arrival lies
nearest the mean when the constraints are read (``at_mean_arrival``), and
``load_design`` reads them before any parasitics, so the repair stage chose
its register with no wire delay on the clock tree.

On run 18's ``repair.odb`` (func, both corners, the placement parasitics of
the repair stage), hand-run on cores 12 to 14:

::

   constraints read before the parasitics (as the repair stage of run 18)
   reference u_egress.g_subchannel_reg[1].u_skid.spare_data[1]$_DFF_P_/CLK, 361.1 ps at FF
   u_ingress.rwd_port_data[381]$_DFF_P_/D   401.72  415.89   14.18 (MET)

   constraints read again after the parasitics
   port budgets of clk_core count from u_sf_bank2.wbq_data[1][98]$_DFF_P_/CLK, 341.9 ps at FF
   u_ingress.rwd_port_data[381]$_DFF_P_/D   401.72  396.72   -4.99 (VIOLATED)

The first register reaches 19 ps later at FF than the second once the
parasitics are in place, so the repair saw every input port 19 ps further
from a hold miss than a timing that reads the constraints after its
parasitics, as sign-off does after its extraction. Reading the file again
replaces the budgets: an input's setup path then also counts from the new
register (in a session of FF alone, the setup external delay of mem0_req_ready
moved from 964.5 to 942.2 ps).

Run 18c: hold repair with the constraints read again
----------------------------------------------------

The same session then freed the scan enable and test mode, as the repair
stage does, and ran ``repair_timing -hold -hold_margin 15``, legalization,
and the stage report with the constraints as signed off (9 min 36 s, 3.7 GB):

::

   hold_before: setup wns -49.6 ps, tns -9555.1 ps; hold worst -40.5 ps, tns -724.3 ps
   [INFO RSZ-0046] Found 1011 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 978 hold buffers.
   hold_after: cells 151907, setup wns -49.6 ps, tns -9637.5 ps; hold worst 7.1 ps, tns 0.0 ps
   _170974_/ENA (ICGx8DC_ASAP7_75t_L)    391.87  398.93    7.06 (MET)

Every hold endpoint in func mode then met at placement, with setup WNS
unchanged and setup TNS 0.08 ns worse.

Run 18d: the shift-mode stage of the new flow
---------------------------------------------

``flow/repair_shift.tcl`` with the constraints read again, on run 18's
``repair.odb`` (cores 12 to 14, beside run 18's sign-off run):

::

   port budgets of scan_clk count from u_gate_sf3.enable$_DFF_P_/CLK
   repair_shift_before: hold worst -63.4 ps, tns -1420.9 ps
   [INFO RSZ-0032] Inserted 435 hold buffers.
   repair_shift: setup wns 909.7 ps; hold worst 15.0 ps, tns 0.0 ps

Run 18's own stage, with the constraints read before the parasitics, had
-56.2 ps before its repair and 434 buffers.

The flow now reads the constraints again once the parasitics are in place
in the repair, shift-mode repair, global-route, finish, threshold-voltage
ECO, cell ECO and ECO report stages (``read_constraints_again`` in
``flow/load.tcl``). Only runs 18c and 18d have run with it; no routed run
has it yet.

Run 18e: three stages of commit 284afb9 on run 18's tree
---------------------------------------------------------

The repair, shift-mode repair and global-route stages of commit 284afb9,
which has both the constraints read again and the trunk and spine move,
ran by hand on run 18's ``cts.odb`` (cores 0 to 7, eight threads, beside
run 18's sign-off run; 52, 4 and 8 minutes), and compare with run 18's own
stages (commit e5f6729) on the same database:

::

   repair        run 18: setup -49.6 ps, tns -9555.1 ps; hold -40.5 ps, tns -724.3 ps; 150,929 cells
                 run 18e: setup -46.0 ps, tns -8959.8 ps; hold -40.5 ps, tns -535.1 ps; 151,545 cells
   repair_shift  run 18: 434 hold buffers, hold 15.0 ps; run 18e: 434 hold buffers, hold 15.0 ps
   global_route  run 18: setup -75.2 ps, tns -8611.4 ps; hold -28.7 ps, tns -5068.3 ps;
                         latest clk_core arrival 673.8 ps, skew 101.0 ps; 151,551 cells
                 run 18e: setup -80.0 ps, tns -9001.9 ps; hold -19.7 ps, tns -69.4 ps;
                         latest clk_core arrival 616.6 ps, skew 106.5 ps; 152,160 cells

The hold repair of run 18e added 3,449 hold buffers. The remaining
two-corner hold misses at global route are scan inputs (``s4_bank[3]``,
``u_match_table.next_reg[54]``), not input ports. The worst setup path is
run 18's, ``u_decoder.ig1[1]``, 4.8 ps worse (-80.0 ps already before the
trunk move, at ``global_route_before``), after a setup repair that took a
different course from run 18's; why this one path came out worse was not
traced. The global route had no overflow before the trunk move. No detailed
routing or sign-off has run on this database.
