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
