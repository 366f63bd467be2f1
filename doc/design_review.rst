Design review
=============

The plan was reviewed against the requirements before design work began, and
a second reading of the plan added three cases (R2-1 to R2-3). Closing the
testbench on the frozen RTL added eight more (V-1 to V-8): four mutants that
no test catches, the AHB-Lite reset rules, and two points that the interface
had left open. The work on fill bandwidth after freeze added five (F-1 to
F-5), and closing the block for sign-off four more (C-1 to C-4). The entry
lifetime design of the fourth attempt at the fill goal added F4-1 to F4-10,
in a section of their own. Each row gives the failing case, its severity,
the fix in the design or the reason for none, and the test or run that
covers it. Bench runs are named by their ``+test`` plusarg; the protocol
models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A full blocked-snoop queue with a further snoop stalled in S1 leaves
       no way for the replays through S1.
     - serious
     - A new snoop enters S1 only with its blocked-queue slot reserved
       (ordering rule 4).
     - pipeline model with one slot (its seeded fault is not found at that size); bench ``blocked``
   * - DR-2
     - A request to a line overtakes an older snoop to it that is still
       waiting in the snoop queue.
     - serious
     - Each entry stamps the snoop arrival count and is sent only when
       every earlier snoop has left F4 (rule 2).
     - message model; bench ``collide``
   * - DR-3
     - An upgrade is sent after a snoop has taken its line, and the host
       grants ownership without data.
     - serious
     - A snoop holds an unsent entry's issue until it leaves F4; the upgrade
       becomes a read for ownership (rule 1).
     - pipeline model; bench ``collide``
   * - DR-4
     - A dirty victim between its back-invalidate and its writeback is in no
       table, so a snoop to it is answered not-held.
     - serious
     - The victim stays matchable until its writeback has left; a snoop to
       it waits for that, never for the completion. A new L2 request in the
       victim's bank and set waits until the victim's entry has its
       ``WB_ACK`` and retires (rules 8 and 9).
     - message model; bench ``evict``, whose reference model fails any read
       of a victim's line sent before that ``WB_ACK``
   * - DR-5
     - A snoop joins an entry's list in the cycle the entry retires and is
       never answered.
     - serious
     - An entry never retires in a cycle in which a snoop joins it (rule 5).
     - pipeline model; bench ``collide``
   * - DR-6
     - With a credit pool empty, decisions leaving F4 have nowhere to go.
     - serious
     - S1 admission reserves an answer slot and a snoop-response line; F2 to
       F4 never stall (rule 4).
     - pipeline model; bench ``credits``
   * - DR-7
     - ``rst_n`` alone in mid-traffic loses credits and transactions, and a
       port accepts a transfer while in reset.
     - serious
     - ``rst_n`` also resets the link layer's credit state and the L2 agent;
       granting port flops and valid outputs clear asynchronously; credits
       are returned after the sweep.
     - bench ``reset_main``
   * - DR-8
     - The filter row does not fit with the register files at its ends.
     - serious
     - Register files in two blocks at the north corners; channels sized
       from their contents.
     - first placement: density, congestion and pin escape (runs/)
   * - DR-9
     - A centred filter row leaves the north band far above the utilization.
     - serious
     - The row sits low above a 15 um south band; units placed by region.
     - first placement: density per region (runs/)
   * - DR-10
     - Static IR drop cannot meet 3% with point feeds 50 um apart.
     - serious
     - Bumps 40 um apart per rail over their pad footprint, a bump pair over
       each register-file block, a dense M8 and M9 mesh (2.0 um straps every
       5 um per net, after 1.6 um every 8 um read 4.1% at sign-off).
     - the sign-off drop check with the bump map as sources; drop map in
       runs/
   * - DR-11
     - A stream of snoop hits to one bank starves its request lookups.
     - serious
     - After write-backs each bank alternates between the snoop class and
       request lookups.
     - bench ``flood``
   * - DR-12
     - An entry's install rides behind its replays and marks valid a line
       that a replay has just invalidated.
     - serious
     - The install goes first in the entry's replay sequence (rule 5).
     - pipeline model; bench ``collide``
   * - DR-13
     - A two-bit error answers a held line as a miss, and the partner way's
       write-back hides it.
     - minor
     - An uncorrectable way turns a direct answer into a forward, its half
       is written back unchanged, and the log records it.
     - bench ``ecc``
   * - DR-14
     - The AHB error window around ``rst_n`` was stated wrongly.
     - minor
     - The interface document states it in ``hclk`` cycles.
     - bench ``reset_main`` (AHB reads across ``rst_n``) and ``reset_ahb``
   * - DR-15
     - The utilization basis was ambiguous.
     - minor
     - Defined on the netlist handed to placement over the core outside the
       macros.
     - the project's utilization check in CI
   * - DR-16
     - Snoop control was under-counted.
     - minor
     - 7,000 cells planned.
     - cells per unit of the first synthesis (runs/)
   * - R2-1
     - The L2 cannot give up a line itself, so a later read of a replaced
       line is sent as an upgrade and gets no data, and a dirty replaced
       line is lost.
     - serious
     - A credited ``EVICT`` request (clean or dirty) takes a tracker entry;
       a dirty line is pulled with ``BINV`` into a snoop-response line and
       written back; an upgrade is sent only when both the L2's request and
       the filter show the line held.
     - message model; bench ``evict``
   * - R2-2
     - The link layer leaves reset before the gateway and sends its first
       credit while the gateway's counter is still in reset.
     - serious
     - The link layer sends its first credit only after the gateway's first
       credit, which follows the sweep.
     - bench ``reset_skew`` (link layer released before and after the gateway)
   * - R2-3
     - ``hresetn`` during an AHB write lets the main domain capture cleared
       or changing address and data bits.
     - serious
     - The crossing's address and data registers have no reset and load
       only when the handshake is at rest.
     - bench ``reset_ahb``
   * - V-1
     - The clock gate of forwarded-snoop table entry 54 is enabled in every
       cycle but its own write (a surviving mutant), so a snoop parked or
       forwarded there answers the host with another snoop's id and address.
     - minor
     - None: a snoop takes line 54 only when lines 0 to 53 are all in use,
       which needs a snoop past line 12 first, and none gets there
       (specification, Snoop-response lines). The mutant stays a survivor.
     - reference model, every run: each forwarded snoop's tag is below 13
       and each back-invalidate's tag is 13 or more
   * - V-2
     - The free list drops line 21 whenever it is the lowest free line and
       snoop control takes none (a surviving mutant); with 63 lines in use it
       would then hand out a line twice.
     - minor
     - None: line 21 is never the lowest free line, for the reason of V-1,
       and the most lines seen in use is 57. The mutant stays a survivor.
     - reference model, every cycle of every run: forwards seen at the ports
       hold at most 8 lines, back-invalidates and unsent writebacks at most N;
       the tag checks of V-1
   * - V-3
     - Link ingress takes a ``DAT`` header without its line as read data
       (``s0_data_valid`` stuck at 1, a surviving mutant).
     - minor
     - None: the interface forbids the host to send such a header and gives
       it no outcome. The mutant stays a survivor.
     - scoreboard, every edge of every run: the line slot is valid exactly
       with a ``DAT`` header
   * - V-4
     - A second snoop appended to a non-empty blocked list is not linked
       behind the first (a surviving mutant), so it is never replayed.
     - minor
     - None: a list holds one snoop at most. Each line has one host snoop,
       and an entry's list takes snoops to two lines only if its victim and
       its own line are waited on at once, which ordering rule 8 prevents by
       sending the entry's request only after its victim is written back.
       The mutant stays a survivor.
     - reference model, every run: an entry that writes back a line has no
       request of its own out at the host (victims that the L2 answers clean
       are not covered)
   * - V-5
     - ``hreadyout`` is low while ``hresetn`` is low, where the AMBA 3
       AHB-Lite Protocol Specification asks for it high in reset.
     - minor
     - The ``hresetn`` pin sets ``hreadyout`` asynchronously. An address
       phase taken before the AHB side's synchronized reset releases is held
       with wait states and then done normally (interface, Resets).
     - bench ``reset_ahb``: ``hreadyout`` at every ``hclk`` edge in reset,
       a read in the first cycle after each ``hresetn``, and no OKAY while
       the main domain is in reset
   * - V-6
     - A transfer issued while the main domain is in reset is held and done
       after the release, so a register write lands that the master saw end
       with ERROR.
     - serious
     - Every transfer whose data phase meets the main-in-reset flag ends with
       ERROR, and such a write is not done (interface, Resets).
     - bench ``reset_ahb``: writes and reads back to back across a long
       ``rst_n``
   * - V-7
     - The interface did not say whether counter 11 counts the
       back-invalidate of a dirty ``EVICT``, so software and the bench could
       read the set-conflict count differently.
     - minor
     - Counter 11 counts only set conflicts of reads and upgrades; a dirty
       ``EVICT``'s back-invalidate counts in counter 10 alone (interface,
       Registers).
     - bench ``registers``: one set conflict, one dirty ``EVICT`` in a full
       set, and counter 11 against the reference model under random traffic
   * - V-8
     - The interface did not say what the gateway does with ``scan_mode``
       left high outside test, and switching it in operation can glitch the
       internal resets through the synchronizer bypass.
     - minor
     - With ``scan_mode`` high and ``scan_en`` low the gateway works as in
       functional operation and the resets skip their synchronizers;
       ``scan_mode`` changes only while both resets are low (interface,
       Resets).
     - bench ``registers``: registers, counters and each reset with
       ``scan_mode`` high
   * - F-1
     - The workload fills at 0.144 GB/s per entry against 0.15. The
       completion sequencer runs one entry's install, replays and retire at
       a time (14.8 cycles a read), clean ``EVICT``\ s queue for it with
       nothing to install, and the lookup register waits on a bank whose
       port is taken by a write-back.
     - serious
     - Three attempts overlapped installs through S1, let the sequencer
       serve only claims and entries with blocked snoops, retired a clean
       ``EVICT`` with its lookup result and picked lookups per bank. They
       reached 0.147 GB/s per entry for 4% more cells and broke ``flood``
       at two seeds (F-4), so the base RTL stays as frozen and the goal
       stays open in ``tb/pending`` at 0.144 (run record Fill bandwidth per
       tracker entry).
     - bench ``workload`` and its lifetime monitor; the goals part of the
       sign-off command
   * - F-2
     - A claim passes S1 while its replays wait for the sequencer, so a
       later request to the victim line looks up ahead of the snoop that
       joined through the victim way.
     - serious
     - Found in the first attempt. There a claim took the replay sequencer
       in the cycle its update loaded, so the claim and its replays were one
       sequence. The frozen RTL has no such window, and the attempt was not
       taken (F-1).
     - bench ``evict``, which failed on the first form of the change
   * - F-3
     - An entry retires one cycle after its install passes F1, so a lookup
       that read the set just before can find the way pending or the set
       full after the owner has gone, and wait for a retire that never comes
       once traffic stops.
     - serious
     - Found in the attempts' retire timing, where a lookup result that
       names an owner or finds its set full then also counted the retire of
       the cycle before. The frozen RTL retires through the sequencer and
       has no such window, and the attempt was not taken (F-1).
     - none: found by reading the retire timing; no bench run has shown it
   * - F-4
     - Under a snoop flood of one bank, installs that take S1 back to back
       hold back new snoops, entries wait in ``READY`` for ordering rule 2,
       and the other bank fills at 6.41 and 6.60 GB/s on two of eight seeds
       against the run's floor of 6.75 GB/s.
     - serious
     - The attempts were not taken into the base RTL (F-1), which passes
       ``flood`` at all eight seeds. Letting a waiting new snoop into S1
       after each install passed all eight seeds too, but ``credits`` then
       failed at seed 1, because the run expects a fresh line to stay in a
       set that the filter's round-robin victim pick may evict from.
     - bench ``flood`` at seeds 1 to 8 on the attempts' RTL (seeds 4 and 7
       failed)
   * - F-5
     - A lookup in the bank and set of an entry owed a ``WB_ACK`` waits up
       to a host round trip, also when it is for another line than the
       victim.
     - minor
     - None: comparing the victim tag costs about 2,800 cells and moved the
       workload figure by less than the spread between seeds. The final
       drop's victim buffer takes the victim out of the set.
     - bench ``workload``, lifetime monitor (``set hold``)
   * - C-1
     - The four-state check printed a note and passed when its testbench
       Makefile was missing, so a lost file would have gone unseen.
     - minor
     - A missing Makefile is an error of ``make xcheck``.
     - ``make xcheck``, in CI and ``make signoff``
   * - C-2
     - Nothing rebuilt the block from a clean checkout and judged it with
       the sign-off command and our own checks in one command.
     - serious
     - ``make signoff`` builds both revisions to GDS with the ECO stage,
       runs the sign-off command on each and every own check, and passes
       only on SIGNOFF PASS.
     - ``make signoff``
   * - C-3
     - Scan stitching could end a chain on a synchronizer's first stage,
       because its test looked for a flop straight on the D pin and every
       scan flop is followed by an inverter. The base passed by chance.
     - serious
     - Stitching looks through buffers and inverters and moves such a
       stage away from a chain end until none is left.
     - the flow's chain check at the clock tree stage, sign-off
       ``crossings``, ``make scan-flush``
   * - C-4
     - The lifetime monitor took the tracker's state array on a plain logic
       port, which the simulator refused, so the bench no longer built there.
     - minor
     - The port keeps the tracker's own enum type.
     - bench ``workload`` in both simulators

