Protocol model checking
=======================

The ordering and coherence rules of Plainsong-HDM are checked in two Murphi
models with Rumur. The message model (``model/messages.m``) treats each
decision of the block as one atomic step and explores every order in which the
host, the link and the subchannel controller can deliver messages. The
pipeline model (``model/pipeline.m``) runs the block cycle by cycle, with its
receive queues, arbiter, stages, match table, snoop-filter set, epochs and
tracker, while the host, the link and the controller act between clock edges.
Both models use the same host and nearly the same checks.

Each model has Boolean constants that select, rule by rule, the first version
of a rule or its fix. With every fix selected both models pass. With one fix
removed the model fails with a counterexample trace of the expected kind.

Running the models
------------------

You run every configuration with ``model/run.sh``, or some of them by name
(``model/run.sh pipeline-u6 messages-dr2``). The script installs the Debian
package rumur when it is missing, writes a configured copy of the model for
each configuration, generates the checker with at most four threads, compiles
it with ``cc -O2 -mcx16 -pthread`` and runs it with a limit of 300 s. Every
file goes to ``build/model/``, and the trace of a failing configuration is in
``build/model/NAME.log``. The script prints one line for each configuration
and exits non-zero when any outcome differs from the expected one. A time-out,
a compile error, an unknown constant or an output it cannot read counts as a
difference.

Configurations that must fail run with one thread, so that the checker
explores breadth first in a fixed order and prints the same short trace on
every run. Configurations that must pass run with four threads.

Message model
-------------

Contents
~~~~~~~~

The host keeps a cache state for each line (I, S or E, with a dirty flag).
It can read a line without caching it (MemRd, meta I), read it shared (MemRd,
meta S), read it for ownership (MemRd, meta A), take ownership without data
(MemInv, meta A, after which it overwrites the line), modify a line it holds
in E, drop a clean line silently and write back a dirty line (MemWr, meta I).
It has at most one Req outstanding on a line and at most one write-back. A
caching request waits for the line's write-back to complete, but a read
without caching may overlap it.

When a BISnpInv arrives for a line with a Req outstanding, the host sends
BIConflict. Otherwise it writes the line back if it is dirty and sends BIRspI
once that write has its Cmp. When the BIConflictAck arrives after the
completion of its request, the snoop applies to the new copy. When it arrives
first, the host drops only the copy it held before the request and answers
as soon as its own write-back of the line, if any, has its Cmp. The later
completion then installs the line.

The link has five channels. M2S Req, M2S RwD, M2S BIRsp and S2M BISnp are
each delivered in order, and no channel is ordered against another. S2M NDR
and the read data that the controller sends to the link layer (DRS) share one
ordered path, so an NDR never passes read data handed to the link layer
before it.

The block decides one message at a time. It holds one set of the snoop
filter, which records presence only, and chooses a victim by the lowest
invalid way and then by its round-robin pointer. For each line it keeps a
pending back-invalidate with its BISnp-sent flag, a write in flight and an
ordered queue of held requests. Reads are counted by epoch in one subchannel,
and BIConflicts wait in the tracker. The controller executes the requests of
one line in order and those of different lines in any order. It sends read
data to the link layer before it presents the read completion.

Size
~~~~

The model has two lines in one set of one way, one logical device and one
subchannel. The host makes three requests, data versions run from 0 to 2, the
M2S and BISnp channels hold two messages and the NDR and DRS path holds three.
Three configurations grow one dimension each: three lines, three lines in two
ways, and four requests.

What it leaves out
~~~~~~~~~~~~~~~~~~

The message model has no pipeline timing, no table capacity, no BI_CAP and no
credits. It leaves out decoding and decode misses, a second logical device or
subchannel, the S and E state of a filter entry, MemInv with meta I, writes
that keep the line (meta S or A) and MemWrPtl. Completions are never stray,
so the generation bit is not modelled.

Pipeline model
--------------

Contents
~~~~~~~~

One rule is the clock edge. Between two edges the host, the link and the
controller act in any order, and at each edge the block may or may not sample
each M2S channel, which gives every link delay. The edge does the following,
with every comparison made against the values registered at the edge before:

#. Compare the address entering stage 3 with every valid table entry.
#. Take one media completion. A write completion frees its entry and queues a
   Cmp. A read completion lowers its epoch count.
#. Take one BIRsp from its receive queue and free the pending back-invalidate
   named by its bi_tag.
