Release 1.3, second layout: a second victim, the turns' lost cycles and the final revision's slew
================================================================================================

The first layout of release 1.3 (run ``signoff-17``) signed off the base,
and the final revision failed the sign-off command's electrical group on
four slow pins at the inputs of ECO hold buffers (run record Release 1.3: a
hidden victim and lowest-first picks). Two faults were then found in
release 1.3's own mends, in the RTL of both revisions. They were mended and
both revisions were laid out once more, together with a slew repair of the
routed database. Each fault has a bench case that fails on the first RTL of
release 1.3 and passes on the mended RTL (design review R13-3 and R13-4).

Faults and mends
----------------

**A second victim of the set (R13-3).** While a victim of a set is out, a
snoop that misses beside a bad way joins the entry of the set's lowest
write-back slot with a victim out. With two victims out, a snoop to the
second one (whose ``EVICT`` way took the two-bit error) joined the first
one's entry. When the first victim was resolved the snoop replayed, and a
replay was never flagged, so the filter forwarded it for the bad way while
the second ``BINV`` was still unanswered. A snoop that misses beside a bad
way cannot tell which of the set's victims it is to, so a replay is now
flagged as a first pass is, and joins the entry of a victim still out. The
replaying entry's own victim is always resolved by then, because an entry
leaves ``BINV_WAIT`` or ``WB_WAIT`` for its claim in the cycle its
write-back slot stops recording the victim.

**Lost cycles at the turns (R13-4).** ``dcoh_turn`` held the pick for the
pointer's entry from the cycle after the pointer stopped, and ended the
turn on any pick while it held. When the lowest-first pick took the entry
in the very cycle the pointer reached it, the next cycle held for an entry
that no longer waited, and the pick took nothing: sixteen fills took 20
cycles. The sequencer, which picks a cycle ahead, could also start the
entry it had chosen before the pointer stopped, and that start ended the
turn of the entry the pointer stood at, which then saw more than 2N
sequences go ahead of it. Each pick now passes the one-hot of the entry it
took, and only a pick of the turn's own entry ends the turn, in the cycle
it happens. Every instance's entries stop waiting only by being picked (or,
in the sequencer, by starting), so the hold never outlasts its entry and
the eligible vector keeps its one-level select on a register. A first
version that also gated the hold with the current waiting vector was
dropped before layout, because it put a 64-bit reduction ahead of each
pick's priority encoder.

Bench cases
-----------

``ecc_two_victims`` (eight cases in the ``ecc`` run) holds two victims of
one set out with the second hidden by a two-bit error and sends a snoop to
the second (``SNP_INV`` and ``SNP_DATA``, clean and dirty, both orders in
which the L2 answers the two ``BINV``\ s, 300 cycles apart). ``fill_rate``
(thirteen bursts in the ``flood`` run) sends 4 to min(N, 40) reads to
distinct sets, and the host answers them one a cycle in random order; with
the L2 ready, the fills must reach it one a cycle. ``fast_host_traffic``
(the ``flood`` run) runs 20,000 cycles of random traffic against a host
that answers in a cycle. A new bench monitor of the tracker's picks counts,
for each pick of the specification's table, the other entries picked while
an entry waits, and fails the run past the bound.

.. list-table::
   :header-rows: 1

   * - case
     - first RTL of release 1.3
     - mended RTL
   * - ``ecc_two_victims``, both revisions, N = 50 and 16
     - fails: 4 of 8 cases (those in which the first victim is resolved
       first) forward the snoop
     - passes
   * - ``fill_rate``, both revisions, N = 50 and 16, seeds 1 and 2
     - fails: 1 to 7 of 13 bursts have empty cycles
     - passes
   * - pick monitor under ``fast_host_traffic``
     - fails: 101 sequences against 100 (base, N = 50, seed 1), 33
       against 32 (N = 16, base seed 2 and final seed 1); the final
       revision at N = 50 does not reach it
     - passes (worst 47 of 100 and 15 of 32)

