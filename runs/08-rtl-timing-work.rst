Placements during the RTL timing work
=====================================

These runs placed the RTL of each commit of the timing work on the branch,
with ``make place CPUS=8-12`` in a build folder of its own. Every run is the
stock flow of this repository through detailed placement and the placed
timing at SS with scan flops, clock gates, 5% OCV and the setup uncertainty,
from placement parasitics and ideal clocks. The first run repeats run 06 on
unchanged RTL and gives the same figures, so the flow is deterministic for
one netlist.

The last run, on commit 8c02395:

::

    [14:16:10] synthesis: 111082 cells (27653 sequential), cell area 15943 um2, macro area 11691 um2
    [14:16:10] core: 324.00 x 162.00 um, utilization 52.6%
    [14:29:10] detail_place: 114860 cells (27657 sequential), 6680 taps, 8 macros
    wns max -753.42
    tns max -960292.00

.. list-table::
   :header-rows: 1

   * - Run
     - Commit placed
     - WNS (ps)
     - TNS (ns)
     - Placed cells
     - Worst group
   * - 08a
     - 9a21521 (RTL of 3a63813)
     - -886.2
     - -2,058.6
     - 112,577
     - BISnp queue read into the reverse path
   * - 08b
     - 5bf4476
     - -831.2
     - -1,840.4
     - 112,289
     - admission into the decoder's window match
   * - 08c
     - fb0e39a
     - -1,050.8
     - -1,857.8
     - 113,121
     - kind decode into the BISnp queue push
   * - 08d
     - d6f3083
     - -705.9
     - -1,214.0
     - 110,770
     - grant into the gate enables
   * - 08e
     - 4e0bbcc
     - -982.1
     - -1,787.6
     - 109,986
     - grant into the gate enables
   * - 08f
     - 00909de
     - -869.3
     - -793.1
     - 114,430
     - decision into the entry flags
   * - 08g
     - 59dbebb
     - -934.6
     - -1,173.6
     - 114,296
     - decision into the entry flags
   * - 08h
     - 19d4026
     - -656.0
     - -1,075.6
     - 114,604
     - Req port into the decoder's window match
   * - 08i
     - 961e158
     - -690.2
     - -1,191.3
     - 114,408
     - stage-1 bank into the grant and the bank selects
   * - 08j
     - 8c02395
     - -753.4
     - -960.3
     - 114,860
     - RwD head into the decoder's window match

Cause
-----

Synthesis maps with ABC against the 1,000 ps period and no wires, so it
turns every path that it believes fast enough into chains of buffers and
of AO gates, and placement then adds 30 to 60% in wire. A path survives only
if its logic is far below a cycle, which no restructuring inside one cycle
guarantees, because ABC undoes much of it. What moved the figures were
registers: the BISnp issue and queue pushes, the replay choice, the Cmp, the
subchannel request, the snoop-filter update, the BIRsp and the room flags of
the admission, each where a later cycle was allowed, and the free entry,
the gate enables and the decoder's message chosen a cycle ahead from
registered state.

The run-to-run spread is large. Between runs 08d and 08e the admission path
itself did not change, yet it moved from -706 ps to -982 ps, and 08f to 08g
moved by -65 ps with a change of a few gates. The WNS figures are therefore
the worst of a few paths that shift between runs by up to about 250 ps, and
TNS shows the trend better: it fell from -2,059 ns to -960 ns, while WNS
reached -656 ps at best and -753 ps on the last commit.

Remaining paths
---------------

The groups left after run 08j, worst first:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
   * - RwD or Req head, the choice of the decoder's message and the window
       match into stage 1
     - -753
   * - decision on a line with a pending back-invalidate into the held
       entries' links and flags (wait_valid, bisnp_ready, pending_valid, head)
     - -714
   * - decision on a replay into its own entry (bisnp_sent, gen)
     - -590
   * - grant into the stage-1 lookup flag and the other stage flags
     - -590
   * - choice of the decoder's message into the high quotient of stage 1
     - -478

The first and the fourth need the window match and the grant to leave the
cycle in which the port register is read, which the seven-cycle read does
not allow without taking the decoder's stage 2 or the subchannel output
register out of the read path. The second and third are the decision itself,
whose flags feed the next decision a cycle later by the ordering rules.
Splitting it needs a change of those rules and a new run of the Murphi
pipeline model.

Runs 08c and 08f also showed the register read path from hclk to clk_core
(ahb_word to regs_rdata) at -80 ps and -46 ps against its 1,000 ps bound.
That RTL did not change, so placement moves it across the bound.

Not run on these databases: the clock tree, hold repair, routing, the mutant
run and ``signoff run --early``. The Murphi models were not run again for
the arbiter's one-cycle pass of a refused BIConflict or Req head.