Entry lifetime
--------------

The entry lifetime design for the fill goal (``EVICT`` slots, write-back
slots, early credits and the request queue behind R0) was reviewed the same
way, by working through the cases where its tables meet snoops, requests,
full tables, resets and ECC errors. Each bench case named below ends the
named run. The cases were written from the specification and first run on
the tracker of commit ``c0dec88``. Two findings were also reached by the
protocol models' entry lifetime runs, which are named with them.

The sign-off mutants of the new tracker (``3639dbd`` with every case below,
bench, coverage and mutants passing) kept the base's four survivors and
added two (F4-7, F4-10). The arguments of V-1 to V-4 still hold. The
tracker holds at most nine snoop-response lines, the highest free ones, so
forwards stay below line 13 (V-1, V-2). A victim's entry still sends its own
request only after the ``WB`` (V-4, now checked in ``evict`` as F4-4
gives).

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F4-1
     - A ``WB`` that finds all eight write-back slots waiting for their
       ``WB_ACK`` waits in its entry, and snoops to its line wait for the
       ``WB`` (rules 9 and 10), so they wait for the ``WB_ACK`` of other
       lines. Eight ``WB``\ s fill the slots with their ``WB_ACK``\ s due
       3 us later. Eight dirty ``EVICT``\ s of lines X and then 25 of lines
       W look up and wait for a slot, and the host's snoops to W fill the
       blocked-snoop queue. The host then snoops X, and those snoops wait
       before S1 for a blocked-queue slot. When the slots free, the
       lowest entries' ``WB``\ s (X) take them and reach the host while its
       snoops to X are out, so it holds their ``WB_ACK``\ s. Nothing moves
       again.
     - serious
     - The lookup that sends a ``BINV`` (a dirty ``EVICT``, or a set
       conflict as it writes the victim way) takes the write-back slot in
       F4. A lookup that finds none free is dropped there and its entry
       waits unsent, holding no snoop, and a clean ``BINV_ACK`` returns the
       slot (rules 8 to 10), as in the protocol models.
     - message model (finding 3 of the entry lifetime runs, seeded fault
       46); bench ``blocked`` (``wb_slots_full``, in both allocation
       orders), which hangs on ``c0dec88`` and ``a07dcdf`` at seeds 1 to 8
       and passes from ``2d0bc90``
   * - F4-2
     - An ``UPGRADE``'s reservation takes a two-bit error, so its
       ``PEND_S`` way can no longer be read. An ``SNP_INV`` while the
       upgrade waits for a host ``REQ`` credit is forwarded because of the
       bad way and takes the L2's shared copy, but only a readable
       ``PEND_S`` way turns the upgrade into ``RD_OWN``. The upgrade leaves
       as ``UPGRADE`` and the L2 gets ``GRANT_E`` without a copy. The
       frozen RTL does the same, and the final revision keeps its
       tracker and filter here.
     - moderate
     - A forwarded ``SNP_INV`` clears the upgrade flag of every unsent
       entry that it holds under rule 1, whatever the way showed, since
       ``RD_OWN`` is always safe.
     - bench ``ecc`` (``ecc_pending_upgrade``); it fails on the frozen RTL
       and on ``c0dec88``, and passes from ``2d0bc90``
   * - F4-3
     - The specification says that a bad way's half is written back
       unchanged by every write, so only the sweep clears it. An install
       whose own reserved way took a two-bit error rewrites that way
       whole, with its tag and state, and snoops to the set are then
       answered from the filter again. The frozen RTL and the new
       tracker both do this.
     - minor
     - None needed in the RTL, because the install knows the way's whole
       content. The specification (Error correction) now says that an
       install or claim rewrites its own way.
     - none; seen when ``ecc_write_back_slot`` expected the way to stay bad
   * - F4-4
     - With a ``WB``'s tag naming a write-back slot, the reference model
       dropped its check that an entry never writes back while its own
       request is out. That check was the cover of V-4, whose argument
       (one snoop per list) rests on rule 8's order.
     - minor
     - None needed in the RTL. The argument of V-4 still holds, because a
       victim's entry still sends its request only after the ``WB``.
     - bench ``evict`` (``conflict_without_slot``): the allocating read
       must reach the host after its victim's ``WB``
   * - F4-5
     - Parts of the specification still described the frozen tracker. The
       unit interfaces gave ``WB_ACK`` and ``wb_sent`` per entry and one
       credit per retire, and the final revision keeps the F3 set compare
       against entries owed a ``WB_ACK``.
     - minor
     - The base's unit interfaces and rules give the write-back slots,
       ``fill_done`` and the credits per cycle. The final revision's text
       is restated with its patch on this base (specification, Final
       revision, Victims and the entry lifetime tables).
     - none (document)
   * - F4-6
     - Link ingress takes ``WB_ACK`` only with a write-back slot's tag (128
       to 135) and counts any other as unexpected, while a victim entry of
       the final revision sends its ``WB`` with tag 64 plus its index and
       frees only at that ``WB_ACK``. Carried over as written, the victim
       entry stays busy and a request to its line waits for ever.
     - serious (final revision)
     - Link ingress of the final revision passes a ``WB_ACK`` with a tag
       from 64 to 79 to the victim buffer and every other one to the
       write-back slots. Victim entries keep their own tags and take no
       write-back slot (specification, Final revision, Victim entries).
     - message model, victim run (finding 4, seeded fault 47); the final
       revision's victim cases in which a request waits for a dirty
       victim's ``WB_ACK`` (``victim_reread``, ``victim_wb_ack_held``),
       which would time out without it
   * - F4-7
     - The fabric egress's last-source flop has bit 1 inverted (a
       surviving mutant), so after a fill it offers fills first again and
       a forwarded snoop waits until no fill or ``BINV`` is ready.
     - minor
     - None. The interface leaves free the order in which a fill, a
       ``BINV`` and a forward that are ready together leave, and rule 12
       offers a fill or ``BINV`` only once the forwards queued before its
       request or lookup have been taken. A forward therefore waits at
       most for the fills and ``BINV``\ s already due when it was queued,
       fewer than N each, and no run can tell the mutant by its outcome.
       The mutant stays a survivor.
     - none; the reference model checks rule 12's order in every run
   * - F4-8
     - The L2 reads A shared and holds ``l2_tx_ready`` low when the host's
       ``DATA_S`` arrives, so the fill waits in fabric egress. The entry
       completes (ordering rule 5: fill taken by the fabric egress),
       installs and retires, and a host ``SNP_DATA`` of A is answered
       ``RSP_S`` from the filter while the L2 has not taken the fill. The
       interface gives the completion as the fill taken by the L2, and the
       snoop waits until then. The frozen RTL does the same (the run
       record of the fourth attempt saw it at random seeds).
     - minor
     - Fabric egress reports each fill or grant that the L2 takes at the
       port, and an entry completes only then (rule 5). The early credit
       still goes back when fabric egress accepts the fill. Coherence held
       before as well, because the L2 got the shared copy that the answer
       reported and every forward to A followed the fill through the
       in-order fabric egress.
     - bench ``collide`` (``fill_in_egress``); it fails on ``621c5e5`` and
       passes from ``28343df``
   * - F4-9
     - Every ``WB`` holds one of the eight write-back slots from its lookup
       to its ``WB_ACK``, about a ``BINV`` round trip and a host round trip
       (some 490 cycles), so writebacks leave at most eight per 0.45 us. An
       L2 that streams writes (reads for ownership, writes, dirty
       ``EVICT``\ s of its 48 lines, over 256 lines) got 1.47 GB/s of fills
       and 384 writebacks in 20 us on ``3639dbd``, against 4.04 GB/s and
       951 on the frozen RTL, whose entries each held their own
       ``WB_ACK``. With the mix that the final revision is sized for (every
       fill displacing a victim, a quarter of them dirty), slot demand is
       about 152 cycles a fill, so eight slots stop fills near 0.053 a
       cycle (3.8 GB/s) on the base path.
     - moderate
     - Open. Size the write-back slots from the writeback rate (16 to 24
       slots with tags 128 to 151 cost a few hundred flops), or let a
       lookup that finds no free slot go on with its entry holding its own
       ``WB_ACK`` under its entry's tag and the frozen set compare.
     - none in the bench, whose runs measure no writeback rate; the
       figures come from a probe run outside it
   * - F4-10
     - Bit 5 of a writeback's snoop-response line stuck at 1 in link
       egress's request queue (a surviving mutant of the RTL with the
       slots taken at the lookup).
     - minor
     - None. Back-invalidates and their writebacks now hold write-back
       slots, so the tracker holds at most nine lines, always the highest
       free ones (55 to 63), and bit 5 of a writeback's line is always 1.
       The mutant stays a survivor.
     - reference model, every run: each back-invalidate's tag is 55 or
       more, and back-invalidates with unsent writebacks number at most
       eight

