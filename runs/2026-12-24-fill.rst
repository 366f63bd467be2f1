Fill bandwidth per tracker entry
================================

The goal ``fill_gbps_per_entry`` asks for 0.15 GB/s per tracker entry, 7.50
GB/s at N = 50. The frozen RTL gave 7.21 GB/s (0.144) in the bench's
``workload`` run, so the RTL was changed after freeze with the goals report
as the reason. The workload, its 400 ns host round trip, its credits and N
stayed as they were. After three attempts and the timing repairs that
followed, the run measures 7.349 GB/s (0.147), so the goal is still open.
The attempts were not taken into the base RTL, for the reasons under
Decision, and the base stays at the frozen RTL's 0.144.

Measurement
-----------

The bench binds a lifetime monitor into the tracker. It records how long
each entry spends in each phase during the 12 us measuring window and
prints the entry time per fill, which adds up to N times 64 bytes over the
fill rate. At 7.50 GB/s an entry may spend 426.7 ns per fill, and the host
phase alone takes 404 ns (456 cycles, the round trip plus the link
registers). Everything else has to fit in about 23 ns.

On the frozen RTL (``7f065b9``, seed 1) the monitor printed::

   lifetime: phase          reads  mean cyc  evicts  mean cyc   entries  ns a fill
   lifetime: free               0       0.0       0       0.0      0.86       7.63
   lifetime: lookup wait     1352       1.2     964       1.2      0.20       1.81
   lifetime: lookup          1353       4.3     963       4.4      0.74       6.59
   lifetime: issue wait      1351       2.0       0       0.0      0.20       1.80
   lifetime: host            1353     457.0       0       0.0     45.41     402.72
   lifetime: fill            1353       2.0       0       0.0      0.20       1.78
   lifetime: completion      1353      14.8     961       5.8      1.89      16.78
   lifetime: retire             0       0.0      12     461.1      0.41       3.62
   lifetime: victim set         2     263.0       1     395.0      0.07       0.60
   lifetime: histogram, visits by length in cycles
   lifetime: phase           0-1    2-3    4-7   8-15  16-31  32-63 64-127 128-255 256-511   512+
   lifetime: lookup wait    1879    436      1      0      0      0      0      0      0      0
   lifetime: completion        0    185   1311    412    193    192     21      0      0      0
   lifetime: retire            0      0      0      0      0      0      0      0     12      0
   lifetime: victim set        0      0      0      0      0      0      0      1      2      0

Completion was the largest cost, 16.8 ns a fill, with a tail past 32
cycles. The completion sequencer served one entry at a time: install,
replays, then a registered drained flag, then the retire. Every clean
``EVICT`` (963 in the window, about 0.7 per fill) also queued for it with
nothing to install. The credit loop (``free``, four cycles per allocation
from retire to the next request in R1) and the lookup pipeline (four cycles
from F1 to the result) are fixed by the ports and the filter. Dirty
``EVICT``\ s hold their entry until ``WB_ACK`` (``retire``), and a lookup in
the set of such an entry waited for it (``victim set``) even when it was for
another line.

Changes
-------

First attempt (``31d0514``). Installs go through the update register and S1
one after another, and the replay sequencer serves only claims and entries
that have snoops on their list. A claim starts the sequencer on its own
entry in the same cycle. An earlier form of this change let a claim pass S1
while its replays still waited for the sequencer, so a later request to the
victim line looked up ahead of the snoop that had joined through the victim
way, and ``evict`` failed; keeping a claim and its replays as one sequence
fixed it. An entry with an empty list retires from a drain state, one a
cycle. A host answer loads the fill register at once when no earlier fill
waits, link egress sends a request straight from the tracker's register
when its queue is empty, and an entry is ready for the host at its lookup
when no snoop answer is owed. With retirement faster the L2 can ask for a
line again while it still holds its answer to a forwarded snoop of that
line, so a lookup in the bank and set of an unanswered forward now waits
for the L2's next answer. Result 7.280 GB/s, with lookups now queueing
behind each other (``lookup wait`` 9.4 ns a fill).

Second attempt (``0561b6b``). The lookup register served one bank at a time,
and in 1,141 of 14,004 cycles it waited on a bank whose port was taken by
a write-back, whatever the other bank was doing. Lookups are now picked
for a bank that has no write-back in the next cycle, and an install could
load in the cycle that its fill was taken. Result 7.344 GB/s.

Third attempt (``4ce9a61``). A request that found no lookup waiting loaded
the lookup register straight from R1, and a clean ``EVICT`` whose lookup
needs nothing more retires with its result. Result 7.371 GB/s, but the
``EVICT`` gain was eaten by longer lookup queues, and on seeds 1 to 8 the
figure moved from 7.36 to 7.40 GB/s on average.

