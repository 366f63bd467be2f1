Release 1.2: eight faults of release 1.1
========================================

Release 1.1 was signed off in both revisions (runs ``signoff-8``,
``signoff-9``, ``release-final``, ``release-base-2``). Eight faults were then
found in it: five in the RTL of both revisions, one in the final revision's
registers, the main reset's crossing into the AHB side, and ``scan_en``,
which no mode timed. They were mended together and laid out once. Each
fault has a bench case that fails on the RTL of release 1.1 and passes on
the mended RTL, in both revisions at N = 50 and N = 16; the cases and the
mends are rows RF-1 to RF-8 of the design review, and a reading of the
mends outside their design added R12-1 to R12-3.

Faults and mends
----------------

**Upgrade after a forwarded SNP_DATA (RF-1).** A ``SNP_DATA`` forwarded
because its set held a bad way can take the L2's shared copy (``shared`` =
0), but only a forwarded ``SNP_INV`` cleared the upgrade of an unsent entry,
and the filter kept the line ``S``. An ``UPGRADE`` that waited for a
``REQ`` credit, or behind the read's entry and rule 11, then left as
``UPGRADE`` and the L2 got ``GRANT_E``. On the RTL of release 1.1::

   ERROR L2 request 3 to line 0x18a2def59c50 (bank 0 set 40) sent to the host as opcode 3, expected 2
   ERROR L2: GRANT_E for line ..., whose shared copy a snoop has taken

Every forwarded snoop now turns the unsent upgrades that it holds into
``RD_OWN``, and a ``SNP_DATA`` forwarded for a bad way writes the line
``S_FORWARDED``, which an upgrade's later lookup takes as not held shared.
That covers an ``UPGRADE`` that no snoop holds, in every order, at the cost
of ``FILL_E`` for the first upgrade after such a forward even where the L2
kept its copy.

**Snoop ahead of a dirty EVICT's writeback (RF-2).** A dirty ``EVICT``
whose lookup found no way of its line (hidden by a bad way) wrote nothing,
so F1 did not hold a snoop that entered it in the lookup's F4 cycle, and
the entry's block started a cycle later. The snoop was forwarded behind the
``BINV``::

   ERROR forwarded snoop of line 0x22425fc0a6ce reached the L2 behind the BINV of its dirty EVICT (tag 63), before the L2 answered it

A request lookup now holds its set in F1 through F4 whatever it decides.
The ``ecc_evict_window`` case sweeps 27 timings of the ``EVICT`` against the
snoop, and its summary line shows how many reached the window.

**Eight bad ways (RF-3, R12-1).** A read into a set whose eight ways all
held two-bit errors looked up as full at every retire and was never
answered (``got no fill within 2000 ns``). Such a lookup now lets the
request go to the host at once. The first mend marked the entry so that it
completed without an install, and let an entry's install rewrite its own
way once it had gone bad, which the review showed could leave the set with
no bad way while the L2 held a line that took no way. An install now leaves
a bad way alone, so a bad way stays until the sweep and every snoop to the
set stays forwarded. That made the entry's mark redundant: the lookup gives
the request way 0 without writing it, and its install finds the way bad and
writes nothing (``3970b12``, see Area and timing).

**Snoop misses to one set (RF-4).** F1 took every snoop and lookup in F2
and F3 as writing, so misses to one set ran at 0.333 a cycle and to two
sets of a bank at 0.667::

   ERROR flood: one set of bank 0, misses answered at 0.333 a cycle (512 answers in 1534 cycles), expected 1
   ERROR flood: one set of bank 0, CNT[14] counts 1022 filter stall cycles for misses, expected 0

F1 now holds an access only for a lookup, install or claim of its set in
F2 to F4, or for a write in F4. A snoop's write that a later access read
too early reaches it in F3 through a bypass from F4 and from the
write-back cycle (state, entry, error flags and the re-encoded partner
half). The pipeline model found that a lookup could then reach F3 in a
forwarding snoop's F4 cycle and miss that forward in rule 11's compare, so
a lookup waits one cycle behind a snoop to its set that may forward. The
pipeline model passes every run with the bypass and fails without it. Both
revisions now answer 512 misses to one set in 511 cycles with no stall.

