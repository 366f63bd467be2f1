Whole sign-off of the final revision (signoff-5)
================================================

``make signoff SIGNOFF_CONFIGS=dcoh_final THREADS=8`` ran from a clean
checkout at ``9223bf5``. It builds the base to its floorplan and routed
abstract, the final revision to GDS with its ECO stage, runs the sign-off
command on ``signoff/dcoh_final.toml`` with ``--record``, and runs our own
checks beside it. The run had the machine to itself. Paths that touch the
SRAMs rest on their typical-only views and are estimates.

The first attempt stopped in the final revision's clock tree stage with
``ODB-0172 cannot write the database: No space left on device``. Earlier
sign-off runs had left about 90 GB of copies under the build cache, which
were removed. The second attempt reused the stages already built in the same
checkout, since each stage is rebuilt only when the content of its inputs
changes.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN dcoh_final (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        6 of 7 items passed, 0 s
           fail fill_gbps_per_entry: 0.14422 (at least 0.15) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The only open item is the fill goal, as in the base (``tb/pending``). Every
other check passed, among them gatesim, drc, routing, the four timing audits
(clocks, sdc, constrained, exceptions) and ``frozen``, which compares the
outline, pins and pin order with the base's routed layout. The run took
96 minutes, and its four one-thread timing audits ended last, at 5,755 s.

.. list-table::
   :header-rows: 1

   * - figure
     - final revision (``signoff-5``)
     - base (``signoff-4``)
   * - synthesized cells
     - 94,843
     - 85,034
   * - worst setup, functional mode, SS (ps)
     - +44.9
     - +30.8
   * - worst hold, functional mode, FF (ps)
     - +2.6
     - +4.4
   * - worst setup, shift mode, SS (ps)
     - +6,876
     - +6,837
   * - port skew (ps, limit 44.3)
     - 30.0
     - 12.9
   * - static drop, VDD and VSS
     - 2.33%, 2.25%
     - 2.35%, 2.24%
   * - power, workload, TT (mW)
     - 230.8, of it 196.8 in the macros
     - 227.6, of it 196.8 in the macros
   * - coverage, lines and branches
     - 99.5%, 98.7%
     - 99.6%, 98.8%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - exceptions, endpoints under them
     - 24, 4,598
     - 24, 4,002
   * - drc and router violations
     - 0, 0
     - 0, 0

The exceptions are the base's 24 (``make exceptions-table
CONFIG=dcoh_final``). Of the 596 more endpoints, 556 are the
victim buffer's synchronous resets, which scan mode drives from ``rst_n`` in
shift (2,024 endpoints under each of the two ``rst_n`` exceptions against
the base's 1,746), and the other 40 are ten more ``clk`` endpoints fed from ``hclk``, counted
under each of the four ``hclk`` to ``clk`` exceptions (77 against 67).

Own checks
----------

.. code-block:: text

   PASS  dcoh_final/compare-abstracts
   FAIL  dcoh_final/final-check-floorplan
   PASS  dcoh_final/final-check-cases
   FAIL  dcoh_final/final-utilization
   PASS  dcoh_final/final-slvt-share       SLVT 19569 of 123091 cells (15.9%, limit 32.0%)
   PASS  dcoh_final/final-clock-report     clk slow 41.6, fast 43.9 ps from the mean (limit 44.3)
   PASS  dcoh_final/final-scan-flush
   PASS  dcoh_final/final-equiv-routed
   PASS  dcoh_final/final-xcheck

Both failures are the utilization, 67.53% against 66% within 1.5 points
(``cells 96102 of 16116.1 um2`` over 23,863.5 um2 of core outside the
macros), the miss already listed in the README. The floorplan check fails
on the same figure and passes its other items.

Mutants after the run
---------------------

The run's mutants part left four survivors. Two of them are the base's V-3
and V-4. The other two are new in this revision: the wake compare of
tracker entry 4 against victim entry 10 (survivor 18) and the clock gate of
forwarded-snoop line 54 (survivor 8), which the final revision can reach
because victims and tracker back-invalidates both take lines from the top.
Two victim cases were added to the bench at ``5be2043`` (design review FV-1
and FV-2). The final revision's function part (``make final-ci-function``)
then caught 30 of 30 mutants and 18 of 20 in control logic, with only V-3
and V-4 left. The record holds no mutant figure, so the recorded figures
stand.

Hold margin trial
-----------------

The run's worst hold at FF (+2.6 ps) ends at a write-data pin of a fill
buffer macro (``u_link_rx.s0_data[203]`` to
``u_fill_buf.g_macro[3].u_rf.u_macro/wdata_in[11]``, as CI's routed part
read it at ``ed32be5``). Run ``hold-trial-1`` built the final revision
again with ``THREADS=8`` and the ECO stage's hold margin at 10 ps in place
of 6 (at ``71975f9`` by a local change of that setting, which
``FINAL_ECO_HOLD_MARGIN=10`` gives from ``2064d37`` on), then ran the sign-off
command's slack check alone on it. Its layout before the ECO was the
run's: the flow read the same slack there (setup +28.8 ps at SS, hold
+2.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - margin 6 ps (``signoff-5``)
     - margin 10 ps (``hold-trial-1``)
   * - endpoints under the margin before the ECO
     - 69
     - 1,757
   * - hold buffers that the ECO added
     - 2,734
     - 4,432
   * - flow after the ECO: setup SS, hold FF (ps)
     - +32.2, +4.8
     - +31.5, +5.8
   * - sign-off: setup SS, hold FF (ps)
     - +44.9, +2.6
     - +45.0, +3.6

The worst hold stayed at the same kind of endpoint
(``u_link_rx.s0_data[213]`` to ``wdata_in[21]`` of the same macro). The
flow reads these macro write-data paths about 2 ps better than sign-off
does, so a larger margin buys about 1 ps of sign-off hold for 1,700 more
buffers. The shipped layout keeps the 6 ps margin; the cause of the gap at
the macro pins is not found.

Not checked here
----------------

The hold slack of +2.6 ps at FF is below the 4 to 6 ps that flat timing
at the level above can take from a block, so the final revision's
placements need their own hold check there (DCOH integration notes, Port
budgets and how the views were timed). The run's drc read 83 of the die's 414 windows, as every run does.
