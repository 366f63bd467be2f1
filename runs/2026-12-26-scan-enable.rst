scan_en in shift mode
=====================

Until ``720e508`` no mode timed ``scan_en``. The shift constraints held it
at 1 by case analysis, which left their own input delays on it with
nothing to reach, and the functional constraints hold it at 0. The flow
leaves it free in its own functional timing, where its hold is repaired
and its setup is cut. The paths from ``scan_en`` into the scan flops' ``SE``
pins and the clock gates' test enables therefore had hold repair in the
flow but no check at sign-off.

``720e508`` drops that case analysis from ``constraints/shift.sdc``.
``scan_en`` keeps its input delays there, 20% of the 10 ns period against
``clk`` and ``hclk`` (2 ns latest, 0 earliest, from the clock's mean
arrival), so shift mode now times it into every ``SE`` pin at every
corner. ``scan_mode`` and both resets stay held. No layout changed.

Runs
----

Both layouts were built with ``make gds THREADS=4`` and ``make final-gds
THREADS=4`` from ``993a532``. Each was judged by ``signoff run --only
slack -j 4`` with the old shift constraints (``scan-base-1``,
``scan-final-1``) and with those of ``720e508`` (``scan-base-2``,
``scan-final-2``). The slack part's lines after the change::

    scan-base-2   PASS  slack        42 of 42 items passed, 631 s
                  figures: period_ns=0.886 setup_slack_ns=0.055243 hold_slack_ns=0.006321
                  setup/shift/SS 5.864 ns, scan_en to u_snoop_ctrl.g_table[56].u_gate.u_icg/SE
    scan-final-2  PASS  slack        42 of 42 items passed, 733 s
                  figures: period_ns=0.886 setup_slack_ns=0.043688 hold_slack_ns=0.002416
                  setup/shift/SS 5.5537 ns, scan_en to u_l2_tx.skid_data[157]$_DFFE_PP_/SE

Both read SIGNOFF PARTIAL, as every ``--only`` run does. The runs before
the change read the same PASS and figures lines. These figures equal those
of ``signoff-8`` and ``signoff-9``.

Before the change no endpoint in either mode started at ``scan_en``. After
it, shift mode has 23,272 such endpoints in the base (23,030 scan flops and
242 clock gates) and 24,905 in the final revision (24,647 and 258), one
for every ``SE`` pin of the netlist. Shift mode, worst of every path and of
the ``scan_en`` paths alone, in ps:

.. list-table::
   :header-rows: 1

   * - shift mode
     - base before
     - base after
     - final before
     - final after
   * - setup at SS, every path
     - +7,654
     - +5,864
     - +7,667
     - +5,554
   * - setup at SS, ``scan_en``
     - not timed
     - +5,864 (clock gate ``u_snoop_ctrl.g_table[56].u_gate``)
     - not timed
     - +5,554 (``u_l2_tx.skid_data[157]``)
   * - hold at FF, every path
     - +6.3
     - +6.3
     - +2.4
     - +2.4
   * - hold at FF, ``scan_en`` into a scan flop
     - not timed
     - +42.4 (``u_csr.counters[12][0]``)
     - not timed
     - +27.7 (``u_csr.counters[5][6]``)
   * - hold at FF, ``scan_en`` into a clock gate
     - not timed
     - +287.9 (``u_tracker.g_entry[24].u_stamp_gate``)
     - not timed
     - +107.5 (``u_snoop_ctrl.g_table[8].u_gate``)

Setup is easy, since the enable has 8 ns inside the block. Its tree is
deep, though: the worst setup path in the base passes 26 buffers and takes
1.93 ns at SS from the pin to the clock gate. The tree step reported 23
levels in the base and 31 in the final revision, and the repairs after it
rebuffered the enable into long strings of buffers. In the base every path
from the pin starts through three hold buffers that the flow's repair put
there. In the final revision 264 of the ``SE`` pins hold with
less than 50 ps, none with less than 27.7 ps. The functional mode's
figures did not change, and the worst setup and hold of the functional
paths in shift mode did not either. The crossings between ``clk`` and
``hclk`` keep their one-period bound in shift.

No flow change was needed. The flow's functional timing leaves
``scan_en`` free with the same earliest arrival, so its repairs already
held these paths to their hold margin.

Not run
-------

``scan-base-2`` was first started as ``--only slack,clocks``. Its slack
part passed all 42 items, and the run was then stopped by hand 19 minutes
in, during the clocks check, so the slack part was run again alone. The
clocks, electrical and exceptions checks were not run on the new shift
constraints. A run of ``--only sdc,constrained`` on the base was stopped
by hand after 24 minutes, still in its audit sessions, with no verdict.
After the run the comments in ``constraints/func.sdc`` and
``flow/config.mk`` were corrected, which changes no command but does change
the stages' input sums. The layouts judged here were built before that
edit.

The record of figures (``runs/signoff.csv``) was not renewed. Shift mode
now has a timed endpoint at every ``SE`` pin and one case analysis fewer,
so the ``timed_endpoints`` row (99,679 in the base, 106,125 in the final
revision) and probably ``exceptions`` and ``excepted_endpoints`` will move
by more than 2%. The next ``make signoff`` writes them again, since it runs
with ``--record``, and its file must be committed. A release run
(``RELEASE=1``) before that would fail the record check.
