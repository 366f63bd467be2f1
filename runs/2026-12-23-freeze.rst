Last RTL changes, RTL freeze and the fixed outline
==================================================

The first whole sign-off run (``signoff-1``) and a second one on the same
RTL (``signoff-2``, at ``2149cbe`` while the shift-mode exceptions were being
written, 56 minutes with 8 cores, verdict SIGNOFF FAIL) left the bench, the
reset crossing and the configuration items open. This record
covers the changes that closed them, the RTL freeze at ``4e371ec`` and the
outline and power grid that followed. Every layout here was built by
``make gds`` from synthesis with 8 threads, about three and a half minutes
from RTL to GDS.

Bench
-----

Three causes sat behind the failing runs.

* The bench's host model lost credit returns under Verilator. It kept them
  in an array of queues, and a ``push_back`` into it inside a function was
  dropped, so the host's count of ``REQ`` credits fell from 16 to 1 within
  the first 500 cycles. One credit on a 12-cycle loop gives 6.0 GB/s, the
  figure that ``workload`` had reported. The returns are now a ring per
  channel (commit ``f3203b1``).
* The tracker picked the next entry for the host lowest index first, so
  entries 45 to 49 starved whenever host credits ran short. The pick is now
  round-robin from the last entry sent (``64c8fa9``).
* The AHB side leaves reset two ``hclk`` edges after ``hresetn`` rises, and
  ``hreadyout`` read 1 in that window, so a read there ended OKAY with data
  0. ``hreadyout`` now resets low and rises in the first cycle out of reset
  (``54e0e71``).

Run ``evict`` exposed a real ordering gap. Once a dirty victim's ``WB`` is on
the link its way becomes ``PEND`` for the entry's own line, so nothing named
the victim line and a new L2 read of it could reach the host before the
victim's ``WB_ACK``. In one four-state run, 105 reads did. The reference
model now fails such a read (``8233539``), and the tracker makes every lookup
in the bank and set of an entry still owed a ``WB_ACK`` wait for that entry
and look up again (``1180825``). The compare is made in F3, off the S1 path,
and costs about 1,700 cells. The wait costs fills only on traffic crowded
onto a few sets with dirty victims.

.. list-table::
   :header-rows: 1

   * - run (Verilator)
     - before
     - after
   * - ``workload``
     - fail, 6.01 GB/s, entries 45 to 49 open
     - pass, 7.21 GB/s
   * - ``flood``
     - fail, bank 1 at 5.92 GB/s
     - pass
   * - ``reset_ahb``
     - fail, first read after ``hresetn`` gives data 0
     - pass
   * - ``evict`` (four-state, seeds 1 to 3)
     - 105, 100 and 110 victim reads before ``WB_ACK``, seed 3 fails
     - none, pass

The fill bandwidth stays open at 0.144 GB/s per entry against 0.15. The
completion sequencer, which serves one entry at a time, limits it. A
round-robin pick there lowered the figure to 6.49 GB/s and was not kept.

Reset crossing
--------------

Sign-off found the raw ``rst_n`` reaching 1,690 flops of the main domain in
functional mode (the AHB bridge's ``acknowledge``, ``csr_req`` and
``main_state`` first). Synthesis had mapped the reset synchronizer's scan
bypass (``scan_mode ? rst_n : held_n``) to one OA222 cell with the redundant
term (``rst_n`` or ``held_n``), through which the pin stays connected with
``scan_mode`` at 0. The bypass is now an inverter and an AO22 cell
instantiated in the RTL and kept (``6b25ef5``), and ``crossings`` passes
(8 of 8 items).

Outline
-------

The frozen netlist handed to placement has 85,647 cells of 14,545 um2. In
the first outline (core 218.754 x 174.960 um) that is 62.45%, so the core was
redrawn at 61%: 220.320 x 176.310 um (4,080 sites by 653 rows, 60.95%),
die 222.480 x 178.470 um (39,706 um2). Placement then read setup +36.6 ps
at the slow corner with region densities from 52.2% to 68.1%.

Static drop
-----------

With the workload passing, sign-off measured power and drop for the first
time: 227.6 mW at TT, of which the macros take 196.8 mW (their Liberty
power plus the 3 mW per macro that the limits add). The register files in
the north-east corner dropped 4.07% on each rail. Cells around the worst
register file stood 10 to 14 mV above it, and with a 10.8 um M7 pitch an
8.36 um wide register file had at most one M7 strap of each net above it.

.. list-table::
   :header-rows: 1

   * - grid (sign-off drop, TT, 0.7 V)
     - VDD
     - VSS
     - run
   * - M8/M9 1.6 um every 8 um, M7 every 10.8 um, macro M5 every 2.16 um
     - 4.07%
     - 4.07%
     - ``ir-1`` (``f3203b1``)
   * - M8/M9 2.0 um every 5 um
     - 3.29%
     - under 3%
     - ``ir-2``
   * - and macro M5 every 1.08 um
     - 3.05%
     - under 3%
     - ``ir-3``
   * - M8/M9 2.0 um every 6 um, M7 every 5.4 um, macro M5 every 1.08 um
     - 1.86%
     - 2.25%
     - ``ir-4`` (``a8a2e28``)

The 5 um pitch broke the wide-metal spacing of M8 and M9 (1.0 um for
straps over 1 um wide, 157 router markers), which the 6 um pitch keeps. The
denser M7 leaves 248 global-route edges above their adjusted capacity, all
with free tracks, and detailed routing ends with no marker.

The routed layout of ``a8a2e28`` (run ``route-5``) reads, from the flow's own
extraction: setup +54.4 ps at the slow corner, hold +6.6 ps at the fast
corner, no router marker, clock skew 32.0 ps slow and 25.3 ps fast, port
registers within 16.4 ps of the mean (limit 44.3), static drop from the flow's
own analysis with 3 mW per macro VDD 2.05% and VSS 1.97%.

.. image:: 2026-12-23-freeze-route.png
   :width: 400

Not checked here
----------------

The flow's drop analysis gives each macro only the specification's 3 mW,
while sign-off adds its Liberty power, so the two figures differ. The
whole sign-off run on this layout is recorded in ``2026-12-23-signoff.rst``.