Synthesis of these steps showed the worst slack falling from -111 ps to
between -219 and -245 ps. The paths ran from the retire pick through the
encoded entry into every entry's predecessor compare, from the fill-taken
strobe through the install pick into the 50-way address mux, and from the
host-answer decode through the direct fill load into every entry's next
state. The last three commits take these paths apart. Against the third
attempt the workload loses 0.02 GB/s at seed 1, and its mean over seeds 1
to 8 stays at 7.38 to 7.39 GB/s:

* ``e4b5d7c`` keeps the lookup pick per bank but takes entries in turn
  within a bank instead of from two allocation-order queues, starts an
  install once the entry is complete, drops the load from R1, and wakes
  chained entries a cycle after their predecessor retires.
* ``a5d078d`` decides the direct fill load from the answer's opcode, with
  only the valid bit waiting for the entry's own checks, sees a lookup
  waiting from the entry states rather than from the bank pick, lets a
  request in R1 chain behind an entry that retires in the same cycle, and
  wakes entries waiting for a full set a cycle after a retire.
* ``dec603d`` fixes a wait that could last for ever. An entry may now
  retire one cycle after its install passed F1, before a lookup that read
  the set ahead of the install reaches F4. A lookup that found its set full
  in that cycle missed the retire and waited for the next one, which never
  comes once traffic stops. A lookup result that finds its set full or
  names an owner now checks this cycle's retire and the last one.

Comparing the victim tag as well as the bank and set was also tried. It
removed the ``set hold`` phase (up to 0.32 ns a fill on seeds 1 to 8) but
cost about 2,800 cells, and the figure stayed within the spread between
seeds, so it was not kept. Holding a lookup only for the line of an
unanswered forward, rather than its bank and set, changed nothing in
``workload`` or ``flood`` and was not kept either.

Results
-------

On ``dec603d`` (seed 1) the monitor printed::

   lifetime: phase          reads  mean cyc  evicts  mean cyc   entries  ns a fill
   lifetime: free               0       0.0       0       0.0      0.72       6.23
   lifetime: lookup wait     1384       3.6    1008       3.8      0.65       5.64
   lifetime: lookup          1386       4.4    1008       4.6      0.79       6.88
   lifetime: issue wait      1386       1.1       0       0.0      0.11       1.00
   lifetime: host            1383     456.0       0       0.0     46.66     404.60
   lifetime: fill            1384       1.0       0       0.0      0.10       0.90
   lifetime: completion      1385       7.5      10       1.0      0.77       6.66
   lifetime: retire             0       0.0       4     454.0      0.17       1.45
   lifetime: set hold           0       0.0       0       0.0      0.01       0.09
   lifetime: histogram, visits by length in cycles
   lifetime: phase           0-1    2-3    4-7   8-15  16-31  32-63 64-127 128-255 256-511   512+
   lifetime: lookup wait    1173    460    413    266     74      6      0      0      0      0
   lifetime: completion       10      0   1003    241    137      4      0      0      0      0
   lifetime: retire            0      0      0      0      0      0      0      0      4      0

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (``7f065b9``)
     - ``31d0514``
     - ``0561b6b``
     - ``4ce9a61``
     - ``e4b5d7c``
     - ``dec603d``
   * - ``fill_gbps``, seed 1 (GB/s)
     - 7.211
     - 7.280
     - 7.344
     - 7.371
     - 7.349
     - 7.349
   * - mean over seeds 1 to 8 (GB/s)
     - 7.20
     - 7.29
     - 7.36
     - 7.40
     - 7.39
     - 7.38
   * - per entry, seed 1 (GB/s)
     - 0.144
     - 0.146
     - 0.147
     - 0.147
     - 0.147
     - 0.147
   * - synthesized cells
     - 84,440
     - 87,901
     - 91,146
     - 91,509
     - 91,465
     - 87,902
   * - standard-cell area (um2)
     - 12,862
     -
     -
     -
     -
     - 13,125
   * - tracker cells
     - 33,741
     - 36,257
     - 39,684
     - 39,345
     - 38,274
     - 35,610
   * - synthesis worst slack (ps)
     - -111.0
     - -245.2
     - -218.7
     - -225.0
     - -226.1
     - -131.8
   * - synthesis total negative slack (ns)
     - -31.7
     -
     -
     -
     - -131.9
     - -17.2

Slacks are synthesis estimates with ideal clocks before repair; the frozen
RTL's -111 ps closed in layout. The final worst path runs, as on the frozen
RTL, from the link ingress tag register through the host-answer decode
into the next state of an entry, now 21 ps longer. The SLVT share of the
synthesized cells is 11.8% against 8.9%. The cells grow by 3,462 (4.1%),
of which 1,869 are in the tracker, 429 in snoop control (the table of
unanswered forwards) and 129 in link egress.

