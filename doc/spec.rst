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
       back-invalidate answers, L2 data into the snoop-response buffer
   * - ``dcoh_l2_tx``
     - fabric output register and skid, fills and grants, forwarded snoops,
       back-invalidates, request credit return
   * - ``dcoh_tracker``
     - N entries in flops, match-and-allocate, entry state machines, issue
       to the host, victims and writebacks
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
credits ran short. The bench's workload then measures 7.21 GB/s, or 0.144
GB/s per entry against the goal of 0.15. The limit is the completion
sequencer, which serves one entry at a time, and clean ``EVICT``\ s also
hold entries and sequencer slots.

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
goes back in a later F1 with priority over everything else. A lookup whose
bank and set match an operation in F2 to F4 that will write stalls in F1.
That is the only stall. A stalled S1 matches the tracker again every cycle
and acts only in the cycle in which it advances.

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
   * - snoop misses to one bank, no requests
     - 1 per cycle
   * - snoop hits that update, spread over both banks
     - 1 per cycle
   * - snoop hits that update, all to one bank
     - 0.5 per cycle
   * - requests, each a lookup and an install (4 accesses)
     - 0.5 per cycle over both banks, 0.25 per bank
   * - requests to one bank during a snoop flood of that bank
     - at least 0.125 per cycle (every second grant, 4 accesses each)

The fill workload needs about 0.14 requests per cycle (10 GB/s of 64-byte
lines at 1.13 GHz), well inside these rates, so a flood of one bank cannot
stop the other bank's fills and still leaves the flooded bank 0.125 requests
per cycle.

Filter entries
~~~~~~~~~~~~~~

The line address splits into bank (bit 0), set (bits 8:1) and tag (bits
45:9). A 64-bit entry holds 57 data bits and 7 check bits of a (64,57)
SEC-DED code.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - tag
     - 37
     - line address bits 45:9
   * - state
     - 3
     - ``I``, ``S`` (L2 holds it shared), ``E`` (L2 owns it, perhaps dirty),
       ``PEND`` (way reserved for an entry's line), ``PEND_S`` (way reserved
       for an upgrade whose line the L2 still holds shared), ``EVICT`` (way
       holds a victim that an entry is evicting)
   * - entry
     - 7
     - the tracker entry that a ``PEND`` or ``EVICT`` way belongs to
   * - spare
     - 10
     - zero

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
   is forwarded, the way becomes ``PEND`` and the upgrade is sent as a read
   for ownership.
#. An entry is sent to the host only after every snoop that arrived on the
   link before the entry was allocated has left F4 or joined the
   blocked-snoop queue. Each entry records the snoop arrival count when it is
   allocated, and snoop control counts snoops in order as they leave F4.
#. A request that matches a live entry gets an entry of its own, which waits
   until the older entry retires.
#. A new snoop enters S1 only with a blocked-snoop slot, a link egress answer
   slot and a snoop-response line reserved for it. The snoop-response line's
   index is also the snoop's forwarded-snoop table entry and its tag at the
   L2, so the 64-entry table needs no reservation of its own. F4 returns
   what the snoop did not use. A replay already owns its slot and needs the
   other two. A snoop without its reservations waits before S1, so a full
   blocked-snoop queue never occupies S1 and replays can always pass.
#. An entry completes when its host answer (and data, for a read) has
   arrived and its fill or grant has been taken by the fabric egress. Its
   install (the pending way made valid) then goes through the filter first,
   at replay priority, followed by its blocked snoops in arrival order. A
   replayed snoop does not block on its own entry. The entry retires after
   its last replay has left F4, and never in a cycle in which a snoop joins
   its list.
#. The fabric ingress never refuses a snoop answer or a back-invalidate
   answer, because each forwarded snoop and each back-invalidate holds a
   snoop-response line. Requests are paced by the L2's N credits.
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
   entry retires only after its ``WB_ACK``. Until then every L2 request
   (read, upgrade or ``EVICT``) whose lookup falls in the entry's bank and
   set waits until the entry retires and then looks up again, because once
   the way is ``PEND`` nothing names the victim line. The compare is made in
   F3 against the sets of the entries owed a ``WB_ACK``, so S1 is untouched. The entry's own request goes
   only after the snoops that joined it through the victim way have
   replayed.