#. Switch the epoch for the oldest BIConflict that waits to switch, and send
   one BIConflictAck that is ready.
#. Decide the message in stage 4. Entries allocated here (held request, held
   write, write in flight and the victim's pending back-invalidate) are
   forwarded to the two messages behind it.
#. Drain one filter write-back when no lookup enters stage 3, move one NDR to
   the link and send a BISnp for each victim with no held write.
#. Advance the stages and admit one message into stage 1.
#. Release one held entry into the replay entry.
#. Sample the link into the receive queues.

Each M2S channel has a receive queue as deep as its two credits, and a credit
returns when a message leaves the queue. The arbiter admits the replay entry
first, then the oldest BIConflict anywhere in the Req queue, then the Req and
RwD heads in turn. A message is admitted only when every resource it may need
is free after counting the messages already in stages 1 to 4: a table entry, a
request entry below MT_DEPTH - RWD_KEEP, a back-invalidate slot below BI_CAP, a
filter write-back slot, a subchannel queue slot, an NDR slot (MemInv) and a
tracker slot (BIConflict). A source that cannot get its resources is passed
over in that cycle.

A table entry holds its kind (write in flight, pending back-invalidate, held
request, held write or replaying), its line, what a replay needs, its place in
the line's order and the BISnp-sent flag. The entry index is the bi_tag and
the write tag. The snoop filter is one set of one way of one bank, seen
through the same-set bypass, with a write-back queue of two. The subchannel
queue and the NDR queue hold two messages each, and the tracker holds two
BIConflicts.

Size
~~~~

The model has two lines, MT_DEPTH 3 with RWD_KEEP 1 standing for the eight
entries kept for RwD, BI_CAP 2 and two credits on each M2S channel. The host
makes three requests and data versions run from 0 to 1. Further passing
configurations use MT_DEPTH 2 with BI_CAP 1, three lines, three lines with
BI_CAP 1, four requests, and versions up to 2.

What it leaves out
~~~~~~~~~~~~~~~~~~

Stages 1 and 2 only delay a message, so the decoder, decode misses, the
extent map and register bubbles are left out. The model has one bank, one
set, one subchannel and one logical device. Write data travels with its
request, so mem_wd and the park buffer are not modelled. The link layer always
has S2M credits, and the reverse path to the victim's HPA takes no time. The
generation bit and stray completions are left out. The one-cycle spacing of
filter-changing lookups in one bank is replaced by the write-back slot
reservation. An entry is freed at the edge that captures its completion
instead of the edge after. Clock gating, resets and the S and E state of a
filter entry are not modelled.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Inclusion
     - Invariant: every line that the host holds in S or E is in the filter or
       has a pending back-invalidate.
   * - Data
     - The version that a read must return is recorded at its decision, and
       the host compares the data it receives with it.
   * - Order of requests
     - Assertion: no MemRd or MemInv is issued to a line under BISnp or past a
       write in flight, and no write is issued past a write in flight.
   * - Order of BIConflictAck
     - Assertion: the ack leaves only after every read and write to its line
       that passed the decision before the BIConflict has sent its data or
       its Cmp.
   * - Order of Cmp
     - Each Cmp carries the media-done flag of its write, and the host checks
       it.
   * - Unexpected messages
     - The host asserts on data, Cmp, Cmp-E, BIConflictAck and BISnp that its
       state does not expect. The block asserts on a BIRsp or BIConflict with
       no BISnp outstanding and on a completion with no write in flight.
   * - No lost message
     - Pipeline invariant: no credited message arrives at a full receive
       queue.
   * - Deadlock
     - Rumur's deadlock detection. The host budget is finite, so every run
       must drain. An idle rule in the drained state keeps it from being
       reported.
   * - Every message is answered
     - Liveness: from every reachable state a state with nothing outstanding
       can be reached.

Cover properties confirm that pending back-invalidates, held requests, replays
and waiting BIConflicts are reached in every passing configuration, and that
the message model issues writes to lines under BISnp.

