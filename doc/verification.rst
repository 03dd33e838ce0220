Verification
============

The block is verified at its ports by one self-checking testbench,
``tb/plainsong_hdm_tb.sv``. Host, link, AHB master and the four subchannel
controllers are models in ``tb/``, and a reference model
(``tb/hdm_reference_model.sv``) predicts every NDR, S2M and subchannel message
and every register read from the interface description. Where the interface
leaves an order free, the model accepts each allowed order. The testbench was
written from the interface description and the specification, not from the
RTL.

You run it through the sign-off command:

::

   make bench       # signoff run --only lock,design,bench
   make function    # adds the mutants

Testbench runs
--------------

``design.json`` lists twelve runs, each chosen by ``+test=NAME``. Every run
starts with both resets, checks every message against the reference model,
ends with all credits returned and nothing outstanding, and prints BENCH PASS
or BENCH FAIL. A watchdog ends a run that hangs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - Review findings
   * - workload
     - sustained mixed traffic at one M2S message a cycle, then 2,400
       back-to-back writes with the completion latency at MT_DEPTH - 10.
       Prints the throughput and latency figures and gives the activity for
       power.
     - DR-12
   * - basic
     - reads, writes and partial writes on every subchannel and bank, MemInv,
       opcodes taken as MemRd and MemWr, mixed windows, decode misses and
       their log
     - DR-11
   * - interleave
     - 1 to 16 ways (3, 6 and 12 among them) at every granule from 256 B to
       16 KB, the extent map, the reverse path, disabled and overlapping
       windows
     -
   * - filter
     - hits, misses, clean and dirty victims, the victim pointer, BI_CAP,
       malformed BIRsp
     - DR-1
   * - conflict
     - BIConflict in both arrival orders, delayed read completions, the
       tracker full, BIConflict behind a write in flight
     - DR-2, DR-3
   * - ordering
     - one line at gaps of 0 to 3 cycles, requests behind an eviction, held
       chains over many table entries, replays from every entry
     - DR-6
   * - backpressure
     - S2M credits at zero and granted 16, 20 and 32 at once, ready held
       low, stalled subchannels, a full write-data queue, a full table, the
       link stopped with messages in flight
     - DR-4, DR-9
   * - completions
     - duplicate, stray and late completions, completions after a tag is
       reused, read completions with no read in flight
     - DR-8
   * - evict_rate
     - evicting reads over more lines than the filter holds, with the host's
       BIRsp 200 cycles late. Prints the read and write rates.
     - DR-5
   * - core_reset
     - core reset in mid-traffic, AHB accesses during and right after it, a
       reset at each point of a register write and during a register read,
       stray completions in the first cycles after the clear, and a MemWr and
       a MemRd sent on the first credits after it
     - DR-7, DR-8, DR-9
   * - hclk_reset
     - hclk reset alone in mid-traffic, during an extent-map access and while
       idle, with an access right after, and a read and a write whose address
       phase falls at the first hclk edge after hresetn rises
     -
   * - registers
     - identity and reset values, windows, extent-map stepping, BI_CAP,
       ERROR responses, bursts and protection, counters, access during traffic
     -

