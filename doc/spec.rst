Plainsong-HDM specification
===========================

Plainsong-HDM is the host-managed memory decoder and back-invalidate snoop
filter of a CXL memory-expander controller. It takes CXL.mem messages from the
link layer on its west edge, translates each host physical address (HPA) to a
device physical address (DPA) and a media line, keeps the host's caches
coherent through an inclusive snoop filter, orders requests that meet on one
line, and issues work to four DDR5 subchannel controllers on its east edge.
Register access is over AHB-Lite on the south edge.

The design is one flat level, ``plainsong_hdm``, built in ASAP7 at 1.0 GHz with
eight SRAM macros. It places at about 117,000 cells and ends at about 152,000
after the clock tree and the repairs, about three times the 50,000 first
planned (see Units and size). What can be seen at the ports
and registers is given in the interface description, and this page does not
repeat it. Together the two documents are enough to verify the block.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Source
   * - clk_core
     - 1.0 ns
     - 8 ps, 30 ps
     - PLL at the southwest corner, main clock
   * - hclk
     - 4.0 ns
     - 8 ps, 120 ps
     - fabric, asynchronous to clk_core
   * - scan_clk
     - 10.0 ns
     - 8 ps, 300 ps
     - test controller, shift only

The block has two modes. In ``func``, test_mode and scan_en are 0. In ``shift``
both are 1, every regional clock gate is open, and the clock multiplexers at
the tree roots (u_clock_mux_core and u_clock_mux_hclk) select scan_clk.

Setup is signed off at SS (0.63 V, 100 C) with maximum RC, and hold at SS and
at FF with minimum RC. Cells and nets carry 5% OCV. The SRAMs carry 10%,
because their Liberty is typical only, so every figure that depends on an SRAM
path is an estimate. SLVT cells may be at most 35% of the cells. LVT is
unrestricted, and clock cells and the decoder use LVT.

Units and size
--------------

Each unit is one module. SRAMs, clock gates, clock multiplexers,
synchronizers and reset stages sit behind the wrappers hdm_sram_256x128,
hdm_sram_64x256, hdm_clock_gate, hdm_clock_mux, hdm_sync, hdm_reset_sync and
hdm_reset_stage.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
     - Memory
     - Planned cells
     - Sequential cells (run 19)
   * - Ingress
     - hdm_ingress
     - port registers, receive queues, RwD data up to the decision, credit
       counters, arbiter, replay entry
     -
     - 11,000
     - 8,301
   * - Decoder
     - hdm_decoder
     - eight windows, HPA to DPA, and the reverse path for BISnp
     -
     - 7,000
     - 1,289
   * - Extent map
     - hdm_extent_map
     - 1,024 entries of 32 bits, four to a word
     - one 256x128
     - 1,000
     - 275
   * - Snoop filter
     - hdm_sf_bank (four)
     - 256 sets of four 32-bit ways per bank, compare, victim pointer,
       write-back queue, same-set bypass
     - one 256x128 each
     - 10,000
     - 936 a bank
   * - Match table
     - hdm_match_table
     - MT_DEPTH entries and their compare logic
     -
     - 12,000
     - 3,730
   * - Park buffer
     - hdm_park_buffer
     - MT_DEPTH entries of 576 bits, indexed like the match table
     - three 64x256
     - 2,500
     - 589
   * - Egress
     - hdm_egress
     - subchannel request queues, mem_wd queue, read epoch counters,
       completion intake, NDR, BIConflict tracker and BISnp queues
     -
     - 8,000
     - 7,884
   * - Control
     - hdm_ahb, hdm_regs
     - AHB-Lite slave on hclk, registers and extent-map access on clk_core
     -
     - 3,000
     - 166
   * - Clock tree and hold
     -
     - buffers added after synthesis
     -
     - 6,000
     - 

The park buffer uses its three 64x256 macros in parallel, which gives 64 words
of 768 bits. An entry needs 576 bits (data and mask), and 64 words cover the
largest MT_DEPTH of 52.

The clock and hold row is derived from the SRAM inputs. The five 256x128 macros
use 138 input pins each besides the clock (690), and the park buffer uses 200
of each 64x256 (600), so 1,290 SRAM inputs need hold repair. At about four hold
cells an input, plus some 600 clock cells, this gives about 6,000 cells.

