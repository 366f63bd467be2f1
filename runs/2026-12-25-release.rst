Release 1.1 runs
================

Release 1.1 takes the entry lifetime tracker into the base, the final drop
written again on it, and the flow's changes to hold, to the final
revision's clock tree and to synthesis area. These runs built both
revisions from the release branch and judged them with the sign-off command
and our own checks. A whole ``make signoff`` from a clean checkout was not
run: one whole run of the sign-off command takes over two hours here, most
of it in the one-thread timing audits, and the two revisions' runs must
take turns for memory.

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - run
     - commit
     - what
   * - ``signoff-6``
     - ``92a3eb5``
     - ``make gds`` (base, 8 threads), then ``signoff run signoff/dcoh.toml
       -j 4 --record``, every check of the base. The pending list was
       emptied of the fill goal's row at ``6a793e5`` while it ran.
   * - ``final-parts-1``
     - ``c8d7f5e``
     - ``make final-gds`` (8 threads) on the same base layout, then
       ``signoff run signoff/dcoh_final.toml -j 4`` with every group but
       ``sdc``, ``constrained``, ``exceptions``, ``rebuilt`` and
       ``record``
   * - ``own-checks-1``
     - ``c8d7f5e``
     - our own checks of both layouts with ``CI_RUN=1``: scan shift,
       equivalence of the synthesized and routed netlists and its failing
       cases, the abstracts, floorplans and their cases, the four-state
       checks and the timing views; all pass
   * - ``early-1``
     - ``c8d7f5e``
     - ``make early final-early``: the constraints and taps of both placed
       layouts; SIGNOFF PARTIAL with ``sdc``, ``constrained``,
       ``exceptions``, ``placement`` and ``lock`` passing in each

Base revision
-------------

