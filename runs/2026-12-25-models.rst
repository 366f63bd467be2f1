Protocol models with the entry lifetime tables
==============================================

Both protocol models now hold the design of Entry lifetime in the
specification: clean ``EVICT``\ s in ``EVICT`` slots, writebacks that wait
for ``WB_ACK`` in write-back slots instead of their entries, early credits,
and requests that wait in R1 and the request queue. A constant
(``LIFETIME``) switches them on, so the earlier runs still check the frozen
tracker, and ``make model`` gains the runs ``lifetime`` and
``lifetime-victim``. The runs were made with two threads and the seeded
faults with one, on a machine shared with other jobs, so the times are a
guide only.

The deadlock of the write-back slots
------------------------------------

The first message model run with the tables stopped after 9,194,723 states
with a deadlock. A dirty ``EVICT`` of A had sent its ``BINV`` and held the
host's ``SNP_DATA`` of A in the only blocked-queue slot. When the L2
answered with the data, the ``WB`` of A found the only write-back slot held
by the ``WB`` of B, whose ``WB_ACK`` the host kept until its own
``SNP_DATA`` of B was answered. That snoop waited before S1 for a
blocked-queue slot. The trace's last lines::

   Rule "entry's writeback takes a write-back slot", e: Entry_0 fired.
   Rule "request or writeback leaves on the link" fired.
   Rule "host takes a message from the link", choice: true fired.
   Rule "entry retires", e: Entry_0 fired.
   ...
   sack_hold[WbSlot_0]:true
   deadlock

The cause is that an entry which blocks snoops could wait for a
``WB_ACK``, which the frozen design never allowed. The models now take the
write-back slot at the lookup that sends ``BINV``, with its snoop-response
line, so an entry waits for a slot only before its lookup, where it blocks
nothing. Seeded fault 46 keeps the design as first written and is found as
this deadlock. The specification's findings give the full-size case (8
slots and 25 blocked-queue slots) and the choice the design has to make.

Reading the final revision against the new text found a second fault: link
ingress is to take ``WB_ACK`` only with the write-back slots' tags, while a
victim entry's ``WB`` carries tag 64 plus its index. Fault 47 drops those
``WB_ACK``\ s, and the message model's victim run deadlocks on a read of the
victim's line.

Results
-------

``make model`` at c6d0727 passed all twelve runs in 36 min 34 s of wall
time, each
log ending with the checker's verdict ``No error found``. The machine's
other jobs kept 13 of its 15 cores busy during the run.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - states
     - rules fired
     - time
     - result
   * - base
     - message
     - 8,344,310
     - 30,272,055
     - 102 s
     - no error
   * - base
     - pipeline
     - 1,777,044
     - 4,108,538
     - 36 s
     - no error
   * - wide
     - pipeline
     - 2,569,606
     - 6,254,034
     - 59 s
     - no error
   * - victim
     - message
     - 6,280,511
     - 25,120,984
     - 87 s
     - no error
   * - victim
     - pipeline
     - 2,279,933
     - 5,994,135
     - 47 s
     - no error
   * - full
     - message
     - 10,564,725
     - 53,326,562
     - 210 s
     - no error
   * - full
     - pipeline
     - 13,831,515
     - 42,210,321
     - 335 s
     - no error
   * - toggle
     - message
     - 17,394,936
     - 87,160,770
     - 248 s
     - no error
   * - lifetime
     - message
     - 13,791,926
     - 56,939,815
     - 185 s
     - no error
   * - lifetime
     - pipeline
     - 4,899,045
     - 10,454,133
     - 104 s
     - no error
   * - lifetime-victim
     - message
     - 10,997,947
     - 45,900,022
     - 149 s
     - no error
   * - lifetime-victim
     - pipeline
     - 4,395,369
     - 11,295,267
     - 100 s
     - no error

The frozen tracker's runs are unchanged. The pipeline model's base run
gives the same 1,777,044 states as before. The base message model gives
8,344,310 instead of 8,344,273 states: its state record is longer, and
rumur's symmetry reduction, which sorts the state data, merges a few
symmetric states less often. The pipeline model has no scalarsets and
shows no such change.

The first message model run with the tables had three host snoops and
passed with 21,831,326 states in 305 s. That is past the budget of five
minutes, so the ``lifetime`` run has two host snoops, the least that the
deadlock above needs.

