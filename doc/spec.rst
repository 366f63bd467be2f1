DCOH specification
==================

DCOH is the host snoop gateway of one coherent host link of the GPU. It sits
between the GPU's L2 and the link layer, keeps a snoop filter of the host
lines that the L2 holds, answers host snoops from it, forwards the snoops
that hit to the L2, tracks the GPU's own reads and upgrades to the host, and
holds any snoop to a line whose request is still out at the host until that
request completes. The GPU carries two gateways, one per link, so the block
is hardened once and placed twice. It is one flat level in ASAP7, closed at
1.13 GHz (0.886 ns) at the slow corner.

The port protocol is in the DCOH interface document. This document gives the
design behind it: units, pipelines, ordering rules, memories, clocking,
floorplan and the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``dcoh_link_rx``
     - link ingress registers, channel decode, 8-entry snoop queue, host
       answers to the tracker, read data into the fill buffer, credit return
   * - ``dcoh_link_tx``
     - request and answer queues, header arbiter, host credit counters,
       data from the snoop-response buffer, output registers
   * - ``dcoh_l2_rx``
     - fabric input register (R0), decode of requests, snoop answers and
       back-invalidate answers, two-place request queue, L2 data into the
       snoop-response buffer
   * - ``dcoh_l2_tx``
     - fabric output register and skid, fills and grants, forwarded snoops,
       back-invalidates, request credit return
   * - ``dcoh_tracker``
     - N entries in flops, match-and-allocate, entry state machines, issue
       to the host, victims and writebacks, ``EVICT`` slots and write-back
       slots
   * - ``dcoh_blocked_queue``
     - N/2 slots linked per tracker entry, replay in arrival order
   * - ``dcoh_filter``
     - two banks of four SRAMs, bank arbiter, read-modify-write pipeline,
       SEC-DED, victim choice, reset sweep
   * - ``dcoh_snoop_ctrl``
     - S1 admission with reservations, snoop decisions at F4,
       forwarded-snoop table, snoop answers
   * - ``dcoh_line_buffer``
     - two instances: the fill buffer (line k belongs to tracker entry k)
       and the snoop-response buffer (lines from a free list)
   * - ``dcoh_csr``, ``dcoh_ahb_bridge``
     - AHB-Lite slave, handshake crossing into the main domain, registers,
       ECC log and 16 event counters
   * - ``dcoh_turn``
     - the turn that bounds the wait of a lowest-first pick, one for each of
       the tracker's sequencer, lookup, fill, ``BINV`` and writeback picks
   * - ``dcoh_sram_256x128``, ``dcoh_rf_64x64``, ``dcoh_clock_gate``,
       ``dcoh_sync``, ``dcoh_reset_sync``
     - wrappers, the only modules that name kit cells or macros

The sizing parameter is ``TRACKER_ENTRIES`` (N). The requirements accept 16
to 80, and the plan caps it at 64 because line k of the fill buffer belongs
to entry k and the 64x64 register files hold 64 lines. The first synthesis
of the complete RTL gave 94,050 cells at N = 64, above the planned 82,000,
so N was set to the value that comes nearest: 50, with 82,446 cells
(``BLOCKED_ENTRIES`` = 25). The fill bandwidth scales with N (see the run
record of the first count).

Entries ready for the host are picked round-robin from the last one sent.
With a lowest-first pick the top entries starved whenever host ``REQ``
credits ran short. The bench's workload then measures 7.589 GB/s, or 0.152
GB/s per entry against the goal of 0.15, because clean ``EVICT``\ s and
writebacks waiting for ``WB_ACK`` no longer hold entries and the next
request waits close to allocation (Entry lifetime).

In that run the L2 keeps every request credit in use on a pool of 4,096
distinct lines spread over both banks and all sets. It reads a line that it
does not hold (80% ``RD_SHARED``, 20% ``RD_OWN``) and, once it holds 640
lines, evicts one instead, nearly always clean (1,019 clean and 13 dirty
``EVICT``\ s in the window at seed 1), so evicted lines are read again. The
host answers each read 400 ns after it leaves and sends a light stream of
snoops (118 in the window).

Pipelines
---------

The snoop path has one stage per cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - S0
     - link ingress register; the snoop queue is bypassed when it is empty
   * - S1 (F1)
     - the registered snoop and the registered request (R1) are matched
       against all N tracker entries; a snoop and a request to one line are
       ordered snoop first; entries are allocated or updated; each filter
       bank grants its port and the SRAM read is launched
   * - F2
     - SRAM access, read word registered at the end of the cycle
   * - F3
     - correct and check the eight ways (SEC-DED), compare tags, and decide
       (answer, forward, block, join or update)
   * - F4
     - the registered decision acts: the answer goes to link egress, the
       forward to its queue, and the write-back word is encoded
   * - egress
     - one cycle in the link egress queue and one in its output register

A snoop that misses the filter is therefore on the link six cycles after
the edge that loaded it into S0, one inside the requirement of seven. The
decision is taken in F3 and registered, so F4 only acts on it. Whatever the
rules below say happens "at F4" is seen by the tracker and snoop control in
the F4 cycle.

Each filter bank is four single-port SRAMs read together, so a bank does one
read or one write per cycle. The SRAM has no write mask and a word holds two
ways, so every update is a read-modify-write through F1 to F4, and the write
goes back in the cycle after F4 with priority over everything else. An access
stalls in F1 when its bank and set match a request lookup, an install or a
claim in F2 to F4, or an op in F4 that will write. A request lookup also
stalls while a snoop to its set that may forward (one that is neither blocked
nor an install or claim) is in F2. That is the only stall. A stalled S1
matches the tracker again every cycle and acts only in the cycle in which it
advances.

A lookup in F4 holds its set whatever it decides, because a dirty
``EVICT``'s entry starts to block snoops at its lookup's F4. A snoop that
left S1 in that cycle would otherwise pass the filter after the lookup,
neither blocked nor stalled, and could be answered ``RSP_I`` ahead of the
``EVICT``'s writeback. A lookup waits behind a snoop in F2 because rule 11
compares the lookup's set with the unanswered forwards in the lookup's F3,
and a forward queued at the snoop's F4 in that same cycle would be missed.
When the bank's turn is the lookup's, the snoop class waits for that cycle
too, so a stream of snoops to one set cannot keep a lookup out.

A snoop that writes (a hit that updates) holds nothing while it is in F2 or
F3. An access to its set that leaves F1 one or two cycles later reads the
word before the write lands, so F3 takes the write through a bypass from F4
and from the write-back cycle, the newer first. Each write replaces the state
and entry fields of the way that it changes, sets that way's error flags as
the ECC injection left the write, and clears the corrected-error flag of the
other way in the word, which the write encoded again. A snoop's write never
changes a tag and only changes a way that read clean or corrected, so tags
need no bypass. An install or claim can rewrite a tag, so it holds its set
as a lookup does. The error log and counters 12
and 13 take the flags after the bypass, so an access counts what it would
have read after the write. For example, snoop misses to one set run at one
per cycle with no stall, and a read lookup that leaves F1 one cycle behind a
``SNP_INV`` hit to its set finds that way invalid in F3 and can reserve it.

The testbench checks these rules in two ways. Its ``flood`` run sends
bursts of snoop hits that write one set, or two sets in turn, with one- and
two-bit injected errors, and predicts every answer and counters 1, 2, 12 and
13 from the filter state that the bursts must leave. A monitor in the
simulator's file list also compares each F3 view with the set as the SRAM
holds it once the writes in F4 and the write-back cycle have landed, and
fails a lookup that leaves F1 while a snoop to its set that may forward is
in F2.

After write-backs, each bank alternates between the snoop class (an entry's
install, then replays, then new snoops) and request lookups (oldest first),
so neither class waits more than one grant while the other has work.

Sustained filter rates
~~~~~~~~~~~~~~~~~~~~~~

The two banks give two accesses per cycle. A snoop that misses costs one
access, and a snoop hit that updates, a request lookup (read and its
pending-way write) and an install cost two each. S1 takes one new snoop per
cycle.

.. list-table::
   :header-rows: 1

   * - traffic
     - sustained rate
   * - snoop misses spread over both banks, no requests
     - 1 per cycle (the S1 limit)
   * - snoop misses to one bank, no requests, also all to one set
     - 1 per cycle
   * - snoop hits that update, spread over both banks
     - 1 per cycle
   * - snoop hits that update, all to one bank
     - 0.5 per cycle
   * - snoop hits that update, all to one set
     - 3 in 7 cycles (the fourth waits for the first one's F4 write and
       then for three write-backs)
   * - requests, each a lookup and an install (4 accesses)
     - 0.5 per cycle over both banks, 0.25 per bank
   * - requests to one bank during a snoop flood of that bank
     - at least 0.125 per cycle (every second grant, 4 accesses each)

The fill workload needs about 0.14 requests per cycle (10 GB/s of 64-byte
lines at 1.13 GHz), well inside these rates, so a flood of one bank cannot
stop the other bank's fills and still leaves the flooded bank 0.125 requests
per cycle.

The rows are the filter's capacity. The block as a whole sustains 0.18
requests per cycle over both banks and 0.17 into one bank, with a host that
answers in one cycle and every credit in use (run record Request rate with
a one-cycle host). The completion sequencer sets that rate: it installs and
retires one entry at a time, in 5.5 cycles (6 when every install waits for
the same bank).

Filter entries
~~~~~~~~~~~~~~

The line address splits into bank (bit 0), set (bits 8:1) and tag (bits
45:9). A 64-bit entry holds 57 data bits and 7 check bits of a (64,57)
SEC-DED code. Way w sits in SRAM w/2 of its bank, in bits 63:0 of the word
for an even way and 127:64 for an odd one.

.. list-table::
   :header-rows: 1

   * - field
     - entry bits
     - meaning
   * - tag
     - 36:0
     - line address bits 45:9
   * - state
     - 39:37
     - ``I``, ``S`` (L2 holds it shared), ``E`` (L2 owns it, perhaps dirty),
       ``PEND`` (way reserved for an entry's line), ``PEND_S`` (way reserved
       for an upgrade whose line the L2 still holds shared), ``EVICT`` (way
       holds a victim that an entry is evicting), ``S_FORWARDED`` (L2 held it
       shared when a ``SNP_DATA`` of it was forwarded, and may have given up
       the copy)
   * - entry
     - 46:40
     - the tracker entry that a ``PEND`` or ``EVICT`` way belongs to
   * - spare
     - 56:47
     - zero
   * - check
     - 63:57
     - SEC-DED check bits

After every ``rst_n`` a sweep writes zero, a valid codeword with state
``I``, to all 256 words of every filter SRAM. The SRAM contents are random
after power-up, so the gateway takes no snoop or request until the sweep is
done.

Ordering and flow control
-------------------------

These rules keep the host's order and make every wait finite.

#. A snoop that matches an entry already sent to the host, or one that is
   completing, joins that entry's list in the blocked-snoop queue. A snoop
   that matches an entry not yet sent goes on and holds that entry's issue
   from its S1 cycle until it leaves F4. An entry counts as sent once link
   egress has taken it, and it is taken only with a ``REQ`` credit that no
   earlier request holds, so with no credit a request waits in the tracker
   and snoops to its line go on. A snoop that finds a ``PEND_S`` way treats
   it as a shared copy: ``SNP_DATA`` is answered ``RSP_S``, and ``SNP_INV``
   is forwarded and the way becomes ``PEND``. Every unsent upgrade that a
   forwarded snoop holds is then sent as a read for ownership, whatever its
   way showed, because any forwarded snoop may have taken the L2's shared
   copy. That includes a ``SNP_DATA`` forwarded only because a bad way hides
   the set, which the L2 may answer with ``shared`` = 0. ``RD_OWN`` is
   always safe.
#. An entry is sent to the host only after every snoop that arrived on the
   link before the entry was allocated has left F4 or joined the
   blocked-snoop queue. Each entry records the snoop arrival count when it is
   allocated, and snoop control counts snoops in order as they leave F4. An
   entry that looks up again after a wait records the count again at that
   lookup, because a snoop to its line that arrived during the wait can
   still be in the snoop queue, and the host ordered it ahead of the
   request.
#. A request that matches a live entry gets an entry of its own, which waits
   until the older entry retires. A clean ``EVICT`` that matches no live
   entry takes an ``EVICT`` slot instead, when one is free (see Entry
   lifetime). A request that finds no free entry (or slot) waits in R1,
   matches again every cycle and acts only in the cycle in which it is
   allocated, as a stalled S1 does.
#. A new snoop enters S1 only with a blocked-snoop slot, a link egress answer
   slot and a snoop-response line reserved for it. The snoop-response line's
   index is also the snoop's forwarded-snoop table entry and its tag at the
   L2, so the 64-entry table needs no reservation of its own. F4 returns
   what the snoop did not use. A replay already owns its slot and needs the
   other two. A snoop without its reservations waits before S1, so a full
   blocked-snoop queue never occupies S1 and replays can always pass.
#. An entry completes when its host answer (and data, for a read) has
   arrived and the L2 has taken its fill or grant at the fabric port, so a
   snoop to the line is never answered while the fill still waits in the
   fabric egress. Its
   install (the pending way made valid) then goes through the filter first,
   at replay priority, followed by its blocked snoops in arrival order. A
   replayed snoop does not block on its own entry. The entry retires after
   its last replay has left F4, and never in a cycle in which a snoop joins
   its list.
#. The fabric ingress never refuses a snoop answer or a back-invalidate
   answer, because each forwarded snoop and each back-invalidate holds a
   snoop-response line. Requests are paced by the L2's N credits. A credit
   goes back when an entry retires, when a clean ``EVICT`` takes an
   ``EVICT`` slot, or early, when the fabric egress accepts an entry's fill
   or grant, for at most three entries at a time. R0 never waits: a
   request that finds no free entry waits in R1, and the two-place request
   queue behind R0 holds the ones that follow it. Entry lifetime shows that
   no more than three requests can be waiting.
#. Host answers and data are taken without waiting for anything on the
   snoop path, and their credits are returned as they are taken. Only the
   snoop channel ever backs up.
#. A set conflict holds the allocating entry, not the pipeline, while the L2
   gives up the victim. The victim way goes to ``EVICT`` naming the entry,
   the entry takes a snoop-response line and sends ``BINV``. A clean answer
   resolves the victim. A dirty answer puts the line in that snoop-response
   line, the entry sends it to the host as ``WB``, and the victim is resolved
   when the ``WB`` is on the link. Only then does the way become ``PEND``
   for the entry's own line and the entry's own request go to the host. The
   lookup that finds the conflict also takes a write-back slot in F4, which
   keeps the victim's bank and set and gives the ``WB`` its tag, so the
   ``WB`` never waits and the entry does not wait for ``WB_ACK``. A lookup
   that finds all eight slots in use is dropped in F4 before it writes the
   victim way, and its entry waits unsent, holding no snoop, until a slot
   frees (rule 10). A clean answer to the ``BINV`` frees the slot at once.
   Until the ``WB_ACK`` frees the slot, every L2 request
   (read, upgrade or an ``EVICT`` in an entry) whose lookup falls in the
   slot's bank and set waits and then looks up again, because once the way
   is ``PEND`` nothing names the victim line. The compare is made in F3
   against the live write-back slots, so S1 is untouched. The entry's own
   request goes only after the snoops that joined it through the victim way
   have replayed.
#. A clean ``EVICT`` in an ``EVICT`` slot looks up in allocation order
   with the entries' first lookups and writes its way invalid (Entry
   lifetime). Any other L2 ``EVICT`` takes an entry and looks up like a
   request. A clean ``EVICT`` writes its way invalid and never blocks a
   snoop. A dirty ``EVICT`` blocks snoops from its lookup, which writes the
   way invalid, until its writeback has left on the link, and in between it
   sends ``BINV`` as a victim does, also when the lookup finds the line gone,
   because only the L2's answer tells whether it still holds the line. It
   writes back only if that answer is dirty. Before the lookup a snoop to
   the line is handled from the filter, so a forwarded snoop takes the
   dirty line from the L2 and ends the ``EVICT`` there. A dirty ``EVICT``
   takes its write-back slot at its lookup as a victim's entry does (rule
   8), and its entry completes once the ``WB`` has left.
