Request rate with a one-cycle host
==================================

The specification's table of sustained filter rates gives what the filter
can take (0.5 requests a cycle over both banks, 0.25 into one), but not what
the whole block sustains. We measured that with a host that answers at once,
so that nothing outside the gateway sets the rate (run ``request-rate``, on
the RTL of ``993a532``, both revisions, N = 50).

Set-up
------

The probe is a run ``rate`` added to a scratch copy of the bench by
``tests/cases/request_rate/base.patch`` (and ``final.patch`` for the final
revision). The host answers on the edge after it sees a request, returns
its ``REQ``, ``RSP`` and ``DAT`` credits (63 each) at once, grants no read
exclusive and sends no snoops. The L2 holds queued ``RD_SHARED`` requests to
4,096 fresh lines (2,048 for one bank), every set of a bank once before any
set twice, so that no lookup meets a set conflict, and sends one whenever it
has a credit. The window runs from the 300th fill to the 150th before the
last, timed fill to fill. The run was made at seed 1, and at seeds 2 and 3
for both banks, which gave the same figures because the traffic is directed.

Results
-------

.. list-table::
   :header-rows: 1

   * - revision
     - traffic
     - fills in the window
     - cycles
     - requests a cycle
   * - base
     - both banks
     - 3,646
     - 20,053
     - 0.1818
   * - base
     - bank 0, and bank 1
     - 1,598
     - 9,588
     - 0.1667
   * - final
     - both banks
     - 3,646
     - 20,053
     - 0.1818
   * - final
     - bank 0, and bank 1
     - 1,598
     - 9,588
     - 0.1667

The L2 held no credit on average, so all 50 entries were in use, and every
run ended with BENCH PASS.

What sets it
------------

The completion sequencer in the tracker runs one entry at a time through its
install and replays and then retires it. Per request that is a start cycle
(which also holds back that cycle's lookup pick), the update register into
S1, the install's grant on its bank (one cycle, plus 0.5 on average over
both banks and 1.0 into one, because write-backs go first and the port
alternates with request lookups), the cycle in which the sequencer sees the
install done, and the finish that retires the entry. That is 5.5 cycles
(0.182 a cycle) over both banks and 6 (0.167) into one. The sequencer was
busy 4.5 of every 5.5 cycles, with one start a fill. The filter's banks did
about two accesses in 5.5 cycles each, well inside their capacity.

A second probe removed the finish's one-cycle check that the replays have
drained, which is unsafe once snoops join an entry's list but none did here.
The rate went to 0.250 over both banks and 0.200 into one, exactly the
shorter sequencer period, so the sequencer is the limit.

Not measured, and a finding
---------------------------

No host round trip between one cycle and 400 ns was tried, nor N other than
50, nor traffic with snoops.

At this rate 46 of the 50 entries waited in ``COMPLETE`` for the sequencer,
which picks the lowest-numbered entry first, and only about four
low-numbered entries went round. Those waiting entries had delivered their
fills but kept their L2 credits and kept holding snoops to their lines until
traffic stopped. The rate is not affected, and in the bench's workload, with
the host's 400 ns round trip, the sequencer is busy about 58% of cycles.