The sum is about 60,500 cells at MT_DEPTH 48, against the planned 50,000. Each
match-table entry costs about 250 cells, so even at the smallest accepted depth
of 32 the estimate is still about 56,500. MT_DEPTH is therefore set from the
first synthesis and trial placement, within 32 to 52, to bring the placed count
nearest 50,000. If the count stays off, the planned size is corrected in the
documents, and the design is neither padded nor cut. The specification's
ceiling is 100,000 cells.

The first synthesis (run 01 in runs/) came out at 169,265 cells, because
ASAP7 has no flop with an enable and every stored bit that is written now and
then took a flop and a two-cell multiplexer. The flow therefore turns each
group of four or more flops with one enable into a kit clock gate below its
regional gate before ORFS maps the design, and MT_DEPTH is set to 32, the
bottom of its range, because the count is far above the plan at every depth.
The netlist then has 109,554 cells (26,996 um2) and places at 113,575 cells
(run 03), before the clock tree and hold repair. The units' storage is what
the plan describes, so the planned size of 50,000 cells was an underestimate
by a factor of about three, and the measured sizes stand in its place. At
MT_DEPTH 32 the netlist of run 19 has 112,648 cells (16,547 um2), of which
28,453 are sequential. The table gives them by unit, and 2,449 more belong to
the top level itself (port registers, the release path and storage clock
gates). Run 20, with the RTL of commit 8d4ca28 (111,806 cells after
synthesis), placed it at 116,376 cells, which grew to 129,029 with the
clock tree, to 151,620 after setup and hold repair and to 152,185 after the
shift-mode hold repair and the slew repair on the global routes.
Both the placed count and the final count are above the ceiling of 100,000,
which stays listed as a miss. The design is neither padded nor cut to meet
either figure.

Pipeline
--------

The pipeline takes one M2S Req or RwD each cycle. You can follow a read with no
contention through the table, which gives the edge at which each step is
registered. Edge 0 is the edge at which the block samples the message.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - 0
     - ingress port register
   * - 1
     - arbiter choice (an empty receive queue is bypassed), window match,
       offset, granule shift and the first half of the division by the way
       count. Each bank's select flop beside its gate.
   * - 2
     - division complete, DPA registered at the decoder (dpa_q). Each SRAM
       owner registers its own copy of the address bits from dpa_d.
   * - 3
     - extent-map and snoop-filter SRAMs capture their address. The match
       table registers the line address from dpa_q.
   * - 4
     - tag compare, way select, same-set bypass, extent entry decoded, table
       compare result
   * - 5
     - decision (hit, miss, victim, conflict), table entry allocated, request
       written into its subchannel request queue
   * - 6
     - memN_req output register
   * - 7
     - the controller samples the request

A read therefore reaches its controller seven cycles after the block sampled
it, which is the specification's read latency (bench_rd_latency_cycles at most
7, from the testbench's workload run).

The bank is DPA[7:6]. Because the smallest granule is 256 B and windows are
aligned to 256 MB, DPA[7:0] equals HPA[7:0], so the arbiter knows the bank from
the message itself. The set is DPA[15:8], and the extent-map word is DPA[39:32]
with DPA[31:30] picking the entry.

Every SRAM input pin is driven from flops clocked by that SRAM's own regional
gated clock, through at most a multiplexer. That is why the decoder offers both
dpa_q and dpa_d. The copies can sit beside their SRAM. The path into them then
carries the second half of the division and the wire, about 90 + 270 + 60 + 180
+ 110 + 65 = 775 ps at the slow corner (clock to output, division, quotient,
granule bits, 200 um of wire, setup with uncertainty), against a 1,000 ps
cycle. The match table has no SRAM and takes dpa_q, so its wire runs in the
cycle from edge 2 to edge 3.

Admission
~~~~~~~~~

The pipeline from stage 1 to the decision never stalls, and no stall signal
fans out over the stages. Instead, the arbiter admits a message into stage 1
only when every resource that it may need downstream is already reserved for
it.

