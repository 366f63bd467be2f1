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