Final revision
--------------

The final revision's plan (the victim buffer) was reviewed the same way, by
three readings that worked cases of ordinary operation, of limits, errors
and resets, and of the S1 timing and area. Findings raised more than once
are listed once. The final revision's mutants added FV-1 and FV-2, and a
later reading of the request's match against the victims at its filter
lookup, which replaced the match in R1, added FV-10 to FV-12. Bench
cases named here are victim cases, which end the bench's ``evict`` run
(``+test=victim`` runs them alone), unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - A request that meets a busy victim at R1 or in its lookup starts to
       wait in or just after the cycle the victim frees, misses the only
       free strobe and waits for ever.
     - serious
     - The wait is on a level: the entry records the victim's index and
       leaves the wait in any cycle, the first included, in which that entry
       is ``FREE``. An entry stays ``FREE`` a cycle before it is taken again
       (rule 16).
     - pipeline model with a victim entry (fault 33); bench case
       ``wake_race`` (the last busy victim freed in the R1 cycle, and in
       the F3 and F4 cycles of a lookup that meets it)
   * - FR-2
     - An ``UPGRADE`` that matches a live entry and a busy victim at R1
       waits only for the victim, is sent ahead of a blocked snoop to its
       line, and the snoop replays behind it.
     - serious
     - Rule 3 first: a request that follows a live entry waits for it and
       meets the victims only at its lookup (rule 16).
     - bench case ``blocked_then_victim``; the message model cannot reach
       the case with two tracker entries (fault 26 is not found)
   * - FR-3
     - Three or four answers can join the answer order in one cycle, but
       the count carries two, so a held answer is left out of a read's
       stamp and the read overtakes dirty data.
     - serious
     - ``answer_counted`` carries 0 to 4: a direct answer, an L2 answer and
       two releases (at most two victims resolve a cycle, each with one
       held answer). A held answer joins by the cycle its victim is first
       seen resolved (rule 15).
     - message model (fault 28; the pipeline model has no answer count);
       bench case ``answers_same_cycle``
   * - FR-4
     - The list of orders the L2 must accept leaves out forwarded snoops
       and a ``BINV`` of the displacing line ahead of the victim's
       ``BINV``, which the base had promised away.
     - serious
     - The list covers the victim's line, the displacing line and every
       other line, and says that base-path ``BINV``\ s keep the promise.
     - L2 model of the bench checks the list; bench case
       ``displacing_snoop``
   * - FR-5
     - A lookup held in F4 still takes a victim, so a line is both in the
       filter and in the buffer, or in two victim entries.
     - serious
     - A held lookup takes no entry, writes nothing and leaves the pointer;
       its kept entry is free again the next cycle.
     - bench assertions: every take finds a free entry, no two busy
       entries share an address, no busy entry's line is valid in the
       filter
   * - FR-6
     - Sixteen entries hold about 0.105 victims a cycle (about 7.6 GB/s of
       fills), less than the requirements' 10 GB/s needs.
     - moderate
     - None: the requirements fix 16 entries. The plan states the rate that
       16 entries hold and the base-path share above it.
     - bench ``workload``: counter 19 and counter 11 less 16
   * - FR-7
     - Neither protocol model contains the victim buffer.
     - moderate
     - Both models gain one victim entry: the message model with an L2 that
       can send ``UPGRADE`` or ``EVICT`` before it answers ``BINV``, the
       pipeline model with the R1 and F3 matches, the level wake and the
       rule 15 release, each with seeded faults for FR-1 to FR-3.
     - ``make model`` and ``make model-faults``; the seeded fault of FR-2
       is not reached at the models' size, and that of FR-3 is in the
       message model
   * - FR-8
     - The liveness argument for snoop-response lines was false, because a
       forwarded snoop held on a victim holds a line while the victim waits
       for one.
     - minor
     - The argument is restated (at most eight such snoops, every other
       holder moves on), and port b alternates between the tracker and the
       victim buffer.
     - bench case ``lines_exhausted``, on the frozen base. On the entry
       lifetime base at most 36 lines are in use, so no victim waits for a
       line, and the case checks that the base-path back-invalidates stop
       at the eight write-back slots and that the last victims go at once
   * - FR-9
     - Counters 11, 17 and 18 and ``VICTIM_STATUS[12:8]`` had no exact
       definition, and "11 less 16" counted retries.
     - moderate
     - Each counter is defined per event; 11 counts takes that are not
       held; 18 counts cycles; a clear loads the busy count.
     - bench ``registers``
   * - FR-10
     - A way with a two-bit error is picked as the victim, its address is
       wrong, and the line the L2 holds dirty is lost.
     - serious
     - An uncorrectable way is never a hit, free way or victim, and every
       write keeps its half; the entry's bit layout is given.
     - bench ``ecc``: a two-bit way at the round-robin position of a full
       set
   * - FR-11
     - Bank 1 needed two free entries, and the interface's base-path
       condition did not match the flags.
     - moderate
     - One lookup is in F3 at a time, so one flag serves both banks; the
       interface gives the exact condition and what a checker accepts.
     - bench case ``bank1_conflicts``
   * - FR-12
     - With host ``DAT`` credits at zero, held answers fill every answer
       slot and stop new snoops and replays.
     - moderate
     - None: it needs eight snoops to eight dirty victims in a credit
       stall and ends with the credits; keeping snoops in victim entries
       would add a second answer path.
     - bench ``credits``
   * - FR-13
     - ``ECC_INJECT`` armed during the sweep could be spent on a sweep
       word.
     - moderate
     - Sweep writes never take it; the register row says so.
     - bench ``ecc`` (armed in the first cycle after ``rst_n``)
   * - FR-14
     - The two documents gave different times for the AHB side's
       main-in-reset flag.
     - moderate
     - Both give its set and clear in ``hclk`` edges from ``rst_n``; a
       transfer whose acknowledge came before the first edge that acts on
       it ends OKAY.
     - bench ``reset_main``
   * - FR-15
     - The ``rst_n`` row did not list the victim buffer.
     - minor
     - The final revision's resets name it, and the loss of a dirty
       victim's line.
     - bench ``reset_main``
   * - FR-16
     - Two lookups in F3 in one cycle would need two compare ports.
     - serious
     - None needed: the tracker offers one lookup a cycle, so at most one
       is in F3; the plan says so.
     - bench assertion: at most one lookup in F3
   * - FR-17
     - The area budget left 5 um2 of margin and named no limit.
     - moderate
     - The floorplan check holds 66% within 1.5 points; the north centre
       is budgeted at about 78%.
     - first placement of the final revision (runs/)
   * - FR-18
     - The final cell count did not add up and named no base.
     - minor
     - Base and figure stated: 84,416 synthesized cells, about 91,000.
     - ``make synth`` of the final revision (runs/)
   * - FR-19
     - The timing budgets were placement figures with no sign-off margin
       and no limit on the victim hit.
     - minor
     - Budgets with 5% derate, and the R1 victim hit at 520 ps (560 ps at
       most).
     - first placement of the final revision: arrival of
       ``r1_victim_hit``
   * - FR-20
     - The VSS part of the drop budget and the final revision's drop were
       not estimated.
     - minor
     - The split is stated for VDD only, and the final revision's drop is
       estimated at 1.88% and 2.27%.
     - sign-off ``ir`` of the final revision
   * - FR-21
     - Identical outline and pins depended on how the scripts work.
     - minor
     - The plan states absolute die and core coordinates and pins placed
       by name and bit index.
     - LEF comparison of the two revisions
   * - FV-1
     - The wake compare of one tracker entry against one victim entry
       takes the index two away (a surviving mutant of the final
       revision), so a read waiting on that victim never wakes and one
       waiting on the other wakes while its own victim is busy.
     - moderate
     - None needed in the RTL. No bench case had made a given tracker entry
       wait on a given victim entry, and the sign-off draws one such pair.
     - bench case ``victim_wait_spread``: all 800 pairs of tracker entry
       and victim entry, a time-out on every wake and counter 18 in every
       round; it fails with the mutant made by hand for tracker and victim
       entries 4 and 10, 0 and 0, and 49 and 5, and with an added wake of
       entry 4 on victim 8 when victim 10 is free
   * - FV-2
     - The clock gate of forwarded-snoop table entry 54 is enabled in every
       cycle but its own write (the mutant of V-1), so a snoop forwarded on
       line 54 answers the host with another snoop's id and address. The
       argument of V-1 does not hold here. Victims and tracker
       back-invalidates both take lines from the top, up to 68 of them, so
       they can hold every line down to the two that snoop control keeps,
       and a line that one of them frees is then the lowest free line.
     - minor
     - None needed in the RTL. The reference model already drops the
       base's limit on forwarded tags in this revision.
     - bench case ``high_snoop_line``, on the frozen base: 16 victims and
       44 base-path conflicts with held answers took lines 2 to 63, and a
       snoop forwarded on line 54 had to answer with its own id; it failed
       with the mutant made by hand. On the entry lifetime base the
       base-path conflicts stop at the eight write-back slots, at most 36
       lines are in use and no snoop reaches line 54, so the mutant is
       unobservable again and the case checks that bound instead
   * - FV-10
     - A request no longer meets the victims in R1, in the same one-cycle
       step as the tracker, as the requirements' final drop asks. It meets
       them at its filter lookup (compared in F2, held at F4, state
       ``WAIT_VICTIM``). We worked these cases through the ordering rules:
       a request to a victim's line in ``BINV``, ``BINV_SENT``, ``WB`` and
       ``WB_SENT`` and in each cycle around the free, a request and a snoop
       to the line in the same and nearby cycles, a woken lookup that goes
       ahead of queued ``EVICT`` lookups of its set, a lookup held by a
       write-back slot and a victim at once, a wait on a full buffer with a
       base-path conflict behind it, ``rst_n`` in mid-wait, and a held
       answer against a lookup in flight. None fails. A busy victim's line
       is in no filter way, the take stalls F1 of its set for two cycles so
       every later lookup of the line is compared in F2, and a lookup that
       writes the filter, takes a victim or lets its request go to the host
       found the victim entry ``FREE`` in F3, after the clean ``BINV_ACK``
       or the host's ``WB_ACK``. No request was answered with stale data or
       reached the host ahead of its victim's writeback, and no L2 credit
       was lost or returned twice. The order that the one-cycle step
       protects, a snoop and a request to one line in one cycle, is still
       settled in S1 and R1 by the tracker match and the arrival stamp,
       because a request does nothing outside the gateway before its
       lookup.
     - moderate (the requirements' wording is not met; no fault found)
     - None in the RTL. The intent of the requirement is met and its
       wording is not, so the departure stays listed as open. Both
       protocol models now match at the lookup and pass, the pipeline
       model reaching FV-11's case (Protocol models of the final
       revision), and FR-19's R1 victim hit no longer exists.
     - bench cases ``lookup_free_sweep``, ``request_snoop_victim``,
       ``evict_slot_victim``, ``victim_and_slot``, ``full_buffer_wait``,
       ``reset_in_wait`` and ``held_answer_lookup``, with ``wake_race``,
       ``victim_reread``, ``victim_upgrade_wait`` and
       ``blocked_then_victim``; every final run at seeds 1 to 8, and the
       ``evict`` and ``victim`` runs at seeds 9 to 40
   * - FV-11
     - Rule 15's argument said that a request's lookup reaches F4 at least
       four cycles after its victim entry frees. With the match at the
       lookup, a lookup that is in F2 in the entry's last busy cycle is not
       held and reaches F4 one cycle after the entry first reads ``FREE``
       (``held_answer_lookup`` at seed 1 with the ``BINV`` let go one cycle
       after the ``UPGRADE``'s beat, seen by a probe of the tracker's lookup
       result outside the bench). The count of rule 11 still holds, because
       a held answer joins the order in the first cycle in which its victim
       is seen resolved and the lookup reads the count at F4, but with no
       cycle to spare.
     - minor
     - The specification's argument is restated with the one-cycle margin,
       and says that a held answer must join the order in the first cycle
       in which its victim is seen resolved.
     - bench case ``held_answer_lookup``: with the free in R1 and in each
       stage of the first lookup, the ``UPGRADE`` must wait while the
       released answer has no DAT credit, and reach the host as ``RD_OWN``
       after it. A lookup that goes on in that cycle finds its set full of
       reserved ways and looks up again, because the bench holds the fabric
       egress so that the forward reaches the L2 first. A release made one
       cycle late by hand therefore still passes, and the margin rests on
       the argument
   * - FV-12
     - The interface's row for counter 18 still said that a request can
       begin to wait on a victim at R1, and that two can begin in one
       cycle. A request now begins to wait only at its lookup, and one
       lookup reaches F4 a cycle, so a checker written from the row
       expects starts that never come.
     - minor
     - The row says that a request begins to wait after its lookup, at
       most one a cycle.
     - bench case ``full_buffer_wait`` (counter 18 reads 1 for one waiting
       read), with ``victim_upgrade_wait``