.. list-table::
   :header-rows: 1

   * - Resource
     - Reserved by
     - Given back
   * - Match-table entry
     - every MemRd, MemInv and RwD
     - by a Req at the decision unless it is held or becomes a pending
       back-invalidate. An RwD keeps it until its completion is captured.
   * - Back-invalidate slot (counted against BI_CAP)
     - MemRd or MemInv with meta S or A
     - at the decision if no victim is chosen, else at the BIRsp
   * - Subchannel request queue slot
     - every MemRd and RwD
     - when the request leaves its queue, or at the decision if unused
   * - mem_wd queue slot
     - RwD
     - when the data leaves on mem_wd, or at the decision if the write is
       held or dropped
   * - NDR queue slot
     - MemInv, BIConflict, and RwD (it may be a decode miss)
     - at the decision if unused, else when the NDR leaves
   * - BISnp queue slot
     - MemRd or MemInv with meta S or A
     - at the decision if no victim is chosen, else when the BISnp leaves
   * - Write-back slot of the bank
     - every message that may change the filter
     - when the set is written back, or at the decision if the filter is
       unchanged
   * - BIConflict tracker slot
     - BIConflict
     - when its BIConflictAck is sent

The subchannel is known only at edge 4, so the subchannel reservation is
conservative. The count of messages admitted but not yet enqueued must stay
below the fewest free slots of any subchannel queue.

MemRd and MemInv together may hold at most MT_DEPTH - 8 table entries, whether
held or pending. The other 8 entries can only be used by RwD, and RwD never
waits for BI_CAP. Write-backs therefore always progress, which is what the host
needs before it answers a BISnp for a modified line.

A held request keeps the entry and the back-invalidate slot that it reserved at
admission until its replay has passed the decision. Its replay therefore never
waits for BI_CAP. A replay reserves the other resources again, as a new message
does.

Arbitration
~~~~~~~~~~~

The arbiter serves, in this order:

#. the replay entry,
#. a BIConflict from anywhere in the Req receive queue, oldest first,
#. the older of the Req and RwD queue heads, by arrival.

Each Req slot counts the RwD messages that arrived before it, so that a read
never passes an older write to its line. A Req head that waits for a table
entry or a back-invalidate slot is passed, so write-backs still get through.
A BIConflict takes no table entry, so it passes a MemRd or MemInv held at the
head of the Req queue. An extent-map register access takes one free slot of
stage 1 (a bubble) when it is pending.

The decoder's window match does not fit behind the resource checks in one
cycle, so the message whose address the decoder sees is chosen from
registered state alone, and the resource checks then only admit it or not.
The decoder matches the Req side's candidate (a BIConflict or a Req) and the
RwD side's in two copies of its front end, and the choice between the two
sides selects the results at its stage-1 registers. A
BIConflict that could not get its resources, and a Req head that waited for a
table entry or a back-invalidate slot, are therefore passed over from the
cycle after the one in which they were refused. The room flags for the table,
the back-invalidates, the NDR queue and the tracker are registered a cycle
ahead from the counts that the next edge leaves, so they admit exactly the
messages that the sums of counts and stage flags would.

Credits and receive queues
--------------------------

A credit comes back to the link in four cycles. For a Req that bypasses an
empty queue, the block registers the credit pulse at edge 1, the link layer
registers it at edge 2 and launches a message on it at edge 3, and the block
samples that message at edge 4. One credit therefore carries one message every
four cycles, and a channel needs at least four credits to carry one message a
cycle.

An RwD holds its receive-queue slot longer, because its data waits in the queue
until the header reaches the decision at edge 5. The credit is registered at
edge 5 and a message sent on it is sampled at edge 8, so the RwD channel needs
at least eight credits.

.. list-table::
   :header-rows: 1

   * - Channel
     - Slot held until
     - Loop (cycles)
     - Credits and queue depth
     - Margin
   * - M2S Req
     - edge 1
     - 4
     - 8
     - 4
   * - M2S RwD
     - edge 5
     - 8
     - 10
     - 2
   * - M2S BIRsp
     - edge 1
     - 4
     - 4
     - 0

Each receive queue is exactly as deep as its credits, so a credited message
always finds a slot, and a credit is returned only when a slot frees. The
margin lets the link keep sending while stage 1 goes to a replay, a BIConflict,
a register access or the other channel. It is smaller on RwD, where every slot
also holds 576 bits of data and mask. BIRsp needs no margin, because it has its
own path into the match table and never waits for a table entry. The workload
run must show one M2S message admitted per cycle (bench_m2s_per_cycle) and 64
bytes of write data per cycle (bench_wr_bytes_per_cycle).

Match table
-----------

Each entry holds:

* valid, and the kind (write in flight, pending back-invalidate, held Req,
  held write),