Rule selection
--------------

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - First rule (false)
     - Fix (true)
   * - FIX_DR1
     - messages
     - Every request to a line under BISnp waits for the BIRsp, and the BISnp
       leaves at once.
     - Only Req messages wait. The BISnp waits while a held write to the line
       exists.
   * - FIX_DR2
     - messages
     - BIConflictAck waits for every earlier request to the line, held ones
       included.
     - The ack waits only for requests that passed the decision before the
       BIConflict.
   * - FIX_DR3
     - both
     - Reads in flight are not recorded.
     - Reads are counted by epoch, and the ack waits for the old epoch.
   * - FIX_DR4_STORAGE
     - pipeline
     - Only the port register holds a credited message.
     - A receive queue as deep as the credits.
   * - FIX_DR4_PASS
     - pipeline
     - A BIConflict waits behind the Req head.
     - A BIConflict passes a blocked Req head.
   * - FIX_U1
     - pipeline
     - Admission reserves nothing, and the decision stalls every stage when a
       resource is missing.
     - Every resource is reserved before admission, and RWD_KEEP entries are
       kept for RwD.
   * - FIX_U6
     - pipeline
     - A victim's new pending back-invalidate is not seen by the requests one
       and two cycles behind.
     - Those requests are held behind it.
   * - FIX_U9
     - messages
     - A BIConflict always switches the epoch and waits for the epoch it left.
     - It switches only when the other epoch is empty, and otherwise waits its
       turn.
   * - FIX_U10
     - both
     - Held requests replay in arrival order.
     - A held write goes ahead of reads that wait for the BIRsp.

HOST_KEEPS_CONFLICT_CREDIT (pipeline, false by default) makes the host keep its
last Req credit for BIConflict. It belongs to the finding below.

Results
-------

These figures come from one run of ``model/run.sh`` with Rumur 2025.02.02, on
cores shared with a synthesis and a testbench run, so the times vary with the
load. Each time is that of the checker alone, which includes the liveness
check. Generating and compiling a checker adds about half a minute, and the
whole run took 11 minutes 23 seconds. Every outcome and state count equals
that of the first run of the models. A pass holds only at the sizes shown.

The models were run again for two RTL changes made after the freeze: the egress
gate opens on STATUS.ready, and each regional reset stage is its own kit flop.
Neither needs a change to the models, which leave out clock gating, resets and
stray completions.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Settings
     - Outcome
     - States
     - Time (s)
   * - messages-fixed
     - defaults
     - pass
     - 115,107
     - 2.2
   * - messages-fixed-three-lines
     - LINES=3
     - pass
     - 1,090,319
     - 44.3
   * - messages-fixed-two-ways
     - LINES=3, WAYS=2
     - pass
     - 319,756
     - 9.7
   * - messages-fixed-four-requests
     - REQUESTS=4
     - pass
     - 911,747
     - 24.7
   * - messages-dr1
     - FIX_DR1=false
     - deadlock
     - 51,833
     - 0.6
   * - messages-dr2
     - FIX_DR2=false
     - deadlock
     - 45,553
     - 0.5
   * - messages-dr3
     - FIX_DR3=false
     - assertion: BIConflictAck overtakes a completion it must follow
     - 1,076
     - 0.0
   * - messages-u9
     - FIX_U9=false, LINES=3
     - assertion: BIConflictAck overtakes a completion it must follow
     - 62,516
     - 0.9
   * - messages-u10
     - FIX_U10=false
     - deadlock
     - 23,673
     - 0.2
   * - pipeline-fixed
     - defaults
     - pass
     - 111,693
     - 6.7
   * - pipeline-fixed-depth-two
     - MT_DEPTH=2, BI_CAP=1
     - pass
     - 53,571
     - 3.4
   * - pipeline-fixed-three-lines
     - LINES=3
     - pass
     - 758,374
     - 76.7
   * - pipeline-fixed-three-lines-cap-one
     - LINES=3, BI_CAP=1
     - pass
     - 231,382
     - 20.3
   * - pipeline-fixed-four-requests
     - REQUESTS=4
     - pass
     - 800,353
     - 60.1
   * - pipeline-fixed-two-versions
     - VERSIONS=2
     - pass
     - 268,467
     - 16.9
   * - pipeline-dr3
     - FIX_DR3=false
     - assertion: BIConflictAck overtakes a completion it must follow
     - 7,515
     - 0.1
   * - pipeline-dr4-storage
     - FIX_DR4_STORAGE=false
     - invariant: no credited message is lost
     - 2,197
     - 0.0
   * - pipeline-dr4-pass
     - FIX_DR4_PASS=false, MT_DEPTH=2, BI_CAP=1
     - deadlock
     - 14,697
     - 0.3
   * - pipeline-u1
     - FIX_U1=false, LINES=3, BI_CAP=1
     - deadlock
     - 49,727
     - 1.4
   * - pipeline-u6
     - FIX_U6=false
     - assertion: request issued to a line under BISnp
     - 8,811
     - 0.2
   * - pipeline-u10
     - FIX_U10=false
     - deadlock
     - 50,128
     - 1.3
   * - pipeline-open-credit
     - MT_DEPTH=2, BI_CAP=1, REQUESTS=4
     - deadlock
     - 15,504
     - 0.3
   * - pipeline-open-credit-kept
     - MT_DEPTH=2, BI_CAP=1, REQUESTS=4, HOST_KEEPS_CONFLICT_CREDIT=true
     - pass
     - 197,605
     - 12.3