The remaining 23 ns budget is mostly spent before any queueing: the credit
loop, the lookup pipeline, the install and the dirty ``EVICT``\ s' wait for
``WB_ACK`` take about 17 to 20 ns a fill together. The rest of the gap is
queueing at the two single-port filter banks, where every lookup and install
is a read and a write, in bursts that follow the host's round trip.

Checks
------

``signoff run signoff/dcoh.toml --only bench,goals -j 4`` on ``dec603d``::

   OPEN  bench        15 of 16 items passed, 49 s
           fail run/test=reset_ahb: BENCH FAIL reset_ahb: 1 errors, after: [15370 ps] cycle 17 ERROR hreadyout is low while hresetn is low
   ERROR goals        3 of 5 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2
           fail fill_gbps_per_entry: 0.14698 (at least 0.15)
   figures: bench_fill_gbps=7.349 bench_tracker_entries=50 bench_snoop_miss_cycles=6 fill_gbps_per_entry=0.14698

Every bench run passes except ``reset_ahb``, which fails on ``hreadyout``
in AHB reset as before. ``die_area_um2`` needs a layout, which this part
does not run. Equivalence of the synthesized netlist to the RTL passes
(``make equiv``), and so does the four-state check of the control outputs
after reset (``make xcheck``). The coverage and mutants parts refuse to run while
``reset_ahb`` fails. On a copy of the bench with only the ``hreadyout``
check turned off, the coverage part reaches 99.6% of lines and 98.8% of
branches, as on the frozen RTL, and the mutants part catches 26 of 30
mutants and 17 of 20 in control logic (28 and 18 on the frozen RTL), so
both bars are met. Two new survivors sit in logic that this work added:
bit 3 of snoop control's table of unanswered forwards stuck at 1 where the
table picks a free slot, and bit 2 of an entry's answer stamp stuck at 1
where the tracker decides that no snoop answer is owed. Both need better
tests.

Not run: layout, the routed sign-off parts, the gate-level simulation and
the power run on the new RTL. The outline was fixed at 61% utilization from 84,440 cells, so 87,902
cells will sit near 64% in it, and the layout must be rebuilt and its
timing and utilization checked before this RTL can hand off.

Open problems
-------------

The bench runs other than ``workload`` were also run on seeds 2 to 8.
``flood`` fails at seeds 4 and 7, where bank 1 fills at 6.41 and 6.60
GB/s against the run's floor of 6.75 GB/s; the frozen RTL passes all eight
at 7.17 to 7.30 GB/s. Installs now follow one another through S1 ahead of
new snoops, so under the snoop flood the snoops leave F4 later and entries
wait in ``READY`` for ordering rule 2 (``issue wait`` 19.0 cycles a read at
seed 2, against 2.7 on the frozen RTL). Letting a waiting new snoop into S1
after each install passes ``flood`` on all eight seeds at 7.14 to 7.30 GB/s
and raises ``workload`` to 7.376 GB/s, but ``credits`` then fails at seed
1: a line that the run fills into a set it has just emptied is chosen as a
victim by the filter's round-robin pointer while the run is still filling
the set, and never reaches ``L2_S``. The run assumes that a fresh line in a
set stays there, which the filter does not promise. That change is not
committed, because a bench run fails with it.

The ``credits`` run also checks that the host still sends answers while
``l2_tx_ready`` is held low, which needs a request to leave more than
100 ns after ``l2_tx_ready`` falls. A gateway that drains its entries
quickly sends none, so the check passes or fails by seed. On seeds 1 to 10
it fails at seeds 6 to 9 on the frozen RTL, at seeds 7 and 8 on
``dec603d``, and at seeds 1 and 3 on an intermediate version that loaded
lookups straight from R1. The sign-off command runs seed 1 only.

Decision
--------

The three attempts live on the branch merged here (``dec603d`` is their
last RTL commit), and the base RTL stays as frozen. They gained 2% of fill
bandwidth and still missed the goal, for 4% more cells and 21 ps less
synthesis slack. They broke ``flood`` at two of eight seeds, left two new
mutant survivors without tests, and had not been laid out. The final drop,
whose RTL patch goes on top of the base's, also changes the tracker's
states, and the two changes had not been run together. The goal therefore
stays open in ``tb/pending`` with the frozen RTL's figure, and the bench
keeps the lifetime monitor as of ``7f065b9``, which maps the frozen
tracker's states.

The ``credits`` run's check of answers sent while ``l2_tx_ready`` is low
fails at seeds 6 to 9 on the frozen RTL too. The sign-off command runs seed
1 only, so this weakness of the bench is listed in the README and not
hidden by the seed.
