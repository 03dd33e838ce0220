Placements during the second RTL timing work
============================================

These runs placed the RTL of the second timing pass with the flow of commit
9b24bbb, which repairs setup at detailed placement. Each ran with
``make place CPUS=8-11 NUM_CORES=4`` and an OpenROAD command of four
threads, in a build folder of its own. ``flow/load.tcl`` still sets eight
threads, so OpenROAD ran eight threads on the four cores. Slack is setup at
SS with scan flops, clock gates, 5% OCV and the setup uncertainty, from
placement parasitics and ideal clocks.

The starting point is the placement of 9b24bbb itself, at -243.9 ps and
-294.5 ns. Its worst groups were the Req order queue's read pointer into the
decoder's stage 1, the decision into the held entries' flags
(``wait_valid``) and a snoop-filter bank's write-back count into its lookup
result, and about 190 groups of endpoints were worse than -50 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL placed
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Placed cells
     - Worst group
   * - 09a
     - 9b24bbb
     - -243.9
     - -294.5
     - 4,196
     - 115,180
     - Req order queue into the decoder's stage 1
   * - 09b
     - 0c5112b
     - -94.5
     - -4.7
     - 221
     - 116,482
     - Req order queue into the decoder's stage 1
   * - 09c
     - 0c5112b and the changes listed below, not committed
     - -98.5
     - -41.6
     - 1,144
     - 114,627
     - decoder's stage 2 into a bank's SRAM address
   * - 09d
     - 5e34561
     - -41.9
     - -3.7
     - 275
     - 116,489
     - decoder's stage 2 into bank 3's tag

Cause and fix
-------------

Most of the failing paths of 09a read a register, went through a wide
select or an OR over the table, and then fanned out to many flops far away.
The fixes of 09b take those decisions from registers: the snoop-filter bypass
finds its slots from the next edge's pointers, the table registers the
entries of each kind on the next request's line, the frees are checked per
entry, the banks drive their results only in their own decision cycle, the
ingress keeps its queue heads one-hot and reads the next RwD data a cycle
ahead. Every change keeps the ports cycle for cycle, and the testbench, the
unit benches and the four-state simulation pass on each.

Run 09c added a sum in stage 2 for every window, a one-hot NDR write
pointer, a ticket compare without an adder, a bank address multiplexer with
the lookup last, a one-hot read of the write-data queue, a new formulation of
the window's residue check and one flop for each regional reset stage
(synthesis had merged all eight into one). It was worse: the per-window sums
load the stage-1 registers eight times over, so the stage-2 paths into the
banks' addresses fell to -98.5 ps, and groups whose logic had not changed
moved by up to 80 ps. Run 09d therefore kept only the read of the
write-data queue and the residue check from it, and added a registered
empty flag in the queues, a carry-save step in the reverse path's sum, a
local copy of the replay flag for the write-data select, and a second copy
of the decoder's front end so that the choice between the Req and RwD sides
comes after the window match.

Run 09d reached -41.9 ps, inside the -50 ps that the plan allows at
placement, with no endpoint worse than -50 ps:

::

    [19:50:42] synthesis: 112269 cells (28446 sequential), cell area 16500 um2, macro area 11691 um2
    [20:13:39] detail_place: 116489 cells (28449 sequential), 6680 taps, 8 macros
    wns max -41.86
    tns max -3713.15

The worst groups left after run 09d:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
   * - decoder's stage 2 (first1) into the tags of banks 3 and 2
     - -41.9
   * - a bank's registered bypass select into its lookup state
     - -39.6
   * - bank 3's decision flag (lookup_s4) into the table's pending_index
       and wait_index
     - -34.3
   * - register writes from hclk into the window registers, against their
       1,000 ps bound
     - -34.0
   * - decoder's stage 2 into the extent map's address
     - -31.0

The hclk writes into the window registers had at least 44 ps to spare in run
09a. The second front end also reads the window registers, so they were
placed elsewhere, and that path lost the margin.

Not run
-------

The clock tree, hold repair, routing, the mutant run and
``signoff run --early`` were not run on these databases. ``make model`` was
not run: no change alters when a table decision takes effect, and Rumur is
not installed on this machine. A first placement of the bank and release
changes alone was stopped by a SIGTERM from outside the run during detailed
placement and was not repeated. Run 09b left max-slew violations of up to
441 ps against the 320 ps limit after its setup repair. Run 09d has 30, the
worst at 323 ps on a write-data queue flop, close to the single one of run
09a at 322 ps.
