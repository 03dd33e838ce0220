Design review
=============

The plan of Plainsong-HDM was reviewed against its requirements before any
design work, by working concrete cases through it and recomputing its budgets.
The first review covered ordinary operation (DR-1 to DR-6), limits, errors and
mode changes (DR-7 to DR-9), and budgets (DR-10 to DR-14). A second review of
the plan with its microarchitecture gave R2-1 to R2-6. Every fix below is part
of the specification.

Each row names the test or run that covers the finding. When you make that
test or run, enter its result in the last column. Until then it reads "not run
yet", and a failing result stays in the table as a miss.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - A read evicts a line V that the host holds modified. The host writes V
       back and waits for its Cmp before it sends BIRsp, but the MemWr is
       held behind the BISnp, so the line deadlocks and 24 such victims stop
       the block.
     - serious
     - Only M2S Req messages wait for a BIRsp. An RwD to a line under BISnp
       is issued as usual, and reads held on that line also wait for its
       completion.
     - Murphi message model with a host that writes back before it answers.
       Testbench run with 48 modified victims back to back.
     - Pass: Murphi messages-dr1 deadlocks without the fix and messages-fixed
       passes. Pass: filter run, testbench, commit 24d4f5a.
   * - DR-2
     - The host has MemRd X outstanding when BISnpInv X arrives, so it sends
       BIConflict X. An ack that waits for the held MemRd X waits for a BIRsp
       that the host sends only after the ack.
     - serious
     - A BIConflict is never held. Its ack waits only for requests to the
       line that passed the decision before the BISnp was sent.
     - Murphi message model in both arrival orders. One directed testbench
       case for each order.
     - Pass: Murphi messages-dr2 deadlocks without the fix. Pass: conflict run
       (both orders), testbench, commit 24d4f5a.
   * - DR-3
     - MemRd X is issued, X is then evicted, and BIConflict X arrives about 20
       cycles before the read completes. With no record of reads in flight
       the ack overtakes the read, and the host keeps X while the filter no
       longer tracks it.
     - serious
     - Two read epochs per subchannel, carried in memN_req and memN_cpl. A
       BIConflict switches the epoch, and its ack waits until the old epoch
       drains.
     - Directed testbench case with a read completion delayed past the
       BIConflict at full read rate. Murphi pipeline model.
     - Pass: Murphi messages-dr3 fails without the fix. Pass: conflict run,
       testbench, commit 24d4f5a.
   * - DR-4
     - Over the four-cycle credit loop, credited messages keep arriving while
       a replay takes stage 1 or the table is full, with only the port
       register to hold them. A BIConflict also cannot get past a blocked
       head of the Req channel.
     - serious
     - A receive queue per M2S channel as deep as its credits, with a credit
       returned only when a slot frees. BIConflict passes a blocked head and
       takes no entry. BIRsp credits never depend on the table.
     - Murphi pipeline model with MT_DEPTH 2 and two credits. Full-rate
       testbench run with the table full and replays in progress, in which
       the scoreboard checks that no message is lost.
     - Pass: Murphi pipeline-dr4-storage and pipeline-dr4-pass fail without
       the fix. Pass: backpressure run, testbench, commit 24d4f5a.
   * - DR-5
     - Once the filter is full (4,096 lines, about 4 us at one read a cycle),
       every allocating read evicts and holds an entry for the BISnp round
       trip R. With 48 entries reads run at 48 / R at most and writes stall
       too.
     - serious
     - BI_CAP limits back-invalidate slots (16 after reset), and the
       specification states the bound BI_CAP / R, 0.08 per cycle at R of
       200. Eight entries are kept for RwD alone.
     - Sustained testbench run over more lines than the filter holds, with
       the host's BIRsp delay at 200 cycles, recording read and write rates.
     - Pass: evict_rate run, 0.073 evicting reads and 0.406 writes a cycle at
       a 200-cycle BIRsp delay, testbench, commit 24d4f5a.
   * - DR-6
     - The table compares at edge 3 but allocates at edge 5, so a read one
       cycle behind a write to the same line finds no entry and is issued
       before the write completes.
     - serious
     - The compare also covers the requests in stages 4 and 5.
     - Testbench sequences of write then read, read then write, and write
       then write to one line, 0 to 3 cycles apart.
     - Pass: ordering run, testbench, commit 24d4f5a.
   * - DR-7
     - With rst_core_n low the core never acknowledges, so hreadyout stays low
       for the whole reset. A reset between the core's register write and
       the ack reaching hclk makes the write happen again after the reset.
     - serious
     - The core reset state is synchronized into hclk and an AHB access gets
       ERROR while it is set. The core side acts on a request only after it
       has seen it deasserted since its reset.
     - AHB reads and writes with the core in reset (ERROR within four hclk
       cycles). The reset assertion moved across the handshake in 1 ns steps
       (each write done once or not at all). An access in the first cycle
       after each reset ends.
     - Pass: core_reset run, testbench, commit 24d4f5a.
   * - DR-8
     - A duplicate completion for tag 5 on subchannel 1 arrives after tag 5
       was reused on subchannel 3. That write is completed early, and a read
       held behind it returns stale data.
     - serious
     - A completion is taken only if subchannel, wtag and gen match, and any
       other is dropped and counted. rst_core_n also resets the link layer's
       CXL.mem state and the controllers' queues.
     - Directed testbench cases with duplicate, stray and late completions,
       and a core reset in mid-traffic.
     - Pass: completions and core_reset runs, testbench, commit 24d4f5a.
   * - DR-9
     - With the link's credits at zero, a gate that follows only new arrivals
       closes on a message in stages 1 and 2, or on a register access, and
       freezes it.
     - serious
     - Every gate is enabled by valid work in its stages, arrivals due next
       cycle, queued work and its reset stage.
     - Testbench runs that stop the link with messages in flight and make
       register accesses while the link is idle. Gated-flop share report.
     - Pass: backpressure run, testbench, commit 24d4f5a. The gated-flop share
       is 99.8% (run 02). The egress gate also stayed closed from the end of
       the clear to the first message or extent-map access, so
       memN_cpl_ready waited for traffic. It now opens on STATUS.ready as
       well. Pass: core_reset run, which takes a stray completion on every
       subchannel in the first cycles after the clear. The ingress gate
       followed the link's credit count, which rises one edge after a credit
       pulse, so a MemWr sent at the first possible edge after a core reset
       met a closed gate and was lost (core_reset run, failing on 8044ac8).
       The gate now also opens on the credit pulses (commit 24d4f5a). Pass:
       core_reset run, which sends a MemWr and a MemRd on the first credits
       after the clear.
   * - DR-10
     - At the slow corner the insertion delay comes to 375 ps, 394 ps with
       OCV (multiplexer 50, 390 um of wire 175, gate 45, three levels below a
       3,000-sink egress gate 105), and that gate also clocked the S2M queues
       at the west edge.
     - serious
     - S2M queues under the ingress gate, gates on the spine at their
       regions, snoop-filter macros flipped so their clock pins face the
       spine, LVT clock cells, and a budget of 40 + 150 + 40 + 90 = 320 ps.
     - Trial clock tree on the first placed netlist, with insertion delay for
       each region at the slow corner with derates.
     - Fail: the tree of run 07 gives a latest arrival of 962.3 ps and 192.1
       ps of skew at SS after global routing. The trunk, the multiplexer and
       the gates keep to their segments, and the trees below the gates take
       170 to 605 ps against 90, because each storage gate adds a tree in
       series (clock trunk document, measured insertion delay). Run 10, with
       the storage gates cloned next to their flops and no tree below them:
       735.0 ps and 149.5 ps of skew at SS, routed and extracted, and 180 to
       390 ps below the gates. Run 12, with the clones sized by their load:
       688.8 ps and 110.0 ps of skew at SS, routed and extracted
       (``make clock_report``), and 170 to 375 ps below the gates. Run 13,
       with clones of 20 flops and buffers at far flops: 649.2 ps and 104.6
       ps of skew at SS, 441.1 ps and 101.5 ps at FF, routed and extracted
       (``make clock_report``), and 167 to 352 ps below the gates in the
       flow's report. Run 18 (``make signoff``, flow of e5f6729): 648.6 ps
       and 104.5 ps of skew at SS, 440.7 ps and 100.4 ps at FF, routed and
       extracted, and 166 to 351 ps below the gates. Moving the trunk and
       spine to M6 and M7 brought the latest arrival at global route from
       673.8 to 616.9 ps at SS (run 18b). Run 19 (flow of 24d4f5a), with
       the trunk and spine routed on M6 and M7: 598.0 ps and 118.9 ps of
       skew at SS, 392.9 ps and 96.1 ps at FF, routed and extracted. Run 20
       (flow of 04988f8): 597.0 ps and 128.0 ps at SS, 385.6 ps and 85.8 ps
       at FF. Still over the budget, open.
   * - DR-11
     - A bank's enable flop goes high at edge 1 and the gate passes edge 2,
       but the next request's select closes it for edges 3 and 4, when the
       SRAM and the compare register must be clocked.
     - serious
     - The select is carried through the bank's stages beside the gate, and
       the enable is the select of every stage in flight, a non-empty
       write-back queue and the reset stage.
     - Testbench runs of single reads to each bank followed by hits on the
       same line. Clock-gating check at the slow corner.
     - Pass in simulation: basic run, testbench, commit 24d4f5a. Fail at the
       slow corner on the routed run 07: the worst setup endpoint of all is a
       storage gate's enable (-979 ps, from the match table), because the
       flops that compute the enables are clocked several hundred
       picoseconds after the storage gates that they drive. Run 10 clocks the
       storage gates about 150 ps ahead of those flops, and storage-gate
       enables are still 350 of the 1,242 endpoints worse than -200 ps after
       hold repair. Run 12 repairs setup after the tree, which buffers the
       enables that fan out to the clones: the worst slack went from -859 ps,
       on the enables, to -43 ps, on a decoder path, in the repair stage, and
       the worst routed endpoints are data paths (-73.3 ps at SS in the flow's own report). Run 13, in
       sign-off's timing after the threshold-voltage ECO: 20 storage-gate
       enables among the 279 failing endpoints at SS, the worst at -32.9
       ps, against -66.1 ps on the worst data path. Run 18: 21 storage-gate
       enables among the 265 failing endpoints at SS, the worst at -32.9 ps,
       against -59.1 ps on the worst data path. Run 19: 18 storage-gate
       enables among the 234 failing endpoints at SS, the worst at -37.6 ps
       from mem_wd_ready, against -55.7 ps on the worst data path. Run 20:
       25 storage-gate enables among the 87 failing endpoints at SS, the
       worst at -24.4 ps, against -55.9 ps on the worst data path. Open until
       sign-off timing passes.
   * - DR-12
     - With entries allocated at acceptance, each write holds its entry for
       N + 10 cycles, so 48 entries give 83% of the link rate at a media
       latency N of 48.
     - serious
     - Allocate at the decision, free two edges after the completion is
       captured, return RwD credits from the receive queue, and state the
       remaining overhead (N + 10 cycles by the edge count, so MT_DEPTH - 10
       is promised).
     - Testbench run of 2,400 back-to-back writes with the controller latency
       fixed at MT_DEPTH - 10, expecting 1.00 writes per cycle.
     - Pass at MT_DEPTH - 10: workload run, 1.00 writes a cycle, testbench,
       commit 24d4f5a. Open at MT_DEPTH, which the requirement sets:
       write_rate run, 0.762 writes a cycle at MT_DEPTH 32, commit 31577d4.
   * - DR-13
     - Stage 2 carried both the division by three and a wire across the die,
       about 1,165 ps at the slow corner (90 + 120 + 540 + 60 + 180 + 110 +
       65).
     - serious
     - The division is split across stages 1 and 2, the DPA is registered
       once at the decoder, the table's wire runs in the next cycle, and the
       decoder uses LVT cells.
     - Slow-corner paths from edge 1 to 2 and from edge 2 to 3 on the placed
       netlist.
     - Fail: run 03 misses setup by up to 1,257 ps after placement, in the
       completion intake, the decision stage and the admission terms. The
       decoder's own stages met 1.0 ns in a pre-placement check. Run 09d
       (commit 5e34561), with two copies of the decoder's front end and
       setup repair at placement, gives -41.9 ps at SS after placement, the
       worst group being the decoder's stage 2 into the banks' tags. Within
       the -50 ps allowed at placement. Run 12 routed the frozen RTL (922e7c0)
       to -73.3 ps at SS, with the decoder's key registers among the worst
       endpoints after the banks' victim tags. Run 13 (RTL of 8044ac8),
       routed, extracted and after the threshold-voltage ECO: -66.1 ps at SS
       in sign-off's timing, the worst path ending in the decoder's stage-1
       register ig1 and most failing endpoints in the match table's flags
       fed from the banks' lookup stage. Run 18, the same RTL: -59.1 ps at
       SS in sign-off's timing on the same path, 231 of the 265 failing
       endpoints in the match table. Run 19, with the ingress gate fix of
       24d4f5a: -55.7 ps at SS, the worst path from the ingress port
       register into ig1, 206 of the 234 failing endpoints in the match
       table's flags from bank 1's lookup stage. Run 20, RTL of 8d4ca28:
       -55.9 ps at SS, the worst path from the ingress port register into the
       decoder's stage-1 hit1, 49 of the 87 failing endpoints in the match
       table's wait indexes from bank 3's found_victim_tag.
   * - DR-14
     - The 1,290 SRAM inputs need about 63 ps of hold each, and a scan flop's
       fast clock to output leaves each about 25 ps short. At two to six hold
       cells an input plus about 600 clock cells, the placed count grows by
       3,000 to 8,000.
     - serious
     - The estimate carries about 6,000 hold and clock cells, every SRAM
       input is launched from a flop behind that SRAM's own gate, and
       MT_DEPTH is set from the first synthesis.
     - Trial run through hold repair at the fast corner, recording the placed
       cell count.
     - Measured in run 07 at MT_DEPTH 32: 108,666 cells after synthesis and
       112,864 placed, 136,626 after the tree with 20,118 branch-balancing
       buffers, and 153,974 after hold repair with 17,342 hold buffers. Run 09,
       with the storage gates cloned next to their flops: 115,519 placed,
       121,168 after the tree with 3,568 balancing buffers, and 130,854
       after hold repair with 8,682 hold buffers. Most hold endpoints are scan
       inputs. Run 12, on the frozen RTL: 116,825 placed, 124,542 after the
       tree with 5,522 balancing buffers, and 146,729 after setup repair and
       hold repair at a 15 ps margin, which added 21,431 cells. Run 13, with
       the reset stages apart and storage-gate clones of 20 flops: 112,509
       cells after synthesis, 117,137 placed, 129,526 after the tree with
       9,517 balancing buffers, and 150,929 after setup repair and hold
       repair at a 15 ps margin, which added 20,390 cells; 151,409 after the
       shift-mode hold repair. Run 18 repeats these counts and ends at
       151,551 cells after the slew repair on the global routes. Run 19:
       112,648 after synthesis, 117,221 placed and 151,507 at the end. Run
       20: 111,806 after synthesis, 116,376 placed and 152,185 at the end.
       Over the plan, open.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R2-1
     - The filter is full and 16 BISnps are pending to modified lines.
       Allocating reads that wait for a back-invalidate slot stall at the
       decision or fill the table, so the host's write-backs cannot pass and
       the BIRsps that would free a slot never come.
     - serious
     - Every resource is reserved before admission, so nothing stalls after
       stage 1. Eight entries are kept for RwD alone, and RwD never waits for
       BI_CAP.
     - Murphi pipeline model. Directed testbench case with a full filter,
       BI_CAP back-invalidates pending to modified lines, a host that writes
       back before it answers, and reads at full rate.
     - Pass: Murphi pipeline-u1 deadlocks without the fix. Pass: backpressure
       run, testbench, commit 24d4f5a.
   * - R2-2
     - Epoch 0 of a subchannel still holds read A when a first BIConflict
       switches it to epoch 1. A second BIConflict switches back to epoch 0
       and waits only for epoch 1, so its ack leaves before A completes.
     - serious
     - A BIConflict switches only when the other epoch's count is zero.
       Otherwise it waits in the tracker until the earlier switch has
       drained.
     - Directed testbench case with two BIConflicts on one subchannel while a
       read of the first epoch is delayed. Murphi pipeline model.
     - Pass: Murphi messages-u9 fails without the fix. Pass: conflict run (two
       BIConflicts on one subchannel), testbench, commit 24d4f5a.
   * - R2-3
     - A request to victim line V one or two cycles behind the request whose
       decision evicts V has already passed its table compare. It misses the
       new BISnp on V and is issued while the host may still hold V.
     - serious
     - The bank's same-set bypass finds such requests, because they hit the
       in-flight update that replaced V, and they are held behind the new
       back-invalidate.
     - Testbench sequences with requests to the victim line 1 and 2 cycles
       behind the evicting request. Murphi pipeline model.
     - Pass: Murphi pipeline-u6 fails without the fix. Pass: ordering run
       (requests one and two cycles behind an eviction), testbench, commit
       24d4f5a.
   * - R2-4
     - The snoop-filter SRAMs are never invalidated after reset. Random or
       stale valid ways are evicted as if the host held them, their BISnps
       are never answered, and BI_CAP runs out.
     - serious
     - After every release of rst_core_n all sets of the four banks are
       written to zero, with the bank gates open, before any credit is
       returned. This takes at most 260 cycles, and STATUS.ready then reads
       1.
     - Gate-level runs of the testbench from random and all-ones memory
       contents. Testbench check that the first credit comes with
       STATUS.ready and within 260 cycles of the release.
     - Pass in simulation: core_reset run, testbench, commit 24d4f5a.
       Gate-level runs from random memory contents not run yet.
   * - R2-5
     - A MemRd X held behind a write in flight also waits for the BIRsp of X.
       The host's write-back of X, held behind the same write, is replayed in
       arrival order after the MemRd, and the host answers only after the
       write-back's Cmp.
     - serious
     - A held write goes ahead of any MemRd or MemInv of its line that still
       waits for a BIRsp.
     - Murphi message model. Directed testbench case of the same sequence.
     - Pass: Murphi messages-u10 and pipeline-u10 deadlock without the fix.
       Pass: ordering run (held write and held read behind a pending
       back-invalidate), testbench, commit 24d4f5a.
   * - R2-6
     - The reset synchronizer that brings the core reset state into hclk
       asserts asynchronously, and the AHB slave uses its output as data, so
       its assertion edge reaches hclk flops unsynchronized.
     - serious
     - The synchronizer's output passes through an ordinary two-stage hclk
       synchronizer before any AHB logic uses it.
     - Sign-off crossing check on the final netlist. The core-reset AHB
       cases of DR-7.
     - Built: the core reset state passes hdm_reset_sync and then hdm_sync in
       hdm_ahb. Pass: hclk_reset and core_reset runs, testbench, commit
       24d4f5a. The sign-off crossing check passed on the final netlists of
       runs 13 and 18.

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S-1
     - Eight MemRd messages with meta A wait at the head of the Req queue for
       a back-invalidate slot while BI_CAP are pending. Every Req credit is
       then in the queue, so the host cannot send the BIConflict that it
       needs before it answers one of the pending BISnps, and nothing moves.
     - serious
     - The link layer sends a MemRd or MemInv only while it holds two or more
       Req credits, so one credit is always left for a BIConflict, which
       passes the blocked head. The interface description and the
       integration notes state the rule.
     - Murphi pipeline model with the reserve off and on. Testbench run with
       BI_CAP reached, the Req queue full of allocating reads and a
       BIConflict sent on the reserved credit.
     - Pass: Murphi pipeline-open-credit deadlocks without the reserve and
       pipeline-open-credit-kept passes. Pass: backpressure run, testbench,
       commit 24d4f5a.
