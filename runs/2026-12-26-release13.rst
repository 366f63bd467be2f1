Release 1.3: a hidden victim and lowest-first picks
===================================================

Release 1.2 was signed off in both revisions (runs ``signoff-12``,
``signoff-14``, ``release12-base``). Two faults were then found in it, both
in the RTL of both revisions. They were mended together with the picks of
the same form that a reading of every unit found, and both revisions were
laid out once more. Each fault has a bench case that fails on the RTL of
release 1.2 and passes on the mended RTL, in both revisions at N = 50 and
N = 16 (design review R13-1 and R13-2).

Faults and mends
----------------

**A victim hidden by a two-bit error (R13-1).** A set conflict writes the
victim's way ``EVICT``, and until the L2 has answered the ``BINV`` (or the
writeback has left) that way is all that holds the victim's line: the
tracker matches snoops and requests against its entries' own lines, and the
entry keeps the victim's tag only to build the ``BINV`` and the ``WB``. When
the way took a two-bit error, a snoop to the victim missed, was forwarded
for the bad way, and reached the L2 behind the open ``BINV``. On the RTL of
release 1.2::

   ERROR snoop id 241 to line 0x2aea63fb8604 (bank 0 set 2) forwarded, though it arrived while the line was being given up

A real upset of the way while the ``BINV`` is out does the same, so the mend
does not rest on the injection. The write-back slot that every such victim
takes already holds its bank and set, and now also whether the victim is
out. A snoop whose set has a victim out is flagged in S1, and if F3 finds
no hit beside a bad way it joins the victim's entry, as it would have at the
``EVICT`` way. A lookup that finds no pending way beside a bad way while a
victim of its set is out is dropped in F4 and looks up again, as a request
behind the ``EVICT`` way waits. The set compare of the lookup is the one
that the write-back slots already made. A replayed snoop is not flagged, so
no snoop waits for more than one victim.

**Snoops held for as long as traffic lasts (R13-2).** The completion
sequencer took the lowest ready entry. With a host that answers in a cycle
the low entries came back faster than the sequencer retired them, and a high
entry stayed in ``COMPLETE``, with its credit and its joined snoops, while
the L2 kept sending::

   ERROR snoop id 97 to line 0x1df3cc44ce1c not answered within 2000 cycles of its arrival

Every pick among waiting entries was then read for the same form. The
lookup pick (woken entries always ahead of first lookups, then lowest
first), the fill and ``BINV`` picks against an L2 that takes beats slowly,
the writeback pick (behind every host request, then lowest first) and the
victim buffer's ``BINV`` and writeback picks could each keep an entry
waiting without bound; the fabric and link egress, the filter port, the S1
slot and the allocations could not. Each lowest-first pick now takes turns
(``dcoh_turn``): a pointer walks the entries and stops at a waiting one,
which the pick must take next. First lookups and woken entries alternate,
and a writeback has the port after each host request that left while it
waited. The sequencer picks its next entry a cycle ahead, so its start and
the filter's address mux see only registers. The specification states each
pick's bound (Ordering and flow control).

Bench cases
-----------

The victim cases are in the ``ecc`` run: sixteen snoops (clean and dirty
victims, ``SNP_DATA`` and ``SNP_INV``, both banks, from six cycles before
the ``BINV`` to 90 cycles after it, L2 answers from 30 to 120 cycles) and
two reads of a dirty victim whose ``WB`` waits for a ``DAT`` credit. The
final revision runs them with ``VICTIM_CTRL[0]`` = 0, on its base path. The
sustained-traffic case is in the ``flood`` run: a host that answers each
read one cycle (then 200 cycles) after it arrives and returns its credits
at once, an L2 that sends ``RD_SHARED`` whenever it has a credit, and a
``SNP_DATA`` every 50 cycles; every snoop must be answered and every read
sent within 2,000 cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ecc`` victim cases
     - ``flood`` sustained traffic
   * - release 1.2, base (``798c618``)
     - every snoop case fails (forwarded behind the ``BINV``), at N = 50
       and 16; the two read cases pass
     - at N = 50, 23 snoops (one-cycle host) and 9 (200-cycle host) wait
       over 2,000 cycles, the snoop to X 3,961; at N = 16, 5 and none
   * - release 1.2, final revision
     - 16 of 16 snoops forwarded behind the open ``BINV``, at N = 50 and 16
     - 20 errors at N = 50, 5 at N = 16 (one-cycle host)
   * - release 1.3, both revisions
     - every snoop waits, is forwarded after the ``BINV``'s answer (the
       bad way stays) and answered ``RSP_I``; reads reach the host after
       the ``WB``
     - no wait over 2,000 cycles; the longest snoop answer 17 cycles, the
       longest read 49 cycles