Counterexamples
---------------

Lines are named by their role. X and Y share the single way, so allocating
one evicts the other, and Z is a third line in the same set.

DR-1, dirty victim write-back held (messages-dr1)
   The host takes X with MemInv and modifies it. MemRd Y evicts X, and
   BISnpInv X is sent. The host writes X back on its own, and the block holds
   the MemWr behind the pending back-invalidate. The BISnp then reaches the
   host, which waits for the Cmp of its write-back before it answers. Nothing
   moves again.

DR-2, early BIConflict against a held request (messages-dr2)
   MemRd X completes, and MemRd Y evicts X. The host asks for ownership
   of X (MemRd, meta A), which the block holds behind the BISnp. The BISnp
   arrives while that request is outstanding, so the host sends BIConflict X.
   Its ack waits for the held MemRd, the MemRd waits for the BIRsp, and the
   host waits for the ack.

DR-3, reads not recorded (messages-dr3, pipeline-dr3)
   MemRd X is issued to media, and MemRd Y then evicts X. The host takes
   BISnpInv X with its read outstanding and sends BIConflict X. With no
   record of the read, the block acknowledges at once while the read is
   still queued for the subchannel. The host would answer BIRspI and then
   install X from the late data, untracked. In the pipeline model the two
   reads enter one cycle apart, and the ack is sent at the edge after the
   decision of the BIConflict while the read of X still waits in the
   subchannel queue.

Storage for credited messages (pipeline-dr4-storage)
   The host holds two Req credits. A MemRd waits in the Req port register
   while the arbiter takes a MemWr from RwD, and the second credited MemRd
   arrives at the occupied register and is lost.

BIConflict behind a blocked head (pipeline-dr4-pass)
   With MT_DEPTH 2 and BI_CAP 1, MemRd Y evicts X and the pending
   back-invalidate takes the only request entry and the only slot. The host
   asks for ownership of Y, and that MemRd stays at the head of the Req queue.
   BISnpInv X meets the host's outstanding read of X, so BIConflict X enters
   the Req queue behind the blocked head and is never admitted.

Reads waiting for a back-invalidate slot (pipeline-u1)
   With three lines and BI_CAP 1, MemInv Y evicts X and fills the only slot.
   MemRd Z reaches stage 4 and needs to evict Y, finds no slot and stalls
   every stage. The host answers BISnpInv X with BIConflict X, because its
   MemInv X is still outstanding, and it writes Y back. Both wait in the
   receive queues behind the stall, and the slot is never freed.

Second BIConflict on a subchannel (messages-u9)
   MemRd X, MemRd Y and MemRd Z are issued in epoch 0. Y evicts X and Z
   evicts Y. BIConflict X switches the subchannel to epoch 1 and waits for
   epoch 0. BIConflict Y switches back to epoch 0 and waits for epoch 1, which
   is empty, so its ack leaves before the read of Y completes.

Requests behind an eviction (pipeline-u6)
   The host holds X in E, writes it back and reads it again without caching.
   MemRd Y and MemRd X enter the pipeline one cycle apart. Y evicts X at its
   decision, but MemRd X has already compared against the table, so it is
   issued one edge later while X has a pending back-invalidate.

Arrival-order replay (messages-u10, pipeline-u10)
   The host takes X with MemInv, and MemRd Y (MemInv Y in the pipeline model)
   evicts X. The host writes X back and reads X without caching. The read arrives first and is held behind the
   pending back-invalidate, and the write is held behind the read. In the
   message model the BISnp then waits for the held write. In the pipeline
   model the BISnp has already left, the host sends BIConflict X, gets its ack
   and waits for the Cmp of its write-back before it sends the BIRsp.

Finding: BIConflict needs a Req credit
--------------------------------------