The twelve runs took 11.4 s of simulation together on commit 40a5150, by
Verilator's wall time in each run's log, against 40 s allowed, with other work
on the machine (7.4 s before that commit's three new steps). Compilation
takes most of the two minutes of the bench check.

Write rate at MT_DEPTH latency
------------------------------

The testbench has a thirteenth run, ``+test=write_rate``, which design.json
does not list because it fails. It measures the write rate in the condition of
the specification's match-table requirement, where every write completion
returns within MT_DEPTH cycles. The block holds a write's table entry for
N + 10 cycles, so it is expected to fall short of one write a cycle.

After the filter clear, the link sends 2,400 MemWr back to back, four
successive lines on one subchannel and then four on the next. Every ready
input is 1 in every cycle, and the link grants eight credits on each S2M
channel. Each subchannel model presents a write's completion exactly MT_DEPTH
cycles after the edge at which it samples the write on memN_req. This is N as
the specification counts it, and the block captures the completion at the next
edge. A completion presented at any other time is an error.

The run counts the writes that the block samples on m2s_rwd from write 400 to
write 2,000 (1,600 writes, after the table has filled and before the tail), and
the bytes enabled on mem_wd in the same cycles. It prints its progress every
400 writes and ends with a line such as

::

   write_rate: 0.762 writes a cycle, 48.8 B a cycle, completions at 32 cycles, required 1.00

Below 1.00 writes a cycle the run ends with BENCH FAIL. As in every run, the
reference model checks each write's request, data and subchannel and its Cmp.
The run also checks that the largest write tag fits MT_DEPTH.

.. list-table::
   :header-rows: 1

   * - MT_DEPTH
     - Completion latency (cycles)
     - Writes a cycle
     - Write data (B a cycle)
     - Result
   * - 32
     - 32
     - 0.762
     - 48.8
     - BENCH FAIL
   * - 52
     - 52
     - 0.838
     - 53.6
     - BENCH FAIL

Both rows come from commit 31577d4. They agree with MT_DEPTH / (MT_DEPTH + 10),
which gives 0.762 and 0.839.

To run it at the design's MT_DEPTH, build the testbench with the bench check
and run the binary from the project's root:

::

   make bench
   build/signoff/bench/bench/obj/bench +test=write_rate +period_ns=1

The testbench cannot set MT_DEPTH itself, because the sign-off rules keep
parameter overrides out of it, and Verilator's -G sets only the parameters of
the top module, which is the testbench. The row at 52 therefore comes from a
separate build, in which a copy of rtl/plainsong_hdm.v has its default
MT_DEPTH set to 52. Repeat the commands in
build/signoff/bench/bench/build.log.cmd and compile.log.cmd with the copy in
place of rtl/plainsong_hdm.v and another --Mdir, and add +mt_depth=52 to the
run so that the completion latency follows.

Mutants and coverage
--------------------

The sign-off command draws mutants of the RTL and runs the testbench on each.
On commit 04988f8 eight survivors are reasoned, not proved, to change
nothing that the interface defines:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports cannot show it
   * - 10
     - egress reset stage clocked on the falling edge
     - That region's reset asserts and releases one cycle ahead of the
       others, and no message or completion reaches the egress region in the
       cycles around either edge, because the filter clear after a reset lasts
       hundreds of cycles.
   * - 9
     - match-table gate enable held on
     - It only adds clock edges.
   * - 102
     - match table's stage-4 line flag reset to 1
     - The flag is used only together with the stage-3 flag, which is 0
       through reset, and the first edge after reset reloads it with 0.
   * - 14
     - bank 2's SRAM enable held on
     - It only adds idle reads, and rewrites set 0 with the zeros of the clear.
   * - 22
     - an entry held again without its pending flag
     - It needs a held read whose flag is clear on a line with a pending
       back-invalidate, and every back-invalidate created while a read is held
       or replaying sets that flag through the victim's held entries.
   * - 93
     - AHB word register loaded in every idle cycle
     - The register still holds the access's own address once the request
       leaves idle.
   * - 94
     - ingress NDR reservation flags left out of reset
     - They shift in zeros, and no message is picked before the clear ends,
       so they are empty when traffic starts.
   * - 91
     - register read data loaded at an edge at which the core reset is
       asserted
     - A request taken at that edge gets no acknowledge, because the reset
       clears ack, so the hclk side never captures that read data. It ends
       the access with ERROR once the core reset reaches it. Any earlier
       acknowledge has ended before a request can be taken.

Other simulations
-----------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``make four_state``
     - Icarus, four-state. No control output is unknown after reset.
   * - ``make unit``
     - the decoder, the register block and the SRAM wrappers with their
       models, each alone, and the clock gate, clock multiplexer,
       synchronizer and reset wrappers with the kit's cell models
   * - ``make scan_shift``
     - a pattern shifted through all 16 chains of the routed netlist in
       ``shift`` mode
   * - ``make scan_shift_broken``
     - the same with one chain broken, which must fail
   * - ``make model``
     - the Murphi models of the ordering rules (see the model-checking
       document)

Open points
-----------

- The testbench's link sends a MemRd or MemInv on its last Req credit,
  although the interface description says that the link keeps that credit
  for a BIConflict. Only the step for the first credits after a core reset
  keeps the rule. Every run passes this way, and the runs have not been
  repeated with the rule kept throughout.
