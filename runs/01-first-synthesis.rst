First synthesis and storage clock gating
========================================

The first synthesis of the complete RTL (MT_DEPTH 48, commit a3ada2e) came out
at three times the planned size. ORFS with the speed script gave 169,265 cells
and 32,921 um2, with 28,577 flops. The planned size is 50,000 placed cells and
about 8,500 um2.

::

    169265 3.29E+04 cells
     28577 8.33E+03   DFFHQNx1_ASAP7_75t_L
    Chip area for module '\plainsong_hdm': 32920.860540

Cause
-----

ASAP7 has no flop with an enable. Every stored bit that is written only now
and then (receive queue slots, table entries, queue words) became a flop and a
two-cell multiplexer that feeds it back. About half of the mapped cells were
these multiplexers. A generic Yosys run with the storage enables turned into
clock gates (Yosys clockgate, at least four flops a gate) gave the measure of
it:

.. list-table::
   :header-rows: 1

   * - Netlist
     - MT_DEPTH
     - Cells
     - Area (um2)
   * - ORFS, enable multiplexers
     - 48
     - 169,265
     - 32,921
   * - Yosys generic mapping, storage gates
     - 48
     - 97,783
     - 15,908
   * - Yosys generic mapping, storage gates
     - 32
     - 89,411
     - 14,678
   * - ORFS speed script, storage gates
     - 32
     - 109,050
     - 26,890
   * - ORFS area script, storage gates
     - 32
     - 107,974
     - 26,532

Fix
---

flow/clock_gating.tcl now flattens the RTL, turns every group of four or more
flops with one enable into a kit clock gate below its regional gate, ties each
gate's test enable to test_mode so that shift opens it, and hands the gated
netlist to ORFS. MT_DEPTH goes to 32, the bottom of its accepted range,
because the count is far above the planned size at every depth. Full-rate
writes then hold while media completions return within 22 cycles.

The ORFS speed script keeps the same count as the area script, so it stays.
The placed count will still be about twice the planned 50,000. The design is
neither padded nor cut to meet the estimate, and the specification's size
table is corrected from the placed run.

Not checked here: timing of either netlist, and whether the gated netlist
keeps the clock-gating checks (the placed runs report them).