* the line address DPA[39:6] for the compare,
* what a replay needs (opcode, meta, tag, ld, HPA[51:6], poison),
* a generation bit gen, toggled each time the entry is allocated,
* the subchannel,
* the link to the next held message of the same line.

The entry index is the wtag of a write and the bi_tag of a back-invalidate. A
held write keeps its data in the park-buffer entry of the same index.

The new address in stage 3 is compared with every valid entry and with the
requests in stages 4 and 5, which have no entry yet. An entry is allocated at
the decision and freed two edges after its completion is captured.

Overhead for full-rate writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a write W whose media completion latency is N, counted from the edge at
which the controller samples W to the edge at which it presents the completion.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - W is admitted and reserves an entry
   * - 5
     - the entry is allocated at the decision
   * - 7
     - the controller samples W
   * - 7 + N
     - the controller presents the completion
   * - 8 + N
     - the completion port register captures it
   * - 9 + N
     - the chosen completion is registered in the completion stage
   * - 10 + N
     - subchannel, wtag and gen match, the entry is freed, and the free
       count lets the next write be admitted on that entry

Each write keeps an entry out of use for N + 10 cycles, so at one write a
cycle MT_DEPTH entries hold full rate while N is at most MT_DEPTH - 10, the
figure that the interface description promises. The requirement is full rate
while N is at most MT_DEPTH, so this is an open miss (0.762 writes a cycle at
N = MT_DEPTH = 32). The completion stage at
9 + N keeps the table's compare out of the cycle in which the completion
arrives, and the free count counts the freeing in the same edge to make up
for it. The workload run of 2,400 back-to-back writes with the controller
latency fixed at MT_DEPTH - 10 confirms it with 1.00 writes per cycle.

When reads fill their share of the table, writes still have their 8 entries and
run at no less than 8 / (N + 10) per cycle.

Snoop filter
------------

Each way is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - tag, DPA[39:16]
   * - [25:24]
     - state: 0 invalid, 1 S, 2 E
   * - [28:26]
     - window index, which gives the owning logical device for the BISnp
   * - [31:29]
     - 0

A set is read whole (four ways, 128 bits) at edge 3 and compared at edge 4. To
allocate, the bank takes the lowest invalid way, else the way named by its own
2-bit round-robin pointer, which advances on each eviction and is 0 after
reset.

Each bank is single-ported. A lookup that changes the filter writes the whole
set back later through the bank's write-back queue, which drains only in cycles
with no lookup in that bank. The same-set bypass compares each lookup's set
with the update in flight and with the queued ones, so a lookup always sees
every earlier update. A filter-changing lookup costs its bank two SRAM cycles,
so a stream of them to one bank runs at one every two cycles. The arbiter
spaces consecutive filter-changing lookups to one bank by one cycle. Because
the bank is HPA[7:6], a sequential stream rotates through the four banks and
keeps full rate.

The four banks hold 4,096 lines. At one allocating read a cycle the filter
fills in about 4 us, and after that every allocating miss evicts a line.

Clear after reset
~~~~~~~~~~~~~~~~~

After every release of rst_core_n, the four banks write all 256 sets to zero in
parallel, with the bank gates held open, before any credit is returned. Counted
from the first clk_core edge at which rst_core_n is high:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1 and 2
     - u_reset_sync_core releases
   * - 3
     - the regional reset stages release, and set 0 is launched
   * - 4 to 259
     - sets 0 to 255 are written, one a cycle in every bank
   * - 260
     - STATUS.ready and the first credit pulses are registered
   * - 261
     - the egress gate's enable is registered from STATUS.ready
   * - 261 or 262
     - memN_cpl_ready is registered as 1 on every subchannel (at 261 when the
       egress gate is already open, for example for an extent-map access
       pending after a short core reset)

The clear therefore takes at most 260 cycles. The initial credits then come one
a cycle on each channel in parallel, so the tenth RwD credit is registered at
edge 269.

Ordering
--------

You will find the rules that the host can see in the interface description,
section Ordering. This section gives how the block keeps them.

Held requests and replay
~~~~~~~~~~~~~~~~~~~~~~~~

