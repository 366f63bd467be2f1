Fill bandwidth, fourth attempt
==============================

The goal ``fill_gbps_per_entry`` asks for 0.15 GB/s per tracker entry. The
frozen RTL measured 0.144 in the ``workload`` run, and the three attempts in
the run record Fill bandwidth per tracker entry reached 0.147 by overlapping
completion. At 0.15 an entry may spend 426.7 ns a fill, of which the host
phase takes about 402 ns. On the frozen RTL the rest was 40.6 ns, and about
half of it was not the entry's own round trip: clean ``EVICT``\ s held
entries through a lookup and a turn of the completion sequencer, dirty
``EVICT``\ s waited about 460 cycles for ``WB_ACK`` in their entries, and
every request waited for the credit loop after its entry was already free.

Change
------

This attempt takes that work out of the entries instead of speeding up
completion (specification, Entry lifetime):

* A clean ``EVICT`` that matches no live entry waits for its lookup in one
  of two ``EVICT`` slots. It looks up in allocation order with the entries'
  first lookups, frees its slot as its lookup loads and returns its credit
  at once.
* A sent writeback waits for ``WB_ACK`` in one of eight write-back slots
  (link tags 128 to 135), which keep its bank and set for the F3 hold, so
  its entry goes on when the ``WB`` is on the link.
* An entry returns its L2 credit when its fill or grant is taken, for at
  most three entries at a time. The next request waits in R1, behind which
  fabric ingress has a two-place queue, and allocates in the cycle after
  the retire.

