Cell ECO from one-corner lists, with clock edits (run 15)
=======================================================

This run took run 13's final database (after the threshold-voltage ECO) and
ran the cell ECO of commit 6c6e90a on it (``make eco_route``, twelve
threads on cores 0 to 11; every stage before it kept its database). It
replaces run 14's ECO, which repaired slew with ``repair_design`` and timed
hold in its own two-corner session.

What changed against run 14
---------------------------

- A new stage, ``eco_list`` (``flow/eco_list.tcl``, 376 s), times the final
  database at SS, TT and FF in each mode, one corner a session with the
  routed parasitics, and lists hold endpoints under 30 ps, clock pins over
  56 ps and data pins over their slew limit. On run 13 its func lists gave
  sign-off's figures: hold -9.9, -19.1 and -27.6 ps on 6, 29 and 405
  endpoints at SS, TT and FF, and the same 33, 33 and 57 slow pins. Run 14's
  two-corner session had read hold at FF as -21.0 ps, because there the port
  budgets count from one register chosen for both corners.
- ``repair_design`` is gone from the ECO. Each net with test-enable sinks
  over the slew limit gets a BUFx6f at the centre of those sinks (three
  nets, 26, 13 and 18 sinks).
- Clock pins over 57 ps at TT move to a new leaf buffer of the old leaf's
  master at their centre, fed from the old leaf's input net (five leaves, 23
  register pins). A stronger leaf driver alone was tried first in a
  one-corner session and took the extent map's far SRAM pin only from 65.0
  to 57.4 ps (BUFx8 to BUFx16f) and bank 3's from 89.9 to 87.7 ps, because
  those slews come from the wire.
- Useful skew where sign-off's failing paths start or end. 248 of run 13's
  279 failing setup endpoints start at one register, bank 2's lookup stage,
  clocked at 622 ps at SS, and end in the match table, clocked at about
  513 ps; the worst path runs from the ingress conflict-order flag (621 ps)
  into the decoder (546 ps). A register that starts failing paths is
  clocked from higher in its own branch (a BUFx4 beside it, fed from a net
  above its leaf and below the same gates), by what its paths need and 10 ps
  more, but no more than its own setup slack less 15 ps; three rounds. A
  register or storage gate that still captures a failing path gets one to
  three BUFx4 at its clock pin, within the setup slack of what it launches;
  two rounds.
- Hold cells (HB1xp67) at each endpoint: as many as the lists need for 8 ps
  at every corner, or as the ECO session needs for 15 ps at FF on the paths
  whose clocks the edits moved, whichever is more, within the endpoint's
  setup slack.

Two dry runs (``ECO_DRY_RUN=1``) came first and are not used. The first,
without the hold check on scan inputs, left scan-path hold at -25.6 ps in
the session's timing (into registers whose clock the edits had delayed or
moved to a new leaf); a real run was started from it and stopped before
routing. The second is the script of this run.

The edits
---------

::

   [02:28:22] eco: lists hold 19657 hold endpoints and corners, 42 slow clock pins at TT, 57 slow data pins
   [02:29:10] eco: launch round 1, setup -62.6 ps
   [02:29:30] eco: launch round 2, setup -58.7 ps
   [02:29:47] eco: launch round 3, setup -55.3 ps
   [02:34:15] eco: after the clock edits, setup -34.0 ps, hold -50.8 ps in this session
   [02:37:05] eco: 1571 hold cells at 987 endpoints, 0 of them short of setup slack for all they need
   [02:37:14] eco: 317 x BUFx4_ASAP7_75t_L
   [02:37:14] eco: 1571 x HB1xp67_ASAP7_75t_L
   [02:37:14] eco: 2980 nets routed again

Of 21 launch registers looked at, 16 were clocked earlier, by 10.9 to 91.1
ps in the session's estimate, and five had too little setup slack of their
own. The capture side delayed 164 registers in the match table and the
decoder and 22 storage gates (a gate and its 17 clones behind mem_wd_ready,
-39.5 ps at worst, and a gate and its three clones behind mem2_req_ready): 76 by one BUFx4, 105 by two and 5 by three. Before routing,
the session read setup -34.0 ps (TNS -58 ps on two endpoints: the ingress
conflict-head select into the decoder's three1 and first1 flags, whose
launch register had no more setup slack of its own to give and whose
capture registers launch paths with 24 ps or less) and hold -10.8 ps, on
input ports only, where this session's port budgets differ from sign-off's;
the cells there follow the lists.

Routing
-------

The router took the whole die again, as in run 14: pin access and its first
two iterations ran with the machine's 47 GB full and up to 15 GB in swap
(peak 47.7 GB), and it left no violation (3,729, then 76, 3, 3, 0) after
75.7 minutes. The session then wrote the database and stopped with a double
free in extraction; the GDS was streamed from the written DEF by the
project's stream stage, and extraction and the report now run in a stage of
their own (``eco_report``, commit 753881b), which gave the flow's figures
below from that database.

::

   stage eco_route
   cells 153305, sequential 29811, cell area 23757.1 um2, fill and taps left out
   setup wns -26.1 ps, tns -223.4 ps
   hold worst -5.9 ps, tns -17.3 ps
   clk_core: 28046 sinks, latest 731.3 ps, earliest 533.9 ps, skew 197.4 ps