A MemRd or MemInv to a line with a pending back-invalidate, and a MemRd, MemInv
or write to a line with a write in flight, is held in its own table entry,
linked behind the last held message of that line. Held requests to one line are
replayed in arrival order, except that a held write goes ahead of any MemRd or
MemInv that still waits for a BIRsp. Replays re-enter through the replay entry
ahead of new messages. A held read that now needs a victim may turn its own
entry into the victim's pending back-invalidate.

A BISnp for a victim line waits while a held write to that line exists. The
victim's HPA and ld come from the decoder's reverse path (DPA and window index
back to HPA), which is pipelined and feeds the BISnp queue. The table
registers an entry once more before it joins its BISnp queue, and reads the
queued entry in two registered steps before that path, so with room and a
credit the BISnp is on s2m_bisnp seven cycles after the decision edge that
makes it ready.

A replay is also chosen a cycle ahead. The table registers its choice and
sends the entry's fields to the replay entry at the next edge.

When a decision evicts a victim line V, younger requests to V that have already
passed their table compare are caught by the bank's same-set bypass, because
they hit the in-flight update that replaced V. They are held behind the new
back-invalidate exactly as if they had arrived after it.

Back-invalidate cap
~~~~~~~~~~~~~~~~~~~

At most BI_CAP back-invalidate slots are in use (16 after reset). A slot is
held from the admission of the request that evicts until the BIRsp frees it.
Call that round trip R, in cycles. Once the filter is full, evicting requests
therefore run at no more than BI_CAP / R per cycle, which is 0.08 at R of 200
cycles. Every MemRd or MemInv with meta S or A reserves a slot, so while BI_CAP
slots are in use even those that will hit wait at admission. Writes, BIRsp and
BIConflict never wait for a slot. The sustained run over more lines than the
filter holds, with the host's BIRsp delay at 200 cycles, gives the read and
write rates.

Read epochs and BIConflict
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each subchannel has two 10-bit counts of reads in flight, one per epoch, and a
current-epoch bit. A read takes the current epoch at the decision and adds one
to its count. Its completion subtracts one. The 10-bit counts cover 1,023 reads
of one subchannel in flight, from decision to completion, and the controllers
must never hold more.

A BIConflict that passes the decision switches its subchannel to the other
epoch only if that epoch's count is zero. Its ack then waits for the old epoch
to drain. If the other epoch still has reads, the BIConflict waits in the
tracker until the earlier switch has drained, then switches in turn. Its ack
also waits for the completion of every write to the line that was in flight
when it reached the decision. A BIConflict that misses decode is acknowledged
at once.

Completions
~~~~~~~~~~~

A write completion is taken only if its subchannel, wtag and gen match a write
in flight. A read completion is taken only if its subchannel's count for that
epoch is not zero. Any other completion is taken, dropped and counted. The
block holds memN_cpl_ready low while it cannot take a completion, for example
while the NDR queue is full.

A completion can arrive in any cycle after the clear, also before the first
message, so the completion registers must be clocked whenever memN_cpl_ready
may be 1. The egress gate therefore also opens on STATUS.ready (see Clocking),
and memN_cpl_ready rises at edge 261 or 262 of the clear without waiting for
traffic.

Model checking
--------------

The ordering rules are model-checked in Murphi before the RTL of the match
table, the snoop filter and the egress is written. One model covers the
messages and one the pipeline, cycle by cycle, at the smallest size at which
requests collide. ``make model`` runs them outside CI. What they check, what
they leave out, their results and the rules that their writer had to decide are
in the document "Model checking of the ordering rules". Each counterexample
found there becomes a testbench case.

The models settled these rules, which the RTL keeps:

* The link layer delivers an NDR after any read data that a controller handed
  to it earlier, because the read epochs rely on this order.
* A write whose line has only held reads waiting for the BIRsp is issued at
  once, unless a write to the line is in flight. It waits behind a held write,
  and behind a held read that waits for a write.
* One held entry of a line is replayed at a time, and the next is released
  once the previous one has passed its decision. A replayed request that finds
  its line blocked again keeps its place at the head of the line's order.
* Every entry allocated at a decision, including a victim's pending
  back-invalidate, is forwarded to the two requests behind it on that line.
* The arbiter passes over a source that cannot get its reservations, so a
  replay or a BIConflict that waits for a resource does not stop the other
  sources. The RTL passes a replay in the same cycle and a BIConflict in the
  next one.
* Completion intake and BIConflictAck use an NDR slot only when no admitted
  MemInv has reserved it, and memN_cpl_ready is held low otherwise.