**Counter 15 (RF-5).** Link ingress gave its ``proto_error`` strobe in S0,
a cycle before the tracker's and the victim buffer's checks of a
``WB_ACK``, and the strobes are ORed into one event bit, so 12 of 64 ordered
pairs of unexpected messages (18 of 81 in the final revision) counted one.
Link ingress now registers its strobe. Every other event bit driven by more
than one unit was checked: counter 10 in the final revision has two
sources, which the L2 port never serves in one cycle.

**VICTIM_STATUS (RF-6).** ``[12:8]`` read one below ``[4:0]`` in the cycle
in which the busy count rose (2 of 443 reads in ``status_most_busy``). The
field now reads the larger of the stored maximum and the count.

**Main reset into the AHB side (RF-7).** The main-in-reset flag was
cleared asynchronously by the main domain's reset and fed the AHB state
machine and load enables with no synchronizer. It is now a two-flop
synchronizer on ``hclk`` of the main domain's reset state. The minimum
``rst_n`` needs 3 ``hclk`` and 1 ``clk`` cycles (8.4 ns at the target
clocks, 3 ``hclk`` and 3 ``clk`` with ``scan_mode`` = 1), inside the
specified 4 ``hclk`` and 12 ``clk``. The crossing check passes with the
narrowed entry (9 of 9 items in both revisions) and fails the old bridge
under it (``unlisted/func: u_rst_sync.held_n (clk) to
u_ahb_bridge.u_main_reset_flag.meta``).

**scan_en (RF-8).** Run record scan_en in shift mode.

**Bench at N = 16.** Three runs failed at N = 16 on the RTL of release 1.1
as well, each a directed sequence sized for 50 entries: ``blocked`` sent
N·3/4 snoops where the blocked-snoop queue holds N/2, ``evict`` queued 38
reads ahead of its ``EVICT`` into 16 credits, and the victim cases held more
entries than 16. They are now sized from N, the RTL behaved as the
interface specification says in each, and every run passes at N = 16 and
50, seeds 1 to 3, in both revisions.

**Bypass cases.** The ``flood`` run now ends with bursts of snoops that hit
and write one set or two sets in turn, with one- and two-bit injected
errors, each answer and counters 1, 2, 12 and 13 predicted from the filter
state. Each bypass source removed in turn, and the F4 write's hold on
lookups removed, fails the run; removing the lookup's one-cycle wait
behind a forwarding snoop is seen only by the bench's filter monitor.

Area and timing
---------------

The mends cost area mostly in the filter (the bypass) and, until it went
(Without the no-way flag), the tracker (a flag per entry for a request
that took no way). Synthesized cells, as
``scripts/unit_area`` counts them, against release 1.1:

.. list-table::
   :header-rows: 1

   * - revision
     - release 1.1 (um2, cells)
     - release 1.2 (um2, cells)
     - utilization of the placed netlist
   * - base
     - 12,961.8, 82,872 (``signoff-8``)
     - 13,019.6, 83,224 (``signoff-10``)
     - 61.58% to 61.84% (band 60 to 62%)
   * - final
     - 14,195.3, 91,547 (``signoff-9``)
     - 14,256.3, 92,076 (``signoff-11``)
     - 67.25% to 67.59% (band 64.5 to 67.5%)