.. list-table:: Message model with the entry lifetime tables
   :header-rows: 1

   * - write-back slot taken
     - host snoops
     - states
     - time
     - result
   * - when the ``WB`` is ready (as first written)
     - 3
     - 9,194,723 when stopped
     - 108 s
     - deadlock
   * - with the ``BINV``
     - 3
     - 21,831,326
     - 305 s
     - no error
   * - with the ``BINV``
     - 2
     - 13,791,926
     - 185 s
     - no error
   * - with the ``BINV``, ``EVICT`` credit at the slot
     - 2
     - 13,861,546
     - 182 s
     - no error
   * - when the ``WB`` is ready (fault 46, one thread)
     - 2
     - 8,420,157 when stopped
     - 190 s
     - deadlock

The pipeline model's full run of the final revision took 335 s, past the
five minutes. It took 282 s on the same day with fewer other jobs, and 253 s
when it was recorded. We kept its size, because the run with one host snoop
instead of two explores 1,794,035 states instead of 13,831,515 (71 s on
one thread), although it still finds fault 36. Its time
depends on the load of the machine, and the integrator should know that it
can miss the budget.

``make model-faults`` found all 44 listed faults, the 33 of before and 11
new ones, in 50 min 4 s on one thread. The new faults' lines read::

   fault 41:   an EVICT slot's lookup found its line pending
   fault 42:   an EVICT slot's lookup found its line pending
   fault 43:   request for a line whose writeback the host has not completed
   fault 44:   deadlock
   fault 45:   R0 holds a request with R1 and the request queue full
   fault 46:   deadlock
   fault 47:   deadlock
   fault 51:   deadlock
   fault 52:   an EVICT slot's lookup found its line pending
   fault 54:   an EVICT slot's lookup found its line pending
   fault 55:   Assertion failed: ... request sent ahead of an older snoop to its line

Every new check has been seen to fail on a seeded fault, except the
pipeline model's R0 check (see below): an ``EVICT`` slot finding its line
pending (41, 42, 52, 54), the host's writeback check on the slots (43),
R0 in the message model (45), the order assertion for a request that waited
in R1 (55), and deadlock (44, 46, 47, 51). A ``WB_ACK`` for a slot that is
not in use has no fault of its own.

Later changes of the design
---------------------------

While these runs were made, Entry lifetime took up the fix of the deadlock
(the write-back slot taken at the lookup) and moved a clean ``EVICT``'s
credit from its lookup to the cycle it takes its slot. The models were
changed to return that credit at the slot, and the ``lifetime`` and
``lifetime-victim`` runs were made again:

.. list-table::
   :header-rows: 1

   * - run
     - model
     - states
     - rules fired
     - time
     - result
   * - lifetime
     - message
     - 13,861,546
     - 57,263,503
     - 182 s
     - no error
   * - lifetime
     - pipeline
     - 4,899,045
     - 10,454,133
     - 97 s
     - no error
   * - lifetime-victim
     - message
     - 10,997,947
     - 45,900,022
     - 151 s
     - no error
   * - lifetime-victim
     - pipeline
     - 4,395,369
     - 11,295,267
     - 88 s
     - no error

Faults 41, 42, 45, 52 and 54, which touch the ``EVICT`` slots and the
credits, were run again on the changed models (one thread) and each was
found as before, the ``EVICT`` slot finding its line pending (41, 42, 52,
54) and R0 finding R1 and the queue full (45). The other faults of the
whole ``make model-faults`` run were not run again after this change.

The design's other changes since are not in the models: the new snoop
stamp of an entry that looks up again, the hold of rule 11 on a lookup in
the set of an unanswered forward, the waiting entries' view of a slot free
one cycle late, and completion when the L2 takes the fill at the port. The
message model's L2 answers a forwarded snoop in the step in which it takes
it, so it cannot ask for the line again while it still holds a dirty
answer, which is the stale read that the testbench found and rule 11's hold
now prevents. Extending the L2 so that it can do that is the next change
of the message model.

Not checked
-----------

The runs have one ``EVICT`` slot, one write-back slot, one early credit and
no queue place behind R1, against 2, 8, 3 and 2 in the design. Credits
return to the L2 at once, without the owed count and one pulse a cycle.
All lines share one set, so a lookup that needs a free write-back slot
while every slot serves another set is not reached. The pipeline model has
no dirty ``EVICT``, and fault 56 (no limit on early credits) needs a fourth
L2 request, which its budget does not allow, so the request queue check
has been seen to fail only in the message model (fault 45).