Release 1.2
-----------

Eight faults of the signed-off release 1.1 (RF-1 to RF-8) were mended
together in both revisions, and the mends, which change the filter's stall
rule, were then reviewed by a reading outside their design that worked
every order of writes and accesses to one set through the RTL and ran the
filter alone under random traffic against the SRAM's contents (R12-1 to
R12-3). The cases are in the bench's ``ecc``, ``flood`` and ``registers``
runs, and ``status_most_busy`` is a victim case. Each RF case fails on the
RTL of release 1.1 in both revisions at N = 50 and 16.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RF-1
     - An ``UPGRADE`` waits for a ``REQ`` credit, or for an older entry
       and rule 11, while a ``SNP_DATA`` of its line is forwarded for a
       bad way in the set and the L2 answers ``shared`` = 0. The upgrade
       still leaves as ``UPGRADE`` and the L2 gets ``GRANT_E`` for a line
       that it no longer holds, because only a forwarded ``SNP_INV``
       cleared the upgrade, and the filter kept the line ``S``.
     - serious
     - Every forwarded snoop turns the unsent upgrades that it holds into
       ``RD_OWN``, and a ``SNP_DATA`` forwarded for a bad way writes the
       line ``S_FORWARDED``, which a later upgrade's lookup takes as not
       held shared (ordering rule 1, Error correction).
     - ``ecc_upgrade_credit_wait``, ``ecc_upgrade_after_fill``
   * - RF-2
     - A dirty ``EVICT`` whose lookup finds no way of its line (hidden by
       a bad way) writes nothing, so a snoop that enters F1 in the
       lookup's F4 cycle is neither stalled nor blocked, is forwarded
       behind the ``EVICT``'s ``BINV`` and is answered ``RSP_I`` ahead of
       the ``WB``.
     - serious
     - A request lookup holds its set in F1 through F4 whatever it
       decides, so the snoop meets the entry's block in S1 (Pipelines).
       The victim take of the final revision is held the same way.
     - ``ecc_evict_window`` (27 timings of the ``EVICT`` against the
       snoop)
   * - RF-3
     - A read into a set whose eight ways all hold two-bit errors looks
       up as full at every retire and is never answered.
     - moderate
     - With eight bad ways the lookup gives the request way 0 unwritten,
       the request goes to the host, and its install finds the way bad
       and writes nothing; snoops to the set stay forwarded for the bad
       ways (Error correction).
     - ``ecc_all_ways_bad``
   * - RF-4
     - Snoop misses to one set run at 0.333 a cycle (0.667 for two sets
       of a bank), because F1 took every operation in F2 and F3 as
       writing.
     - moderate
     - F1 holds only for a lookup, install or claim of the set in F2 to
       F4 or a write in F4, and F3 takes a snoop's write that it has not
       seen through a bypass from F4 and the write-back cycle. A lookup
       also waits one cycle behind a snoop that may forward (Pipelines).
     - ``flood_miss_rate`` (512 misses at one a cycle, no stall in
       counter 14), with the ``flood`` run's bypass cases
   * - RF-5
     - A ``WB_ACK`` with an unused tag and an unexpected message in the
       next cycle count one in counter 15, because link ingress gave its
       strobe a cycle before the tracker's and the victim buffer's.
     - minor
     - Link ingress registers its strobe, so the three units' strobes,
       each for one header, never share a cycle.
     - ``registers_proto_pairs`` (64 ordered pairs, 81 in the final
       revision)
   * - RF-6
     - ``VICTIM_STATUS[12:8]`` reads one below ``[4:0]`` when the read
       samples the cycle in which the busy count rises.
     - minor
     - The field reads the larger of the stored maximum and the count.
     - ``status_most_busy``
   * - RF-7
     - The AHB side's main-in-reset flag changed at any point of an
       ``hclk`` cycle and fed the state machine, ``request`` and the load
       enables without a synchronizer, so a write's data phase at the
       assertion could leave ``request`` set and hang the bus.
     - serious
     - The flag is a two-flop synchronizer on ``hclk`` of the main
       domain's reset state, and the crossing entry for it is a
       synchronizer's. The minimum ``rst_n`` of 4 ``hclk`` and 12 ``clk``
       cycles covers the added edges (Reset lengths).
     - the sign-off command's crossing check, which fails the old bridge
       under the narrowed entry; the reset-length derivation
   * - RF-8
     - ``scan_en`` was timed in no mode: shift mode held it at 1 by case
       analysis and the functional mode at 0.
     - moderate
     - Shift mode times ``scan_en`` to every SE pin and clock-gate test
       enable at the 10 ns period, with ``scan_mode`` and the resets held.
     - runs ``scan-base-2``, ``scan-final-2`` and the sign-off command's
       slack check (run record scan_en in shift mode)
   * - R12-1
     - A read that finds eight bad ways goes without a way, but a bad way
       can be one that an entry has reserved, and that entry's install
       rewrote it clean. After eight reservations that each took a
       two-bit error and a ninth read that went without a way, the eight
       installs left the set with no bad way and no ninth line, so a
       snoop of it was answered ``RSP_I`` while the L2 held it.
     - serious
     - An install or claim leaves its own way alone once it has gone bad,
       so a bad way stays until the sweep and the set stays forwarded.
     - ``ecc_bad_before_install``, which fails on RTL whose install
       rewrites a bad way
   * - R12-2
     - Counters 12 and 13 take one strobe a cycle for both banks, where
       the interface specification counted each access.
     - minor
     - The interface specification counts cycles in which an access of
       either bank finds such an error.
     - ``ecc_corrected_both_banks`` (a snoop and a lookup at twelve
       offsets, one of which counts once)
   * - R12-3
     - A write-back rewrites only its own SRAM word, so a one-bit error in
       another word of the set is counted at every access after an update
       of the set, where the documents said that the update wrote it
       back.
     - minor
     - The documents say that a corrected error is written back by the
       next write to its own word.
     - ``ecc_corrected_until_write``: an update of another word leaves
       the count going, and a write to the error's own word stops it

