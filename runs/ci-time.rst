CI time
=======

The last CI run on the CI machine passed in 2,048 s. Apart from the function
checks, which ran in the background, its steps ran one after another: the
four-state and unit simulations, ``make place``, a wait for the function
checks, ``signoff run --early`` and the floorplan check. The stage logs of
run 11 show where the placement went:

::

   clock_gating: done in 182 s
   synth: done in 327 s
   pdn: done in 127 s
   global_place: done in 87 s
   detail_place: done in 978 s
   timing: done in 22 s

Detailed placement was more than half of it, and almost all of that was its
two repairs. Run on the scan-stitched database of run 11, detailed placement
took 476 s with ``repair_design`` alone and 34 s with neither repair. The
early sign-off took 392 s because its two audits ran one after the other.

Fix
---

CI now places with ``flow/detail_place_ci.tcl``, which runs
``flow/detail_place.tcl`` with ``repair_design`` and ``repair_timing -setup``
left out and writes ``build/flow/detail_place_ci.odb`` from a stage of its
own. Every stage before it is the release stage. The simulations start beside
the flow, and the early sign-off, the floorplan check and its fault case
start together when placement ends, without waiting for the function checks.
The early sign-off gets one job a core (``-j 7``), which runs its six timing
sessions and both audits at once.

The early sign-off and the floorplan check gave the same result on the
database of run 11, with both repairs, and on the two CI databases. Apart from
the lock check, which is N/A in a separate CI worktree, every
item and figure was equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (both repairs)
     - ``repair_design`` alone
     - No repair
   * - placed cells
     - 116,825
     - 116,676
     - 113,447
   * - early: placement, sdc, constrained, exceptions
     - 2, 22, 19, 3 items pass
     - 2, 22, 19, 3 items pass
     - 2, 22, 19, 3 items pass
   * - timed endpoints, exceptions, excepted endpoints
     - 117,604, 13, 1,740
     - 117,604, 13, 1,740
     - 117,604, 13, 1,740
   * - floorplan check
     - 51 pass
     - 51 pass
     - 51 pass

With ``FAULT=rotate_macro`` the check failed on the CI database as it must,
with three items:

::

   FAIL u_sf_bank0.u_sram.memory clock pin at its bottom (R0)
   FAIL u_sf_bank0.u_sram.memory clock pin on an M4 track
   FAIL no cell within 0.8 um of a macro (1774)
   48 passed, 3 failed

Result
------

``CPUS=8-14 bash .ci/run`` from an empty build folder on commit 0866fb2
passed every step in 1,012 s, 1,009 s of them in ``scripts/ci.sh``, on seven
cores of this machine that other jobs shared. The CI machine's 2,048 s came
from another machine, so the two totals compare only roughly.

::

   === place: passed in 783 s
   === early: passed in 226 s
   === floorplan_fault: passed in 15 s
   === function: passed in 649 s
   7 passed, 0 failed in 1009 s

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - After (s)
   * - four-state and unit simulations
     - 1 and 88, ahead of placement
     - 1 and 140, beside it
   * - clock gating and synthesis
     - 509 (run 11)
     - 489
   * - floorplan to scan stitching
     - 277 (run 11)
     - 255
   * - detailed placement
     - 978 (run 11)
     - 37
   * - timing report
     - 22 (run 11)
     - not run
   * - function checks, in the background
     - 628 (commit 922e7c0)
     - 649
   * - early sign-off, after placement
     - 392 (run 11), after the function checks
     - 226, beside the floorplan check
   * - floorplan check and its fault case
     - about 10
     - 13 and 15
   * - whole CI
     - 2,048 (CI machine)
     - 1,012

Placement is now the longest path at 783 s and the function checks end
before it. What is left of placement is the release flow up to scan
stitching, mostly synthesis (489 s), the power grid (121 s) and global
placement (67 s). The lock check passed in this run.

A later run of ``.ci/run`` on commit cec04ea, from a separate checkout on
cores 8 to 14 with an empty home and beside a flow trial on cores 0 to 7,
passed every step in 788 s (13 min 12 s real time).

A run of ``.ci/run`` on commit 71298d5, which also installs Icarus Verilog
and Verilator with apt-get, passed every step in 922 s (15 min 27 s real
time). It ran from a separate checkout with an empty environment on four
cores (8 to 11), beside the repair stage of run 19 on cores 0 to 7 and a
testbench run on cores 12 to 14. Placement took 607 s, the early sign-off
216 s after it, and the function checks 922 s (bench 350 s, coverage 366 s
and mutants 920 s on three jobs), so on four cores the function checks are
the longest path.

After the ingress gate fix, ``.ci/run`` on commit d9cf032 passed every step
in 695 s (11 min 35 s real time) on seven cores (8 to 14), beside run 19's
synthesis and placement on cores 0 to 7: placement 548 s, the early
sign-off 145 s after it, and the function checks 477 s (bench 141 s,
coverage 248 s, mutants 476 s). The mutants gave the same result as before
the fix, 26 of 30 and 17 of 20 caught, with the same seven survivors.

After the three RTL mends and their testbench steps, ``.ci/run`` on commit
ef5bfba passed every step in 901 s (15 min 2 s real time) on seven cores (8
to 14), from a separate checkout with an empty environment, beside the end
of run 20's sign-off run on cores 0 to 7: the function checks 601 s, the
floorplan checks at 728 s and the early sign-off 178 s after placement.

After the cell ECO and the hold pass joined the chain, ``.ci/run`` on
commit 30f5c4b passed every step in 929 s (934 s real time) on seven cores
(8 to 14), from a separate checkout with an empty home folder, on a new
machine, beside synthesis and placement of run 22 on cores 0 to 7:
placement 747 s, the early sign-off 182 s after it, and the function checks
681 s (bench 220 s, coverage 237 s, mutants 679 s), with the same eight
mutant survivors as run 21.
