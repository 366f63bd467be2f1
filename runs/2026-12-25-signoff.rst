Whole sign-off of release 1.1
=============================

Each revision was signed off by ``make signoff`` in a fresh checkout with
an empty ``build/``, at 4 threads (``THREADS=4``; the layout does not depend
on the thread count) and with the locked limits beside the checkout, as CI
has them. The two revisions ran one after the other
(``SIGNOFF_CONFIGS=dcoh``, then ``SIGNOFF_CONFIGS=dcoh_final``), because
two whole runs of the sign-off command side by side had been killed for
lack of memory. Each invocation builds its revision from the RTL (synthesis,
layout, ECO and GDS), runs the sign-off command's whole run with
``--record`` and our own checks beside it, and ends with a line a part.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - run
     - commit
     - time
     - verdict
   * - ``signoff-8``
     - ``d47a2f0``
     - 123 min
     - base: SIGNOFF PASS, 28 groups passing, and every own check passing
   * - ``signoff-9``
     - ``288a988``
     - 109 min
     - final revision: SIGNOFF PASS, 29 groups passing, and every own
       check passing
   * - ``release-final``
     - ``1c96f6d``
     - 108 min
     - final revision, ``make signoff RELEASE=1``: SIGNOFF PASS, 30 groups
       passing with the record, and every own check passing
   * - ``release-base``
     - ``1c96f6d``
     - stopped at 116 min
     - base, ``make signoff RELEASE=1`` at 2 threads beside
       ``release-final``; stopped by hand before its exception audits and
       mutants ended, with every part that had ended passing; no verdict
   * - ``release-base-2``
     - ``993a532``
     - 104 min
     - base, ``make signoff RELEASE=1`` at 4 threads on a machine to
       itself: SIGNOFF PASS, 29 groups passing with the record, and every
       own check passing

Base revision
-------------

Run ``signoff-8`` was made at ``d47a2f0``. The commits after it up to the
final revision's run change the final revision's ECO, its patches, the
pending list's final row and documents, and nothing that the base is built
or judged from. Its build took 7 minutes, the sign-off command 116::

   PASS  slack        42 of 42 items passed, 1419 s
   PASS  bench        16 of 16 items passed, 1637 s
   PASS  drc          3 of 3 items passed, 3911 s
   PASS  mutants      2 of 2 items passed, 4813 s
   PASS  exceptions   3 of 3 items passed, 6971 s
   PASS  sdc          21 of 21 items passed, 6974 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_fill_gbps=7.589 ... synth_cells=82872 ... power_mw=229.53 period_ns=0.886 setup_slack_ns=0.055243 hold_slack_ns=0.006321 ... fill_gbps_per_entry=0.15178
   SIGNOFF PASS dcoh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   whole sign-off:
   PASS  dcoh/build
   PASS  dcoh/signoff                      SIGNOFF PASS dcoh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  dcoh/check-floorplan
   PASS  dcoh/check-cases
   PASS  dcoh/utilization
   PASS  dcoh/slvt-share
   PASS  dcoh/clock-report
   PASS  dcoh/scan-flush
   PASS  dcoh/equiv-final
   PASS  dcoh/xcheck
   PASS  dcoh/check-views

Every figure equals run ``signoff-6`` on the same base sources, so the
record in ``runs/signoff.csv`` did not change: setup +55.2 ps at SS, hold
+6.3 ps at FF, 82,872 cells, 229.5 mW. The mutant survivors are the six
named in the design review (V-1 to V-4, F4-7, F4-10). The command's notes
that bound what it checked: the DRC deck ran on 83 of the die's 414
windows, 122 of 73,875 compare points of the RTL check rest on 20,000 random
cycles, there is no LVS deck for the kit (wires traced to the cells' pins),
and the SRAMs' power and timing come from typical views.

Final revision
--------------

Run ``signoff-9`` was made at ``288a988``, with the ECO that counts the
port delays from sign-off's own reference register (run record Input-port
hold of the final revision) and the seven victim cases of design review
FV-10 in the bench. Its build, both revisions' layouts from the RTL, took
14 minutes, the sign-off command 95::

   PASS  frozen       3 of 3 items passed, 371 s
   PASS  slack        42 of 42 items passed, 1356 s
   PASS  bench        16 of 16 items passed, 1556 s
   PASS  coverage     3 of 3 items passed, 1568 s
   PASS  ir           2 of 2 items passed, 3683 s
   PASS  drc          3 of 3 items passed, 4773 s
   PASS  sdc          21 of 21 items passed, 5602 s
   PASS  mutants      2 of 2 items passed, 5665 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_fill_gbps=7.589 ... bench_victim_entries=16 synth_cells=91547 ... power_mw=231.09 period_ns=0.886 setup_slack_ns=0.043688 hold_slack_ns=0.002416 ... exceptions=22 excepted_endpoints=466 ... fill_gbps_per_entry=0.15178
   SIGNOFF PASS dcoh_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   whole sign-off:
   PASS  dcoh_final/build
   PASS  dcoh_final/signoff                SIGNOFF PASS dcoh_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  dcoh_final/compare-abstracts
   PASS  dcoh_final/final-check-floorplan
   PASS  dcoh_final/final-check-cases
   PASS  dcoh_final/final-utilization
   PASS  dcoh_final/final-slvt-share
   PASS  dcoh_final/final-clock-report
   PASS  dcoh_final/final-scan-flush
   PASS  dcoh_final/final-equiv-routed
   PASS  dcoh_final/final-xcheck
   PASS  dcoh_final/final-check-views

