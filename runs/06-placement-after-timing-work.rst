Placement after the first timing work
=====================================

This run placed the RTL of commit 3a63813, in which the completion intake,
the decision stage and the admission terms were shortened, on eight threads
in a build folder of its own (``make -f flow/flow.mk BUILD=build/flow3
place``).

.. image:: 06-placement-after-timing-work.png
   :width: 100%

::

    [09:29:22] synthesis: 108666 cells (27154 sequential), cell area 15484 um2, macro area 11691 um2
    [09:29:22] core: 319.68 x 159.84 um, utilization 53.2%
    [09:43:42] detail_place: 112577 cells (27157 sequential), 6616 taps, 8 macros
    wns max -886.15
    tns max -2058623.75

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - This run
   * - cells after synthesis
     - 109,554
     - 108,666
   * - placed cells
     - 113,575
     - 112,577
   * - setup WNS at SS
     - -1,257 ps
     - -886 ps
   * - setup TNS
     - -4,560 ns
     - -2,059 ns

The completion stage, the one-hot decision selects, the early queue-room
flags and the write-back slot change removed the worst groups of run 03.
The worst path now starts at the match table's BISnp queue read pointer and
runs across the die into the decoder's reverse translation (the victim's DPA
to its HPA), and the next groups are the completion lookup across the match
table's 32 entries and the admission pick in front of the decoder's window
match. Each needs another registered step where the interface allows one: a
BISnp may leave later, but the admission and the completion free count are
held to the seven-cycle read and the MT_DEPTH - 10 write overhead.

Not run on this database: the clock tree, hold repair and routing.