* BIConflicts that wait to switch the epoch switch in arrival order.
* A BIConflict for a line with no BISnp outstanding is acknowledged after the
  same waits as any other.
* The link layer keeps its last Req credit for a BIConflict. Without it, reads
  that wait for a back-invalidate slot can hold every credit while the host
  needs to send a BIConflict before it answers a BISnp.

Resets
------

Each domain has its own active-low reset, asserted asynchronously into a
two-stage reset synchronizer (u_reset_sync_core, u_reset_sync_hclk) and
released synchronously. Every other flop uses a synchronous reset from its
synchronizer through one registered reset stage per region, because ASAP7 has
no scan flop with an asynchronous reset. A region's gate opens while its reset
stage is asserted. The clock must run during reset, since the flops reset at
the second edge after the assertion.

The eight stages (u_reset_ingress, u_reset_match, u_reset_sf0 to u_reset_sf3,
u_reset_park and u_reset_egress) are each one kit flop in an hdm_reset_stage.
Synthesis merges inferred flops that share their input, and all eight stages
take core_reset_n, so inferred stages became one flop whose reset net crossed
the die. In the placed database of run 11 that flop sat at x = 38.6 um and
reached 2,034 loads from x = 15.8 to 300.9 um through 313 buffers in up to 12
levels, and the path to the farthest load arrived 357 ps after the clock edge
with ideal clocks, a third of the cycle spent before any logic. The worst reset
path still met setup there with 356 ps of slack, so the merge cost margin
rather than failing a path. With a stage in each region, the wire across the
die is on core_reset_n, which has eight loads, no logic behind them and a whole
cycle, and each stage can sit in its region and drive a tree inside it. The
flow's synthesis keeps all eight stages. From run 13 on each sits in its
region, and every path from them meets setup routed (worst +9.9 ps at SS).

Core reset alone
~~~~~~~~~~~~~~~~

rst_core_n resets the whole clk_core domain. The link layer's CXL.mem state and
the memory controllers' queues are reset with it, so nothing that was in flight
before the reset is answered. From the second clk_core edge after the assertion
until the initial credits, every credit output, every valid output and every
memN_cpl_ready is 0. All registers return to their reset values, but the extent
map keeps its contents. After the release, the snoop filter is cleared and the
credits follow as above. The block holds no S2M credit until the link grants
new ones.

The core reset state crosses to hclk through u_reset_sync_core_to_hclk and then
an ordinary two-stage hdm_sync, so no AHB flop sees the asynchronous assertion
edge. While it is set, an AHB access ends with ERROR within four hclk cycles
and has no effect, except that after a core reset shorter than two hclk cycles,
a write whose address phase falls at the first hclk edge after rst_core_n falls
may still be done once. After the reset, the core side acts on a request only once
it has seen the request deasserted since its own reset, so a write that was
under way when the reset asserted is done once or not at all. The register
file keeps its read data and error flag through a core reset until it takes
the next request, so a read that was under way ends with ERROR or with a value
that the register held.

AHB reset alone
~~~~~~~~~~~~~~~

hresetn resets the AHB slave and the hclk half of the handshake. The access in
progress is abandoned, and its write may or may not take effect. The clk_core
domain keeps running and traffic is not disturbed. The core side sees the
request fall and completes its half of the handshake. After the reset, the AHB
side starts a new request only once it sees the acknowledge low.

The master may start an access at the first hclk edge after hresetn rises,
while the synchronized reset is still low. An address phase taken while it is
low holds it off for the next two edges, so that the access is carried out. A
reset that is still low after those two edges abandons the access.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - Register request
     - hclk to clk_core
     - two-stage hdm_sync. Address, write data and direction are held stable
       while the request is asserted.
   * - Register acknowledge
     - clk_core to hclk
     - two-stage hdm_sync. Read data and the error flag are held stable
       while the acknowledge is asserted, also through a core reset.
   * - Core reset state
     - clk_core to hclk
     - u_reset_sync_core_to_hclk, then a two-stage hdm_sync
   * - rst_core_n, hresetn
     - ports to their domains
     - u_reset_sync_core, u_reset_sync_hclk

No other signal crosses between the domains.

Clocking
--------

