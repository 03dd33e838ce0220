Slew repair at global route (runs 17e and 17f)
==============================================

The electrical misses of run 13 are the storage-gate clones' test enables:
repair_design after the tree sized those nets with placement parasitics,
which gave them about 200 ps of slew, where global routing gave 355 ps and
the routed extraction 394 ps against the limit of 320 ps. These two runs
repeated the global-route stage by hand on run 17's database after the
shift-mode repair (the same as run 13's), on cores 12 to 14 with three
threads, and ran repair_design again on the global routes before the
stage's report: the scan enable and test mode freed as in the repair stage,
``global_route -start_incremental``, ``repair_design``, legalization and
``global_route -end_incremental``. They differ only in the slew margin.

The global route itself gave run 13's figures, with 71 lines of slew and
timing violations in the stage report, the slew part headed by the clones'
test enables:

::

   stage global_route
   setup wns -75.2 ps, tns -9075.9 ps
   hold worst -28.7 ps, tns -5068.3 ps
   _170914__clone_461/SE                 320.00  374.17  -54.17 (VIOLATED)
   _170906__clone_399/SE                 320.00  374.15  -54.15 (VIOLATED)

Run 17e, a margin of 10%
------------------------

::

   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 13 buffers in 9 nets.
   stage global_route
   cells 151422, sequential 29811, cell area 23634.4 um2, fill and taps left out
   setup wns -75.2 ps, tns -9075.8 ps
   hold worst -28.7 ps, tns -5068.3 ps

The stage report then listed no slew or capacitance violation at either
corner; the worst remaining slew was not printed in this run.

Run 17f, a margin of 20%
------------------------

::

   [INFO RSZ-0034] Found 82 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 142 buffers in 82 nets.
   stage global_route
   cells 151551, sequential 29811, cell area 23650.1 um2, fill and taps left out
   setup wns -75.2 ps, tns -8611.4 ps
   hold worst -28.7 ps, tns -5068.3 ps
   max slew
   _272062_/Y                            320.00  257.97   62.03 (MET)
   max capacitance
   _284606_/Y                             23.04   19.91    3.13 (MET)

The worst slew after the repair is 258 ps and the worst load 19.9 fF of
23.04, with setup TNS a little better and hold unchanged. Detailed routing
raised the test enables' slew by about a tenth over global routing in run 13
(394 against 355 ps), so the 20% margin is the one the flow now uses:
``flow/global_route.tcl`` repairs at this stage with the commands of run
17f. The trials ran a copy of that script with the repair added, which also
wrote the worst-slew report above; a run of the committed script on the same
database, beside detailed routing, ended without a message after the report
before the repair, with the machine's memory full, and has not been
repeated. Neither trial went on to detailed routing, so the routed slew is
not yet known.

No layout picture was drawn: the repair adds 142 buffers to 151,409 cells
and moves none of the floorplan.