The lookup-time victim match
----------------------------

The final revision no longer matches a request against the victim entries
in R1. The request meets them at its filter lookup, compared in F2 and held
at F4, and its entry waits in ``WAIT_VICTIM`` until the victim entry frees.
Both models still waited at R1, so they did not check this path, and rule
15 now rests on an argument with one cycle to spare (design review FV-10
and FV-11). The models now follow the final revision. R1 matches no victim
in either model. In the pipeline model a lookup is compared in its F2 cycle
with the busy victim entries, the hit drops in any cycle in which its entry
is ``FREE``, and a hit that stands in F3 holds the lookup at F4. The
pipeline model had no answer count, so it could not see the margin of rule
15 at all. Its final runs now keep rule 11's count, in which a held answer
joins in the first cycle in which its victim is seen resolved, and the hold
of a lookup behind an unanswered forward, which the RTL has had since the
entry lifetime change. They check the order itself: no request is sent
while an answer to its line that existed when its lookup went on is still
in the gateway.

The case of FV-11
-----------------

Every final run of the pipeline model with host snoops must now reach the
case of FV-11, which rumur checks as a cover. Seeded fault 38 (a held answer joins a cycle
late) shows it as a counterexample, with lines A (0) and B (1), one way and
one victim entry:

#. The L2 reads A, which is sent. The host sends ``SNP_INV`` of A, which
   joins the read's list, and the L2 reads B.
#. A is installed shared and the snoop replays, but waits in S1 while the
   lookup of B finds the set full and takes A into victim entry 0
   (``BINV``).
#. The replayed snoop meets the victim in ``BINV`` and is forwarded to the
   L2, and its answer will be held (rule 15). The read of B completes and
   retires.
#. The L2 reads A again. Its lookup is in F2 while victim entry 0 is still
   busy, so it enters F3 with a hit.
#. Before the next cycle the L2 answers the forward (``RSP_I``, held) and
   the ``BINV`` (clean), so victim entry 0 reads ``FREE`` in the lookup's
   F3 cycle and the hit drops.
#. In that cycle the held answer must join the count. Under the fault it
   only notes the resolution.
#. One cycle later the lookup is at F4. It takes B as the next victim,
   goes on with a stamp of 0, and the read of A is sent in the next cycle
   while the answer of A has not left::

      request sent ahead of an older snoop answer to its line
      ...
      Rule "L2 answers a victim's back-invalidate", v: 0, dirty: false fired.
      st.f3.op.victim_hit:false
      st.f3.op.victim_dropped:true
      st.victim[0].state:V_FREE
      ...
      st.tracker[0].answers_ahead:0
      st.tracker[0].phase:P_READY
      st.answer[0].waits:false
      st.answer[0].older:true

Without the fault the answer joins in step 6, the stamp is 1, and the read
of A leaves after the ``RSP_I``. Fault 39, in which a lookup held in F3
goes on at F4 if its victim has freed in between, lets the lookup read the
count in the cycle in which the entry first reads ``FREE`` and fails the
same check. Neither the release nor the hold has a cycle to spare.

Runs of the lookup-time match
-----------------------------

Every run of ``make model`` was made again at 91fc297, two at a time with
two threads each, on a machine shared with other jobs, and each log ends
with the checker's verdict ``No error found``. No run of the unseeded
models found a counterexample, so the findings are unchanged. The runs
were made target by target (``make -C model BUILD=build/model THREADS=2
victim``, and so on) rather than as one ``make model``.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - states before
     - states
     - rules fired
     - time
   * - base
     - message
     - 8,344,310
     - 8,344,310
     - 30,272,055
     - 92 s
   * - base
     - pipeline
     - 1,777,044
     - 1,777,044
     - 4,108,538
     - 40 s
   * - wide
     - pipeline
     - 2,569,606
     - 2,569,606
     - 6,254,034
     - 60 s
   * - victim
     - message
     - 6,280,511
     - 6,279,473
     - 25,291,971
     - 81 s
   * - victim
     - pipeline
     - 2,279,933
     - 2,806,136
     - 7,302,075
     - 63 s
   * - full
     - message
     - 10,564,725
     - 10,545,573
     - 53,396,436
     - 194 s
   * - full, two host snoops
     - pipeline
     - 13,831,515
     - 15,212,217
     - 45,384,126
     - 356 s
   * - full, one host snoop
     - pipeline
     - 1,794,035
     - 1,931,105
     - 5,095,250
     - 41 s
   * - toggle
     - message
     - 17,394,936
     - 17,392,860
     - 87,500,668
     - 246 s
   * - lifetime
     - message
     - 13,861,546
     - 13,861,546
     - 57,263,503
     - 178 s
   * - lifetime
     - pipeline
     - 4,899,045
     - 4,899,045
     - 10,454,133
     - 104 s
   * - lifetime-victim
     - message
     - 10,997,947
     - 11,204,362
     - 46,953,787
     - 154 s
   * - lifetime-victim
     - pipeline
     - 4,395,369
     - 5,229,380
     - 13,202,207
     - 111 s
   * - lifetime-requests (new)
     - pipeline
     -
     - 56,738
     - 119,172
     - 2 s