#. A snoop that finds a victim way (``EVICT`` at F4), or matches a
   blocking ``EVICT`` entry in S1, joins that entry's
   list and replays when the victim is resolved. It then finds the line no
   longer held and is answered ``RSP_I``. It never waits for ``WB_ACK``,
   because the host may hold ``WB_ACK`` until its own snoop to the line is
   answered. A request that finds a victim way waits until the entry that
   owns it retires, and one whose bank and set are those of a live
   write-back slot, or that needs a slot and finds none, waits until a
   write-back slot frees, and each then looks up again. Such a request has not been sent
   to the host and holds no snoop, so a host that holds ``WB_ACK`` behind its
   own snoop to the line cannot deadlock it. A victim way with a two-bit
   error is met the same way (Error correction).

#. An entry records at its lookup how many snoop answers are owed to the
   link (an L2 answer counts from the cycle the fabric ingress takes it, a
   direct answer from F4) and is sent only after that many have left link
   egress. Snoop control passes answers to link egress in the order they
   were counted, so the count is exact. This keeps a read from overtaking
   the dirty answer of a snoop that the L2 answered just before asking for
   the line again, which would let the host answer from stale memory. The
   L2 may also ask for the line before its answer has arrived, so a lookup
   (other than an ``EVICT`` slot's) whose bank and set are those of a
   forward that the L2 has not answered is dropped in F4, like one held by
   a write-back slot, and its entry looks up again after the L2's next
   answer. Snoop control keeps the bank and set of each unanswered forward,
   at most eight (one per egress answer slot).
#. A fill, grant or ``BINV`` is offered to the fabric egress only after
   every forwarded snoop queued before the entry's host request (for a
   ``BINV``, before its lookup) has been taken by it. The fabric egress is
   in order, so the L2 always sees a forwarded snoop ahead of a later fill
   or back-invalidate of the same line.

Waits are bounded as well as ordered. Every pick among waiting entries
either goes round-robin (host requests), takes turns between two sources, or
takes the lowest entry but gives each waiting entry a turn. For the last
kind a turn pointer walks the entries, one a cycle, and stops at one that is
waiting. From the next cycle, and for as long as that entry still waits, the
pick may take only that entry, and once the pick takes it the pointer walks
on (``dcoh_turn``). A pick of another entry never ends the turn, and the
pick is never left idle by a turn whose entry has stopped waiting. An entry
that starts to wait is therefore picked before its pick has served 2N
others. Without the turns,
host answers and L2 traffic can bring low entries back faster than a pick
serves them, and a high entry waits for as long as that traffic lasts. The
table gives each pick and its bound. Each pick in turn waits only for its
port (a host credit, the fabric egress, the L2's ``ready`` or a snoop-response
line), and the waits of rules 1, 8, 9 and 11 come on top and last as long as
the partner's answer.

.. list-table:: Picks among waiting entries
   :header-rows: 1
   :widths: 26 40 34

   * - pick
     - rule
     - an entry waits at most
   * - host request
     - round-robin from the last one sent
     - N - 1 requests
   * - completion sequencer (install, replays, retire)
     - lowest entry with turns, picked a cycle ahead; the running entry
       does not wait
     - 2N sequences
   * - filter lookup
     - first lookups (oldest first) and woken entries alternate while both
       wait (whether woken entries wait is taken from a flop); woken
       entries lowest first with turns
     - 4N lookups (woken entry), 1 lookup (first lookup at the head)
   * - fill or grant, ``BINV``
     - lowest entry with turns
     - 2N of that kind
   * - writeback
     - lowest entry with turns; after each host request that leaves while
       a writeback waits, the writeback has the port first
     - 2N writebacks, each behind at most one request

For example, with a host that answers each read one cycle after it arrives
and an L2 that sends a read whenever it has a credit, the sequencer retires
an entry every 5.5 cycles and N entries come back to it; a snoop that joins
entry 49 at N = 50 replays within 2N = 100 sequences, about 550 cycles, where
the lowest-first pick alone left it waiting for as long as the traffic
lasted.

Rules 8 to 10 settle the question that the plan left to the message model:
the snoop to a victim waits only for the writeback to leave, not for its
completion, so a host that holds a writeback behind its own snoop cannot
deadlock the gateway. The host learns the line's value from the writeback,
which the ordered link delivers before the snoop's answer.

Rule 1 covers the upgrades whose entries exist when the snoop passes S1.
The L2 can also send an ``UPGRADE`` after the gateway has forwarded a snoop
of the line but before that snoop reaches the L2. Such a request meets no
hold. It may wait in R1, wait behind an older entry of its line, or be held
by rule 11 until the L2's answer, and so look up after the L2 has given up
its copy. The filter settles these orders, because the forward has already
written the line's way when the upgrade looks up: F1 stalls every later
lookup of the set until that write is done. A forwarded ``SNP_INV`` leaves
the way ``I`` (or ``PEND``), and a forwarded ``SNP_DATA`` of a line that the
filter shows shared writes it ``S_FORWARDED``. An upgrade whose lookup finds
either reserves ``PEND`` and goes to the host as ``RD_OWN``. A forwarded
``SNP_DATA`` of a line in ``E`` leaves it ``S``, which is safe for upgrades:
the L2 owned the line when the snoop was forwarded, so none of its
``UPGRADE``\ s was on the way, and one that it sends after its answer holds
the copy that the answer kept. The cost is that the first upgrade after a
forwarded ``SNP_DATA`` of a shared line goes as ``RD_OWN`` even when the L2
kept its copy. The way stays ``S_FORWARDED`` until the next install, claim,
``EVICT`` or ``SNP_INV`` of the line rewrites it.

For example, the L2 holds X shared, and a bad way in X's set makes the
filter forward every snoop to it. The L2 sends ``UPGRADE`` X while the
host's ``SNP_DATA`` X is on its way to the L2, and answers the snoop with
``shared`` = 0. The upgrade's lookup finds ``S_FORWARDED`` (or its entry was
held by the snoop), so the host gets ``RD_OWN`` X and the L2 gets
``FILL_E``.

Entry lifetime
~~~~~~~~~~~~~~

The fill bandwidth is N lines per entry lifetime, so at the goal of 0.15
GB/s per entry (7.50 GB/s at N = 50) an entry may spend 426.7 ns a fill.
The host phase takes 403 to 405 ns of that, which leaves about 22 ns for
everything else. The frozen RTL spent 40.6 ns, about half of it on work
that was not the entry's own round trip: clean ``EVICT``\ s held entries
through a lookup and a turn of the completion sequencer, dirty ``EVICT``\ s
and victims held theirs for about 460 cycles until ``WB_ACK``, and every
request waited for the credit loop (retire, ``l2_req_credit``, the L2, R0,
R1, about four cycles) after its entry was already free. We take that work
out of the entries with three small tables and an earlier credit. The
completion sequencer stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 22 10 78

   * - table
     - size
     - contents
   * - ``EVICT`` slots
     - 2
     - line address (46 bits) and valid bit of a clean ``EVICT`` waiting
       for its lookup; slot s has the lookup index N + s (50 and 51)
   * - write-back slots
     - 8
     - bank and set (line address bits 8:0), entry index until the ``WB``
       has left, valid bit and sent bit; slot s gives its ``WB`` the link
       tag 128 + s
   * - request queue
     - 2
     - L2 requests (opcode, request id, address, dirty bit) behind R0,
       in the fabric ingress
   * - early-credit count
     - 0 to 3
     - entries that have already returned their credit and not retired

**Clean EVICTs.** In R1 a clean ``EVICT`` that matches no live entry takes
the lowest free ``EVICT`` slot, in the same one-cycle match-and-allocate
step in which a request takes an entry. A clean ``EVICT`` that matches a
live entry, or finds both slots taken, takes an entry as before. The
``EVICT`` returns its credit as it takes the slot. The slot's lookup index
joins the queue of first lookups in allocation order, and the slot frees
when its lookup is loaded into the lookup register. The slot needs no
address compare in R1 and never uses the completion sequencer, for these
reasons:

* Every lookup of a request allocated after the ``EVICT`` is loaded after
  it. First lookups leave in allocation order, and a lookup that goes
  ahead of them (a request that waited and looks up again) belongs to an
  entry that first looked up earlier, or chained behind one that did.
* A lookup holds every later access to its set in F1 until it has left
  F4, and the write-back goes first, so no later lookup reads the set
  before the ``EVICT``'s write.
* The lookup can find the line's way valid (it goes ``I``), find no way
  (nothing is written), or find it pending. A ``PEND`` or ``PEND_S`` way of
  the line belongs to an entry of that line, which was either live in the
  ``EVICT``'s R1 cycle (so the ``EVICT`` took an entry) or allocated later
  (so it looks up later). An ``EVICT`` way is a victim that an entry is
  giving up, and that entry's claim removes the line, so the slot's
  ``EVICT`` ends there without a write. The tracker ignores the result of
  a slot's lookup.
* The F3 compares against the write-back slots and the unanswered
  forwards (rules 8 and 11) do not apply to a slot's lookup: a line that the
  L2 still holds clean is never the victim of a write-back awaiting
  ``WB_ACK`` nor a line whose dirty answer is on its way, and writing
  another line of the set invalid changes nothing that those need.
* A snoop to the line is handled from the filter before and after the
  lookup, so a clean ``EVICT`` never blocks a snoop (rule 9).

**Write-backs.** An entry takes its write-back slot in F4 of the lookup
that will send a ``BINV``: a set conflict, or a dirty ``EVICT`` that does
not wait for a pending way of its line. The lowest free slot takes the bank
and set and the entry's index, and the entry keeps the slot number with
its victim tag. With no slot free the lookup is dropped like a held one
(below), so the victim way is not written and no snoop joins the entry.
The ``WB`` leaves with tag 128 + s as soon as the L2's dirty answer is in,
and a clean answer frees the slot instead. When link egress reports the
``WB`` on the link, a victim's entry goes on to claim its way and a dirty
``EVICT``'s entry completes, as before, but neither waits for ``WB_ACK``.
Link ingress passes every ``WB_ACK`` to the tracker, and one whose tag is
that of a slot whose ``WB`` has left (128 to 135) frees the slot. Any other
``WB_ACK`` is unexpected and counts in ``proto_error``.

We first let the ``WB`` take its slot when it was ready to leave, and let it
wait in its entry while all eight were in use. That entry already blocked
snoops to its line (rules 9 and 10), so those snoops waited for the
``WB_ACK``\ s of other lines, which the host may hold until its own snoops
are answered: with the blocked-snoop queue full of such snoops nothing
moved again. The message model with the entry lifetime tables found the
same deadlock. Taking the slot at the lookup leaves every wait for a slot in
an entry that has not been sent and blocks nothing.

F3 compares the set of every
lookup of an entry with the eight slots. A lookup that matches a live slot
is dropped in F4, and its entry waits (``WAIT_ANY``) until an entry
retires, a slot frees or the L2 answers a forward (rule 11), and then looks
up again. The waiting entries see a slot free one cycle late, from a flop,
which keeps the link ingress tag off every entry's next state. A held
lookup that reaches F4 in that late cycle looks up again at once, because
its F3 compare saw the slot just before it went. The compare takes only
slots whose ``WB`` has left, as before: until then the victim way is still
``EVICT`` and names its entry, so a lookup of the victim line waits for
that entry, and one of another line of the set may reserve a way. The
protocol models hold the set from the lookup that takes the slot, which
is stricter. The snoop-response line of the ``WB`` goes back when its data
leaves, as before.

**Credits and the request queue.** An entry returns its credit early when
the fabric egress accepts its fill or grant and fewer than three
entries hold an early credit. From then on the entry only installs its line
and replays its blocked snoops, which takes about as long as the credit
loop, so the next request is usually in R1 when the entry retires. It
allocates in the cycle after the retire. A request that finds no free entry
waits in R1, and R1 loads from the head of the request queue, or from R0
when the queue is empty, in a cycle in which R1 is empty or allocates.
Fabric egress adds up the credits of a cycle (a retire without an early
credit, an early credit and a clean ``EVICT`` taking a slot, so up to three)
and pulses ``l2_req_credit`` once a cycle while any is owed.

The queue never overflows. Each of the N credits is at the L2, in a request
on its way (R0, the queue, R1), held by an entry, or owed by fabric egress.
An ``EVICT`` slot holds no credit, and a request never waits for one, since
a clean ``EVICT`` that finds both slots taken goes to an entry. An entry
that returned its credit early still occupies its place, and there are at
most three of them. A request waits only while every entry is occupied,
and then at most three credits are outside the entries, so at most three
requests are waiting: one in R1 and two in the queue. R0 therefore never waits, and snoop answers and
back-invalidate answers, which share it, pass as rule 6 requires. The L2
still holds at most N credits.

A request that waited in R1 takes its snoop arrival stamp (rule 2) when it
is allocated. The snoops that arrived while it waited found no entry for
it and went through the filter. The request then waits for them to leave
F4, as a request that arrived after them would. The snoop-first order of
S1 and R1 in one cycle is unchanged.

**Phase budget.** The lifetime monitor in the testbench splits each entry's
time into phases. The frozen column is its table for the ``workload`` run
at seed 1 on the frozen RTL (run record Fill bandwidth per tracker entry),
the planned column is what the change was designed to give, and the
measured column is the same run on this RTL (run record Fill bandwidth,
fourth attempt). All are in ns of entry time a fill.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 57

   * - phase
     - frozen
     - planned
     - measured
     - reason
   * - free
     - 7.63
     - 1.3
     - 1.38
     - The next request usually waits in R1 and allocates one cycle after
       the retire. Entries without an early credit still wait the full
       loop, and so does one whose credit the L2 spends on an ``EVICT``
       first. The early credit goes back three cycles before the fill
       reaches the L2, which leaves the loop more time.
   * - lookup wait
     - 1.81
     - 1.1
     - 1.18
     - Only reads wait in entries, 1.06 ns at the frozen rate. Clean
       ``EVICT`` lookups still share the lookup register from their slots.
   * - lookup
     - 6.59
     - 3.8
     - 3.95
     - Reads only. The ``EVICT``\ s' 2.77 ns leave the entries.
   * - same line, victim
     - 0.13
     - 0.1
     - 0.11
     - Dirty ``EVICT``\ s and victims, as before.
   * - issue wait
     - 1.80
     - 1.8
     - 1.79
     - Unchanged.
   * - host
     - 402.72
     - 403
     - 402.44
     - Set by the host's round trip.
   * - fill
     - 1.78
     - 1.8
     - 4.45
     - The fill now counts until the L2 takes it at the port (rule 5),
       three cycles after fabric egress accepts it.
   * - completion
     - 16.78
     - 7.0
     - 5.75
     - The clean ``EVICT``\ s' 3.65 ns leave, and the sequencer, busy about
       78% of cycles, is busy about half of them, so the reads' queueing
       tail (14.8 cycles on average) shortens to 6.4 cycles.
   * - retire
     - 3.62
     - 0
     - 0
     - The wait for ``WB_ACK`` moves to the write-back slots.
   * - victim set
     - 0.60
     - 0.6
     - 0
     - The hold now waits for a write-back slot instead of an entry, and
       also for an unanswered forward (rule 11). No lookup was held in the
       window.
   * - all but host
     - 40.6
     - 17.5
     - 18.6
     -
   * - total
     - 443.3
     - 420.5
     - 421.1
     - 7.61 GB/s planned; the run measures 7.589 GB/s, 0.152 GB/s per
       entry

The rest of an entry's time is now about 18.6 ns a fill, inside the 20 to
22 ns budget, and the completion sequencer is left as it was.

The protocol models check these tables in their entry lifetime runs, with
one ``EVICT`` slot, one write-back slot and one early credit, and take the
write-back slot at the lookup as above. The new stamps of rule 2 and the
hold of rule 11 are checked only by the testbench.

**Area.** The tables and the queue add about 370 flops and their muxes,
snoop control's table of unanswered forwards adds eight banks and sets,
and every entry gets a clock gate for its snoop stamp. The tracker loses
the N set compares against the entries owed a ``WB_ACK``, the N ``WB_ACK``
flags and their decode. The plan estimated +50 um2. Synthesis of the
frozen RTL and of this one with the same synthesis settings (run record
Fill bandwidth, fourth attempt) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - this RTL
     - change
   * - synthesized cells
     - 85,058
     - 85,758
     - +700
   * - standard-cell area (um2)
     - 12,894.7
     - 13,091.1
     - +196.4
   * - tracker area (um2)
     - 5,020.1
     - 4,728.6
     - -291.5
   * - snoop control area (um2)
     - 2,094.2
     - 2,160.9
     - +66.7
   * - fabric ingress area (um2)
     - 168.0
     - 224.6
     - +56.6
   * - logic that synthesis placed at the top level (um2)
     - 714.9
     - 1,075.2
     - +360.3