With entries retiring sooner the bench found two orderings that the frozen
RTL had left to timing. At ``credits`` seed 3 the L2 asked for a line again
while its dirty answer to a forwarded snoop was still held back, and the
read reached the host ahead of it (``host: read of line ... arrived while
version 7 is newer than memory's 1``). A lookup in the bank and set of an
unanswered forward now waits for the L2's next answer, as the first attempt
did. At ``credits`` seed 7 a request chained behind a dirty ``EVICT`` went to
the host ahead of a snoop to its line that still sat in the snoop queue
(``snoop id 77 ... forwarded, though it arrived while the line was being
given up``). An entry that looks up again after a wait now takes a new
snoop stamp (ordering rule 2).

Two bench runs depended on timing, and were changed in the bench (commits
``78f7b1e`` and ``46ac87c``). In ``collide`` the two threads' ``make_shared``
calls restored each other's saved exclusive-grant percentage, and later reads
that wait for ``L2_S`` passed only if the race left it at zero. It failed at
seeds 2 and 3 on the frozen RTL and at seed 1 on an intermediate version of
this one. In ``credits``
the check that the host still answers while ``l2_tx_ready`` is low needed a
request to leave more than 100 ns into the stall, which a gateway that
drains quickly never sends. It failed at seeds 6 to 8 on the frozen RTL and
at seeds 1, 3, 4, 7 and 8 on this one. The count now starts 200 ns into the stall. With both
changes every run passes at seeds 1 to 8 on the frozen RTL and on this one.
The reference model takes writeback tags in the write-back range. The
release keeps another change of the ``credits`` run in place of ``46ac87c``:
directed reads leave after ``l2_tx_ready`` falls, and the run fails when
none left in time (run record Credits run, equivalence cases and shift-mode
resets). With it every run passes at seeds 1 to 8 on this RTL, and
``credits`` at seeds 9 to 60 fails only at 58.

Results
-------

The lifetime monitor for ``workload`` at seed 1 on ``a07dcdf``::

   lifetime: 13544 cycles of 0.886 ns from 3391 ns, 50 entries, 1430 fills and grants, 8 EVICT lookups
   lifetime: phase          reads  mean cyc  evicts  mean cyc   entries  ns a fill
   lifetime: free               0       0.0       0       0.0      0.28       2.34
   lifetime: lookup wait     1428       1.4       8       1.5      0.15       1.26
   lifetime: lookup          1428       4.5       8       4.5      0.48       4.00
   lifetime: same line          0       0.0       0       0.0      0.00       0.00
   lifetime: victim             0       0.0       8      12.8      0.01       0.06
   lifetime: issue wait      1429       2.0       0       0.0      0.22       1.80
   lifetime: host            1430     457.0       0       0.0     47.90     401.92
   lifetime: fill            1430       2.0       0       0.0      0.21       1.78
   lifetime: completion      1429       7.2       8       5.1      0.76       6.40
   lifetime: retire             0       0.0       0       0.0      0.00       0.00
   lifetime: victim set         0       0.0       0       0.0      0.00       0.00
   lifetime: pending way        0       0.0       0       0.0      0.00       0.00
   lifetime: full set           0       0.0       0       0.0      0.00       0.00

.. list-table::
   :header-rows: 1

   * - phase (ns a fill, seed 1)
     - frozen RTL
     - ``a07dcdf``
   * - free (credit loop)
     - 7.63
     - 2.34
   * - lookup wait and lookup
     - 8.40
     - 5.26
   * - issue wait and fill
     - 3.58
     - 3.58
   * - completion
     - 16.78
     - 6.40
   * - retire, victim, victim set, same line
     - 4.35
     - 0.06
   * - all but host
     - 40.74
     - 17.64
   * - host
     - 402.72
     - 401.92

``free`` is above the planned 1.3 ns because the L2 often spends the early
credit on an ``EVICT`` first, so the read that takes the entry comes one
credit loop later. The ``victim set`` row now also counts holds for an
unanswered forward; no lookup was held in the measuring window.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (``65f5954``)
     - ``a07dcdf``
   * - ``fill_gbps``, seed 1 (GB/s)
     - 7.211
     - 7.605
   * - mean over seeds 1 to 8 (GB/s)
     - 7.200
     - 7.603
   * - per entry, seed 1 (GB/s)
     - 0.144
     - 0.152
   * - synthesized cells
     - 85,058
     - 85,758
   * - standard-cell area (um2)
     - 12,894.7
     - 13,091.1
   * - synthesis worst slack (ps)
     - -179.5
     - -107.0
   * - synthesis total negative slack (ns)
     - -86.3
     - -29.5
   * - SLVT share of cells
     - 9.7%
     - 11.8%

Both columns come from ``make synth`` with the synthesis now installed. The
frozen RTL's figures in the earlier record (84,440 cells, 12,862 um2, -111
ps) came from an earlier synthesis and are not comparable. The worst path
runs, as on the frozen RTL, from the link ingress tag register through the
host-answer decode into an entry's next state (``state_q[47]``). Before
``a07dcdf`` the waiting entries also decoded a write-back slot's free and
the L2's answer directly from the ingress registers, and the worst slack
was -161.6 ps on that path. The area grows by 196.4 um2 (0.82 points of
utilization): the tracker shrinks by 291.5 um2, snoop control grows by 66.7
um2 (table of unanswered forwards), fabric ingress by 56.6 um2 (request
queue) and the logic that synthesis places at the top level by 360.3 um2.
``fill_gbps`` at seeds 1 to 8 was 7.605, 7.595, 7.605, 7.627, 7.616, 7.579,
7.600 and 7.600 GB/s.

Checks
------

``signoff run signoff/dcoh.toml --only bench,goals,coverage,mutants -j 4``
on ``a07dcdf``::

   PASS  bench        16 of 16 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  mutants      2 of 2 items passed, 745 s
   ERROR goals        4 of 5 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2
   figures: bench_fill_gbps=7.605 bench_tracker_entries=50 bench_snoop_miss_cycles=6 fill_gbps_per_entry=0.1521

Coverage reaches 99.6% of lines and 99.1% of branches. The mutants part
catches 28 of 30 mutants and 17 of 20 in control logic. The five survivors
sit in logic this change did not touch (the snoop-response free list, a
forwarded-snoop table clock gate, link ingress, the blocked-snoop queue and
fabric egress arbitration). ``die_area_um2`` needs a layout. ``make equiv``
proves the synthesized netlist equal to the RTL, and ``make xcheck``
passes. All twelve runs pass at seeds 1 to 8.

