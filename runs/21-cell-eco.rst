The cell ECO in the chain (run 21)
==================================

This run puts the cell ECO (``flow/eco_route.tcl``) into the chain. It runs
after the threshold-voltage ECO and before the metal ECO, on run 20's routed
database, and it has three new edits (commit e6b43eb). The RTL and every
stage up to the threshold-voltage ECO are those of run 20.

Run 20's build folder came from a checkout at another path. The stage hash
then held the checkout's path, so nothing could be kept. Commit a0cbaf4
takes the path out of the hash. The clock-tree stage, run twice from the
same placed database at eight threads, wrote byte-identical databases.
Each existing stage output was then taken as it stood, with a hash written
under the new rule (a copy of ``flow/stage.sh`` that does not run the
stage, used once and not committed). The inputs of those stages are the
same in content as at commit 04988f8, except ``flow/metal_eco.tcl``, whose
stage ran again. After that, ``make place gds`` kept every stage.

Run 20a's database (the metal ECO at 32 nm) was first judged by
``signoff run --only slack,clocks,electrical``. Every figure matched run
20's at 96 nm: setup -55.914 ps on 87 endpoints, hold -6.2 ps at FF, port
skew 56.494 ps, and the same slew pins.

::

   make gds views THREADS=8 CPUS=0-7 ROUTE_THREADS_DRT=12 ROUTE_CPUS=0-11
   signoff run signoff/plainsong_hdm.toml --record -j 12 --out build/signoff/full

Changes in the cell ECO
-----------------------

- Registers on port paths. The ECO takes the clk_core registers at the
  ends of paths from the data inputs and at the starts of paths to the data
  outputs. It found 1,720 of them, the count that sign-off gives. Their
  mean clock arrival is read at the slow corner. A register more than 40 ps
  before the mean gets BUFx4 cells at its clock pin, and one more than 40 ps
  after it is clocked from higher in its branch. No clock edit may take a
  port register outside that window.
- A register whose output net is over the slew limit becomes an SDFHx3 of
  the same flavour, and its net is not split.
- Five launch rounds instead of three.

The edits:

::

   eco: 1720 registers on port paths, clock arrival 491.2 to 607.8 ps, mean 547.2 ps at the slow corner
   eco: 9 port registers delayed (u_egress.port[0][0..8], one BUFx4 each)
   eco: 5 late port registers looked at (the three M2S credit returns about 33 ps earlier)
   eco: register u_sf_bank3.found_victim_tag[1] drives _180586_ over the slew limit, SDFHx1 to SDFHx3
   eco: net net5762, 54 sinks in 9 clusters, each behind a BUFx6f
   eco: after the clock edits, setup -34.7 ps, hold -29.1 ps in this session
   eco: 430 hold cells at 331 endpoints, 0 of them short of setup slack for all they need
   eco: 82 x BUFx4, 430 x HB1xp67, 9 x BUFx6f, 2 x BUFx8, 1 x BUFx12f, 2 x SDFHx3
   eco: 884 nets routed again; 0 violations left by the router

Stage times: eco_list 188 s and eco_route 3,012 s (routing 32 minutes on
eight threads, peak 47.7 GB), eco_report 274 s, metal_eco 9 s and gds 20 s.
The flow's own report on the routed ECO database read setup -45.0 ps and
hold -15.4 ps. The dry run before routing had read -34.7 ps and +0.7 ps;
it had no parasitics on the new nets.

.. image:: 21-cell-eco.png

Sign-off
--------

::

   SIGNOFF FAIL plainsong_hdm (not signed off): 24 passed; failed: drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup -45.0 ps at SS on 14 endpoints, 0.17 ns in all. Nine are
  in the decoder from ``u_ingress.req_port[2]`` and ``[0]`` (the worst into
  ``u_decoder.first1[6]``). One is ``u_decoder.ig1[1]`` from
  ``rwd_admit_select[1]``. Four are storage-gate enables, from
  ``line_writes[27]`` and from mem_wd_ready, worst -5.1 ps. Hold is -15.4 ps
  at FF on 31 endpoints in func and 36 in shift. The worst are the scan
  inputs of ``u_match_table.bisnp_sent[0]`` and ``[12]``, and most of the
  rest are the park buffer's ``sram_wdata[518..573]`` from
  ``release_data``. Hold at TT is -4.2 ps on one of these, which run 20 did
  not have.