The change costs about 0.8 points of utilization in both revisions (1 point
is 238.6 um2 of cells). The final revision's listed utilization miss
(67.53% against 67.5%) therefore widens to about 68.4% if its victim buffer
is carried over unchanged, and the base revision's utilization rises by
the same amount.

Error correction
~~~~~~~~~~~~~~~~

F3 corrects a single-bit error in any way and flags a two-bit error. A way
with a two-bit error is never taken as a miss: if the addressed set holds
one, a snoop that would be answered directly is forwarded to the L2 instead,
and the error log records bank, set and way. Such a way is also never a hit,
a free way or a victim, and every write to its word (an install, a lookup's
reservation or victim, a snoop's update, an ``EVICT``) writes that half back
unchanged. An install or claim of the way itself writes nothing: the entry's
line is then not in the filter, but every snoop to the set is forwarded for
as long as the bad way stays. Only the sweep after the next ``rst_n`` clears
a bad way, so a bad way never turns good while the L2 may hold a line that
the filter does not show (the case below relies on this). A
``SNP_DATA`` that is forwarded for a bad way to a line that the filter shows
``S`` writes the line's way ``S_FORWARDED``, because the L2 may answer that
it kept no copy (ordering rules). A corrected word is written back with the
next write to that word, so a single-bit error elsewhere in the set is
counted again at each access until its own word is written.

A victim needs more than that. From the lookup that takes it until the L2
has answered its ``BINV`` clean, or until its writeback has left on the link,
the victim's line is held only by its ``EVICT`` way. If that way takes a
two-bit error (at the lookup's own write or later), no snoop or request can
find the line, although the L2 has not given it up. So while a victim of a
set is out, which its write-back slot records, a snoop that finds no hit in
that set beside a bad way joins the victim's entry as if it had found the
``EVICT`` way (rule 9). It replays after the entry's claim, is forwarded for
the bad way, and the L2, which has answered the ``BINV``, answers that it
holds nothing, so the host gets ``RSP_I``. A lookup that finds no pending
way of its line beside a bad way waits in the same case and looks up again
when a slot frees or an entry retires. A snoop or request to another line of
the set is held as well, for as long as the victim is out. Such a snoop
cannot tell which of the set's victims it is to, so a replay is held the
same way. When two victims of a set are out, a snoop to either joins the
entry of the first, and on its replay, once that victim is resolved, it
joins the entry of the other. The replaying entry's own victim is resolved
by then, and the host does not hand a line out again before its snoop is
answered.

A request whose set has no free way and no victim waits while any good way
of the set is reserved (``PEND``, ``PEND_S`` or ``EVICT``), as when every
way is reserved, because that way will become valid or free. When all eight
ways are bad, nothing can free before the sweep, so the lookup gives the
request way 0 without writing it and the request goes to the host at once.
An upgrade is sent as ``RD_OWN``, because its line cannot be found. The
entry completes as usual, but its install finds way 0 bad and writes
nothing, so the filter does not show the line. Its blocked snoops replay and
then it retires. The L2's copy stays covered, because every snoop to the
set is forwarded for as long as the bad ways stay. For example, after eight
reads of X1 to X8 in one set have each left their own way with a two-bit
error (at the reservation or at the install), a read of X9 in that set goes
to the host, its fill reaches the L2, and a later ``SNP_DATA`` of X9 is forwarded to the L2
as for every line of the set. An ``EVICT`` of such a line finds nothing to
write, and a dirty one still sends its ``BINV`` (rule 9). In the final
revision such a set has no victim to take either. The protocol models leave
ECC out, so neither case is model-checked.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - arrangement
   * - snoop filter
     - ``fakeram_256x128``
     - 8
     - 2 banks of 4; one word holds two ways
   * - fill buffer
     - ``fakeregfile_64x64``
     - 8
     - line k belongs to tracker entry k; written from the link, read to the
       fabric
   * - snoop-response buffer
     - ``fakeregfile_64x64``
     - 8
     - 64 lines from a free list; written from the fabric, read to the link

Snoop-response lines
~~~~~~~~~~~~~~~~~~~~

The snoop-response buffer's free list gives snoop control the lowest free
line and the tracker the highest. Snoop control keeps two lines in hand and
gives a new snoop or a replay one of them together with an egress answer slot.
A forwarded or parked snoop keeps its line, which is also its
forwarded-snoop table entry, until its answer leaves, and a line that comes
back waits in a release queue that frees one line a cycle. The tracker holds
a line for each back-invalidate and its writeback, each of which also holds
one of the eight write-back slots, and one spare, so at most nine lines.
The argument below allows for N + 1 = 51, as before the slots.

The two ends therefore never meet. The tracker takes a line only when every
line above it is in use, so while snoops keep below line 13 (64 - 51) the
tracker never goes below it. A snoop takes line 13 only when the snoop side
already holds all 13 lines below it, and that side holds two lines in hand,
one per answer slot in use (eight at most) and the lines in its release queue
whose slots have already gone back. A probe of the twelve bench runs saw at
most two lines in that queue and 57 of the 64 lines in use. The highest line
given to a snoop was 10 and the lowest back-invalidate tag 18, so
forwarded-snoop table entries 13 to 63 are never used and no line above 12 is
ever the lowest free one.

The reference model checks that every forwarded snoop's tag is below 13 and
every back-invalidate's tag is 13 or more. In every cycle it also checks that
the forwards seen at the ports hold at most eight lines, and the
back-invalidates with their unsent writebacks at most N.

The kit's simulation model of ``fakeregfile_64x64`` has the wrong ports and
its ``fakeram_256x128`` model ORs writes, so the project has its own models
of both in ``models/``. Both macros have typical-only Liberty (an abstract
view), so their timing carries a 10% derate, and every figure that rests on
them is an estimate. At the slow corner, with the derate, a macro's
clock-to-output is 240 ps and its input setup 55 ps, which leaves the F2
read-to-register path about 500 ps of slack and the S1 logic that drives
the SRAM inputs about 760 ps after the launching flop.

Clocks, resets and test
-----------------------

Every port runs on ``clk`` except the AHB port on ``hclk``, which is
asynchronous to it. The AHB bridge crosses by a four-phase request and
acknowledge through two-flop synchronizers, with address and data held
stable while the request is up. The crossing's address, write-data and
read-data registers have no reset and load only when the handshake is at
rest, so a capture near either reset edge always takes stable bits.

Both resets assert asynchronously and release through two-flop reset
synchronizers. Internal logic resets synchronously, so that every flop can
be a scan flop. The port flops that grant transfers (credit returns,
``l2_rx_ready``, ``l2_req_credit``) and the valid outputs clear
asynchronously, so no port accepts or offers a transfer in the cycle that
reset asserts. ``hreadyout`` is the one flop that the ``hresetn`` pin sets
directly, because an AHB slave must drive it high in reset. These and the
reset synchronizers are the only flops outside the scan chains.

Reset lengths
~~~~~~~~~~~~~

The minimum low time of ``rst_n`` follows from what it must clear. The main
domain resets at the first ``clk`` edge, because every internal reset is
synchronous to the synchronizer's output, which asserts at once. The AHB
side must end a transfer already in the crossing, and lower the bridge's
request, early enough that the main side sees the request low when it
leaves reset. Otherwise it would make an access with the crossing's
registers and wait forever for the request to fall.

The AHB side takes the main domain's synchronized reset as data, through a
two-flop synchronizer on ``hclk``, and keeps the result as its
main-in-reset flag. The flag therefore changes only at ``hclk`` edges, and
every AHB-side flop sees it change at the same edge. We count the edges in
the worst case, with one edge lost to metastability at each synchronizer:

#. ``rst_n`` falls just too late for an ``hclk`` edge. The next edge
   samples it and the one after sets the flag.
#. The third edge after the first missed one acts on the flag and lowers
   the request, at most 3 ``hclk`` cycles after ``rst_n`` falls.
#. The request synchronizer on ``clk`` passes the fall on within
   2 ``clk`` cycles, again losing one edge.
#. The main domain's synchronizer releases at the second ``clk`` edge after
   ``rst_n`` rises, which can come about 1 ``clk`` cycle after the rise.
   The main side first reads the synchronized request at the next edge, so
   it must have fallen by that second edge.

The request is seen low in time when ``rst_n`` is low for at least
3 ``hclk`` cycles and 1 ``clk`` cycle (8.4 ns with the 2.5 ns and 0.886 ns
clocks). We specify 4 ``hclk`` cycles (10 ns) and at least 12 ``clk``
cycles. The larger of the two exceeds the bound by at least 2 ``clk``
cycles at any ratio of the clocks, and by 2.2 ns at the target clocks,
where 12 ``clk`` cycles (10.6 ns) is the larger. With ``scan_mode`` left at
1 the main domain leaves reset at the first ``clk`` edge after the rise, and
the bound grows to 3 ``hclk`` and 3 ``clk`` cycles (10.2 ns), which the
minimum still covers at the target clocks.

``hresetn`` must clear the AHB slave and the AHB side of the crossing. Its
synchronizer takes two ``hclk`` edges, and every AHB-side flop then resets
at the next edge, so its minimum low time is 3 ``hclk`` cycles (7.5 ns).

Scan
~~~~

Sixteen chains, fifteen on ``clk`` and one on ``hclk``, so that no chain
crosses clocks and no lockup latch is needed. They are balanced by length
and stitched by location after the first global placement. ``scan_mode``
bypasses the reset synchronizers. The clock gates are ICG cells whose test
enable is ``scan_en``. The functional mode holds ``scan_en`` at 0, and the
shift mode times it at 10 ns into every scan flop and clock gate, since the
tester switches it between shift and capture. ASAP7 scan flops have only an
inverted output, so the chains invert. No chain ends on a synchronizer's
first stage.

The bypass in each reset synchronizer is an inverter and an AND-OR cell
instantiated in the RTL and kept through synthesis. A plain mux was mapped to
one cell with a redundant term, through which the raw ``rst_n`` still
reached every synchronous reset with ``scan_mode`` at 0.

Interface timing budgets
------------------------

Every input lands in a flop near its pin and every output comes from a flop.
The budgets below are what is left inside the block, from the clock's mean
arrival at the port registers, after the outside delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - period (ps)
     - outside delay (ps)
     - uncertainty (ps)
     - inside (ps)
   * - link (``lnk_*``)
     - ``clk``
     - 886
     - 355
     - 27
     - 504
   * - L2 fabric (``l2_*``)
     - ``clk``
     - 886
     - 445
     - 27
     - 414
   * - AHB (``h*``)
     - ``hclk``
     - 2500
     - 1250
     - 75
     - 1175
   * - test, and every port in shift
     - both
     - 886, 2500 or 10000
     - 20% of the period
     - 27 or 75
     - about 80% of the period

The port registers must sit within 44 ps (5% of the period) of the clock's
mean arrival, so the clock tree is balanced for them first.

Floorplan
---------

The outline is a rectangle at 1.25:1 (width to height). Utilization is the
standard-cell area of the netlist handed to placement (synthesized, scan
flops swapped in, before buffering, tree or taps) over the core area outside
the macro footprints. The base netlist at 61% fixes the outline at RTL
freeze.

The RTL was frozen at commit ``4e371ec``. Its netlist handed to placement
has 85,647 cells of 14,545 um2, and the macros take 14,981 um2, so 61% asks
for a core of 220.30 x 176.24 um. On the site grid (0.054 um) and rows
(0.27 um) that is 4,080 sites by 653 rows.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 220.320
     - 176.310
     - 38,844.6
   * - die (core plus 1.08 um for the pins)
     - 222.480
     - 178.470
     - 39,706.0

Utilization in that core is 60.95%. The final drop must land in this
outline with identical pins. Its flow therefore does not build a floorplan
of its own: it takes the base revision's saved floorplan (die, rows, pins,
macros, taps and grid) and replaces only the standard cells and signal nets
with those of the patched netlist, which must have the base's ports and
macros. About 8% more logic brings the final netlist to about 66% in this
core. The two abstracts are compared pin by pin. From the freeze on, an RTL
change needs a reason from a report, a review finding or a failing test.

The core is shorter than two 84 um filter SRAMs, so the eight filter SRAMs
stand in one row as four facing pairs (MY and R0), each pair's bank logic in
the channel between them. Bank 0 is the west half. The row sits low, above a
south band of about 15 um that holds the fabric port registers and the
request ingress. The register files stand in two blocks of two rows of
facing pairs at the north corners: the snoop-response buffer in the
north-west under the ``lnk_tx`` data pins, the fill buffer in the north-east
under the ``lnk_rx`` data pins, each with a strip of link data registers
between it and its pins. The fabric side of each 512-bit path runs down over
the filter row's outer pairs to its pins in the south-west (``l2_rx``) or
south-east (``l2_tx``), so the two paths never cross.

Routing uses M1 to M7; M8 and M9 carry power alone.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps shared with
signals, and a wide, dense M8 and M9 mesh for power alone. Each macro gets
M5 straps over its M4 supply pins. The 24 macros draw 3 mW each, 72 mW in
all, so the static drop is computed with the package's bumps as the only
sources: bump sites 40 um apart per rail, each fed over its pad's footprint
on the M9 straps, and a bump pair over each register-file block (the bump
map is in the integration notes).

The static drop limit is 3% of the supply on each rail. The sign-off run on
the frozen RTL (``signoff-3``) measured 227.7 mW on the workload at TT, most
of it in the macros, and a worst drop of 1.86% on VDD and 2.25% on VSS,
both at the north-east register files. At the worst VDD point the cells
right under the nearest bump's feed already drop 6.3 mV (0.90%), which is
the via stack and the layers below M8, and the other 6.7 mV (0.96%) is
spread across the mesh. The budget is therefore split evenly: 1.5% for the
M8 and M9 mesh and 1.5% for the layers below it, and at the VDD point each
part has about a third of its share left. The split rests on instance voltages only, since
the analysis reports no node voltages by layer.

The grid in that run has M8 and M9 straps of 2.0 um every 6 um per net, M7
straps every 5.4 um and macro M5 straps every 1.08 um. The first grid (M8
and M9 straps of 1.6 um every 8 um, M7 every 10.8 um) dropped 4.07%,
because an 8.36 um wide register file then had at most one M7 strap of each
net above it.

Flat timing across a hierarchy is not needed: the block is one flat level.

Protocol models
---------------

We checked the protocol with two Murphi models.
The message model has the host, the gateway and the L2 as processes that
exchange the messages of the interface specification over ordered channels.
The pipeline model runs S1 to F4 cycle by cycle with the tracker, the
blocked-snoop queue and the filter word, the F3 bypass of snoop writes,
and only the F1 set-conflict stall and the rule 4 reservations as stalls.
Both run under rumur: ``make model`` generates, compiles (``-O2 -mcx16``)
and runs them, and writes the C, the checkers and the logs to a build folder (``make -C model BUILD=dir``).
``make model-faults`` runs every seeded fault below and fails if one is not
found with an error trace, and ``make -j2 model-faults`` runs two groups of
them at a time. A run passes only when the checker ends with its own
verdict of no error. Both models also hold the final revision's victim buffer, which is
off in the runs below (see the final revision's protocol models), and the
tables of Entry lifetime, which are off unless a run says otherwise.

Each model is small enough to be explored completely. A run is bounded by a
budget of L2 requests and host snoops, so every run ends, and the checker
reports any run that stops with a snoop, a request, a writeback or an
acknowledgement still outstanding. That is our deadlock check: every snoop
and every request is answered within the budget. A message that a state does
not expect is an error.

Message model
~~~~~~~~~~~~~

The host is a home agent with its own cache, memory and a record of what it
has granted to the GPU. Its cores read, take ownership and write, and it
snoops the GPU when its record says the GPU may hold the line. It answers
every request at once, as the interface requires, and may hold a
writeback's ``WB_ACK`` until its own snoop to that line is answered. The
model chooses, per writeback, whether the host holds it. When a grant to the
GPU is sent while the host's own snoop to the line is out, the host cannot
tell whether the gateway applied the snoop before or after the grant, so it
keeps the grant in its record and snoops again.

The L2 reads, upgrades, writes lines it owns, and evicts clean and dirty
lines. A dirty ``EVICT`` keeps the line until the first ``BINV`` or
forwarded snoop, as the interface specification states, and the L2 may ask
for the line again before that.

The gateway has the snoop queue, the tracker with ordering rules 1 to 5, the
arrival stamp, the blocked-snoop lists, the filter, the rule 4 reservations,
set conflicts with ``BINV`` and ``WB``, rule 8's set compare against entries
owed a ``WB_ACK``, the L2's ``EVICT``, and the link and
fabric egress queues. A snoop goes from admission to its decision in one
step, so the model has no pipeline timing.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - size
   * - lines, all in one filter set
     - 2
   * - ways in that set
     - 1 (every second line is a set conflict)
   * - tracker entries and L2 request credits
     - 2
   * - host snoop credits and snoop queue
     - 2
   * - blocked-snoop slots, egress answer slots
     - 1, 1
   * - snoop-response lines (forwarded-snoop table)
     - 2
   * - credits on each gateway-to-host channel
     - 1
   * - budget: L2 requests, host snoops
     - 4, 3

The model checks five properties:

* Ownership: the L2 and the host never hold a line with one of them
  exclusive and the other holding any copy.
* Data: every copy held by the L2 or the host is the latest written. Each
  data message and copy carries one bit, set when it holds the latest write
  and cleared for every other copy of the line at each write, which is a
  version number compared with the latest.
* Order: an entry is never sent to the host while a snoop to its line that
  arrived before the entry's allocation is still in the snoop queue.
* Writeback: the host never receives a request for a line whose writeback
  it has not yet acknowledged (DR-4).
* Deadlock, as described above.

It leaves out the pipeline timing, the second filter bank, ECC, the reset
and the sweep. Credits that the gateway returns to the host and to the L2 are counted, but their pulses are not
modelled, and runs longer than the budget are not explored.

Pipeline model
~~~~~~~~~~~~~~

One rule is one clock cycle. In each cycle the write-back register takes the
bank port first, F4 decides, the stages shift, S1 matches its snoop against
the tracker as it stood at the clock edge, F1 grants the port (install, then
the S1 snoop, alternating with request lookups), S1 loads a replay or a new
snoop with its reservations, entries are sent and retired, and R1 allocates
an entry after the snoop of the same cycle. A blocked snoop travels S1 to F4
as a no-access op so that the in-order count for the arrival stamp holds.
The host, the fabric egress and the L2's answers act between cycles at any
time.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - size
   * - lines, all in one bank and set
     - 2
   * - ways in that set
     - 2 (no set conflicts)
   * - tracker entries
     - 2
   * - snoop queue
     - 2
   * - blocked-snoop slots
     - 1
   * - egress answer slots, snoop-response lines
     - 1, 1 (2, 2 in the wide run)
   * - budget: L2 requests, host snoops
     - 3, 3

It checks that a direct answer tells the truth about the L2 at F4 (``RSP_I``
only if the L2 holds no copy, ``RSP_S`` only if it does not own the line),
that ``GRANT_E`` finds the L2's shared copy, that the filter covers every
copy in the L2, that every host snoop is held somewhere in the gateway until
its answer leaves, that F4 always finds the answer slot and line it needs,
the order assertion of the message model, and deadlock. In the base runs
it leaves out set conflicts, victims and ``EVICT`` (the message model covers
them), data
values, the second bank, ECC, and host ``REQ`` credits. Request lookups are
granted lowest entry first rather than oldest first, which matters for
starvation only.

Entry lifetime tables in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models hold the ``EVICT`` slots, the write-back slots, the early
credits and the waiting requests of Entry lifetime, switched on by their
constant ``LIFETIME``, so the runs above still check the frozen tracker.

In the message model an L2 request that finds no free entry waits in R1 and
then in the request queue, in arrival order, while the fabric ingress takes
snoop answers and back-invalidate answers past it. A request that arrives
with R1 and the queue full is an error, because R0 would have to wait. R1
allocates before the fabric ingress takes its next message, which stands
for the cycle after a retire in which the RTL allocates. A clean ``EVICT``
with no live entry of its line takes an ``EVICT`` slot. Slots look up in
allocation order, an entry allocated after a slot looks up only after it,
and a slot's credit goes back as the ``EVICT`` takes the slot. An entry takes a write-back
slot with the ``BINV`` that it sends (finding 3), its ``WB`` carries the
slot's tag, the entry goes on once the ``WB`` is on the link, and the
``WB_ACK`` (or a clean ``BINV_ACK``) frees the slot. The host may hold that ``WB_ACK`` until its
own snoop to the line is answered, and it fails any request for the line
that reaches it first.

In the pipeline model R0, the request queue and R1 come before allocation.
R1 matches rule 3 in every cycle, allocates into an entry that was ``FREE``
at the start of the cycle, and takes its arrival stamp when it allocates.
The L2 also sends clean ``EVICT``\ s, which the pipeline model had not done
before. First lookups, of entries and ``EVICT`` slots, are granted from one
queue in allocation order, and an entry that looks up again after a wait
goes ahead of them. F3 compares each entry lookup with the live write-back
slots, F4 drops a lookup that matched, and the entry waits for a retire or a
slot to free, or looks up again at once if a slot freed after the compare.
With one way and the victim buffer off, every set conflict takes the base
path and a write-back slot with its ``BINV``, and the host may hold the
``WB_ACK`` until its snoop to the line is answered, which the pipeline
model's host had not done before.

.. list-table:: Sizes of the entry lifetime runs
   :header-rows: 1

   * - item
     - message model
     - pipeline model
   * - lines, ways, tracker entries
     - 2, 1, 2
     - 2, 1, 2
   * - ``EVICT`` slots, write-back slots
     - 1, 1
     - 1, 1
   * - early credits, queue places behind R1
     - 1, 0
     - 1, 0
   * - blocked-snoop slots, egress answer slots, snoop-response lines
     - 1, 1, 2
     - 1, 1, 1
   * - victim entries
     - 0 (1 in the victim run)
     - 0 (1 in the victim run)
   * - budget: L2 requests, host snoops
     - 4, 2 (3, 3 in the victim run)
     - 3, 3

The design's 2 ``EVICT`` slots, 8 write-back slots and 3 early credits are
each cut to one, and the queue behind R1 to none, which keeps the count
that sizes the queue (one place in R1 or the queue for each early credit).
The message model ran 305 s with three host snoops, so it has two, which
is the least that finding 3 needs. The pipeline model has no dirty
``EVICT`` (the message model covers it), and both models return a credit
to the L2 at once rather than through the owed count and one pulse a cycle,
which can only bring a request sooner. With all lines in one set, a live
write-back slot always matches, so the wait of a set conflict for a free
slot in another set is not reached.

The models follow the design as it stood after finding 3: the write-back
slot is taken at the lookup that sends ``BINV``, and a clean ``EVICT``'s
credit goes back when it takes its slot. Entry lifetime compares a lookup
only with slots whose ``WB`` has left, and the models hold the set from the
lookup, which is stricter. These later parts are not in the models and are
checked by the testbench alone: the new snoop stamp of an entry that looks
up again (rule 2), the waiting entries' view of a slot free one cycle
late, and an entry's completion when the L2 takes its fill at the port. The
message model's L2 answers a forwarded snoop in the same step in which it
takes it, so it never asks for the line again while it still holds a dirty
answer, which is the case behind the hold of rule 11 on a lookup in the
set of an unanswered forward. The pipeline model's L2 can, and its
``victim``, ``full`` and ``lifetime-victim`` runs hold that lookup together
with the answer count (see the final revision's protocol models). Its other
runs have neither.

These checks are added: R0 never waits, an ``EVICT`` slot's lookup never
finds its line pending, the host's writeback check covers the write-back
slots, a ``WB_ACK`` for a slot that is not in use is an error, and the
deadlock check also requires every slot free and no request waiting.

Results
~~~~~~~

The message model's run time is for two threads, from the ``make model``
run of the entry lifetime tables on a shared machine. The pipeline model's
rows come from its ``base`` and ``wide`` runs after the F3 bypass and the
lookup's wait behind a snoop in F2 were added, at one thread.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - message model
     - 8,344,310
     - 102 s
     - no error
   * - pipeline model
     - 1,839,050
     - 75 s
     - no error
   * - pipeline model, two answer slots and lines (``make -C model wide``)
     - 2,677,904
     - 117 s
     - no error

The entry lifetime tables lengthened the message model's state record, and
rumur's symmetry reduction, which sorts the state data, now merges a few
symmetric states less often. The message model's counts therefore differ
from the earlier runs by less than 0.01% (8,344,273 before), with the same
behaviour. The pipeline model has no scalarsets, and its counts moved only with the
F3 bypass, which lets an op follow a snoop's write more closely.

Every seeded fault is found, except fault 11 (see the findings). The make
variable ``FAULT`` selects one, and 0 is the real design.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - fault
     - change
     - found
   * - 1
     - a snoop to a victim waits for ``WB_ACK`` (the alternative of rule 8)
     - deadlock
   * - 2
     - no arrival stamp (DR-2)
     - order assertion
   * - 3
     - an upgrade is never turned into ``RD_OWN`` (DR-3)
     - ``GRANT_E`` to an L2 without the copy
   * - 4
     - a snoop treats an upgrade's pending way as not held
     - ownership
   * - 5
     - a dirty victim is released at ``BINV_ACK`` (DR-4)
     - data
   * - 6
     - the host holds a request's answer behind its own snoop
     - deadlock
   * - 7
     - replays go before the install (DR-12)
     - ownership
   * - 8
     - no answer stamp (finding 1)
     - data
   * - 9
     - an ``EVICT`` blocks snoops from its allocation (finding 2)
     - deadlock
   * - 10
     - no set compare against entries owed a ``WB_ACK`` (rule 8)
     - writeback
   * - 11
     - a new snoop enters S1 without a blocked-queue slot (DR-1)
     - not found
   * - 12
     - no answer slot or line reserved before S1 (DR-6)
     - F4 finds no answer slot
   * - 13
     - the issue hold leaves out the snoop in S1 (wide run)
     - ``RSP_I`` while the L2 holds the line
   * - 14
     - an entry may retire in a cycle with an append (DR-5)
     - a host snoop is lost
   * - 15
     - the install rides as a request lookup behind the replays (DR-12)
     - ``RSP_I`` while the L2 holds the line
   * - 16
     - no arrival stamp, cycle level (DR-2)
     - order assertion
   * - 17
     - no F1 set-conflict stall
     - the filter drops an L2 copy
   * - 18
     - no issue hold at all (DR-3, wide run)
     - ``RSP_I`` while the L2 holds the line
   * - 19
     - an upgrade is never turned into ``RD_OWN``, cycle level (DR-3)
     - ``GRANT_E`` to an L2 without the copy
   * - 20
     - an install writes an exclusive grant's way shared
     - ``RSP_S`` while the L2 owns the line

The entry lifetime runs (``make -C model lifetime``, ``lifetime-victim``
and ``lifetime-requests``) pass with the fix of finding 3. The message
models ran at two threads, and the pipeline models again at one thread after
the F3 bypass and the lookup's wait behind a snoop in F2 were added.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - message model, entry lifetime tables
     - 13,861,546
     - 182 s
     - no error
   * - pipeline model, entry lifetime tables
     - 5,066,203
     - 211 s
     - no error
   * - message model, entry lifetime tables and one victim entry
     - 11,204,362
     - 154 s
     - no error
   * - pipeline model, entry lifetime tables and one victim entry
     - 5,336,424
     - 239 s
     - no error
   * - pipeline model, entry lifetime tables, one victim entry, four L2
       requests and no host snoops (``make -C model lifetime-requests``)
     - 56,738
     - 2 s
     - no error

The victim rows are from the run of the lookup-time victim match (see the
final revision's protocol models). The ``lifetime-requests`` run is there
for fault 57, which needs a fourth request. With no host snoops it has no
answers to count.

Their seeded faults are found, except fault 56.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - fault
     - change
     - found
   * - 41
     - a clean ``EVICT`` takes a slot although an entry of its line is live
     - an ``EVICT`` slot finds its line pending
   * - 42
     - an entry allocated after an ``EVICT`` slot may look up before it
     - an ``EVICT`` slot finds its line pending
   * - 43
     - no set compare against the live write-back slots (rule 8)
     - the host gets a request for a line before its ``WB_ACK``
   * - 44
     - a ``WB_ACK`` frees its slot but wakes no waiting lookup
     - deadlock
   * - 45
     - every entry returns its credit early, without the limit of three
     - R0 finds R1 and the request queue full
   * - 46
     - a ``WB`` takes its write-back slot only when it is ready to leave,
       as first written (finding 3)
     - deadlock
   * - 47
     - link ingress takes ``WB_ACK`` only with a write-back slot's tag
       (finding 4, victim run)
     - deadlock
   * - 51
     - a lookup whose slot frees after the F3 compare waits for another
       retire or free instead of looking up again at once
     - deadlock
   * - 52
     - first lookups are granted lowest entry first, ahead of an older
       ``EVICT`` slot
     - an ``EVICT`` slot finds its line pending
   * - 54
     - a clean ``EVICT`` takes a slot although an entry of its line is live
     - an ``EVICT`` slot finds its line pending
   * - 55
     - a request that waits in R1 keeps the arrival stamp of the cycle it
       loaded into R1
     - order assertion
   * - 56
     - every entry returns its credit early, without the limit
     - not found
   * - 57
     - R1 matches the victims, as the final revision first did, so a read
       that waits there looks up again ahead of an older ``EVICT`` slot of
       its line (``lifetime-requests`` run)
     - an ``EVICT`` slot finds its line pending
   * - 58
     - a lookup is not held by an unanswered forward in its set (rule 11,
       victim run)
     - a request sent ahead of an older snoop answer to its line

Fault 56 needs a fourth L2 request, two to fill the entries and two more on
their early credits, and the pipeline model's budget is three. The message
model's fault 45 covers the same rule.

Findings
~~~~~~~~

Two faults were found in the ordering rules as first written, and the models
carry the fixes. The RTL must follow them.

1. A read can overtake a dirty snoop answer. The L2 answers a forwarded
   ``SNP_INV`` with its dirty line and at once asks for the line again. The
   new entry has no older snoop, so ordering rule 2 lets it go, and with no
   ``DAT`` credit its ``RD_SHARED`` leaves on the link ahead of
   ``RSP_I_DATA``. The host answers from memory, which is stale. We added an
   answer stamp: at its lookup an entry records how many snoop answers are
   waiting in the link egress (counted from the cycle the L2's answer is
   taken), and it is sent only after that many have left. The link egress
   keeps its answers in order, so the count is enough. Ordering the link
   egress so that no request passes an older answer would also work. The
   RTL keeps the count (ordering rule 11) and also keeps the answers in
   order while they wait in snoop control, where a round-robin pick over
   the forwarded-snoop table would otherwise reorder them.

2. A dirty ``EVICT`` of a line that is already a victim deadlocks. The
   ``EVICT`` entry waits for the victim's entry to retire, that entry waits
   for ``WB_ACK``, the host holds ``WB_ACK`` until its snoop to the line is
   answered, and the snoop waits on the ``EVICT`` entry. A second form runs
   through the blocked-queue slot: a replay joins an ``EVICT`` entry that is
   waiting under rule 3 and takes the last slot, while the snoop that would
   release a held ``WB_ACK`` waits for a slot. We changed the rule: an
   ``EVICT`` entry blocks snoops only from its lookup (which writes the way
   invalid) until its writeback has left on the link. Before its lookup the
   filter still shows the line, so a snoop is forwarded and the L2 answers
   with the data, which ends the ``EVICT``. A clean ``EVICT`` never blocks.

The model also settles the open question of ordering rule 8. A snoop to a
victim or an evicted line waits until the writeback has left on the link (a
clean line: until the L2 has answered the ``BINV``) and is then answered
``RSP_I``. It never waits for ``WB_ACK``. Keeping the victim matchable until
``WB_ACK`` deadlocks against a host that holds ``WB_ACK`` behind its own
snoop (fault 1), so that alternative is rejected. The writeback is on the
link ahead of the ``RSP_I``, and the link is ordered, so the host has the
data first.

A snoop that finds the pending way of an ``UPGRADE`` entry must treat it as a
shared copy: ``SNP_DATA`` is answered ``RSP_S``, and ``SNP_INV`` is
forwarded to the L2 and turns the upgrade into ``RD_OWN``. Answering
``RSP_I`` lets the host write the line while the L2 still holds it
(fault 4). The filter entry names the owning entry, so F4 can tell.

A host that holds a request's answer until its own earlier snoop is answered
deadlocks with ordering rule 1 in the race where the snoop and the request
cross on the link (fault 6). The interface specification already forbids
this host, and the bench host must keep to it. DR-2 is therefore checked as
an order property rather than through such a host.

The fault of DR-1 (a snoop holding S1 while it waits for a blocked-queue
slot) was not found at this size. With one snoop per line from the host,
the snoop in S1 waits on an entry that holds no blocked snoop, and that
entry retires without S1. The deadlock needs a target entry that cannot
retire without S1, such as one that waits for a ``WB_ACK`` the host holds,
and the pipeline model's host never holds a ``WB_ACK`` back, even in the
runs with victims. The reservation stays, and the bench
case of DR-1 should combine a full blocked queue with a held ``WB_ACK``.

The issue hold of rule 1 must include the snoop in S1 in the same cycle, and
F2 to F4. With one egress answer slot the race cannot happen, because the
snoop that would hold the entry cannot be in flight when the entry becomes
ready, so faults 13 and 18 are run with two answer slots and two lines.

The entry lifetime runs found two faults in the design as first written.

3. A writeback that waits for a write-back slot deadlocks. As written, a
   ``WB`` takes its slot only when it is ready to leave, and with every slot
   in use it waits in its entry. That entry still blocks snoops to its line
   (a dirty ``EVICT`` from its lookup, a victim through its ``EVICT`` way),
   so the snoops it holds keep their blocked-queue slots. A slot frees only
   at a ``WB_ACK``, which the host may hold until its own snoop to the line
   is answered, and that snoop cannot enter S1 without a blocked-queue slot
   (rule 4). The message model reaches it with one slot of each kind, in
   these steps, with lines A and B in one set of one way:

   a. The L2 reads A, is granted ``DATA_E``, writes A and sends a dirty
      ``EVICT`` of A. Entry 1 looks it up, sends ``BINV`` of A and from
      then on blocks snoops to A.
   b. The host, which has A recorded as the GPU's, reads A and sends
      ``SNP_DATA`` of A. It joins entry 1's list and holds the only
      blocked-queue slot.
   c. The L2 answers the ``BINV`` with the dirty line, so entry 1 has a
      ``WB`` of A to send and needs a write-back slot.
   d. Meanwhile the L2 reads B with ``RD_OWN`` (the host owned B and sends
      ``SNP_DATA`` of B after answering), writes B and sends a dirty
      ``EVICT`` of B. Entry 0 sends ``BINV`` of B, gets the dirty line, and
      its ``WB`` of B takes the only write-back slot and leaves. The host
      takes the ``WB`` while its snoop of B is out and holds the
      ``WB_ACK``.
   e. The ``SNP_DATA`` of B waits before S1 for a blocked-queue slot, the
      ``WB`` of A waits for a write-back slot, the slot waits for the
      ``WB_ACK`` of B, and the host waits for the answer to its snoop of B.

   At full size the case needs all 8 write-back slots held by ``WB_ACK``\ s
   that the host holds, and all 25 blocked-queue slots held by snoops to
   lines whose writebacks wait for a slot. The models carry the fix below
   (seeded fault 46 is the design as first written), Entry lifetime now
   takes the slot at the lookup in the same way, and the bench case
   ``wb_slot_blocked_queue`` checks it.

4. In the final revision a victim's ``WB_ACK`` would be dropped. Entry
   lifetime lets link ingress take a ``WB_ACK`` only with a tag of 128 to
   135 and counts any other tag as unexpected, while a victim entry's
   ``WB`` carries tag 64 plus its index and the entry frees only at that
   ``WB_ACK``. Read as written, the victim entry stays in ``WB_SENT``, a
   request to its line waits for it for ever (rule 16), and the message
   model's victim run deadlocks (seeded fault 47). Link ingress must also
   take ``WB_ACK`` with the tags 64 to 79 of busy victim entries in the
   final revision, as the model does.

.. list-table:: Findings of the entry lifetime runs
   :header-rows: 1
   :widths: 10 30 40 20

   * - finding
     - failing case
     - what the design must decide
     - bench case
   * - 3 (serious, deadlock)
     - a ``WB`` waits for a write-back slot while its entry holds a snoop in
       the blocked queue, and every slot waits for a ``WB_ACK`` that the
       host holds behind a snoop with no blocked-queue slot
     - No entry that blocks snoops may wait for a ``WB_ACK``. The models
       take the write-back slot at the lookup that sends ``BINV`` (a set
       conflict on the base path or a dirty ``EVICT``), together with its
       snoop-response line. A lookup that finds no free slot waits for a
       retire or a free slot, as after the set compare (and looks up again
       at once if a slot frees after its check), and blocks nothing while
       it waits. A clean ``BINV_ACK`` frees the slot. The other way
       out is to let a ``WB`` leave with its entry's tag when every slot is
       in use, with that entry waiting for its ``WB_ACK`` and taking part in
       the set compare as in the frozen design.
     - ``wb_slot_blocked_queue``
   * - 4 (serious in the final revision, deadlock)
     - the L2 holds A dirty, a read of B takes A into the victim buffer, the
       ``WB`` of A leaves with tag 64 and the host's ``WB_ACK`` with tag 64
       is dropped; the L2 then reads A again
     - Link ingress takes ``WB_ACK`` with tags 128 to 135 for the
       write-back slots and, in the final revision, 64 to 79 for busy
       victim entries. Only other tags count in ``proto_error``.
     - ``victim_wb_ack_tag``

Each counterexample and seeded fault of these runs is a bench case. In
every case the bench passes when no check of its reference model fires and
no request or snoop times out.

.. list-table:: Bench cases of the entry lifetime runs
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - sequence
     - expected
   * - ``wb_slot_blocked_queue``
     - The L2 holds 33 lines dirty, each in its own bank and set: B1 to B25
       and A1 to A8. It sends a dirty ``EVICT`` of each of B1 to B25 and
       holds its answers to their ``BINV``\ s. The host sends ``SNP_INV`` of
       B1 to B25. The L2 then sends a dirty ``EVICT`` of each of A1 to A8
       and answers those ``BINV``\ s at once with the data. The host sends
       ``SNP_INV`` of A1 to A8 before their ``WB``\ s reach it and holds
       each ``WB_ACK`` until the snoop of its line is answered. Last, the L2
       answers the ``BINV``\ s of B1 to B25 with the data.
     - Every snoop is answered and every ``WB_ACK`` comes back. As first
       written, the ``WB``\ s of B1 to B25 wait for a write-back slot for
       ever (finding 3, fault 46).
   * - ``victim_wb_ack_tag``
     - Final revision. The L2 holds A dirty and a read of B in A's full set
       takes A into victim entry 0. The L2 answers the ``BINV`` with the
       data, the ``WB`` of A leaves with tag 64 and the host answers
       ``WB_ACK`` with tag 64. The L2 then reads A.
     - Victim entry 0 frees at the ``WB_ACK``, the read of A reaches the
       host after it, and ``proto_error`` stays 0 (finding 4, fault 47).
   * - ``wb_slot_free_at_f4``
     - A dirty victim A of set X has its ``WB`` on the link and its slot
       waiting for ``WB_ACK``. The L2 reads C in set X, and the host sends
       the ``WB_ACK`` so that the slot frees in the cycle the read's lookup
       is in F4, then in the cycle before. Nothing else retires and no
       other slot frees.
     - The read looks up again at once and reaches the host within the
       usual lookup time (fault 51).
   * - ``evict_slot_reread``
     - The L2 sends a clean ``EVICT`` of X, which takes a slot, and the
       ``RD_SHARED`` of X in the next cycle, while earlier lookups keep the
       lookup register busy. Then the same with the ``EVICT`` sent one
       cycle after the L2 takes the fill of an earlier read of X, so that
       the ``EVICT`` finds that entry live and takes an entry.
     - The ``EVICT``'s lookup comes before the read's; the read's way is
       the only ``PEND`` way of X and its install finds it (faults 41, 42,
       52 and 54).
   * - ``r1_wait_stamp``
     - Every entry is occupied. The L2 sends ``UPGRADE`` of X, which waits
       in R1. A host ``SNP_INV`` of X arrives, and an entry retires so that
       the ``UPGRADE`` allocates while the snoop is in F2 to F4.
     - The ``UPGRADE`` goes to the host after the snoop has left F4, as
       ``RD_OWN`` (fault 55).
   * - ``early_credit_queue``
     - Every entry is occupied and three of them have returned their
       credits early. The L2 sends three requests at once, followed by a
       snoop answer and a ``BINV_ACK``.
     - The requests wait in R1 and the two places of the queue, and the
       answers are taken at once (fault 45).
   * - ``wb_set_compare``
     - The ``WB`` of a dirty victim A leaves and the host holds its
       ``WB_ACK`` for 2 us. The L2 reads A, and then another line of A's
       set, with no other traffic.
     - Neither read reaches the host before the ``WB_ACK``, and both go
       right after it (faults 43 and 44).

Decisions in the models
~~~~~~~~~~~~~~~~~~~~~~~

These choices were made where the plan and the interface specification leave
room. The RTL and the bench should make the same ones.

* A set-conflict entry sends its own request only after the snoops blocked
  on its victim have replayed, so that no later snoop to its own line can be
  appended behind them and replay early.
* A dirty ``EVICT`` always sends ``BINV``, even when its lookup finds the
  line gone, and writes back only if the ``BINV_ACK`` is dirty.
* After a forwarded ``SNP_DATA`` the filter shows the line shared even when
  the L2 answers that it kept no copy. A read that finds such a stale way
  reuses it. The filter stays a superset of the L2, so a snoop that finds
  the way is still handled safely. In the RTL a line that was already
  shared, whose ``SNP_DATA`` was forwarded for a bad way, is written
  ``S_FORWARDED`` instead, so that an upgrade of it goes as ``RD_OWN``
  (ordering rules). The models leave ECC out.
* The arrival stamp counts every new snoop that has arrived, including
  snoops to other lines, and a blocked snoop counts when its no-access op
  leaves F4.
* A snoop's reservations come back at F4. A replay keeps its blocked-queue
  slot until it leaves F4, and a replay that blocks on another entry keeps
  it.
* In F1 a request lookup, install or claim holds its set from F2 to F4, and
  any other op holds it only in F4 and only if it writes there. A snoop's
  write that is in F4 or in the write-back cycle reaches the op in F3
  through the bypass. A lookup also waits one cycle behind a snoop that may
  forward, and on the lookup's turn the snoop class waits with it.
* A forwarded snoop reaches the L2 after any fill that the fabric egress
  took before it, because that egress is in order.

The entry lifetime runs add these.

* The write-back slot is taken at the lookup that sends ``BINV`` and kept
  until a clean ``BINV_ACK`` or the ``WB_ACK`` (finding 3). The set compare
  of rule 8 therefore also stops lookups in the set while a victim's
  ``BINV`` is out, which its ``EVICT`` way did already for the victim's own
  line.
* An entry that looks up again after a wait goes ahead of the queue of
  first lookups. The RTL alternates the two while both wait (Ordering and
  flow control), so a first lookup that goes ahead of a waiting entry is an
  order that the models do not have. Entry lifetime allows either, and the
  argument for the ``EVICT`` slots holds in either order.
* R1 allocates only an entry that was ``FREE`` at the start of the cycle,
  so a request waiting in R1 allocates in the cycle after the retire, and it
  matches rule 3 against the tracker after that cycle's retires, as before.
* A slot that frees between cycles is seen by the next F3 compare, so in the
  pipeline model the case "a slot frees in the lookup's F4 cycle or the
  cycle before" is the one in which it frees after the F3 compare.
* In the final revision a clean ``EVICT`` that takes a slot is not tested
  against the victim buffer. A victim's line is in no filter way, so the
  slot's lookup finds nothing to write.
* With ``LIFETIME`` on, a clean ``EVICT`` drops the L2's copy as it is
  sent, and the L2 may read the line again at once, so a read meets a live
  ``EVICT`` slot of its own line.

The lookup-time victim match of the final revision adds these. The
documents leave the exact cycle open in two places, which we took from the
final revision's RTL.

* A lookup is compared with the victim entries busy in its F2 cycle, and
  the hit is registered into F3, where it is dropped if the entry reads
  ``FREE``. A hit that stands in F3 holds the lookup at F4 even if the
  entry frees in between, and the entry then looks up again at once instead
  of going on. The lookup that goes on therefore always found the entry
  ``FREE`` in F3, which is what rule 15's margin counts on.
* The answer stamp of rule 11 is the count register at the start of the
  F4 cycle, so an answer that joins in the F4 cycle itself is not in it.
  This is from the RTL. It is why a held answer must join no later than the
  lookup's F3 cycle.
* The hold of rule 11 compares the lookup in F3 with the forwards open at
  the start of that cycle, and an entry whose forward was answered during
  its F3 cycle looks up again at once, as after a write-back slot that
  frees after the compare. This is also from the RTL.
* A lookup held by a write-back slot or a forward waits in ``WAIT_ANY`` even
  if it also met a victim, as the final revision states.
* A held answer waits apart from the answers that have joined the count,
  and joins behind them, so answers leave in the order of the count. With
  one answer slot in the final runs the two orders cannot differ.

Unit interfaces
---------------

The top level ``dcoh`` joins the edge units (link and fabric ports, line
buffers, registers) to the core units (tracker, blocked-snoop queue, snoop
control, filter). The nets between them are declared in ``rtl/dcoh.sv``.
Every strobe below is high for one cycle per event, and every valid/ready
pair moves one item at a clock edge where both are high. Messages use the
encodings of ``dcoh_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - nets
     - from, to
     - meaning
   * - ``snp_*``
     - link_rx, snoop_ctrl
     - valid/ready: the oldest snoop, from the snoop queue or straight from
       the ingress register when the queue is empty. ``snp_ready`` is high
       when snoop control admits it into S1 with its reservations. link_rx
       returns an ``SNP`` credit for every snoop taken.
   * - ``snp_arrived``
     - link_rx, snoop_ctrl
     - strobe: a snoop was loaded into the ingress register (S0). Snoop
       control counts these for the arrival stamp of ordering rule 2.
   * - ``hrsp_*``
     - link_rx, tracker
     - strobe: a host answer (``GO_E``, ``DATA_S``, ``DATA_E``) for entry
       ``hrsp_entry``. For data, the line is written into fill buffer line
       ``hrsp_entry`` at the same edge and can be read from the next cycle
       on.
   * - ``wback_ack_*``
     - link_rx, tracker
     - strobe: a ``WB_ACK`` with link tag ``wback_ack_tag``, which frees
       the write-back slot of that tag.
   * - ``treq_*``
     - tracker, link_tx
     - valid/ready: a request (``RD_SHARED``, ``RD_OWN``, ``UPGRADE``) or a
       writeback (``WB``, data in snoop-response line ``treq_line``) for
       the host, with its link tag ``treq_tag``. link_tx sends them in the
       order taken. An entry counts as
       sent from the edge at which it is taken. ``treq_credit`` is high
       while a ``REQ`` credit is left after the requests already taken and
       the one offered, and the tracker offers a request only then.
   * - ``wb_sent_*``
     - link_tx, tracker
     - strobe: the ``WB`` of write-back slot ``wb_sent_slot`` is on the link
       this cycle.
   * - ``srsp_*``
     - snoop_ctrl, link_tx
     - strobe: a snoop answer (``RSP_I``, ``RSP_S``, ``RSP_I_DATA``,
       ``RSP_S_DATA``) with the host's snoop id and address, and for data
       the snoop-response line. link_tx never refuses one: snoop control
       holds one of the ``EGRESS_RSP_SLOTS`` answer slots for each.
   * - ``rsp_slot_free``
     - link_tx, snoop_ctrl
     - strobe: an answer left link_tx's answer queue, so one slot is free.
       The tracker counts these against the answer stamps of rule 11.
   * - ``answer_counted``
     - snoop_ctrl, tracker
     - count (0 to 2) of snoop answers that joined the answer order this
       cycle, for the answer stamps of rule 11.
   * - ``tx_line_free*``
     - link_tx, rsp_buf
     - strobe: a data message (snoop answer or writeback) has read its
       snoop-response line, which goes back to the free list.
   * - ``lreq_*``
     - l2_rx, tracker
     - valid/ready (``lreq_take``): the oldest L2 request (``RD_SHARED``,
       ``RD_OWN``, ``UPGRADE``, ``EVICT`` with ``lreq_dirty``), from the
       request queue or straight from the fabric input register (R0) when
       the queue is empty. R1 takes it in every cycle in which R1 is empty
       or allocates. The queue never overflows (Entry lifetime).
   * - ``fsnp_rsp_*``
     - l2_rx, snoop_ctrl
     - strobe: the L2 answered the forwarded snoop whose tag is
       ``fsnp_rsp_line``. A dirty line is written into that snoop-response
       line at the same edge.
   * - ``binv_ack_*``
     - l2_rx, tracker
     - strobe: the L2 answered the back-invalidate whose tag is
       ``binv_ack_line``. A dirty line is written into that line at the
       same edge.
   * - ``fill_*``
     - tracker, l2_tx
     - valid/ready: a fill (``FILL_S``, ``FILL_E``, data from fill buffer
       line ``fill_entry``) or a grant (``GRANT_E``) with the L2 request id.
       The entry's early credit (ordering rule 6) goes back when it is
       taken here.
   * - ``fill_done*``
     - l2_tx, tracker
     - strobe, one cycle after the L2 took a fill or grant at the port,
       with its entry ``fill_done_entry``. The entry completes then
       (ordering rule 5).
   * - ``binv_*``
     - tracker, l2_tx
     - valid/ready: a back-invalidate of ``binv_addr``, tagged with its
       reserved snoop-response line ``binv_line``.
   * - ``fsnp_*``
     - snoop_ctrl, l2_tx
     - valid/ready: a forwarded snoop (``SNP_INV``, ``SNP_DATA``), tagged
       with its snoop-response line. Snoop control queues them, so F4 never
       waits for the fabric.
   * - ``forward_open*``, ``forward_answered``
     - snoop_ctrl, tracker
     - the bank and set of each forward that the L2 has not answered, and a
       strobe for each L2 answer, for the hold of rule 11.
   * - ``credit_return``
     - tracker, l2_tx
     - count (0 to 3) of credits returned this cycle: a retire without an
       early credit, an early credit and a clean ``EVICT`` taking a slot.
       l2_tx pulses ``l2_req_credit`` once for each, and N times after the
       sweep, one pulse per cycle.
   * - ``snp_line_*``, ``trk_line_*``
     - snoop_ctrl and tracker, rsp_buf
     - line allocation: ``*_req`` asks, ``*_gnt`` in the same cycle grants
       line ``*_line``. ``rsp_lines_free`` counts free lines.
   * - ``snp_line_free*``, ``trk_line_free*``
     - snoop_ctrl and tracker, rsp_buf
     - strobe: the line goes back to the free list (a reservation not used,
       a forwarded snoop answered without data, a clean back-invalidate).
   * - ``fill_buf_*``, ``rsp_buf_*``
     - ports, line buffers
     - write port and read port of each line buffer. A read issued at one
       edge returns its line after the next edge. A read of a line in the
       cycle it is written returns the old line.
   * - ``core_events``, ``edge_events``
     - units, csr
     - one strobe per event counter (``EV_*`` in ``dcoh_pkg``), ORed at the
       top, so two units never strobe one counter in the same cycle (see
       below).
   * - ``ecc_log_*``
     - filter, csr
     - strobe with the bank, set and way of a corrected or uncorrectable
       error. The register keeps the first since it was cleared.
   * - ``ecc_inject_*``
     - csr, filter
     - level: an injection is armed; ``ecc_inject_done`` is a strobe from
       the filter when it has applied it.
   * - ``sweep_done``
     - filter, all
     - level: the filter sweep after reset has finished.

The counters take the OR of the units' strobes, so a counter that two units
drive must never see both in one cycle. Two counters are driven so: counter
15 (``proto_error``), and in the final revision counter 10
(back-invalidates). For counter 15, link ingress, the tracker and, in the
final revision, the victim buffer each judge a different kind of host
header, and every header is judged by exactly one of them. The tracker judges grants, read data and
``WB_ACK``\ s of write-back slots, the victim buffer the ``WB_ACK``\ s of
victim entries, and link ingress every other header. Each registers its
strobe once after the header's S0 cycle, and S0 holds one header a cycle,
so their strobes never coincide. For example, a ``WB_ACK`` of an idle slot
followed in the next cycle by a ``GO_E`` with tag 100 gives two strobes in
consecutive cycles, and counter 15 rises by 2. For counter 10, the L2 port
takes at most one back-invalidate a cycle, from the tracker or from the
victim buffer, and each of the two registers its strobe once after the
handshake.

Final revision
--------------

The final revision adds a victim buffer of ``VICTIM_ENTRIES`` = 16 entries
next to the tracker. In the base revision a set conflict holds the
allocating entry while the L2 gives up the victim, which for a dirty victim
takes a host round trip. In the final revision the victim's address moves
from the filter into a victim entry at once, the way is reserved for the
new line in the same write, and the allocating entry goes on as if it had
found a free way. The back-invalidate and any writeback then run in the
background. Everything in the sections above still holds, except where this
section says otherwise. The outline, the pins and every port's timing stay
as they are.

The final revision is built from the base RTL with the patch in ``eco/``
and signed off under its own configuration with the same limits. Its
``[frozen]`` table keeps the outline and the pins, and the two LEF
abstracts are compared. Neither depends on the netlist: the flow's settings
give the die and core as absolute coordinates (4,080 sites by 653 rows),
and the pin script places each pin from its port name and bit index alone.

Victim entries
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - state
     - 3
     - see below
   * - address
     - 46
     - line address of the victim (the way's tag with the lookup's bank
       and set)
   * - line
     - 6
     - snoop-response line that tags the ``BINV`` and then holds a dirty
       victim's data
   * - stamp
     - 4
     - forwarded snoops queued before the victim was taken (rule 12)

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - state
     - meaning
     - left when
   * - ``FREE``
     - holds nothing
     - a lookup takes the entry at its F4
   * - ``BINV``
     - taken from the filter; the ``BINV`` has not left the victim buffer
     - the ``BINV`` is loaded into the buffer's output register towards the
       fabric egress, which needs a snoop-response line and the stamp's
       forwarded snoops taken
   * - ``BINV_SENT``
     - the L2 has not answered the ``BINV``
     - ``BINV_ACK``: clean goes to ``FREE``, dirty to ``WB`` with the line
       in the entry's snoop-response line
   * - ``WB``
     - the victim's only current copy is in the gateway; its ``WB`` may
       already wait in link egress
     - the ``WB`` is on the link
   * - ``WB_SENT``
     - the host has the data but has not completed the writeback
     - the host's ``WB_ACK``

An entry is busy in every state but ``FREE``. We call it resolved in
``WB_SENT`` and ``FREE``: the L2 no longer holds the line and the host has
the line's value, or will have it before anything sent later on the link.
A ``WB`` from a victim entry carries the link tag 64 plus the entry's index,
so its ``WB_ACK`` comes back to the victim buffer and never to a tracker
entry. Link ingress passes a ``WB_ACK`` with a tag from 64 to 79 to the
victim buffer and every other ``WB_ACK`` to the write-back slots (Entry
lifetime). A victim ``WB_ACK`` whose entry is not in ``WB_SENT`` is
unexpected and counts in ``proto_error``, as a slot tag not in use does.

Victim entries do not use the write-back slots. A victim entry already does
what a slot does for a tracker entry's victim, and more exactly: it keeps
the whole line address until the ``WB_ACK``, and every snoop and lookup
matches it, so only requests to the victim's own line wait and not the rest
of its set. Its ``WB`` never waits for a slot either, because the entry is
taken at the lookup and the ``WB`` needs only a ``DAT`` credit, so the
deadlock of design review F4-1 (a ``WB`` waiting for a slot while snoops
wait for the ``WB``) cannot form around a victim. Sharing the eight slots
would also cap the background writebacks at eight of the sixteen entries.

Taking and freeing a victim
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker offers one request lookup per cycle, so at most one lookup is in
F3, in either bank, and one lookup compare port and one ready flag serve
both banks.

A lookup in F3 that finds no free way picks the victim among the set's
``S`` and ``E`` ways by the bank's round-robin pointer, as in the base. A
way with an uncorrectable error is never a victim (see Error correction).
If the victim buffer is ready, the filter writes the way ``PEND`` for the
entry's own line, and at F4 the victim's address goes into the lowest
``FREE`` victim entry in state ``BINV`` with the current forwarded-snoop
count as its stamp. The allocating entry goes to ``READY`` with that way,
as after a free way, and an upgrade that took a victim goes to the host as
``RD_OWN``.

A lookup that is held at F4 takes no victim entry, writes nothing to the
filter and leaves the round-robin pointer where it was. It is held when its
own line is a busy victim (rule 16), when its bank and set are those of a
write-back slot whose ``WB`` has left or of an unanswered forward (rules 8
and 11), or when it needs a write-back slot and none is free. The pointer therefore moves at F4, once
the write is known to go ahead.

The ready flag is a register. It is high in a cycle when
``VICTIM_CTRL[0]`` = 1 and at least one entry is ``FREE`` at the start of
that cycle beyond one kept for the lookup in F4, if there is one. The kept
entry is the lookup's promise: if the lookup is held or finds a free way,
the entry counts as free again from the next cycle. The bench asserts that
every take finds a ``FREE`` entry, that no two busy entries hold one
address, and that no busy entry's address is valid in the filter.

A victim entry is written at the end of the lookup's F4, one cycle before
the filter word is written back. A snoop or lookup in the victim's set
stalls in F1 during both cycles (a lookup in F4 holds its set, then the
write-back has the port), so an op that leaves F1 finds the victim either
in the filter or in the buffer, never in neither.

An entry frees at the clean ``BINV_ACK`` or at the host's ``WB_ACK``. Until
then its address is matched by every snoop and every lookup (rule 13). This is ordering rule 8 and DR-4 for the final revision: the
victim stays visible until the host has completed a dirty victim's
writeback, and a clean one until the L2's answer. A take at F4 picks from
the entries that were ``FREE`` at the start of the cycle, so an entry stays
``FREE`` for at least one cycle before it can be taken again.

Full buffer
~~~~~~~~~~~

A set conflict whose lookup finds the ready flag low in F3 takes the base
path: ordering rule 8 applies unchanged. The lookup takes a write-back slot
(or, with none free, is held and waits), the way goes to ``EVICT`` naming
the allocating entry, and that entry sends the ``BINV`` and any ``WB`` under
the slot's tag. The F3 set compare against write-back slots whose ``WB``
has left applies to every lookup, as in the base, and keeps requests off
such a victim's set until its ``WB_ACK``. The two paths never share a line, because a line is taken as
a victim only from the filter, a victim line is not in the filter, and a
held lookup takes nothing. Writing 0 to ``VICTIM_CTRL[0]`` lowers the flag,
so every set conflict takes the base path while the busy entries drain.
The bench uses it to reach the full-buffer path without first filling 16
entries.

Ordering rules of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rules 1 to 12 stay. Rule 8 applies only when the ready flag is low, and
these rules are added.

13. A busy victim entry's address is matched in S1 against the snoop (the
    same one-cycle step as the tracker match) and against the lookup, whose
    match is registered into F3. R1 does not match the victims, so a request
    meets a victim only at its lookup (rule 16). At most one
    entry holds a line, so the match needs no priority among the entries.
    The S1 and lookup matches travel with their op to F3, and a match bit
    drops in any cycle in which its entry is ``FREE``, so an entry that
    frees and is taken again for another line is never taken for the one
    that was matched.
14. A snoop that meets a victim is handled by the entry's state in F3, as
    the table below gives, and that outcome replaces the filter's at F4.
    A tracker entry that blocks snoops (rule 1) comes first: the snoop
    joins its list, and meets the victim only when it replays. An unsent
    tracker entry to the same line is held as in rule 1 as well. A victim
    hit is never an ECC case, because the line is in the victim entry and
    not in the filter word.
15. The answer to a snoop that met a victim not yet resolved leaves for the
    host only after that victim has resolved. F4 looks at the entry's state
    again, so an answer whose victim has resolved by then is not held.
    A held answer waits in snoop control, which latches the victim's
    resolution from the snoop's F4 on, so an entry that resolves, frees and
    is taken again before the L2 answers does not hold the answer any
    longer. The held answer joins the answer order of rule 11 in the first
    cycle in which its answer is present (a held ``RSP_I`` from F4, a
    forward's answer when the fabric ingress takes it) and its victim is
    seen resolved. It never waits for a ``WB_ACK``.
16. A lookup that meets a busy victim at F3 waits on that victim entry
    (state ``WAIT_VICTIM``), and its write is dropped in F4. The tracker
    entry records the victim's index and leaves the wait in any cycle in
    which that victim entry is ``FREE``, including its F4 cycle. It then
    looks up again, and a lookup that still meets a victim waits again. A
    request that matches a live tracker entry at R1 waits for that entry
    first (rule 3), so it meets the victim only at the lookup that follows
    the older entry's retire.
17. A victim's ``BINV`` is offered to the fabric egress only after every
    forwarded snoop queued before the victim was taken has been taken (rule
    12 with the victim's stamp). A forwarded snoop queued after it may reach
    the L2 before or after the ``BINV``.

The wait of rule 16 is on a level, the victim entry's state, and not on the
event of its freeing. Because an entry stays ``FREE`` for a cycle before it
can be taken again, a waiting entry always sees the free, and it tests the
state in its F4 cycle, so a free in that cycle is not lost. If the victim
entry has already been taken again for another line, the request waits for
that one too, which only delays it: a victim entry never waits on a tracker
entry. The base revision's waits keep their strobes: rules 3 and 10 wait
for an entry's retire, which each tests in the cycle it begins (R1 leaves
out an entry that retires in the same cycle, and F4 compares the owner with
the entry that retires in that cycle), and ``WAIT_ANY`` takes the flopped
strobes of Entry lifetime.

Rule 3 coming first keeps a blocked snoop ahead of a later request to its
line. Take a sent read E of line A with a host snoop S in
its list, while A is also a busy victim. An ``UPGRADE`` of A from the L2
takes entry E2, which waits for E to retire. E retires only after S has
replayed, so E2 looks up after S has left F4, finds A gone and goes to the
host as ``RD_OWN`` behind S's answer.

Rule 15 keeps rule 11's count exact. A held answer has joined the answer
order by the cycle in which its victim is first seen resolved, which is no
later than the first cycle in which the entry is ``FREE``. A lookup of the
victim's line goes on only if its F3 cycle finds the entry ``FREE``, so the
earliest one to go on is a lookup that was in F2 in the entry's last busy
cycle, and it reaches F4 one cycle after the entry first reads ``FREE``. It
records its stamp from the answer count at F4, which by then includes every
held answer to the line. There is no cycle to spare, so a held answer must
join the order in the first cycle in which its victim is seen resolved.

Snoops and requests that meet a victim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - victim state in F3
     - snoop
     - request or ``EVICT``
   * - ``BINV``, ``BINV_SENT``
     - forwarded to the L2 as if the filter had shown the line exclusive;
       the L2's answer waits until the victim resolves, then goes to the
       host as usual
     - waits until the entry is ``FREE``
   * - ``WB``
     - answered ``RSP_I``, released once the ``WB`` is on the link
     - waits until the entry is ``FREE``
   * - ``WB_SENT``
     - answered ``RSP_I`` at once
     - waits until the entry is ``FREE``
   * - ``FREE`` since the match
     - handled from the filter word, which no longer shows the line, so
       ``RSP_I`` (or a forward if the set holds an uncorrectable way)
     - looks up as usual

The forward in ``BINV`` and ``BINV_SENT`` is needed because the L2 still
holds the line until it answers the ``BINV``. If the forward reaches the L2
first, the L2 answers it with the line (when dirty) and then answers the
``BINV`` clean. If the ``BINV`` comes first, the L2 answers it with the data
and then answers the forward as for a line it does not hold, and the data
leave with the victim's ``WB``. Either way the host sees the data before the
snoop's answer, because the answer is held until the victim resolves (rule
15) and the link is ordered.

Example: the L2 holds line A dirty and a read of B in A's set takes A as a
victim. A host ``SNP_INV`` to A arrives while the ``BINV`` of A waits for
the fabric egress. The snoop is forwarded. The L2 takes the ``BINV`` first
and answers it with the data, so A's entry goes to ``WB``, and the L2
answers the forward with no data. That ``RSP_I`` waits in snoop control
until the ``WB`` of A is on the link, and then leaves. If the host holds the
``WB_ACK`` until its snoop is answered, nothing waits for it: the entry sits
in ``WB_SENT`` and later snoops to A are answered ``RSP_I`` at once.

Answers per cycle
~~~~~~~~~~~~~~~~~

The answer count of rule 11 (``answer_counted``) carries 0 to 4 answers a
cycle. In one cycle these can join: a direct answer at F4, an L2 answer taken
by the fabric ingress (for a held forward whose victim has resolved, this
is its release), and the answers of the victims that resolve in that cycle.
At most two victims resolve in one cycle, one by a clean ``BINV_ACK`` from
the fabric ingress and one by its ``WB`` on the link, and each holds at most
one answer, because the host sends one snoop to a line at a time. Snoop
control has two release ports, and the answer order takes four entries a
cycle. A held answer also keeps its egress answer slot and snoop-response
line, so at most ``EGRESS_RSP_SLOTS`` = 8 answers are held, and snoop
control's wait list has that many entries.

Victims and the entry lifetime tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's ``EVICT`` slots, write-back slots and early credits (Entry
lifetime) stay as they are, and meet the victim buffer in these places.

**Write-back slots.** Victim entries never take one (Victim entries). A set
conflict on the full-buffer path and a dirty ``EVICT`` take theirs at the
lookup (rule 8). Every lookup is compared in F3 with the write-back slots
whose ``WB`` has left and with the unanswered forwards (rules 8 and 11), and
also with the busy victims (rule 16). A lookup held by the slots or forwards
waits in ``WAIT_ANY``, and one held by a victim alone waits in
``WAIT_VICTIM`` and takes no write-back slot. When both hold, ``WAIT_ANY``
comes first and the lookup that follows meets the victim again.

**EVICT slots.** A clean ``EVICT`` whose line is a busy victim still takes
an ``EVICT`` slot, because R1 does not match the victims. Its lookup meets
the victim in F3 and is dropped, which ends the ``EVICT``: the line is no
longer in the filter, the slot has already freed at its lookup, and the L2
answers the victim's ``BINV`` with whatever it still holds. A slot's lookup
that finds a victim way of the full-buffer path ends there as in the base.

**Requests and EVICT slots of one line.** R1 does not match the victims so
that every lookup of a request allocated after an ``EVICT`` slot is loaded
after the slot's lookup, which the slot's missing R1 compare relies on.
Take a clean ``EVICT`` of line A in a slot, and a read of B in A's set that
looks up again after a wait, which can go ahead of the first lookups and
takes A as a victim before the slot's lookup has gone. The L2 then reads A
again. With an R1 match the read would wait at R1 outside the queue of
first lookups, look up ahead of the slot once the clean ``BINV_ACK`` freed
A's victim entry, and reserve a way for A, which the slot's stale
``EVICT`` would then meet. Meeting the victim at its first lookup instead
costs the read one lookup.

**Credits.** A victim entry holds no L2 credit. The entry that took the
victim goes on as after a free way and returns its credit early or at its
retire like any other, so the bound of three waiting requests holds.

Protocol models of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both protocol models hold the victim buffer, switched by their own
constants, so the base runs check the base revision as before. In the
message model ``VICTIM_ENABLE`` (``VICTIM_CTRL[0]`` after reset) is 0 for
the base runs, and the pipeline model's base runs have two ways in the set,
so no lookup ever meets a set conflict. The final revision's runs have one
filter way and one victim entry. That is the smallest size at which a
victim, a snoop and a request meet on one line: the read of the second line
takes the first as a victim, the host snoops the first line, and the L2
asks for it again. The full runs add a third line, so that a set conflict
can find the only victim entry busy and take the base path of rule 8. In
the toggle run software may write ``VICTIM_CTRL[0]`` between any two steps,
so set conflicts take either path while the victim drains.

In the message model a victim entry goes through ``BINV``, ``BINV_SENT``,
``WB`` and ``WB_SENT`` as in the entry table, its ``WB`` carries its own tag,
and its ``WB_ACK`` frees it. The L2 may read, upgrade or evict the victim's
line before it takes the ``BINV``, and answers the ``BINV`` and any
forwarded snoop with whatever it holds at that moment. A snoop that meets a
victim gets the outcome of rule 14's table. A held answer takes its place
in the answer order when it is made and leaves once its victim has
resolved. The cycle count behind rule 15 does not exist in this model, so
this is the form in which the count of rule 11 stays exact here (fault 28
shows what happens otherwise). R1 does not look at the victims, so a
request meets one only at its lookup, which then waits until the entry is
``FREE`` and looks up again.

In the pipeline model a victim entry is written at the F4 of the lookup
that takes it, a cycle before the filter word. A snoop is matched against
the victims as it leaves S1, and a lookup in its F2 cycle against the
entries busy in that cycle. Either match drops in any cycle in which its
entry is ``FREE``, and R1 does not match the victims at all. A lookup whose
match still stands in F3 is held: at F4 it writes nothing and its entry
waits in ``WAIT_VICTIM``, or looks up again at once if the victim entry is
``FREE`` by then. A wait ends in any cycle that starts with the entry
``FREE``. The L2 answers a ``BINV`` clean or dirty at any time, and the
``WB`` and its ``WB_ACK`` come between cycles.

The pipeline model's final runs also keep the answer count of rule 11, so
that the margin of rule 15 is checked cycle by cycle. A direct answer joins
the count at F4, an L2 answer when the fabric ingress takes it, and a held
answer in the first cycle in which its victim is seen resolved. Answers
leave for the host in the order they joined. A lookup that goes on takes
the count as it stood at the start of its F4 cycle as its stamp, and its
entry is sent only after that many answers have left. The same runs hold a
lookup whose set has an unanswered forward at F3 (rule 11), and its entry
looks up again after the L2's next answer, or at once if that answer came
after the compare. With no data values in this model, the order is checked
directly: a request is never sent while an answer or forward to its line
that existed when its lookup went on is still in the gateway.

Every final run of the pipeline model that has host snoops must reach the
case of FV-11 in the design review, which rumur checks as a cover and fails
the run if it is never met: a lookup that was in F2 in its victim entry's last busy cycle
reaches F4 one cycle after the entry first reads ``FREE``, behind an
answer that was held for that victim and has joined the count. Take lines
A and B, one way and one victim entry. A read of B takes A as a victim while
a host ``SNP_INV`` of A waits to replay. The snoop then meets the victim in
``BINV`` and is forwarded, and its answer is held. The L2 reads A again, and
that lookup is in F2 while the victim is still busy. Before the next cycle
the L2 answers the forward and the ``BINV`` (clean), so the entry reads
``FREE`` in the lookup's F3 cycle, the match drops and the held answer
joins the count in that same cycle. At F4 a cycle later the lookup goes on
with a stamp of one, takes B as the next victim, and the read of A leaves
only after the ``RSP_I`` of A. Released a cycle later, the answer would miss
the stamp and the read would overtake it (fault 38).

.. list-table:: Sizes of the final revision's runs
   :header-rows: 1

   * - item
     - message model
     - pipeline model
   * - lines, all in one filter set
     - 2 (3 in the full run)
     - 2 (3 in the full run)
   * - ways in that set
     - 1
     - 1
   * - victim entries
     - 1
     - 1
   * - tracker entries, snoop queue
     - 2, 2
     - 2, 2
   * - blocked-snoop slots, egress answer slots, snoop-response lines
     - 1, 1, 2
     - 1, 1, 1
   * - budget: L2 requests, host snoops
     - 3, 3 (3, 1 in the full run)
     - 3, 3 (3, 1 in the full run)

Both models add these checks to those of the base runs:

* A busy victim's line is in no filter way, and in the message model in no
  other victim entry. In the pipeline model a word waiting in the
  write-back register counts instead of the filter word.
* No fill or grant is queued for the L2 behind an unanswered ``BINV`` of
  its line, because the L2 would give the new copy up to the older
  ``BINV``.
* In the pipeline model every L2 copy is covered by the filter, or by a
  victim entry or base-path entry whose ``BINV`` the L2 has not answered.
* In the message model the host's writeback check (DR-4) covers the
  victim's writebacks as well.
* In the pipeline model a request is never sent while an answer or forward
  to its line that existed when its lookup went on is still in the gateway
  (rule 11), and the case of FV-11 is reached.

The pipeline model's full run had two host snoops until the answer count
came in. With it the run explored 15,212,217 states in 356 s, past the five
minutes, so it now has one. That leaves out two host snoops in flight
while a set conflict finds the victim entry busy and takes the base path,
such as one answer held for the victim while another snoop waits in the
base-path entry's list. The ``victim`` run keeps three snoops with two
lines. Fault 36 and the case of FV-11 are still reached with one snoop.

.. list-table:: Results of the final revision's runs (two threads)
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - message model, one victim entry (``make -C model victim``)
     - 6,279,473
     - 81 s
     - no error
   * - pipeline model, one victim entry
     - 2,863,342
     - 116 s
     - no error
   * - message model, three lines (``make -C model full``)
     - 10,545,573
     - 194 s
     - no error
   * - pipeline model, three lines, one host snoop
     - 1,988,555
     - 79 s
     - no error
   * - message model, one victim entry, ``VICTIM_CTRL[0]`` written at any
       time (``make -C model toggle``)
     - 17,392,860
     - 246 s
     - no error

These are the runs of the lookup-time victim match, on a machine shared
with other jobs. The two pipeline rows were run again at one thread after
the F3 bypass and the lookup's wait behind a snoop in F2 were added. The message model explores a few states fewer than
with the match at R1 (6,280,511, 10,564,725 and 17,394,936 before),
because a request no longer waits on a victim before its lookup. The pipeline model's victim
run grew from 2,279,933 states with the answer count. The case of FV-11 was
reached in 1,476 states of the ``victim`` run, 360 of the ``full`` run and
1,584 of the ``lifetime-victim`` run.

The victim runs of the entry lifetime tables (``make -C model
lifetime-victim``) check the final revision with the ``EVICT`` slots,
write-back slots and early credits of Entry lifetime, at the sizes and with
the results given with the base revision's protocol models. There a set
conflict takes the victim entry when it is free and the base path through a
write-back slot when it is busy.

Every seeded fault of the final revision is found except fault 26.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - fault
     - change
     - found
   * - 21
     - a snoop to a victim in ``BINV`` or ``BINV_SENT`` is answered
       ``RSP_I`` instead of forwarded
     - ownership
   * - 22
     - the answer to a snoop forwarded to a victim is not held (rule 15)
     - data
   * - 23
     - a snoop to a victim in ``WB`` is answered ``RSP_I`` at once
     - data
   * - 24
     - a victim counts as resolved only when ``FREE``, so held answers wait
       for ``WB_ACK``
     - deadlock
   * - 25
     - a request waits only until the victim has resolved, not until it is
       ``FREE``
     - a victim line in a filter way
   * - 26
     - R1 matches the victims, ahead of rule 3 (FR-2)
     - not found
   * - 27
     - a lookup is not tested against the victims (rule 16)
     - a victim line in a filter way
   * - 28
     - a held answer joins the answer order only when it is released
       (FR-3)
     - data
   * - 29
     - the victim may be a way reserved for another entry's read
     - a fill queued behind an unanswered ``BINV`` of its line
   * - 31
     - the victim entry is written two cycles after F4
     - the filter and the victim buffer miss an L2 copy
   * - 32
     - the lookup is not matched against the victims in F2 (rule 16)
     - a victim line in a filter way
   * - 33
     - a wait on a victim ends on the free strobe, not on the level (FR-1)
     - deadlock
   * - 34
     - the victim may be a way reserved for another entry's read
     - a fill queued behind an unanswered ``BINV`` of its line
   * - 35
     - the S1 snoop is not matched against the victims
     - ``RSP_I`` while the L2 holds the line
   * - 36
     - a set conflict takes the victim entry even when it is busy (full
       run)
     - the filter and the victim buffer miss an L2 copy
   * - 37
     - a lookup whose victim match stands in F3 is not held, and writes its
       way at F4
     - a victim line in a filter way
   * - 38
     - a held answer joins the count a cycle after its victim is first seen
       resolved (rule 15)
     - a request sent ahead of an older snoop answer to its line
   * - 39
     - a lookup held in F3 goes on at F4 if its victim entry has freed in
       between
     - a request sent ahead of an older snoop answer to its line

Fault 26 puts back the match at R1 that the final revision first had, and
makes it ahead of rule 3. It needs three tracker entries: the read whose
list holds a host snoop, the lookup that takes the read's installed line as
a victim while the snoop waits to replay, and the ``UPGRADE`` that meets
both at R1. The message model has two, and its order property looks at the
snoop queue only, while the snoop in this case waits in a blocked list. The rule stays
as FR-2 gives it, and the bench case ``blocked_then_victim`` covers it.

Fault 28 is the rule as first read. The held answer of a forwarded
``SNP_DATA`` waits for a victim in ``BINV_SENT``, the L2 answers the
``BINV`` clean, the victim frees, and a read of the line looks up at once
with a stamp that leaves the held answer out. In the RTL the held answer
joins the order in the first cycle in which the victim is seen resolved,
and the earliest lookup to go on reaches F4 one cycle after the entry first
reads ``FREE`` (rule 15), so the count holds with no cycle to spare. The
pipeline model checks that margin cycle by cycle (faults 38 and 39). The
bench case ``answers_same_cycle`` must reach exactly
this order, with the read's lookup as early as the pipeline allows.

The models also brought the base model into line with the plan. The base
message model had left out rule 8's set compare against entries owed a
``WB_ACK``, because nothing in it checked what the compare prevents. With
the host's writeback check added, the model finds a read of a victim's
line that reaches the host before the victim's ``WB_ACK`` (fault 10), and
with the compare in place the base run passes with 8,344,273 states
instead of 11,230,493. No change to the plan was needed.

Bench scenarios
~~~~~~~~~~~~~~~

Each counterexample of the final revision's models is a victim case of the
bench, at the end of its ``evict`` run. The line that is taken as a victim is A, and the line whose
read takes it is B, in the same set with every other way held. Every case
passes when no check of the bench's reference model fires.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - sequence
     - expected
   * - ``victim_snoop_binv``
     - The L2 reads A and the host snoops A while the read is out, so the
       snoop joins the read's list. The read installs, and the read of B
       takes A as a victim before the snoop replays.
     - the replay meets the victim in ``BINV`` and is forwarded; the host
       sees no ``RSP_I`` while the L2 holds A (fault 21)
   * - ``victim_snoop_forward_dirty``
     - As above, but the host's snoop is an ``SNP_DATA`` from a host read
       and the L2 writes A after its fill. The ``BINV`` of A reaches the L2
       ahead of the forwarded snoop, so the ``BINV_ACK`` carries the data
       and the snoop is answered ``RSP_I``.
     - the ``RSP_I`` leaves after the victim's ``WB`` (fault 22)
   * - ``victim_snoop_wb``
     - As above, but the snoop replays after the dirty ``BINV_ACK`` has
       been taken, with the victim in ``WB``.
     - the ``RSP_I`` is held and leaves after the ``WB`` (fault 23)
   * - ``victim_wb_ack_held``
     - The L2 holds A dirty and evicts it just after the read of B takes
       A as a victim. The host snoops A while the victim is in ``WB``,
       and holds the victim's ``WB_ACK`` until its snoop is answered.
     - the snoop's ``RSP_I`` leaves once the ``WB`` is on the link, then
       the ``WB_ACK`` comes and the ``EVICT`` entry looks up and ends
       (fault 24)
   * - ``victim_reread``
     - The L2 holds A dirty and the read of B takes A as a victim. Once
       the L2 has answered the ``BINV``, it reads A again, and the host
       holds the victim's ``WB_ACK`` for a while after the ``WB``.
     - the read of A waits until the victim is ``FREE`` and reaches the
       host only after the ``WB_ACK``; no busy victim's line is valid in
       the filter (fault 25)
   * - ``victim_upgrade_wait``
     - The L2 holds A shared and sends ``UPGRADE`` of A just as the read
       of B takes A as a victim, so the upgrade's lookup comes after the
       take.
     - the lookup meets the victim, writes nothing and waits; after the
       clean ``BINV_ACK`` it looks up again, misses and goes to the host
       as ``RD_OWN`` (fault 27)
   * - ``victim_upgrade_release``
     - The host reads A while the L2 holds it dirty, so its
       ``SNP_DATA`` meets the victim in ``BINV`` and is forwarded. The L2
       answers with the data and keeps A shared, then sends ``UPGRADE``
       of A, then answers the ``BINV`` clean.
     - the upgrade waits for the victim, goes to the host as ``RD_OWN``,
       and leaves after the held ``RSP_S_DATA`` (fault 28, FR-3)
   * - ``wake_race``
     - The L2 holds A shared and the read of B takes A as a victim. The
       L2 sends ``UPGRADE`` of A and then answers the ``BINV`` clean, so
       that the upgrade's R1 falls in the cycle in which the victim entry
       frees.
     - the upgrade sees the entry ``FREE``, looks up and goes to the host
       as ``RD_OWN``; with a wait on the free strobe it would wait for
       ever (fault 33, FR-1)
   * - ``victim_late_write``
     - The host snoops A while the L2's read of A is out, so the snoop
       joins the read's list. The read of B takes A as a victim, and the
       replay is placed so that it sits in S1, and in turn in F1, in each
       of the cycles around the lookup's F4.
     - every such snoop finds A in the filter or in the buffer and is
       forwarded; the FR-5 assertions hold (faults 31 and 35)
   * - ``victim_pick_pending``
     - The L2 reads A and B in one set whose other ways are held, and
       B's lookup comes while A's way is still reserved.
     - B's lookup picks no reserved way as its victim and waits for a way;
       no fill is sent while a ``BINV`` of its line is unanswered (faults
       29 and 34)

Two more cases come from the mutants of the sign-off run rather than from
the models. In ``victim_wait_spread`` every tracker entry waits on every
victim entry, which is 800 pairs at N = 50. Sixteen full sets each keep one
victim whose ``BINV`` answer the L2 holds, and the L2 reads each victim's
line again, so that the read waits on that victim entry. Reads to other
sets go first and take the lowest tracker entries, which moves the waiting
reads along the tracker, and the order of the reads turns the victim
entries among them. The victims are then answered one at a time, upwards or
downwards, and each arrangement runs both ways. Each read must reach the
host after its own victim's answer and within 1,000 ns of it, and counter
18 must read 16 after each round. A read that is never woken misses the
time-out. A read that is woken by another victim's answer meets its own
victim again at its lookup and counts twice, and that lookup can also send
the read that was due to wake onto the base path, where it misses the
time-out.

In ``high_snoop_line`` sixteen victims and then base-path conflicts
(``VICTIM_CTRL[0]`` = 0) send their ``BINV``\ s one at a time with the
answers held. Each base-path conflict holds a write-back slot, so the eight
slots take eight of them, and the ninth is held for a slot and sends no
``BINV``. The 24 ``BINV``\ s hold 24 lines from the top, line 54 among
them. The L2 then answers the ``BINV`` on line 54, and three ``SNP_INV``\ s
to lines that the L2 holds shared must be forwarded on lines 0, 1 and 2 and
answered with their own ids. With at most 36 lines in use (Sizes and
margins) line 54 is never the lowest free line, so a snoop is never
forwarded on it. The frozen base let tracker back-invalidates take up to
N + 1 lines, and there the case filled lines 2 to 63 and forwarded a snoop
on line 54.

Seven more cases check a request's match against the victims at its lookup
(rule 16). ``lookup_free_sweep`` frees a clean or a dirty victim in each
cycle from one before a read's beat to twelve after it.
``request_snoop_victim`` sends a request and a host snoop to the victim's
line within two cycles of each other, with the victim in each busy state.
``held_answer_lookup`` frees a victim whose forwarded snoop's answer is held
while an ``UPGRADE`` of the line is in R1 or in its first lookup.
``victim_and_slot`` holds one lookup by a victim and a write-back slot at
once, ``evict_slot_victim`` wakes a read whose lookup goes ahead of queued
``EVICT`` lookups of its set, ``full_buffer_wait`` keeps a read waiting while
a conflict takes the base path, and ``reset_in_wait`` asserts ``rst_n``
while reads wait. In each, the request must reach the host once and after
its victim is ``FREE``, and where the case sends a snoop, after its answer.

Changes by unit
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - change
   * - ``dcoh_victim_buffer`` (new)
     - 16 entries, the S1 and lookup matches, the ready flag, the
       ``BINV`` and ``WB`` sources, the busy and resolved levels; the
       ``BINV`` and ``WB`` picks take the lowest entry with turns
       (``dcoh_turn``), so a victim waits for at most 32 of either
   * - ``dcoh_filter``
     - a set conflict with the ready flag high writes the way ``PEND`` and
       reports the victim's tag at F4; a held lookup takes nothing; the
       round-robin pointer moves at F4
   * - ``dcoh_tracker``
     - a held lookup that meets a victim waits in ``WAIT_VICTIM``, which
       ends on the victim entry's state, and takes no write-back slot
   * - ``dcoh_snoop_ctrl``
     - a fifth register copy of the S1 address for the victim match; the
       victim's outcome replaces the filter's at F4; a wait list of
       ``EGRESS_RSP_SLOTS`` entries for answers held by rule 15, with two
       release ports, and an answer order that takes four a cycle
   * - ``dcoh_link_rx``, ``dcoh_link_tx``
     - ``WB_ACK`` tags 64 to 79 go to the victim buffer and the rest to the
       write-back slots; a second writeback source, taken round-robin with
       the tracker's, whose ``WB`` is told from a slot's by its tag
   * - ``dcoh_l2_tx``
     - a second back-invalidate source, taken round-robin with the
       tracker's; ``BINV_ACK`` goes to both the tracker and the victim
       buffer, and the line index names one owner
   * - ``dcoh_line_buffer``
     - the snoop-response buffer's second allocation port alternates
       between the tracker and the victim buffer
   * - ``dcoh_csr``, ``dcoh_pkg``
     - ``VICTIM_STATUS``, ``VICTIM_CTRL``, ``PARAMS[31:24]`` and event
       counters 16 to 19; ``EVENTS`` = 20. ``VICTIM_STATUS[12:8]`` reads
       the larger of its register and the busy count, because the register
       follows a rise one cycle late

The victim buffer's match copies keep all added load off the tracker's own
address copies, which carry the S1 and R1 critical paths.

.. list-table:: New nets between units
   :header-rows: 1
   :widths: 22 22 56

   * - nets
     - from, to
     - meaning
   * - ``s1_victim_addr``
     - snoop_ctrl, victim_buffer
     - the S1 address copy for the victim match
   * - ``victim_snoop_*``
     - victim_buffer, snoop_ctrl
     - at F4: the snoop met a busy victim in F3, the outcome (forward or
       ``RSP_I``), whether the answer is held, and the entry index
   * - ``victim_resolved``
     - victim_buffer, snoop_ctrl
     - level, one bit per entry: the entry is resolved
   * - ``victim_lookup_hold``, ``victim_lookup_index``
     - victim_buffer, tracker
     - at F4: the lookup met a busy victim in F3, and which
   * - ``victim_busy``
     - victim_buffer, tracker
     - level, one bit per entry: the entry is not ``FREE``
   * - ``victim_ready``
     - victim_buffer, filter
     - the lookup in F3 may take a victim entry
   * - ``victim_take_*``, ``lres_take``
     - filter, victim_buffer and tracker
     - at F4: the lookup takes a victim entry (already cleared for a held
       lookup), with the victim's bank, set and tag
   * - ``vbinv_*``, ``vwb_*``
     - victim_buffer, l2_tx and link_tx
     - valid/ready back-invalidate and writeback; ``vwb_sent_*`` strobes
       when the ``WB`` is on the link
   * - ``vack_*``, ``vic_line_*``
     - link_rx and rsp_buf, victim_buffer
     - victim ``WB_ACK``; snoop-response line allocation and release
   * - ``victim_enable``, ``victim_busy_count``
     - csr and victim_buffer
     - ``VICTIM_CTRL[0]``; the busy count for ``VICTIM_STATUS``

Sizes and margins
~~~~~~~~~~~~~~~~~

Sixteen entries is the size that the requirements fix, and it holds the
background back-invalidates up to about 7.6 GB/s of fills. A dirty victim
lives for the ``BINV`` round trip, the wait for a ``DAT`` credit and the
host round trip of 400 ns, about 490 cycles. A clean one lives for the
``BINV`` round trip, about 40 cycles. With every fill displacing a victim
and a quarter of the victims dirty, Little's law gives a mean occupancy of
r x (0.25 x 490 + 0.75 x 40), about 152 r entries at r fills per cycle.

.. list-table::
   :header-rows: 1

   * - fill rate
     - fills per cycle
     - mean demand (entries)
     - share of set conflicts on the base path
   * - 7.21 GB/s (measured, N = 50)
     - 0.100
     - 15.2
     - small, from bursts only
   * - 7.6 GB/s
     - 0.105
     - 16
     - the limit
   * - 10 GB/s (the requirements' figure)
     - 0.138
     - 21
     - about a quarter

These are upper bounds, because the L2's own ``EVICT``\ s make free ways
and not every fill finds its set full. A conflict on the base path holds its
tracker entry for the victim's whole life, as in the base revision. The
bench's sustained workload reports counter 19 (cycles with the buffer full)
and counter 11 less counter 16 (conflicts on the base path).

The snoop-response lines are shared by snoop reservations (at most
``EGRESS_RSP_SLOTS`` = 8 hold a line and an answer slot, and snoop control
keeps two more in reserve), tracker back-invalidates (at most eight, one per
write-back slot, and a spare), and victims (16, and a spare). That is 36
lines at most, so a line is always free in the final revision. Should the
count grow again, a back-invalidate that finds no line waits in ``BINV``. A
snoop forwarded to a victim in ``BINV`` holds a line while it waits for that
victim, which may itself be waiting for a line, so the argument for
liveness is this. At most
8 such snoops exist, one per answer slot. Every other holder (a tracker
entry or victim past its ``BINV``, a snoop not held) moves on without any
snoop, because the L2 answers every ``BINV`` without waiting and the host
returns ``DAT`` credits as it takes messages, and so it gives its line back.
Snoops take lines through allocation port a into a pool of two, and port b
alternates between the tracker and the victim buffer whenever both ask, so
a freed line reaches a waiting victim within two grants.

A held answer keeps its egress answer slot. While host ``DAT`` credits stay
at zero, dirty victims wait in ``WB``, and up to 8 snoops to them can fill
every answer slot, so new snoops and replays wait for the credits as well.
The base revision keeps these snoops in the blocked-snoop queue instead. We
accept the difference: it needs eight snoops to eight dirty victims during
a credit stall, it ends when the host returns ``DAT`` credits, which it
does without waiting for snoop answers, and keeping a snoop per victim
entry would add a second path for answers into link egress.

Timing of the added matches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each match is 16 comparators of 46 bits, fed by the victim buffer's own
copies of the S1 and lookup addresses. No priority is needed among them.
Both results are registered before they act (F2 and F3), so neither joins
an existing path. The drop as first planned also matched R1, as one more
term of the R1 wait decision. That match is gone (Victims and the entry
lifetime tables), so the R1 path is the base's, and the figures below for
it are those of the earlier plan.

The base figures are from the placement of the frozen RTL (``make place``,
slow corner, placement wires, ideal clocks, 27 ps uncertainty). The victim
figures rest on a synthesis of a 16-entry array with three 46-bit compare
ports, no wires, where a compare from its address flop to the result flop
took 373 ps. Sign-off adds 5% late derate on cells and nets and a built
clock tree. The setup time the placement figures imply is 29 ps, so the
required time at a capture flop is 830 ps, and a path whose placement
arrival is a keeps about 830 - 1.05 a at sign-off before the tree's own
skew. All are estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 16 20

   * - path
     - base slack at placement (ps)
     - added (ps)
     - slack with 5% derate (ps)
     - budget at placement
   * - tracker S1 match to the issue pick (``own_after``)
     - +50.3
     - 0
     - +11
     - unchanged
   * - victim S1 match to its F2 register
     - new path
     - parallel to ``hold_f2``
     - +200 or more
     - arrival 600 ps or earlier
   * - R1 match to the entry state and the lookup FIFO
     - +82.0
     - 0 (20 with the former R1 victim match)
     - +24 with that match
     - unchanged
   * - F3 set compare to the lookup hold
     - +222.7
     - 20, the victim's registered hold ORed in
     - +171
     - +150 or better
   * - F3 decision to ``f4_write``
     - +47.5
     - 0, the ready flag is a register and enters early
     - +8
     - unchanged
   * - snoop control from the F2 to F4 valid flops
     - +131.5
     - 30, the victim's outcome selected over the filter's
     - +65 after the drop
     - +100 or better

Area
~~~~

The netlist handed to placement of the frozen RTL has 14,545 um2 of cells,
and the core outside the macros is 23,864 um2, so 66% allows 15,750 um2, or
1,205 um2 (8.3%) more. The requirements give about 66% as the aim. The
final revision's floorplan check holds it to 66% within 1.5 points (64.5 to
67.5%), a margin of about 360 um2 that covers the spread of the estimates
below.

.. list-table::
   :header-rows: 1

   * - part
     - cells (estimate)
     - area (um2, with scan flops)
   * - victim buffer: 16 entries of 59 flops, three compare ports (two
       since the R1 match went), select and copies
     - 6,000
     - 912
   * - snoop control: wait list, release ports and outcome select
     - 500
     - 70
   * - tracker: wait state, lookup hold
     - 400
     - 60
   * - registers: four 32-bit counters, status and control
     - 700
     - 100
   * - filter, link and fabric ports, line allocator
     - 500
     - 80
   * - total
     - 8,100
     - 1,222

The victim buffer's figure is from the synthesis above: 6,707 cells and
924 um2 with load multiplexers and plain flops, plus 88 um2 for scan flops,
less about 100 um2 when the address and stamp load behind one clock gate per
entry as the tracker's fields do. The final netlist should then have about
15,770 um2, 66.1% in the base core. In cells, the base count is that of
``make synth`` at the freeze, 84,416, and the final revision should come to
about 91,000 (8% more). The requirements' 88,000 is 8% over their first
estimate of 82,000, which the base itself exceeds by 3%.

The delivered drop needs more than this estimate. With the base's synthesis
settings its netlist hands 16,116 um2 of cells to placement, 1,538 um2 more
than the base's 14,578 um2, which is 67.53% and over the band. The table
below gives the planned size by unit as measured in run ``area-1-medium``, and it
replaces the estimate above. Both netlists were synthesized with the base's
settings, so the difference is the drop's alone, and are counted as the
utilization check counts them, scan flops included.

.. list-table:: Planned size of the drop by unit, as measured
   :header-rows: 1

   * - part
     - base (um2)
     - final (um2)
     - added (um2)
     - estimate (um2)
   * - victim buffer
     - 0
     - 909
     - +909
     - 912
   * - tracker
     - 5,646
     - 5,944
     - +298
     - 60
   * - snoop control
     - 2,466
     - 2,569
     - +103
     - 70
   * - registers
     - 422
     - 521
     - +100
     - 100
   * - filter, link and fabric ports, line buffers
     - 4,104
     - 4,146
     - +42
     - 80
   * - cells between the units
     - 722
     - 811
     - +89
     - none
   * - blocked-snoop queue, bridge, reset synchronizers
     - 1,219
     - 1,217
     - -2
     - none
   * - total
     - 14,578
     - 16,116
     - +1,538
     - 1,222

Synthesis optimizes across the units' borders and leaves some cells between
them (mostly inverters on flop outputs), so the victim buffer, the tracker
and the cells between the units are best read together: 1,295 um2 against
972 um2 planned. The tracker's part is function that the estimate left out.
Each of its 50 entries gained a wait on a victim entry, which picks that
entry's busy flag out of 16 by the entry's line field, and the line field
gained two more sources. Synthesized alone for area, the tracker grows by
208 um2. The growth is function and not timing, because the two RTLs
synthesized with no clock at all differ by 1,404 um2 of cells before scan
flops, against 1,408 um2 under the clock.

The final revision is therefore synthesized with settings of its own, which
map the same logic at a higher effort for area and keep 22 ps of the clock
in hand (Tools, Synthesis settings). Its netlist then hands 15,881 um2 to
placement, 66.55% (run ``area-1``), which leaves 227 um2 (0.95 points) below
the top of the band. The base keeps the settings it was signed off with. The
same settings would take about 208 um2 off the base's netlist too, to about
60.2%.

The victim buffer goes in the north centre beside the tracker, which it
shares the S1 and R1 addresses with. In the placement of the frozen RTL the
north centre holds 6,403 um2 of cells in 9,405 um2 (68.1%). The buffer and
the tracker's addition bring it to about 7,375 um2, 78.4%, the densest
region. The rest of the drop sits with its units in the west end and the
filter channels. Link egress (546 um2) stays in the north centre, because
its queues sit beside the tracker's request register and the snoop
answers; the first placement of the final revision shows the north centre's
density and congestion, and link egress is the first to move if it crowds.
In the placement of run ``area-1`` the north centre holds 7,181 um2 of cells
(76.4%).

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The sign-off run on the frozen RTL measured 227.7 mW on the workload, of
which 196.8 mW in the macros (their Liberty power plus the limits' 3 mW
each), so the cells draw about 31 mW. The final revision's 8% more cell area
adds about 2.5 mW, about 1% of the total, and scales the worst drops to
about 1.88% (VDD) and 2.27% (VSS), both within 3%. The even split of the
budget between the M8 and M9 mesh and the layers below rests on the VDD
point alone (0.90% and 0.96%). The analysis gives no split for VSS: with
2.25% in all, at least one of its parts is at 1.13% or more and keeps at
most a quarter of its 1.5% share. The final revision's sign-off run
measures both rails again.
