Protocol models with the victim buffer
======================================

Both protocol models now hold the final revision's victim buffer next to
the base revision, chosen by the models' own constants, and ``make model``
checks both revisions in five runs. The runs were made with two threads
(the toggle run with one) on a machine shared with other jobs, so the times
are a guide only. The seeded faults ran one thread each.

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
     - 8,344,273
     - 30,272,099
     - 87 s
     - no error
   * - base
     - pipeline
     - 1,777,044
     - 4,108,538
     - 29 s
     - no error
   * - wide
     - pipeline
     - 2,569,606
     - 6,254,034
     - 51 s
     - no error
   * - victim
     - message
     - 6,279,906
     - 25,118,588
     - 76 s
     - no error
   * - victim
     - pipeline
     - 2,279,933
     - 5,994,135
     - 37 s
     - no error
   * - full
     - message
     - 10,565,255
     - 53,329,082
     - 181 s
     - no error
   * - full
     - pipeline
     - 13,831,515
     - 42,210,321
     - 253 s
     - no error
   * - toggle
     - message
     - 17,393,144
     - 87,152,030
     - 449 s
     - no error

The last whole ``make model`` took 14 min 57 s of wall time, most of it in
compiling the seven checkers and in the two full runs. Its toggle run was
already up to date from a run with one thread, whose figures are given.
Every run's log ends with the checker's verdict ``No error found``.

Base revision
-------------

The pipeline model's base runs give the same state counts as before the
victim buffer was added, so nothing of the base revision changed there. The
base message model went from 11,230,493 to 8,344,273 states. It now has
rule 8's set compare against entries owed a ``WB_ACK``, which the plan had
and the model had left out, and the host now fails any request for a line
whose writeback it has not acknowledged. Without the compare (fault 10) the
host sees a read of a victim's line ahead of the victim's ``WB_ACK``, the
case that bench run ``evict`` found in the RTL.

Faults and fixes on the way
---------------------------

The first run of the wide configuration stopped after 7,258 states with a
read of an undefined value: the answer queue's shift copied the victim
index of an answer that had none. That was a fault of the model, and the
shift now copies the index only with its flag.

In the first version of the pipeline model a free woke every waiting entry
at once, and R1 saw the free in the same step, so FR-1 could not appear.
The wait now ends in any cycle that starts with the entry ``FREE``, and
fault 33 brings back a wake on the free strobe against a match made before
it. The level wake added 137,896 states to the victim run (2,142,037
before).

Two checks of the base pipeline model had never been seen to fail:
``GRANT_E`` without the shared copy, and ``RSP_S`` while the L2 owns the
line. Faults 19 and 20 now trip them. The check that no fill or grant is
queued behind an unanswered ``BINV`` is tripped by faults 29 and 34, a
victim picked from a way that is reserved for another entry's read.

Fault 26 (R1 tests the victims before rule 3, FR-2) is not found. The case
needs three tracker entries, and the order property looks only at the snoop
queue, while the snoop in this case waits in a blocked list. The design
review now names only the bench case for FR-2. It also named the pipeline
model for FR-3, which has no answer count, and the message model's fault 28
covers it instead.

Fault 28, the rule as first read, shows that rule 15's count relies on the
read's lookup coming after the held answer's release. The RTL has at least
four cycles between them, which the message model cannot express, so the
bench case ``answers_same_cycle`` has to reach that order with the earliest
lookup.

``make model-faults`` found all 33 listed faults in 23 min 8 s on one
thread. Its last lines read::

   fault 33:   deadlock
   fault 34:   fill or grant behind an unanswered back-invalidate of its line
   fault 35:   RSP_I while the L2 holds the line
   fault 36:   invariant "the filter or the victim buffer covers every L2 copy" failed

.. list-table:: Seeded faults of the final revision
   :header-rows: 1

   * - fault
     - run
     - found
   * - 21
     - victim, message
     - ownership
   * - 22, 23, 28
     - victim, message
     - data
   * - 24
     - victim, message
     - deadlock
   * - 25, 27
     - victim, message
     - a victim line in a filter way
   * - 26
     - victim, message
     - not found
   * - 29
     - victim, message
     - a fill queued behind an unanswered ``BINV`` of its line
   * - 31
     - victim, pipeline
     - the filter and the victim buffer miss an L2 copy
   * - 32
     - victim, pipeline
     - a victim line in a filter way
   * - 33
     - victim, pipeline
     - deadlock
   * - 34
     - victim, pipeline
     - a fill queued behind an unanswered ``BINV`` of its line
   * - 35
     - victim, pipeline
     - ``RSP_I`` while the L2 holds the line
   * - 36
     - full, pipeline
     - the filter and the victim buffer miss an L2 copy

Every check named in the specification has been seen to fail on at least
one seeded fault:

.. list-table::
   :header-rows: 1

   * - model
     - check
     - faults
   * - message
     - ownership
     - 4, 7, 21
   * - message
     - data
     - 5, 8, 22, 23, 28
   * - message
     - order
     - 2
   * - message
     - writeback (DR-4)
     - 10
   * - message
     - a victim line in no filter way
     - 25, 27
   * - message
     - no fill or grant behind an unanswered ``BINV``
     - 29
   * - message
     - ``GRANT_E`` finds the shared copy
     - 3
   * - message
     - deadlock
     - 1, 6, 9, 24
   * - pipeline
     - ``RSP_I`` only if the L2 holds no copy
     - 13, 15, 18, 35
   * - pipeline
     - ``RSP_S`` only if the L2 does not own the line
     - 20
   * - pipeline
     - ``GRANT_E`` finds the shared copy
     - 19
   * - pipeline
     - the filter or the victim buffer covers every L2 copy
     - 17, 31, 36
   * - pipeline
     - every host snoop is held in the gateway
     - 14
   * - pipeline
     - F4 finds its answer slot
     - 12
   * - pipeline
     - order
     - 16
   * - pipeline
     - a victim line in no filter way
     - 32
   * - pipeline
     - no fill or grant behind an unanswered ``BINV``
     - 34
   * - pipeline
     - deadlock
     - 33

Two parts of these checks were not seen to fail. A line in two victim
entries needs two entries, which the models do not have. F4's check for a
free snoop-response line has no fault of its own, and fault 12, which
drops both reservations, trips the answer slot check first.

Not checked
-----------

The models leave out the answer count of rule 11 in the pipeline model,
more than one victim entry (so the lowest-free pick, the stamp of rule 17
over several victims and two victims resolving in one cycle), the L2's
``EVICT`` in the pipeline model, ``VICTIM_CTRL[0]`` in the pipeline model,
and host ``REQ`` credits. Runs longer than their budgets are not explored.
The many consistency checks (a message that a state does not expect) are
not each seeded.