Every bench run passes on release 1.3 in both revisions at N = 50 (seeds 1
and 2) and N = 16 (seed 1). One older check, ``ecc_corrected_until_write``,
read counter 12 as soon as the L2 had its credits back; an entry returns its
credit before it installs, and the sequencer now starts the install a cycle
later, so the check reads the counter again until the install's access is
counted, for at most 400 cycles. In the sign-off command's simulator the
``ecc`` run then failed in ``plant_bad_way``, which read ``ECC_INJECT`` once
as soon as the L2 had its fill (``ECC_INJECT still armed after the install
of line ...``, 20 errors in CI run ``ci-10``); it now reads again until the
install has taken the injection, for at most 400 cycles, and the bench group
passes (16 of 16). The fill figure reads 7.579 GB/s (0.1516
per entry) against 7.589 before: the turns cost the workload a little.

CI
--

CI in a fresh clone of ``f380313`` with an empty ``HOME`` (run ``ci-10``,
35 min 41 s, beside the base part of ``signoff-15``) passed every part but
the two function parts, which failed on the ``ecc`` run's race above; the
floorplan checks read both utilization rows as open. Its routed parts read
setup +30.1 ps and hold +6.3 ps in the base and +4.8 ps and +1.0 ps in the
final revision. The commits after ``f380313`` change the bench, the
``eco/`` patches that carry it, and documents.

Trial layouts
-------------