Beyond the sign-off's seed, the twelve runs were also run at seeds 9 to
24 on both RTLs, ``credits`` at seeds 25 to 100, and ``evict``,
``collide``, ``blocked``, ``flood``, ``reset_main``, ``reset_skew`` and
``ecc`` at seeds 25 to 60. The frozen RTL fails eleven of these: ``credits``
at seeds 10, 16, 18, 21, 36, 63, 76 and 80 on the stale read that the
unanswered-forward hold now prevents, ``credits`` at 49 and 58 and
``reset_main`` at 24. This RTL fails two, ``credits`` at 18 and 58. Seed 58
(``line ... did not reach L2 state L2_S (it is L2_I)``) fails on both. Seed
18 (``snoop id 7 ... was handled while the request sent before it (entry
48) had not completed``) is the frozen RTL's seed 49 failure. While
``l2_tx_ready`` is held low, an entry completes when fabric egress has
taken its fill (ordering rule 5), installs and retires, and a snoop to the
line is then answered from the filter while the fill still waits in
fabric egress. The interface says that such a snoop waits until the L2
has taken the fill, and the reference model checks that. Completing an
entry only when the L2 takes its fill at the port would close this, at
about three cycles of completion a fill. It was not done here.

Not run: layout, the routed sign-off parts, the gate-level simulation, the
power run and the protocol models, which do not have the new slots. The
final revision's patch in ``eco/`` was written against the frozen tracker
and no longer applies, so the final revision was not built. The goal's row
in ``tb/pending`` still lists the frozen RTL's 0.144 and must go once this
RTL is taken.

Review fixes
------------

The review of this design (design review F4-1 to F4-6) and the protocol
models' entry lifetime runs found two faults in the tracker, and the
review's bench cases showed both: ``blocked`` hung in ``wb_slots_full`` and
``ecc`` failed in ``ecc_pending_upgrade`` at seed 1 on ``a07dcdf`` with the
review's bench merged::

   ERROR snoop id 43 to line 0x3ae53eb6422c (bank 0 set 22) open since 10057.4 ns (forwarded 0, L2 answered 0)
   BENCH FAIL blocked: 33 errors
   ERROR L2 request 3 to line 0x099f80cb0bcc (bank 0 set 230) sent to the host as opcode 3, expected 2
   BENCH FAIL ecc: 3 errors

A ``WB`` that found all eight write-back slots busy waited in an entry that
already blocked snoops to its line, so those snoops waited for the
``WB_ACK``\ s of other lines, which the host holds behind its own snoops.
The lookup that sends a ``BINV`` (a set conflict or a dirty ``EVICT``) now
takes the slot in F4, as the models do. With none free the lookup is
dropped and the entry waits unsent, and a clean ``BINV_ACK`` returns the
slot. The F3 set hold still starts when the ``WB`` leaves: the models hold
the set from the lookup, but with that the ``credits`` run's
``make_lines`` found two freshly filled lines chosen as victims at seed 1.
A forwarded ``SNP_INV`` now clears the upgrade flag of every unsent entry
that it holds, so an upgrade whose shared copy a bad way hid goes as
``RD_OWN``.

The snoop answered before the L2 had the fill (``credits`` seed 18) is
closed too. The interface's outcome for a snoop to a completing request
(fill or grant taken by the L2) is the one the reference model checks, so
the RTL was wrong. Fabric egress now reports each fill or grant that the L2
takes at the port, a cycle later from a flop, and the entry completes
then. The early credit still goes back when fabric egress accepts the fill.
With the early credit also moved to the port the workload dropped to 7.515
GB/s at seed 1 (mean 7.512, 7.493 at seeds 6 and 7), and the completion
phase grew from 7.2 to 8.8 cycles.

