CI in a fresh clone
===================

The CI run of commit ``f96cfd3`` stopped after 670 s with exit 2. Its
printed excerpt ends with the two layouts' global routing and the final
revision's floorplan check, which reported its listed utilization miss as
open; the part that failed is not in the excerpt. These runs repeat CI here
as CI runs it, to find the cause and to time it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - how
     - result
   * - ``ci-1``
     - ``f96cfd3``
     - ``bash .ci/run`` in a fresh clone, empty ``HOME``
     - passed, 41 min 15 s
   * - ``ci-2``
     - ``f96cfd3``
     - as ``ci-1``, with ``CI=true`` and no standard input; stopped by hand
       in its routed parts, after every other part had passed
     - no failure in the first 32 minutes
   * - ``ci-3``
     - ``ee6c960``
     - in a clone at another path with a read-only copy of the locked
       limits beside it, ``CI=true``, the machine's own ``HOME``, no
       standard input
     - passed, 39 min 38 s
   * - ``ci-4``
     - ``ed32be5``
     - as ``ci-3``, with the check of the timing views added
     - passed, 42 min 6 s; routed parts 13 and 14.5 minutes, memory in
       use at most 20.8 GB
   * - ``ci-5``
     - ``196a4b6``
     - as ``ci-3``, with the final revision's ECO hold margin as a setting
       (6 ps as before)
     - passed, 40 min 43 s
   * - ``ci-6``
     - ``c65ae6b``
     - as ``ci-3``, on the release 1.1 sources (the entry lifetime
       tracker, the final drop written again, one bench process a run),
       beside a sign-off run of the final revision
     - passed, 44 min 27 s; the final revision's routed part open on its
       listed hold miss
   * - ``ci-7``
     - ``14f9a66``
     - as ``ci-3``, with the final revision's ECO counting the port delays
       from sign-off's reference register and the pending list empty,
       beside a whole sign-off run of the base
     - passed, 50 min 0 s; the final revision's routed part passes
       (routing 6 of 6, slack with no pending row)

None of them failed, so the cause of the failure at 670 s is not known. In
``ci-1`` the layouts' global routing also ended about 11 minutes in, and
the machine's kernel log holds no memory kill at the time of the failed
run. From ``ee6c960`` on, CI lets every part run after one has failed and
ends by naming each target that failed, so that the end of its output,
which is what an excerpt shows, names the cause.

Where the time goes
-------------------

Run ``ci-3``, on 4 threads a part and four parts at a time, sampled every
30 s by the loop of ``scripts/sample_memory``, in an earlier form that
stopped at the end line of the run's log instead of at the end of its
process. Times are minutes from the start.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
   * - base function part (mutants ended at 627 s)
     - 0
     - 10.5
   * - base layout to GDS
     - 2.5
     - 11
   * - base early sign-off run
     - 3
     - 7
   * - final layout to GDS
     - 5.5
     - 14.5
   * - final early sign-off run
     - 7
     - 11
   * - base routed part (routing, slack)
     - 13.5
     - 25
   * - final function part (mutants ended at 1,300 s)
     - 0
     - 22
   * - final routed part (routing, slack, frozen), after the base's
     - 26
     - 39.5

Memory in use peaked at 20.6 GB, 31.5 minutes in, during the final routed
part: its main process held 5.5 GB and each of its four timing sessions
3.5 to 3.7 GB. The final routed part waits 11.5 minutes for the base's.
Side by side the two would need about 40 GB at their peaks, beside the
other parts, on a machine of 47 GB, so they still take turns; that wait is
most of the gap between the 40 minutes and the 30 we aim at.