The first two trial layouts were made from working states of the RTL
before its commit, so ``runs/runs.csv`` names no commit for them, and
``trial13-4`` is ``f380313`` with the ECO's setup margin set to 12 ps on
make's command line. The first layout of the mended RTL (run ``trial13-1``) closed the base at
+41.4 ps but left the final revision at -122.5 ps after routing, on the
tracker's lookup and sequencer picks feeding the filter's address mux
(``lookup_dirty_q`` -103.8 ps before the ECO, ``update_way_q``,
``fifo_head`` and the lookup turn's pointer about -40 ps), and the ECO's
2,812 hold buffers left 1,563 router violations. Three changes took those
paths off the picks' logic: the sequencer picks its next entry a cycle
ahead into registers, whether woken entries wait is taken from a flop, and
the lookup turn releases when its entry stops waiting instead of on the
pick strobe. In ``trial13-2`` the final revision routed at +7.9 ps, but the
ECO's route stopped with 33 violations over a register file of the fill
buffer, and extraction failed on them. The router's own note says that a
further call goes on from its wires, so the route stage and the ECO now
call it again while violations are left, up to four calls, and fail by
name if any remain; there the third call closed the ECO's route.

The first whole sign-off (``signoff-15``, at ``948bb6a``) failed to build
the final revision: after a small change to how the sequencer's next entry
is written, its main route stopped with 55 violations over the other
register file of the fill buffer, before the route stage called the router
again. Its base part was stopped by hand after 73 minutes, when CI showed
the bench's ``ecc`` run failing in the sign-off command's simulator (Bench
cases), so it has no verdict. With that call (``trial13-3``, at ``f380313``) the route
closed at the second call and the ECO's at the second. The flow's report
of the routed ECO read -9.9 ps setup (slow) and +3.1 ps hold (fast) on two
tracker endpoints, but the sign-off command's slack check of the same
layout, in CI at ``f380313``, read +4.8 ps setup and +1.0 ps hold. Repairing
setup to 12 ps and 20 ps in the ECO (``trial13-4``, ``trial13-5``) gave +1.9
and +3.0 ps in the flow's report; those layouts were not judged by sign-off,
and the layout that sign-off passed was kept. The base's layout is the same
in every run from ``signoff-15`` on, DEF for DEF, because its routes close
at the first call.

Area
----

.. list-table::
   :header-rows: 1

   * - revision
     - synthesized cells, release 1.2 (um2)
     - release 1.3 (um2)
     - utilization (band)
   * - base
     - 27,704.2
     - 27,788.5
     - 62.24% (60 to 62%)
   * - final
     - 28,919.0
     - 29,091.1
     - 68.20% (64.5 to 67.5%)

The figures of release 1.3 are those of CI at ``f380313`` (run ``ci-10``),
whose RTL the sign-off runs build. The turns (five in the base, seven in the
final revision) and the victim flag add about 84 um2 to the base and 172 um2
to the final netlist, which takes both over their bands, by 0.24 and 0.70
points. The bands were set
at the RTL freeze (base) and from the drop's estimates (final); nothing is
padded or cut to meet them, and the layouts route and close timing. Both
misses are listed as open (``tb/pending``); CI leaves them open and
``make signoff`` fails them.

Whole sign-off
--------------

``make signoff`` in a fresh checkout of ``265b0b9`` (run ``signoff-16``)
stopped when the disk filled: every part after the builds failed on an I/O
error, and the final revision's build with them. It has no verdict. The
working folders of earlier runs were removed, and ``make signoff THREADS=4
SIGNOFF_CONFIGS="dcoh_final dcoh"`` ran again in a fresh checkout of
``19f5d35`` (run ``signoff-17``), the final revision first. Both builds
passed, and every own check passed but the two utilization checks of each
revision (listed open). So that the base would end in time, the sign-off
command's base run was started by hand in the same checkout, with the same
arguments and its own output folder, while the final revision's run was
ending, and the make was stopped before it started a second one.

The final revision read SIGNOFF FAIL with 28 groups passing and one
failing, ``electrical``: four pins over the slew limit of 0.32 ns in every
mode and corner, the worst two the inputs of hold buffers that the ECO
added (``hold65709/A`` 0.565 ns and ``hold28440/A`` 0.503 ns at SS)::

   fail slew/func/SS: 4 pins over; worst hold65709/A 0.5646 ns (at most 0.32), hold28440/A 0.5027 ns (at most 0.32)

Its slack, routing, DRC, LVS, IR, power, bench, coverage and mutant groups
passed: setup +4.8 ps at SS, hold +1.0 ps at FF (link data inputs),
93,630 cells, SLVT 21.1%, port registers 44.1 ps (slow) and 34.7 ps (fast)
from the clock's mean against 44.3, IR 1.80% and 2.25%, 233.1 mW, coverage
99.5% and 99.0%, mutants 26 of 30 and 17 of 20. The ECO repairs slew and
load before its timing repair and not after it, so nothing looked at the
buffers' input nets once the hold buffers were in. A second slew repair
after the timing repair (run ``trial13-6``, ``eco.tcl`` of ``19f5d35`` with
that one step added) found four slew violations on the placed, unrouted
ECO and mended them, but the sign-off command's slack and electrical checks
of its routed layout still found the same two pins worst (12 pins over at
SS, ``hold65709/A`` 0.568 ns) and setup at -21 ps (``u_tracker.seq_entry``
to ``u_blocked_queue.head_q``), with the flow's report at -52 ps. The slow
edges therefore come from the routed wires of those nets, which the ECO's
estimate does not see, and the mend is a slew repair on the routed
database, which was not tried. The committed flow is the one that
``signoff-17`` judged, and the failure stays open.

The base read SIGNOFF PASS with 28 groups passing: setup +30.1 ps at SS, hold
+6.3 ps at FF, 84,183 cells, SLVT 12.1%, port registers
24.6 and 21.7 ps, IR 1.95% and 2.24%, 230.3 mW, coverage
99.7% and 99.1%, mutants 26 of 30 and 16 of 20, fill
7.552 GB/s. Its layout is the one that ``ci-10`` and every trial since
``signoff-15`` made, DEF for DEF.