With the flag, the final revision's utilization was 21 um2 over its band,
a miss of our own check that ``make signoff`` failed on in ``signoff-11``;
without it the final revision reads 67.44% (``signoff-14``). Synthesis
varies by about 40 um2 between RTLs that differ in a line: a trial of the
same mends before the last filter change read 67.86%. Synthesis for the
whole clock (an aim of 1.0 for the final revision's 0.975) gave 14,297 um2,
no smaller, so the settings stay.

Trial layouts of the mended RTL before the last filter change (``make gds``
and ``make final-gds``, then ``signoff run --only slack,electrical,routing``)
passed every item: the base at +19.9 ps setup (SS) and +6.6 ps hold (FF),
against +55.2 and +6.3 in release 1.1, and the final revision at +2.0 ps
and +3.9 ps, against +43.7 and +2.4. The worst setup paths of the final
revision are inside the tracker (the match-and-allocate step into
``state_q`` and ``update_exclusive_q``), whose logic the mends barely
touch; the denser final placement (67.6% against 67.25%) leaves them less
room.

Sign-off
--------

With the tracker's no-way flag still in the RTL, both revisions were built
and judged by ``make signoff`` in fresh checkouts, side by side at 4
threads each (the sign-off of the RTL without it is in Without the no-way
flag): the base at ``fa5196f``
(``signoff-10``, 93 minutes) and the final revision at ``57a2853``
(``signoff-11``, 145 minutes), which differ only in the ``eco/``
patches. The base ended::

   PASS  bench        16 of 16 items passed, 1405 s
   PASS  slack        42 of 42 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 4570 s
   PASS  sdc          21 of 21 items passed, 5163 s
   figures: ... synth_cells=83224 ... power_mw=229.74 period_ns=0.886 setup_slack_ns=0.019286 hold_slack_ns=0.005698 timed_endpoints=1.2326e+05 exceptions=21 excepted_endpoints=47094 ...
   SIGNOFF PASS dcoh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check passing. The final revision ended::

   PASS  slack        42 of 42 items passed, 2036 s
   PASS  bench        16 of 16 items passed, 2168 s
   PASS  mutants      2 of 2 items passed, 5810 s
   PASS  sdc          21 of 21 items passed, 7736 s
   figures: ... bench_victim_entries=16 synth_cells=92076 ... power_mw=231.58 period_ns=0.886 setup_slack_ns=0.03504 hold_slack_ns=0.002496 timed_endpoints=1.3134e+05 exceptions=21 excepted_endpoints=50400 ...
   SIGNOFF PASS dcoh_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   FAIL  dcoh_final/final-check-floorplan
   FAIL  dcoh_final/final-utilization

and every other own check passing (abstract comparison, floorplan cases,
SLVT share, clock report, scan shift, equivalence of the routed netlist,
four-state check, timing views). Its two failures are the utilization
band: ``utilization 67.59% (target 66.0% +- 1.5)``.

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.1 (``signoff-8``)
     - base (``signoff-10``)
     - final, release 1.1 (``signoff-9``)
     - final (``signoff-11``)
   * - setup at SS / hold at FF (ps)
     - +55.2 / +6.3
     - +19.3 / +5.7
     - +43.7 / +2.4
     - +35.0 / +2.5
   * - synthesized cells
     - 82,872
     - 83,224
     - 91,547
     - 92,076
   * - utilization (own check)
     - 61.58%
     - 61.84%
     - 67.25%
     - 67.59% (miss)
   * - port registers from the mean, slow / fast (ps)
     - 20.7 / 14.9
     - 20.2 / 16.3
     - 17.0 / 14.1
     - 16.6 / 12.4
   * - static drop VDD / VSS, power
     - 1.83% / 2.25%, 229.5 mW
     - 1.81% / 2.25%, 229.7 mW
     - 2.84% / 2.25%, 231.1 mW
     - 1.94% / 2.25%, 231.6 mW
   * - coverage (lines, branches), mutants (all, control)
     - 99.6%, 99.1%; 27/30, 17/20
     - 99.7%, 99.1%; 27/30, 17/20
     - 99.5%, 98.8%; 27/30, 18/20
     - 99.5%, 98.9%; 27/30, 18/20
   * - timed endpoints, excepted endpoints
     - 99,679, 426
     - 123,256, 47,094
     - 106,125, 466
     - 131,335, 50,400

The timed endpoints rise because shift mode now times ``scan_en``, whose
paths reach every scan flop's ``SE`` pin. ``scan_en`` has input delays
against both clocks, so its paths into the other clock's flops fall under
the shift mode's bounds between ``clk`` and ``hclk`` (a maximum delay of
one shift period and no hold check), which is where the excepted endpoints
come from: 23,323 under each of the bounds from ``hclk`` to ``clk``. Every
``SE`` pin is still timed for setup and hold against its own clock's input
delay, and the bound's written reason now says so. The worst shift-mode
setup is a ``scan_en`` path (+6,057 ps in the base, +6,426 ps in the final
revision), and the worst shift-mode hold is on input-port paths, as in the
functional mode.