Every write-back slot now holds a line from its lookup, so at most eight
back-invalidates are out at a time. The ``credits`` run's snoop-response
line case required more than N - 4 lines in use, which can no longer
happen; it now requires the eight write-back slots and the eight egress
answer slots to hold lines together (``b1050a7``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``a07dcdf``
     - ``28343df``
   * - ``fill_gbps``, seed 1 (GB/s)
     - 7.605
     - 7.589
   * - mean over seeds 1 to 8 (GB/s)
     - 7.603
     - 7.585
   * - per entry, seed 1 (GB/s)
     - 0.1521
     - 0.1518
   * - entry time outside the host phase (ns a fill)
     - 17.64
     - 18.61
   * - synthesized cells
     - 85,758
     - 85,608
   * - standard-cell area (um2)
     - 13,091.1
     - 13,122.8
   * - synthesis worst slack (ps)
     - -107.0
     - -88.3
   * - synthesis total negative slack (ns)
     - -29.5
     - -24.8
   * - SLVT share of cells
     - 11.8%
     - 9.4%

``fill_gbps`` at seeds 1 to 8 was 7.589, 7.579, 7.584, 7.605, 7.579, 7.579,
7.589 and 7.573 GB/s. The lifetime monitor for ``workload`` at seed 1::

   lifetime: 13544 cycles of 0.886 ns from 3391 ns, 50 entries, 1425 fills and grants, 14 EVICT lookups
   lifetime: phase          reads  mean cyc  evicts  mean cyc   entries  ns a fill
   lifetime: free               0       0.0       0       0.0      0.16       1.38
   lifetime: lookup wait     1424       1.3      14       1.1      0.14       1.18
   lifetime: lookup          1423       4.4      14       4.4      0.47       3.95
   lifetime: same line          0       0.0       1       3.0      0.00       0.00
   lifetime: victim             0       0.0      13      13.4      0.01       0.11
   lifetime: issue wait      1423       2.0       0       0.0      0.21       1.79
   lifetime: host            1425     457.0       0       0.0     47.79     402.44
   lifetime: fill            1425       5.0       0       0.0      0.53       4.45
   lifetime: completion      1424       6.4      14       4.1      0.68       5.75

The fill phase grows by three cycles, and the free and completion phases
shrink because the early credit now arrives three cycles ahead of the
completion. The worst synthesized path is still the link ingress tag into
an entry's next state.

``signoff run signoff/dcoh.toml --only bench,goals,coverage,mutants -j 4
--out build/so_fix`` on ``28343df``::

   PASS  bench        16 of 16 items passed, 392 s
   PASS  coverage     3 of 3 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 1098 s
   ERROR goals        4 of 5 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2
   figures: bench_fill_gbps=7.589 bench_tracker_entries=50 bench_snoop_miss_cycles=6 fill_gbps_per_entry=0.15178

Coverage reaches 99.6% of lines and 99.1% of branches. The mutants part
catches 27 of 30 mutants and 17 of 20 in control logic. Of the six
survivors, five sit in logic that this change did not touch (the
snoop-response free list, a forwarded-snoop table clock gate, link
ingress, the blocked-snoop queue and fabric egress arbitration). The sixth,
bit 5 of the tracker's writeback line index stuck at 1, follows from the
write-back slots: the tracker takes lines from the top of the free list
and now holds at most nine, so that bit is always 1 in every run.
``die_area_um2`` needs a layout. ``make equiv`` proves the synthesized
netlist equal to the RTL, and ``make xcheck`` passes. All twelve runs pass
at seeds 1 to 8, and at seeds 9 to 24 (``credits`` 18 included).
``credits`` at seeds 25 to 100 and ``evict``, ``collide``, ``blocked``,
``flood``, ``reset_main``, ``reset_skew`` and ``ecc`` at seeds 25 to 60
all pass but ``credits`` 58, which fails as on the frozen RTL and
``a07dcdf`` (``line ... did not reach L2 state L2_S (it is L2_I)``): the
run's setup fills a set with eight fresh lines and a set conflict picks
one of them as its victim.

Not run on this RTL: layout, the routed sign-off parts, the gate-level
simulation, the power run and the protocol models. The models' entry
lifetime runs hold the set of a write-back slot from its lookup, which the
RTL does from the ``WB``'s departure, and no model was run against that
difference.