Sign-off on the result
----------------------

The database and GDS were copied in place of the final ones in a separate
checkout of commit 6c6e90a and judged by six runs of ``signoff run --only``
side by side (slack and the other timing checks; clocks; layout; decks;
logic; gatesim). The timing run gave:

::

   fail setup/func/SS: -0.026051 ns, u_ingress.conflict_head_select[3] to u_decoder.three1; 35 of 59186 endpoints miss, by 0.2234 ns in all
   fail hold/func/FF: -0.006447 ns, m2s_rwd_hdr[43] to u_ingress.rwd_port[43]; 59 of 59167 endpoints miss, by 0.1756 ns in all
   fail hold/shift/FF: -0.006521 ns, m2s_rwd_hdr[43] to u_ingress.rwd_port[43]; 62 of 59202 endpoints miss
   fail slew/func/SS: 47 pins over; worst _171052_/SE 0.631 ns (at most 0.32)
   fail slew/func/FF: 46 pins over; worst _171052_/SE 0.6684 ns (at most 0.32)
   fail capacitance/func/FF: 1 pins over; worst _275766_/Y 23.11 fF (at most 23.04)

Against run 13's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - setup at SS (func)
     - -66.1 ps, 279 endpoints, 6.43 ns
     - -26.1 ps, 35 endpoints, 0.22 ns
   * - hold at SS, TT, FF (func)
     - -9.9, -19.1, -27.6 ps (6, 29, 405 endpoints)
     - +9.7, +9.3, -6.4 ps (0, 0, 59 endpoints)
   * - hold at FF (shift)
     - -27.1 ps, 396 endpoints
     - -6.5 ps, 62 endpoints
   * - slew at SS, TT, FF
     - 33, 33, 57 pins, worst 372, 379, 392 ps
     - 47, 46, 46 pins, worst 631, 644, 668 ps
   * - clk_core, flow's report at SS
     - latest 671.3 ps, skew 104.6 ps
     - latest 731.3 ps, skew 197.4 ps
   * - cells, cell area
     - 151,409, 23,631.8 um2
     - 153,305, 23,757.1 um2

Layout (placement, grid, macros, power, IR and routing), logic (size,
structure, equiv, crossings, rtl), gatesim, lvs and the DRC deck (on 116 of
the die's 578 windows, as sign-off samples them) passed on this database,
as on run 13's. Static IR drop is 1.81% on VDD and 1.62% on VSS (run 13:
the same), power 121.25 mW (run 13: 120.56 mW). The clocks check
and the timing run's sdc, constrained and exceptions checks had not ended
when this record was written and were stopped, so their results on this
database are not known; the constraints are the same as run 13's, whose
whole run passed those three.

The one-corner lists of ``flow/eco_list.tcl``, run by hand on this
database with its own extraction, stand in for the clocks check's
clock-pin slew here: at TT no register clock pin is over 60 ps (run 13's
lists had the 15 register pins that sign-off's clocks check counted there,
up to 69.2 ps); only three SRAM clock pins are (90.6, 81.1 and 65.0 ps;
run 13: 89.9, 81.1 and 65.0 ps), which sign-off's count of run 13 left out. This is the
project's own timing, not sign-off's.

Setup and hold came much closer, but the database is not used, for two
reasons:

- Test-enable slew is worse. The three split nets lost their slow pins, but
  the far sinks of one of them (net5746, 61 sinks, driven by a BUFx24) now
  reach 631 ps at SS, where run 13 had 372 ps at worst on that net, though
  the net has less wire and capacitance than before (46.1 against 55.6 fF in
  the extracted SPEF). ``scripts/spef_elmore.py`` on the two SPEFs gives
  the cause: the Elmore delay from the driver to the far cluster rose from
  94.3 to 168.7 ps (to _171052_/SE), so the route that the ECO's incremental
  global and detailed routing gave the net reaches that cluster through a
  longer series path. Run 14b's worst pin was the same storage gate
  (_171052_/SE, 702 ps); in that run's sign-off SPEF its net (net26964, 72
  sinks, behind a buffer that ``repair_design`` had added) had 57.4 fF, about
  as much as run 13's, and an Elmore delay of 182.3 ps to that pin. So the
  ECO's rerouting is the common cause in both runs, and run 14b's small
  driver came on top of it.
- The clock edits moved the clock targets further off: insertion at SS from
  671 to 731 ps and skew from 105 to 197 ps in the flow's report, since
  delayed capture registers now arrive after the old latest sink and
  earlier launch registers before the old earliest. Those targets (350 and
  80 ps) were already missed; useful skew trades them for setup.

The layout picture of this database:

.. image:: 15-cell-eco.png
   :width: 100%

It shows the cell density in 4 um bins (darker is denser, filler left out)
and differs from run 13's only in the 1,900 or so added cells.

What comes next
---------------

- Keep the ECO's router from lengthening the test-enable nets: split each
  such net by distance, so that every far cluster has a buffer of its own
  and no long series path is left for the router to build, or hold the
  net's old wires where the ECO does not change its pins.
- The remaining setup (35 endpoints) needs a clock tree whose regions are
  balanced after routing. Run 13's largest misses came from 75 to 110 ps of
  skew between the launching bank and ingress leaves and the capturing
  match-table and decoder leaves, which the tree and its delay chains set
  with placement parasitics.