Setup margin fell in the base from +55.2 to +19.3 ps. Its worst paths are
the event counters' 32-bit increments in the register block (counters 7,
1, 8, 6 and 9, from +19.3 to +32.8 ps), which the mends do not touch and
which synthesis mapped with 8 um2 less area in that block this time. The
final revision's worst paths are in the tracker (the completion
sequencer's entry into the lookup queue, +35.0 ps).

CI ran on ``6d770c1``, after the last bench cases, in a fresh clone with an
empty ``HOME`` and the locked limits beside it (run ``ci-8``): ``make ci``
ended with exit 0 in 36 min 47 s, while the final revision's sign-off run
was in its last hour. The final revision's utilization stood as open
(``OPEN: floorplan:final:utilization, listed in tb/pending``), and every
other part passed.

Not run, and weaknesses
-----------------------

* The bench's filter monitor, which compares every F3 view with the SRAM's
  contents after the older writes, runs in the simulator's file list only.
  Sign-off's bench does not take it, so the one-cycle wait of a lookup
  behind a forwarding snoop is checked by it and by the pipeline model,
  not by any black-box case: with that wait removed every bench run still
  passed.
* A two-bit error in a base-path victim's own way (``EVICT``) hides the
  victim from a snoop, which is then forwarded to the L2 while the victim's
  ``BINV`` or writeback is still out, where the interface specification
  has such a snoop wait (seen in a random phase with two-bit injection, at
  seed 3 with N = 50 and seed 2 with N = 16; not mended in this release).
  The bench's reference model also expects ``UPGRADE`` where a two-bit
  error in the upgrade's own way makes the gateway send ``RD_OWN``. The
  committed random phase therefore injects one-bit errors only.
* The one-set bypass cases run on bank 0 only, and no case changes an entry
  field through the partner way.
* At its saturation rate the completion sequencer's lowest-first pick
  leaves high-numbered entries waiting in ``COMPLETE`` while traffic lasts
  (run record Request rate with a one-cycle host).
* ``make model`` (2 threads) passed all thirteen runs, message and
  pipeline models of both revisions, each under five minutes (the longest
  the message model's ``toggle`` run, 17.4 million states in 231 s; run
  ``model-12``). Neither model has bad ways, so RF-1 to RF-3 and R12-1 rest
  on the bench and the review.
* The rate of updating snoop hits to one set (3 in 7 cycles) and the cost
  of a lookup's wait behind a forwarding snoop during a one-set flood are
  derived, not measured.

Without the no-way flag
-----------------------

After R12-1 an install never writes a way that has gone bad, so the
tracker's flag that kept a request into a set of eight bad ways from
installing was redundant: the request can take way 0 unwritten and run its
install, which finds way 0 bad and writes nothing. The flag's 50 flops and
logic and the filter's no-way result are gone (``f444d29``; the trial's
commits ``b67b3b5`` and ``3970b12`` hold the same change). That took
30 um2 off the final netlist in a trial and put the final revision's
floorplan at 67.44%, inside the band. Every bench run passed at N = 50 and
16 in both revisions.

Both revisions were first built and judged by ``make signoff`` in fresh
checkouts of ``3970b12``, side by side at 4 threads. The base
(``signoff-12``, 1 h 57 min) read SIGNOFF PASS with 28 groups and every own
check passing, at +30.7 ps setup (SS) and +5.6 ps hold (FF). The final
revision's run (``signoff-13``) passed every own check, utilization 67.44%
included, and 17 groups of the sign-off command, slack among them, before
the kernel killed its main process for memory beside the base's run::

   Out of memory: Killed process 18220 (python3) total-vm:19760568kB, anon-rss:15648760kB
   FAIL  dcoh_final/signoff                no verdict, exit 137

