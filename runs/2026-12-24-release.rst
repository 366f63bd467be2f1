Release bars on both revisions (release-1)
==========================================

``make signoff RELEASE=1`` runs the sign-off command with ``--release``,
under which nothing may stay open, and compares the run's main figures with
``runs/signoff.csv`` in place of writing them. Each revision ran from a
clean checkout on the machine alone, at the thread count of its recorded
run, so that the layout came out as recorded.

Base revision
-------------

``make signoff SIGNOFF_CONFIGS=dcoh RELEASE=1 THREADS=4`` at ``b495587``,
whose base sources, constraints and flow are those of the recorded run
``signoff-4``:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail fill_gbps_per_entry: 0.14422 (at least 0.15) [open: 0.144 against 0.15 ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dcoh (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The fill goal is the one failure. Under the release bars its pending row no
longer holds it open, so the verdict is FAIL where the recorded run read
OPEN. Every other check passed, and the record check found all 19 main
figures as recorded (setup +30.8 ps, hold +4.4 ps, 85,034 cells). The four
mutant survivors are the base's V-1 to V-4. Every own check passed. The
timing audits ended last, at 4,732 s.

Final revision
--------------

``make signoff SIGNOFF_CONFIGS=dcoh_final RELEASE=1 THREADS=8`` at
``f68574d``, with the victim cases of ``5be2043``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3190 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail fill_gbps_per_entry: 0.14422 (at least 0.15) [open: 0.144 against 0.15 ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL dcoh_final (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

As in the base, the fill goal is the one failure, and the record check found
the 20 figures of ``signoff-5``. The mutants part caught 30 of 30 and 18 of
20, with only V-3 and V-4 left. Our own checks failed only on the
utilization (67.53%), as in ``signoff-5``.

Release 1.0
-----------

Neither revision passes the release bars, because the fill bandwidth per
tracker entry misses the specification in both, and the final revision's
utilization misses our band by 0.03 points. Both misses are listed with
their figures and causes, so release 1.0 is declared at this record with
those two misses open and neither revision signed off.

Not run
-------

CI (``make ci``) was run on this machine beside the final revision's release
run, and its two routed sign-off parts were killed for lack of memory. They
now take turns in CI (``e3c160a``), which was not timed or run again here.