The clk_core trunk starts at u_clock_mux_core beside the southwest pin and runs
on M6 and M7 with double width and spacing to the centre of the clock sinks. It
feeds an east-west spine with one tap for each regional gate, and each gate is
placed on the spine at its own region. All eight macro clock pins lie within a
few micrometres of y = 47 um (see Floorplan), so the spine runs at that height.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops behind it
     - Opens while
   * - u_gate_ingress
     - hdm_ingress, hdm_decoder, hdm_regs, S2M output queues
     - the link holds an M2S credit, a message is in stage 1 or 2, a register
       access is pending, or an S2M queue is not empty
   * - u_gate_match
     - hdm_match_table
     - an entry is valid, a message waits for admission or is in stages 1
       to 5
   * - u_gate_sf0 to u_gate_sf3
     - one hdm_sf_bank each, with its SRAM clock
     - a waiting message may look the bank up, its select is set in any stage
       in flight, its write-back queue is not empty, or the clear runs
   * - u_gate_park
     - hdm_park_buffer
     - a held write is being written, parked or read out
   * - u_gate_egress
     - hdm_egress, hdm_extent_map
     - a request, write data or completion is queued or outstanding, an
       extent-map access is pending, or STATUS.ready is set

Each region's reset stage also opens its gate. Every enable is registered in an
ungated flop beside its gate. The only other ungated clk_core flops are the
reset stages, the credit counters and the synchronizers. That is about a
hundred flops against many thousands, so by this count the share behind a gate
is far above the specification's 85%. Note that the link holds its unused
credits while idle, so u_gate_ingress stays open whenever credits are out.
Likewise u_gate_egress stays open from the end of the clear to the next core
reset, because memN_cpl_ready is then 1 whenever a completion slot is free.

A bank's gate opens for edge 2 on every waiting message that may look the
bank up, because the enable cannot wait for the grant. The select itself is
registered at edge 1 in the ingress and crosses to the bank in stage 1,
beside the decoder's address. It is carried through the bank's stages locally
at edges 2, 3 and 4, so the gate also passes edges 3, 4 and 5, when the SRAM
and the compare registers are clocked. The park-buffer, match-table and
egress gates likewise open on a waiting message rather than on the grant.

Insertion delay budget
~~~~~~~~~~~~~~~~~~~~~~

Insertion delay from the clk_core port to every flop and SRAM clock pin must be
at most 350 ps, and skew at most 80 ps, at every corner. The slow corner binds.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - u_clock_mux_core
     - 40
   * - trunk and spine to the gate
     - 150
   * - regional gate
     - 40
   * - below the gate
     - 90
   * - total
     - 320

The farthest tap, at the egress gate, is about 315 um of Manhattan wire from
the multiplexer. At about 0.45 ps/um of repeated M6 and M7 wire that takes
about 140 ps, inside its 150 ps segment. The 30 ps left under the target is
margin. The measured tree misses this budget. In run 20 the routed clk_core
arrived at 597.0 ps at SS, with a skew of 128.0 ps, and 99.7% of the clk_core
flops sat behind a regional gate. The clock tree document gives the arrival
of each region and where the time goes.

The enable flops sit on the spine, so their clock arrives about 130 ps (gate
plus the tree below it) before that of the gated flops that feed them. The
path from the waiting messages to a bank's enable flop, a wire of up to about
250 um, therefore has about 840 ps instead of 970 ps. Paths the other way, from an
ungated flop into a gated one, need about 130 ps more delay to meet hold, which
hold repair adds. Every enable must meet its clock-gating check.

The hclk tree is small and local to the control unit, with u_clock_mux_hclk at
its root.

Floorplan
---------

The outline is 2:1 with the long axis east-west, sized for 53% utilization
(cells and macros over the core). The floorplan stage computes it from the
synthesized netlist. In run 19, 16,547 um2 of cells and 11,691 um2 of macros
(five 256x128 of 16.72 x 84 um and three 64x256 of 33.25 x 46.8 um) give a
core of 28,238 / 0.53 = 53,278 um2, which the stage rounds to the placement
grid as 328.32 x 164.16 um (52.4%). The plan's estimate of 8,500 um2 of cells
had given about 276 x 138 um.

The regions follow the data from west to east. The macro columns are placed
from the east edge, so the width that the real cell area adds goes to the
decoder and the match table.