Two whole runs at 4 threads each do not fit in this machine's 47 GB, so
the final revision was run again alone, in a fresh checkout of ``d52f8da``,
whose design files equal ``3970b12``'s (run ``signoff-14``, 126 min;
its peak memory was not measured). Its build made the same layouts as the earlier
pair: both revisions' DEFs equal those of ``signoff-12`` and ``signoff-13``
byte for byte. It ended::

   PASS  slack        42 of 42 items passed, 1323 s
   PASS  bench        16 of 16 items passed, 3726 s
   PASS  mutants      2 of 2 items passed, 6168 s
   PASS  sdc          21 of 21 items passed, 6524 s
   figures: ... bench_victim_entries=16 synth_cells=91896 ... power_mw=231.69 period_ns=0.886 setup_slack_ns=0.003971 hold_slack_ns=0.00342 timed_endpoints=1.3108e+05 exceptions=21 excepted_endpoints=50296 ...
   SIGNOFF PASS dcoh_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with every own check passing.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``signoff-10``)
     - base (``signoff-12``)
     - final (``signoff-11``)
     - final (``signoff-14``)
   * - setup at SS / hold at FF (ps)
     - +19.3 / +5.7
     - +30.7 / +5.6
     - +35.0 / +2.5
     - +4.0 / +3.4
   * - synthesized cells
     - 83,224
     - 83,749
     - 92,076
     - 91,896
   * - utilization (own check)
     - 61.84%
     - 61.91%
     - 67.59% (miss)
     - 67.44%
   * - SLVT share (own check)
     - 8.4%
     - 7.0%
     - 16.6%
     - 17.7%
   * - port registers from the mean, slow / fast (ps)
     - 20.2 / 16.3
     - 12.7 / 10.3
     - 16.6 / 12.4
     - 34.0 / 29.1
   * - static drop VDD / VSS, power
     - 1.81% / 2.25%, 229.7 mW
     - 1.97% / 2.25%, 229.5 mW
     - 1.94% / 2.25%, 231.6 mW
     - 1.93% / 2.24%, 231.7 mW
   * - coverage (lines, branches), mutants (all, control)
     - 99.7%, 99.1%; 27/30, 17/20
     - 99.7%, 99.1%; 27/30, 17/20
     - 99.5%, 98.9%; 27/30, 18/20
     - 99.5%, 98.9%; 27/30, 18/20
   * - timed endpoints, excepted endpoints
     - 123,256, 47,094
     - 122,990, 46,990
     - 131,335, 50,400
     - 131,075, 50,296

The base was then run under the release bars alone, ``make signoff
RELEASE=1 SIGNOFF_CONFIGS=dcoh THREADS=4`` in a fresh checkout of
``e0fe647``, whose design files equal ``3970b12``'s and whose
``runs/signoff.csv`` holds the figures of ``signoff-12`` and ``signoff-14``
(run ``release12-base``, 1 h 56 min, 12.3 GB for its largest process). Its
DEF equals that of ``signoff-12``, and it ended::

   PASS  mutants      2 of 2 items passed, 4698 s
   PASS  sdc          21 of 21 items passed, 6617 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dcoh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every own check passing. The final revision's release run was not
made: it takes about two hours alone, and two whole runs do not fit side
by side.

CI ran on ``861b432``, after those runs, in a fresh clone with an empty
``HOME`` and the locked limits beside it, alone on the machine (run
``ci-9``): ``make ci`` ended with exit 0 in 40 min 51 s with every part
passing and nothing open; its routed parts read the same slack as
``signoff-12`` and ``signoff-14`` (utilization 61.91% and 67.44%).

The final revision's setup margin is thin, +4.0 ps at SS. Its five worst
paths (+4.0 to +11.1 ps) are inside the tracker, from an entry's state
into the completion sequencer's update registers (``update_way_q``,
``update_exclusive_q``) and from the request register into an entry's
state; the next worst, +160.7 ps, are register reads. The same layout
built in ``signoff-13`` read the same slack. The flag's removal does not
touch those paths' logic.
The final revision's port registers read 34.0 ps (slow) and 29.1 ps (fast)
from the clock's mean against the limit of 44.3, against 16.6 and 12.4 in
``signoff-11``. The base's setup margin rose from +19.3 to +30.7 ps; its
worst paths in ``signoff-12`` are still the event counters' increments
(counters 5 and 1, +30.7 and +30.9 ps), then the tracker, the response
buffer's free list and the filter's F3-to-F4 step, within 5.4 ps of them.