Its timing equals run ``final-port-3`` (setup +43.7 ps at SS, hold +2.4 ps
at FF), so the layout came out as in that run. The record's final figures
in ``runs/signoff.csv`` are this run's; against ``signoff-5`` (release 1.0)
the final revision has 91,547 synthesized cells for 94,843, a fill of
0.15178 per entry for 0.14422, and 22 exceptions over 466 endpoints for 24
over 4,598 (the shift mode's resets now held by case analysis). The drop
reads 2.84% on VDD and 2.25% on VSS, power 231.1 mW, coverage 99.5% of
lines and 98.8% of branches, and 27 of 30 and 18 of 20 mutants caught; the
survivors are those of design review (the snoop-response free list's turn
bit, FV-2 at line 54, F4-10, V-3 and V-4). Our own checks read utilization
67.25% (band 64.5 to 67.5%), SLVT 16.3% of the routed cells, the port
registers 17.0 ps (slow) and 14.1 ps (fast) from the mean, and the two
revisions' outlines and 2,705 pins the same.

The sign-off command's notes for this run bound it as for the base: 123 of
78,726 compare points of the RTL check rest on random cycles, the DRC deck
ran on a sample of the die's windows, there is no LVS deck for the kit, and
the SRAMs' timing and power come from typical views.

Release bars
------------

``make signoff RELEASE=1`` runs the sign-off command with ``--release``,
under which nothing may stay open, and compares its figures with
``runs/signoff.csv`` in place of writing them. It ran in two fresh checkouts
of ``1c96f6d``, the commit that holds both runs' record, one invocation a
revision and both at once: the final revision at 4 threads
(``release-final``) and the base at 2 (``release-base``), so that the two
fitted in memory together (at most 45 of 47 GB in use, no process killed).
The final revision's run ended::

   PASS  sdc          21 of 21 items passed, 5607 s
   PASS  mutants      2 of 2 items passed, 5641 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dcoh_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every own check passing and the same figures as ``signoff-9``, so its
layout came out as in that run.

The base's release run (``release-base``) was stopped by hand after 116
minutes, because at 2 threads its second one-thread exception audit could
not start before the mutants ended and would have run for about two hours
more. By then 22 groups of the command had passed (``lock``, ``size``,
``placement``, ``structure``, ``design``, ``grid``, ``crossings``, ``lvs``,
``equiv``, ``parasitics``, ``electrical``, ``slack``, ``corners``, ``rtl``,
``power``, ``macros``, ``coverage``, ``ir``, ``routing``, ``bench``,
``gatesim``, ``drc``) and every own check had passed; ``mutants``,
``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``goals`` and the
record comparison had not ended, so the base has no verdict under the
release bars. Its ``make signoff`` (``signoff-8``) passed every one of
them, with the figures now in the record.

The base then ran again alone, in a fresh checkout of ``993a532``, whose
base RTL, flow and settings are those of ``1c96f6d``
(``make signoff RELEASE=1 SIGNOFF_CONFIGS=dcoh THREADS=4``, run
``release-base-2``, 1 h 44 min, at most 14.7 GB in the make process). It
ended::

   PASS  mutants      2 of 2 items passed, 4158 s
   PASS  exceptions   3 of 3 items passed, 5911 s
   PASS  clocks       16 of 16 items passed, 5912 s
   PASS  constrained  19 of 19 items passed, 5912 s
   PASS  sdc          21 of 21 items passed, 5914 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dcoh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every own check passing (floorplan and its cases, utilization, SLVT
share, clock report, scan shift, equivalence of the routed netlist,
four-state check, timing views). Its 19 recorded figures compared equal
with ``runs/signoff.csv``, so the base layout came out as in
``signoff-8``. Both revisions of release 1.1 therefore pass the release
bars.