.. list-table::
   :header-rows: 1

   * - x from the core edge (um, run 19)
     - Region
   * - 0 to 20
     - link ports, receive queues, S2M output queues
   * - 20 to 162.3
     - decoder, with hdm_ahb and hdm_regs at the southwest near hclk, then
       the match table
   * - 162.3 to 310.3
     - three macro columns and their channels
   * - 310.3 to 328.3
     - egress registers beside the mem pins

As drawn, every macro has its pins on its west edge on M4, with the clock pin
at the top of that edge. Each park-buffer macro is placed in orientation N on
the south edge, so its clock pin is at its top. Directly above it, two 256x128
macros stand back to back. The west one is placed FS and the east one S, so
both clock pins are at the bottom, near the spine, and their signal pins face
the channels on either side. Each column is 33.44 um wide, and the 47.7 um left
over in the macro region makes three channels of 15.9 um.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - South
     - North
   * - 1
     - 162.3 to 195.7
     - PB0
     - SF0 (FS), SF1 (S)
   * - 2
     - 211.6 to 245.1
     - PB1
     - SF2 (FS), SF3 (S)
   * - 3
     - 261.0 to 294.4
     - PB2
     - extent map (S), east half

The channels at 195.7 to 211.6 um and 245.1 to 261.0 um hold each bank's
compare logic next to its pins, and the one at 294.4 to 310.3 um joins the
egress region. Above PB2, the extent map takes the east half of the column
and the west half is row space 16.7 um wide. The 33.3 um between the top of
each column and the north edge holds ordinary rows. No cell row narrower
than 14 um is left beside a macro. The macro stage finds the macros by query
and places them from the real core's east edge.

Power grid
----------

The grid uses the M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. M5 straps cross every macro to reach its M4 supply pins.
Signals use M1 to M7, and M8 and M9 belong to the chip.

The IR drop is computed with feed points only where the chip's M8 straps cross
the block's M7 straps. The chip is taken to run one M8 strap for each rail
every 40 um, so four straps of each rail cross the 164 um height. The
specification's limit is 2.5% per rail, which is 17.5 mV at the typical 0.70 V
supply, with 5 mW for each 256x128 and 3 mW for each 64x256 (34 mW of macro
power in all) and the logic's power from the workload run. The sign-off IR
check of run 20 gave 1.79% on VDD and 1.38% on VSS.

Scan
----

Full scan uses 16 chains on scan_in[15:0] and scan_out[15:0], whose lengths
differ by at most one. Every flop except those of the synchronizers and reset
synchronizers is swapped to a scan flop after the floorplan and stitched by
location after global placement. A lockup latch is placed where a chain crosses
from the hclk tree to the clk_core tree, and no chain ends on a synchronizer's
first stage. The kit's scan flop has only an inverted output, so the chains
invert. A simulation shifts a pattern through every chain in ``shift`` mode.

Figures from runs
-----------------

The table gives each figure that the specification sets with the run that
measured it. The testbench figures are those of the sign-off run of run 20
(commit 04988f8).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - M2S messages per cycle
     - at least 1.0
     - 1.000
     - testbench workload run, run 20
   * - write bytes per cycle
     - at least 64
     - 64.0
     - testbench workload run, run 20
   * - read latency
     - at most 7 cycles
     - 7
     - testbench workload run, run 20
   * - writes per cycle at latency MT_DEPTH - 10
     - 1.00
     - 1.00
     - testbench workload run (2,400 back-to-back writes), run 20
   * - writes per cycle at latency MT_DEPTH
     - 1.00
     - 0.762 (48.8 B a cycle), a miss
     - testbench write_rate run, commit 31577d4
   * - evicting read rate at R of 200
     - at most 0.08, writes progress
     - 0.073 reads and 0.406 writes per cycle
     - testbench evict_rate run, run 20
   * - placed cells, and so MT_DEPTH
     - about 50,000 planned, at most 100,000
     - 116,376 placed, 152,185 at the end, MT_DEPTH 32
     - run 20
   * - insertion delay, skew, gated share
     - 350 ps, 80 ps, 85%
     - 597.0 ps, 128.0 ps, 99.7% at SS
     - run 20, routed
   * - IR drop per rail
     - 2.5%
     - 1.79% on VDD, 1.38% on VSS
     - run 20, sign-off
   * - chains shifted
     - 16, balanced within one
     - 16 chains of 1,757 or 1,758 flops, shifted in the routed netlist
     - run 20, scan shift simulation
