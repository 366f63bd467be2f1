Final revision's flow, run with no patch
========================================

The final drop is not written yet, so the final revision's flow was run with
``eco/`` empty. The patched copy is then the base RTL and bench, and the run
tests the flow alone: none of its figures are the final revision's. Both
revisions were built from synthesis to their hand-off views on 4 threads
(``make views`` for the base, then ``make final-views``), at ``f92e273``.

Floorplan
---------

We first tried ORFS's ``FLOORPLAN_DEF``, reading the base floorplan's DEF into
the final netlist. Die, rows, tracks, pins and macro places came through,
but the taps and the supply nets did not:

.. code-block:: text

   [WARNING ODB-0248] skipping undefined comp TAP_1887 encountered in FLOORPLAN DEF
   [WARNING ODB-0249] skipping undefined net VDD encountered in FLOORPLAN DEF
   [INFO ODB-0252]     Updated 2703 pins.
   [INFO ODB-0253]     Updated 24 components.

Rebuilding them would mean running the tap and grid scripts again, and the
macro script sizes the filter channels from the netlist's filter area, so
the macros could move with the final netlist. The final flow therefore reads
the base's ``2_floorplan.odb`` itself and replaces only the unplaced cells and
the signal nets (``flow/final_floorplan.tcl``). The netlist that goes in has
been through the base's own floorplan stage, so it carries the same tie
cells, sizing and scan flops as the base's would.

.. code-block:: text

   final floorplan: 85647 cells and 90120 nets of the base out, 85647 cells and
     90120 nets (367179 cell pins) in, 2703 pins and 24 macros kept

With no patch the synthesized netlist, the floorplan DEF, the placed DEF and
the DEF after the clock tree are byte for byte the base's. From global
routing on the two runs part: the repair at global routing (4 threads) chose
differently from the same database (24,553 cells resized and 388 buffers
inserted in the base run, 20,511 and 433 in the final one), and the routed
slack differs by up to 35 ps. That is run-to-run variation of the repair,
since both runs started global routing from identical databases.

Results
-------

Flow figures are after the ECO stage, from the flow's own extraction at
each corner. Paths into and out of the macros rest on their typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - base, ``make views``
     - final flow, no patch
   * - wall time from synthesis to views, 4 threads
     - 8 min 22 s
     - 7 min 50 s
   * - largest process
     - 3.2 GB
     - 3.2 GB
   * - synthesized cells
     - 84,416
     - 84,416 (same netlist)
   * - utilization (``scripts/utilization``)
     - 60.95%
     - 60.95%
   * - worst setup slack, slow corner (ps)
     - +54.4
     - +19.4
   * - worst hold slack, slow and fast corner (ps)
     - +25.9, +6.6
     - +25.1, +6.0
   * - router DRC markers after the ECO
     - 0
     - 0
   * - static drop at SS, VDD and VSS
     - 2.05%, 1.97%
     - 1.91%, 2.05%

In the final run the routed database before the ECO missed hold at the fast
corner by 3.5 ps on one endpoint, and the ECO stage mended it.

Checks of the final revision, each with its command:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``make compare-abstracts``
     - ``PASS: outline 222.480 by 178.470 um and 2705 pins agree``
     - under 1 s
   * - ``make final-check-cases``
     - a pin moved by one track fails the comparison, a renamed port stops
       the final floorplan
     - 7 s
   * - ``make final-equiv``, ``make final-equiv-routed``
     - both proved equivalent to the copy's RTL
     - 32 s, 49 s
   * - ``make final-check-floorplan``
     - every floorplan and scan check passes but utilization, 60.95%
       against the drop's 66% (passes with ``FINAL_UTILIZATION=61``)
     - 2 min 30 s
   * - ``make final-early``
     - SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc
       pass
     - 5 min 20 s
   * - ``make final-ci-routed`` (routing, slack, frozen)
     - all pass: sign-off setup +32.2 ps, hold +6.2 ps, 0 router markers,
       pins, pin order and outline as the base's routed layout
     - 24 min 48 s, 9.3 GB
   * - ``make final-scan-flush``
     - ``SCAN PASS 16 chains, 2990 shift cycles``, and both broken copies
       fail on chain 6
     - 2 min 5 s

Run again on a new machine
--------------------------

The machine was replaced after this run, and its build folder went with it.
We ran the same stages again from an empty build folder with the placement
density of this run (0.70) and with eco/ empty. Every flow figure in the
table above came out the same to the last digit, the repair counts at
global routing and the 3.5 ps hold miss before the ECO included. The
abstract comparison, both bad inputs, ``make final-equiv``, ``make
final-equiv-routed``, ``make final-check-floorplan`` (now 5 s, since the
check runs in the place-and-route tool), ``make final-scan-flush`` and
``make final-early`` gave the same results again. The wall times above are
those of the first machine. On the new one the base took about 4 minutes
from synthesis to views, and the final flow with both sets of views and
both equivalence proofs took 5 minutes 26 seconds.

``make final-ci-routed`` was not run again, so its figures in the table
(setup +32.2 ps, hold +6.2 ps, 9.3 GB) rest on the first run alone.

At the final revision's own placement density (0.82, ``c6da536``) the
unpatched copy routes with setup +25.5 ps, hold +25.1 ps and +6.6 ps, no
router DRC marker and a drop of 2.03% (VDD) and 1.90% (VSS) after the ECO.
``make final-ci-routed`` on that layout passes frozen, slack and routing
(setup +33.4 ps, hold +5.8 ps, both estimates) in 12 minutes 57 seconds on
4 threads.

The whole sign-off run of ``signoff/dcoh_final.toml`` on that layout, made
by ``make signoff`` in a clean checkout, passed every layout and logic check
(placement, grid, macros, frozen, routing, electrical, slack, corners,
parasitics, power, ir, drc, lvs, equiv, rtl, structure, crossings). The
bench, coverage and mutants are open on ``reset_ahb`` as in the base, and
gate-level simulation fails on the same run in both netlists, which
``tb/pending`` now lists. That run read ``SIGNOFF FAIL dcoh_final (not signed
off): 24 passed; failed: gatesim; open: bench, coverage, mutants, goals``,
and every one of our own checks of the final revision passed. The final
revision's part of ``make signoff`` took 75 minutes 52 seconds on 4 threads.
The base's part was stopped before its verdict, to keep the machine's memory
free, so it was not judged again.

Not run or still open
---------------------

The whole sign-off run at the density of this run (0.70) was not made. Its
goal on ``bench_victim_entries`` can only pass once the patched bench prints
that figure. At this run the four-state check had no final counterpart and
the utilization check failed with no patch. Both have changed since: ``make
final-xcheck`` runs the check on the patched copy, and with no patch the
copy is held to the base's 61%.