- electrical: no pin over a limit. The check failed only because its four
  pending rows now have nothing under them.
- clocks: the port-register skew is met (the row is stale). Clock-pin slew
  at TT is 85.7 ps on 8 pins, against 66.3 ps on 5 in run 20. Five of them
  are on leaf ``clkbuf_leaf_26_clk_match_regs``. The ECO moved six slow pins
  of that leaf to a new buffer, and the router then took the leaf's other
  pins along a longer path. Run 15 saw the same thing on a test-enable net.
- drc: one V1.S.2 marker at (299.37, 23.93), which run 20's sample did not
  have.
- routing, lvs, ir (1.80% on VDD, 1.38% on VSS), power (121.5 mW), bench,
  coverage (99.73% and 99.53%) and mutants (26 of 30 and 16 of 20) passed.

The project's scripts, on cores 12 to 14 beside the sign-off run:

::

   FOUR-STATE PASS
   scan: PASS, every chain shifts;  scan: FAIL, 15 passed, 1 failed   (the broken chain, as it must)
   FAIL SS insertion: 637.9 ps;  FAIL SS skew: 165.8 ps (largest in a region 163.3 ps, ingress and decode)
   FAIL TT insertion: 486.9 ps;  FAIL TT skew: 123.9 ps
   FAIL FF insertion: 401.2 ps;  FAIL FF skew: 100.1 ps;  gated share 99.7%
   PASS SLVT share 10.5%, limit 35%

The clock edits move registers away from the tree's own balance, as in
run 15. So the clock report's insertion delay and skew grow (run 20:
597.0 and 128.0 ps at SS). Those targets were already missed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - setup at SS, sign-off
     - -55.9 ps, 87 endpoints, 0.88 ns
     - -45.0 ps, 14 endpoints, 0.17 ns
   * - hold at FF, sign-off
     - -6.2 ps, 2 endpoints
     - -15.4 ps, 31 endpoints (and -4.2 ps at TT on 1)
   * - pins over the slew limit
     - 4 at SS, 8 at FF
     - none
   * - port-register skew at SS
     - 56.5 ps, 12 registers over
     - met
   * - clock-pin slew at TT
     - 66.3 ps, 5 pins
     - 85.7 ps, 8 pins
   * - DRC sample
     - clean
     - one V1.S.2 marker
   * - cells
     - 152,185
     - 152,709

Run 21a: the hold pass
----------------------

Commit 8dfeaf0 adds the hold pass (``flow/eco_hold.tcl``) between the cell
ECO and the metal ECO. On run 21's build, ``make gds views`` kept every
stage up to the cell ECO and ran the new stages, the metal ECO, the GDS and
the views again. The hold pass put 168 HB1xp67 cells at 161 endpoints and
routed 329 nets again, with no violation left by the router (2,965 s).

Sign-off then ran with ``--only slack,electrical,routing,drc,lvs`` and, in a
run of its own, ``--only clocks``. The figures below were read off that
output in the session that ran it. That machine was then replaced, and its
build folder and logs were lost before any excerpt, picture or clock result
was committed. Run 22 (``22-rebuild.rst``) builds the same chain again
from an empty build folder.

- slack: setup -45.2 ps at SS on 13 endpoints. Hold at FF -1.9 ps in func
  and -3.3 ps in shift, each on one endpoint, ``m2s_rwd_mask[32]`` into
  ``u_ingress.rwd_port_mask[32]``. Hold is met at TT, so the two TT rows
  of ``signoff/pending`` had nothing under them and the check failed on
  them alone.
- lvs and electrical passed. drc found the same V1.S.2 marker as run 21.
- The routing and clocks results were not seen before the machine was
  replaced.