The base, wide and lifetime runs do not meet a victim and give the same
counts as before, so the new answer queue and the other changes leave the
runs without victims as they were. The message model explores a few states
fewer in its victim, full and toggle runs and 2% more in its
lifetime-victim run, since a request that met a victim at R1 now goes on to
its lookup first. The pipeline model's final runs grew with the answer
count and the forward hold. The full run of the pipeline model with
two host snoops took 356 s, past the five minutes, so the ``full`` run now
has one (the count of 1,794,035 before is the earlier trial at that size,
on one thread). The case of FV-11 was reached in 1,476 states of the
``victim`` run, 360 of the ``full`` run (3,906 with two snoops) and 1,584 of
the ``lifetime-victim`` run. The largest run, the pipeline model's full run
with two snoops, peaked at 1.2 GB.

Seeded faults
-------------

``make -j2 model-faults`` at 91fc297 (one thread a run, two groups at a
time) found all 49 listed faults, the 44 of before and the five new ones,
in 31 min 18 s. The find step now needs an error trace, since rumur fails a
run whose cover is never met without giving one. The new and changed
faults read:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - found as
   * - 32
     - the lookup is not matched against the victims in F2
     - a victim line in a filter way
   * - 33
     - a wait on a victim ends on the free strobe, which now also loses a
       victim that frees between the lookup's F3 and F4
     - deadlock
   * - 37
     - a lookup whose hit stands in F3 is not held
     - a victim line in a filter way
   * - 38
     - a held answer joins the count a cycle late
     - request sent ahead of an older snoop answer to its line
   * - 39
     - a lookup held in F3 goes on at F4 if its victim has freed
     - request sent ahead of an older snoop answer to its line
   * - 57
     - R1 matches the victims, so a read that waited there looks up again
       ahead of an older ``EVICT`` slot of its line (``lifetime-requests``)
     - an ``EVICT`` slot's lookup found its line pending
   * - 58
     - no hold of a lookup behind an unanswered forward
       (``lifetime-victim``)
     - request sent ahead of an older snoop answer to its line

Fault 57 is the case that Victims and the entry lifetime tables in the
specification gives for leaving R1 without a victim match: a clean
``EVICT`` of A waits in its slot while the read of B takes A as a victim,
the L2 reads A again, and with an R1 match that read waits outside the
queue of first lookups, looks up ahead of the slot once the clean
``BINV_ACK`` frees the victim entry, and reserves a way for A that the
slot's lookup then finds. It needs four L2 requests, so it has a run of its
own with no host snoops. The unseeded model passes at that size. The
order check of the final runs has been seen to fail on faults 38, 39 and
58, and the cover's case appears in the trace of fault 38.

Not checked
-----------

The pipeline model's full run has one host snoop, so two snoops in flight
while a set conflict takes the base path are not explored with the answer
count. The answer count and the hold behind an unanswered forward are only
in the final runs of the pipeline model. Its base and ``lifetime`` runs
still leave out rule 11, and the message model keeps its own form of the
count. With one answer slot, joined and held answers can never stand in
the queue together, and with one victim entry no two victims resolve in one
cycle, so the four answers a cycle of Answers per cycle are not reached.
The new snoop stamp of an entry that looks up again (rule 2) is still not
in the models, and it matters more now that every wait on a victim begins
after a lookup. Fault 26 (R1's match ahead of rule 3) was run again on one
thread and is still not found (7,210,719 states in 175 s), for the reason
given in the specification. The design
review's FV-10 row still says that the models wait at R1, and the README's
open points still give the full run's 335 s, so both need these figures.