With every fix selected, the pipeline model deadlocks at MT_DEPTH 2, BI_CAP 1
and four host requests (pipeline-open-credit). MemRd Y evicts X. The host
asks for ownership of X and then of Y. Both requests wait in the Req queue
for a back-invalidate slot and a request entry, and together they hold both
credits. BISnpInv X
meets the outstanding request to X, so the host must send BIConflict X, and
it has no Req credit to send it with. The BIRsp that would free the slot never
comes.

The same case exists at full size. With BI_CAP 1, which CONTROL allows, eight
allocating reads that include one to the victim line fill the Req queue and
hold every credit. At BI_CAP 16 it needs every pending back-invalidate to meet
such a request. The passing configuration pipeline-open-credit-kept shows that
the deadlock goes away when the link layer never spends its last Req credit
on a MemRd or MemInv. The interface description now states that rule for the
link layer, and pipeline-open-credit stays in the list as the expected failure
of a link layer that breaks it.

Rules for the specification
---------------------------

The models had to settle the following points, which the architecture and
the interface leave open. The specification should state them as rules.

* The link layer delivers an NDR after any read data that a controller handed
  to it earlier. The read epochs rely on this order.
* A write that arrives while the only held requests on its line are reads
  waiting for the BIRsp is issued at once, unless a write to the line is in
  flight. It waits behind a held write, and behind a held read that waits for
  a write.
* One held entry of a line is replayed at a time. The next is released once
  the previous one has passed its decision. A replayed request that finds its
  line blocked again keeps its place at the head of the line's order.
* Every entry allocated at a decision is forwarded to the two requests behind
  it on the same line, including the victim's pending back-invalidate.
* The arbiter passes over a source that cannot get its reservations in that
  cycle, so a replay or a BIConflict that waits for a resource does not stop
  the other sources.
* Completion intake and BIConflictAck use an NDR slot only when it is not
  reserved by an admitted MemInv, and memN_cpl_ready is held low otherwise.
* BIConflicts that wait to switch the epoch switch in arrival order. Their
  acks leave in any order.
* The host sends BIConflict only for a line with a BISnp outstanding, and the
  models treat any other as an error. The block acknowledges such a
  BIConflict after the same waits as any other.
* A host may have one caching request, or one read without caching together
  with one write-back, outstanding on a line. The block must accept both
  orders of arrival of the read and the write-back.

Testbench cases
---------------

Each counterexample becomes a directed test. Unless noted, the test uses two
lines that fall in one snoop-filter set with all four ways filled by other
lines first, so that allocating one of them evicts the other.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - DR-1
     - The host holds X dirty. A read evicts X, and the host writes X back
       before it answers the BISnpInv.
     - The MemWr reaches the subchannel, its Cmp returns, and the BIRspI is
       accepted.
   * - DR-2
     - A MemRd to X arrives while X is under BISnp, then BIConflict X.
     - BIConflictAck leaves before the MemRd is issued. The MemRd is issued
       after the BIRspI.
   * - DR-3
     - A MemRd to X is issued and its completion is delayed. X is evicted and
       BIConflict X arrives.
     - BIConflictAck leaves only after the read completion.
   * - Storage
     - Two Req messages back to back while RwD is admitted.
     - Both are processed, and no message is lost.
   * - Blocked head
     - BI_CAP 1. A pending back-invalidate on X, an allocating read at the Req
       head, then BIConflict X.
     - BIConflictAck X leaves while the read still waits.
   * - Slot wait
     - BI_CAP 1. A pending back-invalidate on X, an allocating read that needs
       a victim, then BIConflict X and a write-back.
     - The read waits at the Req head, the BIConflict and the write-back pass
       it, and the read goes after the BIRspI.
   * - Second BIConflict
     - Three lines. Reads of X, Y and Z in flight, X and Y evicted, BIConflict
       X then BIConflict Y, with the read of Y completed last.
     - The ack for Y leaves after the read of Y completes.
   * - Behind an eviction
     - A read that evicts X, followed one and then two cycles later by a
       MemRd to X.
     - The MemRd to X is issued only after the BIRspI for X.
   * - Write passes held read
     - X under BISnp. A MemRd to X without caching arrives before the host's
       write-back of X.
     - The write-back is issued, its Cmp returns, the BIRspI is accepted and
       the MemRd is issued last.
   * - Credit for BIConflict
     - BI_CAP 1. A pending back-invalidate on X, then eight allocating reads
       including one to X, then BISnpInv X reaches the host.
     - The link layer keeps its last Req credit for the BIConflict, as the
       interface description now requires. BIConflictAck X leaves, the BIRspI
       frees the slot and every read is issued.