#. An L2 ``EVICT`` takes an entry and looks up like a request. A clean
   ``EVICT`` writes its way invalid and never blocks a snoop. A dirty
   ``EVICT`` blocks snoops from its lookup, which writes the way invalid,
   until its writeback has left on the link, and in between it sends
   ``BINV`` as a victim does, also when the lookup finds the line gone,
   because only the L2's answer tells whether it still holds the line. It
   writes back only if that answer is dirty. Before the lookup a snoop to
   the line is handled from the filter, so a forwarded snoop takes the
   dirty line from the L2 and ends the ``EVICT`` there.
#. A snoop that finds a victim way (``EVICT`` at F4), or matches a
   blocking ``EVICT`` entry in S1, joins that entry's
   list and replays when the victim is resolved. It then finds the line no
   longer held and is answered ``RSP_I``. It never waits for ``WB_ACK``,
   because the host may hold ``WB_ACK`` until its own snoop to the line is
   answered. A request that finds a victim way, or whose bank and set are
   those of an entry still waiting for its ``WB_ACK``, waits until that
   entry retires and then looks up again. Such a request has not been sent
   to the host and holds no snoop, so a host that holds ``WB_ACK`` behind its
   own snoop to the line cannot deadlock it.

#. An entry records at its lookup how many snoop answers are owed to the
   link (an L2 answer counts from the cycle the fabric ingress takes it, a
   direct answer from F4) and is sent only after that many have left link
   egress. Snoop control passes answers to link egress in the order they
   were counted, so the count is exact. This keeps a read from overtaking
   the dirty answer of a snoop that the L2 answered just before asking for
   the line again, which would let the host answer from stale memory.
#. A fill, grant or ``BINV`` is offered to the fabric egress only after
   every forwarded snoop queued before the entry's host request (for a
   ``BINV``, before its lookup) has been taken by it. The fabric egress is
   in order, so the L2 always sees a forwarded snoop ahead of a later fill
   or back-invalidate of the same line.

Rules 8 to 10 settle the question that the plan left to the message model:
the snoop to a victim waits only for the writeback to leave, not for its
completion, so a host that holds a writeback behind its own snoop cannot
deadlock the gateway. The host learns the line's value from the writeback,
which the ordered link delivers before the snoop's answer.

Error correction
~~~~~~~~~~~~~~~~

F3 corrects a single-bit error in any way and flags a two-bit error. A way
with a two-bit error is never taken as a miss: if the addressed set holds
one, a snoop that would be answered directly is forwarded to the L2 instead,
F4 writes that half of the word back unchanged, and the error log records
bank, set and way. A corrected word is written back with the next update of
its set.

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
at most one line per entry, for a back-invalidate and its writeback, and one
spare, so N + 1 = 51 lines.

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
reset asserts. These and the reset synchronizers are the only flops outside
the scan chains.

Reset lengths
~~~~~~~~~~~~~

The minimum low time of ``rst_n`` follows from what it must clear. The main
domain resets at the first ``clk`` edge, because every internal reset is
synchronous to the synchronizer's output, which asserts at once. The AHB
side must see the main domain in reset before ``rst_n`` releases, so that it
ends a transfer already in the crossing; its flag takes two ``hclk`` edges
through its synchronizer, and the bridge's request must then fall. Three
``hclk`` cycles (7.5 ns) are enough; we specify 4 ``hclk`` cycles (10 ns),
which is also more than 11 ``clk`` cycles, so the requirement is at least
10 ns and 12 ``clk`` cycles.

``hresetn`` must clear the AHB slave and the AHB side of the crossing. Its
synchronizer takes two ``hclk`` edges, and every AHB-side flop then resets
at the next edge, so its minimum low time is 3 ``hclk`` cycles (7.5 ns).

Scan
~~~~

Sixteen chains, fifteen on ``clk`` and one on ``hclk``, so that no chain
crosses clocks and no lockup latch is needed. They are balanced by length
and stitched by location after the first global placement. ``scan_mode``
bypasses the reset synchronizers. The clock gates are ICG cells whose test
enable is ``scan_en``. ASAP7 scan flops have only an inverted output, so the
chains invert. No chain ends on a synchronizer's first stage.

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
M8 and M9 mesh and 1.5% for the layers below it, and each part has about a
third of its share left. The split rests on instance voltages only, since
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
blocked-snoop queue and the filter word, and only the F1 set-conflict stall
and the rule 4 reservations as stalls. Both run under rumur: ``make model``
generates, compiles (``-O2 -mcx16``) and runs them, and writes the C, the
checkers and the logs to a build folder (``make -C model BUILD=dir``). ``make -C model faults`` runs every seeded fault
below and fails if one is not found.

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
set conflicts with ``BINV`` and ``WB``, the L2's ``EVICT``, and the link and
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

