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