Release 1.3
-----------

Two faults of the signed-off release 1.2 were mended together in both
revisions. Each has a bench case that fails on the RTL of release 1.2 and
passes on the mended RTL, in both revisions at N = 50 and 16: the victim
cases are in the ``ecc`` run (the final revision runs them with
``VICTIM_CTRL[0]`` = 0, on the base path), and the sustained-traffic case is
in the ``flood`` run. The second fault led to a reading of every pick among
waiting entries in both revisions, which found the lookup, fill,
back-invalidate and writeback picks open to the same starvation (R13-2).
Two faults in those mends were then mended before the layout was made
again (R13-3 and R13-4). Their cases fail on the first RTL of release 1.3
in the simulator and pass on the mended RTL; the fill-rate case does not
show its fault in the sign-off command's simulator, where the fill pick's
pointer stands elsewhere when a burst starts, and the pick monitor runs
only in the simulator, because the sign-off command's bench also runs on
the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13-1
     - A set conflict takes a victim whose ``EVICT`` way takes a two-bit
       error as it is written. A snoop to the victim then misses in the
       filter, is forwarded for the bad way and reaches the L2 while the
       victim's ``BINV`` is unanswered; a read of a dirty victim whose
       ``WB`` waits can likewise go to the host first. The victim's line
       is held only by its way, and the tracker matched snoops and
       requests against its entries' own lines only.
     - serious
     - While a victim of a set is out (its write-back slot, until a clean
       answer or the ``WB`` has left), a snoop that misses beside a bad way
       joins the victim's entry and a lookup that would go on waits
       (Error correction, ordering rule 9).
     - ``ecc_victim_snoop`` (clean and dirty victims, ``SNP_DATA`` and
       ``SNP_INV``, both banks, snoops before and inside the ``BINV``
       window) and ``ecc_victim_read`` (reads of a dirty victim whose
       ``WB`` waits, which pass on release 1.2 too)
   * - R13-2
     - With a host that answers in a cycle and an L2 that keeps every
       credit in use, the completion sequencer's lowest-first pick serves
       low entries as fast as they come back, and a high entry waits in
       ``COMPLETE`` with its credit and its joined snoops for as long as
       the traffic lasts. The lookup pick (woken entries always ahead of
       first lookups, then lowest first), the fill and ``BINV`` picks
       against an L2 that takes beats slowly, the writeback pick (behind
       every host request, then lowest first) and the victim buffer's
       ``BINV`` and writeback picks have the same form.
     - serious
     - Each lowest-first pick takes turns (``dcoh_turn``), first lookups
       and woken entries alternate, and a writeback has the port after
       each request that left while it waited; the specification states
       each pick's bound (Ordering and flow control).
     - ``flood_busy_l2`` with a one-cycle and a 200-cycle host (every
       snoop answered and every read sent within 2,000 cycles)
   * - R13-3
     - Two victims of one set are out and the second one's ``EVICT`` way
       takes a two-bit error. A snoop to the second joins the first
       victim's entry, and when that victim is resolved its replay was not
       flagged, so the filter forwarded it for the bad way while the
       second ``BINV`` was still unanswered.
     - serious
     - A replay is flagged as a first pass is, and joins the entry of a
       victim of its set that is still out (Error correction).
     - ``ecc_two_victims`` in the ``ecc`` run (``SNP_INV`` and
       ``SNP_DATA``, clean and dirty second victim, both orders of
       resolution); the four cases in which the first victim resolves
       first fail on the earlier RTL
   * - R13-4
     - A turn whose pointer reached an entry in the cycle that the
       lowest-first pick took it held the next cycle for an entry that no
       longer waited, so the pick took nothing (sixteen fills in 20
       cycles). The sequencer's turn was ended by any start, so a start
       of the entry that it had chosen a cycle earlier passed over the
       turn's entry (101 sequences against the bound of 100 at N = 50).
     - not serious
     - Each pick passes the one-hot of the entry it took, and only a pick
       of the turn's own entry ends the turn (Ordering and flow control).
     - ``fill_rate`` in the ``flood`` run (one fill a cycle while fills
       wait), ``fast_host_traffic`` with the bench's pick monitor, which
       fails a run when any pick of the specification's table passes its
       bound