The model checks four properties:

* Ownership: the L2 and the host never hold a line with one of them
  exclusive and the other holding any copy.
* Data: every copy held by the L2 or the host is the latest written. Each
  data message and copy carries one bit, set when it holds the latest write
  and cleared for every other copy of the line at each write, which is a
  version number compared with the latest.
* Order: an entry is never sent to the host while a snoop to its line that
  arrived before the entry's allocation is still in the snoop queue.
* Deadlock, as described above.

It leaves out the pipeline timing, the second filter bank, ECC, the reset
and the sweep, and the final drop's victim buffer. Credits that the gateway
returns to the host and to the L2 are counted, but their pulses are not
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
the order assertion of the message model, and deadlock. It leaves out set
conflicts, victims and ``EVICT`` (the message model covers them), data
values, the second bank, ECC, and host ``REQ`` credits. Request lookups are
granted lowest entry first rather than oldest first, which matters for
starvation only.

Results
~~~~~~~

The run times are for two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - message model
     - 11,230,493
     - 101 s
     - no error
   * - pipeline model
     - 1,777,044
     - 23 s
     - no error
   * - pipeline model, two answer slots and lines (``make -C model wide``)
     - 2,569,606
     - 34 s
     - no error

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
and the pipeline model has no victims. The reservation stays, and the bench
case of DR-1 should combine a full blocked queue with a held ``WB_ACK``.

The issue hold of rule 1 must include the snoop in S1 in the same cycle, and
F2 to F4. With one egress answer slot the race cannot happen, because the
snoop that would hold the entry cannot be in flight when the entry becomes
ready, so faults 13 and 18 are run with two answer slots and two lines.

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
  reuses it.
* The arrival stamp counts every new snoop that has arrived, including
  snoops to other lines, and a blocked snoop counts when its no-access op
  leaves F4.
* A snoop's reservations come back at F4. A replay keeps its blocked-queue
  slot until it leaves F4, and a replay that blocks on another entry keeps
  it.
* In F1 an op in F2 may write (its tags are not compared yet), while ops in
  F3 and F4 write only if their decision does.
* A forwarded snoop reaches the L2 after any fill that the fabric egress
  took before it, because that egress is in order.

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
     - strobe: a host answer (``GO_E``, ``WB_ACK``, ``DATA_S``, ``DATA_E``)
       for entry ``hrsp_entry``. For data, the line is written into fill
       buffer line ``hrsp_entry`` at the same edge and can be read from the
       next cycle on.
   * - ``treq_*``
     - tracker, link_tx
     - valid/ready: a request (``RD_SHARED``, ``RD_OWN``, ``UPGRADE``) or a
       writeback (``WB``, data in snoop-response line ``treq_line``) for
       the host. link_tx sends them in the order taken. An entry counts as
       sent from the edge at which it is taken. ``treq_credit`` is high
       while a ``REQ`` credit is left after the requests already taken and
       the one offered, and the tracker offers a request only then.
   * - ``wb_sent_*``
     - link_tx, tracker
     - strobe: the ``WB`` of entry ``wb_sent_entry`` is on the link this
       cycle.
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
     - strobe from the fabric input register (R0): an L2 request
       (``RD_SHARED``, ``RD_OWN``, ``UPGRADE``, ``EVICT`` with
       ``lreq_dirty``). It is never refused; credits pace them.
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
       Taken means accepted by the fabric egress (ordering rule 5).
   * - ``binv_*``
     - tracker, l2_tx
     - valid/ready: a back-invalidate of ``binv_addr``, tagged with its
       reserved snoop-response line ``binv_line``.
   * - ``fsnp_*``
     - snoop_ctrl, l2_tx
     - valid/ready: a forwarded snoop (``SNP_INV``, ``SNP_DATA``), tagged
       with its snoop-response line. Snoop control queues them, so F4 never
       waits for the fabric.
   * - ``credit_return``
     - tracker, l2_tx
     - strobe: an entry retired. l2_tx pulses ``l2_req_credit`` once for
       each, and N times after the sweep, one pulse per cycle.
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
     - one strobe per event counter (``EV_*`` in ``dcoh_pkg``).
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