Every bench run (twelve runs) passes on the mended RTL in both revisions at
N = 50 (seeds 1 and 2) and N = 16 (seed 1) in the simulator, with the
monitor in every run. The sign-off command's bench runs in another
simulator and without the monitor, because it also runs on the routed
netlist: there ``fill_rate`` passes on the first RTL of release 1.3 too,
whose fill pointer stands elsewhere when a burst starts, so only the
simulator's bench shows R13-4 and its bound. The monitor's other bounds
were not seen to fail on a faulty RTL, and the victim buffer's two picks
are not monitored.

Layout
------

Both revisions were laid out with the flow as it stood (run ``trial14-1``,
RTL of ``980612d``), and judged by the sign-off command's slack and
electrical groups. The turns now take each pick's one-hot into the
turn's registers, and each eligible vector keeps its select on a register;
synthesis added about 27 um2 to each revision.

.. list-table::
   :header-rows: 1

   * - figure
     - base, ``signoff-17``
     - base, ``trial14-1``
     - final, ``signoff-17``
     - final, ``trial14-1``
   * - synthesized cells (um2)
     - 27,788.5
     - 27,815.2
     - 29,091.1
     - 29,117.1
   * - utilization (band)
     - 62.24% (60 to 62%)
     - 62.35%
     - 68.20% (64.5 to 67.5%)
     - 68.39%
   * - sign-off setup at SS / hold at FF (ps)
     - +30.1 / +6.3
     - +19.7 / +7.1
     - +4.8 / +1.0
     - +21.2 / +6.2
   * - flow's report, setup / hold (ps)
     - +15.7 / +6.8
     - +13.4 / +6.9
     - -9.9 / +3.1
     - +9.4 / +5.0
   * - pins over the slew limit (sign-off)
     - 0
     - 0
     - 4
     - 0

The final revision's slow pins of ``signoff-17`` sat on ECO hold-buffer
nets that the router had taken round the fill-buffer block. A slew repair
on the routed database mends that layout (run record Slew repair after the
ECO), but the new layout has no such net: its electrical group passes
without it. The stage therefore stands outside the build, and both
revisions' layouts come from the same stages as in ``signoff-17``.
Utilization stays over both bands, by 0.35 and 0.89 points, and both rows
stay open in ``tb/pending``.

Whole sign-off
--------------

``make signoff THREADS=4 SIGNOFF_CONFIGS="dcoh_final dcoh"`` ran in a fresh
checkout of ``33da844`` with an empty ``build/`` (run ``signoff-18``), the
final revision first. Both builds made the layouts of ``trial14-1``, DEF for
DEF. Every own check passed but the utilization checks of each revision
(``utilization`` and ``check-floorplan``, listed open).

The final revision read SIGNOFF PASS with 29 groups passing, the first
sign-off of release 1.3's final revision::

   SIGNOFF PASS dcoh_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +21.2 ps at SS, hold +6.2 ps at FF (register to register in the
tracker), no pin over the slew limit, 93,529 cells, SLVT 8.3%, port
registers 12.3 ps (slow) and 8.9 ps (fast) from the clock's mean against
44.3, IR 2.17% and 2.26%, 233.3 mW, coverage 99.5% and 99.0%, mutants 27 of
30 and 18 of 20, fill 7.552 GB/s. The final revision's run took 117
minutes.

The base read SIGNOFF PASS with 28 groups passing::

   SIGNOFF PASS dcoh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +19.7 ps at SS, hold +7.1 ps at FF (snoop table), 84,386 cells, SLVT
5.9%, port registers 15.9 and 14.3 ps, IR 2.28% and 2.24%, 229.0 mW,
coverage 99.7% and 99.1%, mutants 27 of 30 and 17 of 20, fill 7.547 GB/s.
The base's run took 119 minutes, after the final revision's. ``make
signoff`` exits 1 because of the two utilization checks of each revision
(``utilization`` and ``check-floorplan``), which ``tb/pending`` lists.

Not run: ``make signoff RELEASE=1``, and CI at the head, whose commits after
``33da844`` add the slew repair stage outside the build, documents and
recorded figures.