Run ``signoff-6`` ended::

   PASS  mutants      2 of 2 items passed, 4994 s
           note: survivor 5 (all): rtl/dcoh_line_buffer.sv:108: u_rsp_buf.alloc_a_gnt stuck at 1 ...
   PASS  exceptions   3 of 3 items passed, 6341 s
   PASS  constrained  19 of 19 items passed, 6341 s
   PASS  clocks       16 of 16 items passed, 6341 s
   PASS  sdc          21 of 21 items passed, 6343 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/fill_gbps_per_entry: nothing fails under the pending row dcoh:goals:fill_gbps_per_entry: remove the row
   SIGNOFF FAIL dcoh (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, the fill goal among them (0.15178 against 0.15). The
one failure is the rule that a pending row under which nothing fails must
go: the command read ``tb/pending`` when the run began, before the goal's
row was removed. Its repeat at ``c8d7f5e`` on a layout built again from
that commit (``signoff-7``) was killed by the kernel for lack of memory
after ten minutes, while the final revision's layout trial and two of its
sign-off runs were going, and was not started again because a whole run
takes nearly two hours here.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-4`` (release 1.0)
     - ``signoff-6``
   * - synthesized cells
     - 85,034
     - 82,872
   * - cell area after routing (um2)
     - 16,751.9
     - 17,016.6
   * - setup at SS / hold at FF, functional mode (ps)
     - +30.8 / +4.4
     - +55.2 / +6.3
   * - setup at SS, shift mode (ps)
     - +6,837
     - +7,654
   * - port skew (sign-off, ps)
     - 12.9
     - 21.1
   * - static drop VDD / VSS
     - 2.35% / 2.24%
     - 1.83% / 2.25%
   * - power at TT (mW)
     - 227.6
     - 229.5
   * - coverage, lines and branches
     - 99.6%, 98.8%
     - 99.6%, 99.1%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - timing exceptions, excepted endpoints
     - 24, 4,002
     - 22, 426
   * - ``fill_gbps_per_entry``
     - 0.14422
     - 0.15178

The six survivors are V-1 to V-4 of the design review and F4-7 and F4-10.
The exceptions fell with the shift constraints' case analysis on the two
resets.

Final revision
--------------

``make final-gds`` at ``c8d7f5e`` built the final revision on the same
base floorplan: 91,547 synthesized cells, 67.25% utilization (band 64.5 to
67.5%), SLVT 8.4%, flow slack +33.9 ps after the ECO, and its port
registers 17.0 ps (slow) and 13.2 ps (fast) from the clock's mean arrival
in our own report. Run ``final-timing-1`` (``--only
slack,clocks,electrical,routing``)::

   PASS  electrical   13 of 13 items passed, 702 s
   FAIL  slack        40 of 42 items passed, 703 s
           fail hold/func/FF: -0.000986 ns (at least 0), lnk_rx_data[58] to u_link_rx.s0_data[58]$_DFF_P_/D; 2 of 51853 endpoints miss, by 0.001132 ns in all
           fail hold/shift/FF: -0.000982 ns (at least 0), lnk_rx_data[58] to u_link_rx.s0_data[58]$_DFF_P_/D; 2 of 51851 endpoints miss, by 0.001128 ns in all
   PASS  routing      6 of 6 items passed, 706 s

Setup is +44.1 ps at SS and shift setup +7,667 ps. In the failing path the
command takes the input delay from ``u_csr.counters[13][13]``, whose clock
arrives at 156 ps at FF, while ``u_link_rx.s0_data[58]``'s arrives at
193 ps, so the three hold buffers that the ECO put on the input fall 1 ps
short. The ECO repairs to 6 ps against the reference register that the
flow's constraints name, which the flow picks at the tree stage.

Trial ``final-hold-10`` built the final revision again with
``FINAL_ECO_HOLD_MARGIN=10``: 3,865 hold buffers against 2,700, setup
+44.1 ps, and hold -4.6 ps at FF on three endpoints from ``scan_in[9]``.
The margin moves the miss to other port paths instead of removing it, so
it was not taken, and the miss stands in ``tb/pending`` with this cause.

Run ``final-parts-1`` (every group but the exception audits and the record)
passed ``lock``, ``placement``, ``size``, ``structure``, ``grid``,
``crossings``, ``design`` and ``frozen`` and then spent over two hours in
one compile of its coverage bench, so it was stopped. The final revision's
bench module had compiled to a 41 MB C++ file (the base's is 10 MB) in
which one routine of 561,000 lines held every run's inlined tasks. From
``d72dcd2`` each run starts in a process of its own, and in the final
revision the victim cases, which the ``evict`` and ``victim`` runs both
used to inline, run in one process that either starts. The largest routine
then has 42,000 lines and compiled in 46 s with the same options (a first
split with the victim cases still inlined twice left 216,000 lines and took
15 minutes). Every base run still passes at seeds 1 to 8 and every final
run, ``victim`` included, at seeds 1 to 8 (104 of 104). Run
``final-parts-2`` repeated ``final-parts-1`` on the same layout with this
bench, and read SIGNOFF PARTIAL with 25 groups passing and ``slack`` open
on the listed hold miss above::

   OPEN  slack        40 of 42 items passed, 869 s
   PASS  corners      11 of 11 items passed, 869 s
   PASS  power        4 of 4 items passed, 1624 s
   PASS  coverage     3 of 3 items passed, 1627 s
   PASS  bench        16 of 16 items passed, 1704 s
   PASS  ir           2 of 2 items passed, 2417 s
   PASS  routing      6 of 6 items passed, 3020 s
   PASS  gatesim      24 of 24 items passed, 4257 s
   PASS  drc          3 of 3 items passed, 4553 s
   PASS  clocks       16 of 16 items passed, 5308 s
   PASS  mutants      2 of 2 items passed, 5431 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PARTIAL dcoh_final (not signed off): 25 passed; open: slack; not applicable: antenna, levels, faults; not run: sdc, constrained, exceptions, rebuilt, record

Its static drop is 2.84% on VDD and 2.25% on VSS, its power 231.1 mW, and
its fill goal 0.15178 per entry. It and the function part of CI in a fresh
clone of ``c65ae6b`` (run ``ci-6``, the same final RTL and bench) measured
coverage of 99.5% of lines and 98.8% of branches and caught
27 of 30 mutants and 18 of 20 in control logic. Its survivors are the
snoop-response free list's turn bit, the clock gate of forwarded-snoop
table line 54 (FV-2, which this base makes unreachable), bit 5 of a
writeback's line in link egress (F4-10), and V-3 and V-4.

Not run
-------

A whole ``make signoff`` from a clean checkout at this commit, the final
revision's exception audits (``sdc``, ``constrained``, ``exceptions``), and
``make signoff RELEASE=1``. ``runs/signoff.csv`` holds the base's figures
of ``signoff-6`` and still the final revision's of ``signoff-5``, so the
release check would fail on the final revision's record until a whole run
of it writes them.
