Whole sign-off runs
===================

Run ``signoff-3`` on the frozen RTL
-----------------------------------

``signoff run signoff/dcoh.toml -j 12 --record`` ran at commit ``65ea751``
(RTL frozen at ``4e371ec``, outline and power grid of ``a8a2e28``) on the
layout that ``make gds`` built from it, in both modes at the slow, typical
and fast corners with the command's own extraction. Paths that touch the
SRAMs rest on their typical-only views and are estimates.

The verdict is ``SIGNOFF OPEN dcoh (not signed off): 27 passed; open: goals``.
The one open item is the goal ``fill_gbps_per_entry`` at 0.14422 against
0.15, listed in ``tb/pending``. The run took 82 minutes with 12 cores, most
of it in the clocks, sdc, constrained and exceptions audits, and wrote its
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, structure, grid, macros, parasitics, corners, electrical
     - pass
   * - bench, gatesim
     - pass (twelve runs on the RTL, and on both netlists from three random starts and all ones)
   * - coverage
     - pass: lines 99.6% (1557 of 1563), branches 98.8% (588 of 595)
   * - mutants
     - pass: 28 of 30 over all modules, 18 of 20 in control logic
   * - crossings
     - pass (7 of 7)
   * - equiv, rtl
     - pass
   * - slack, clocks, sdc, constrained, exceptions
     - pass; port registers at most 17.0 ps from the mean (limit 44.3)
   * - routing, drc, lvs
     - pass
   * - power, ir
     - pass: 227.7 mW, drop VDD 1.86%, VSS 2.25%
   * - goals
     - open: fill bandwidth per entry 0.144 against 0.15
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable (record: first row written)

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +0.064
     - +0.024
   * - func
     - TT
     - +0.193
     - +0.011
   * - func
     - FF
     - +0.232
     - +0.005
   * - shift
     - SS
     - +6.886
     - +0.024
   * - shift
     - TT
     - +7.182
     - +0.011
   * - shift
     - FF
     - +7.343
     - +0.005

Static drop with the workload's power (TT, 0.7 V) and the bump map as the
only sources: VDD 1.86%, VSS 2.25%, both at the north-east register files.
Power on the workload is 227.7 mW, 196.8 mW of it in the macros. The macros take that much because the command
adds the limits' 3 mW per macro to each macro's own Liberty power.

The 3% drop budget is split from this figure in the specification.

First run (``signoff-1``)
-------------------------

``signoff run signoff/dcoh.toml`` ran on the routed layout built by ``make
gds`` at commit ``3b91443`` (run ``signoff-1``), in the repository's own
build folder. It checks both modes at the slow, typical and fast corners with its
own extraction. Paths that touch the SRAMs rest on their typical-only views
and are estimates. When this record was written the run had finished every
check but the last timing audits (clocks, sdc, constrained, exceptions) and
the project group (goals, record, faults, levels), so it gives no verdict
here. With the open items listed as they stood then, its verdict would be
SIGNOFF FAIL; each failing item is now listed in ``tb/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, grid, macros, parasitics, corners
     - pass
   * - equiv, rtl
     - pass (rtl: 122 of 71,616 compare points in the filter's syndrome
       registers rest on 20,000 random cycles)
   * - routing, drc, lvs
     - pass (no router marker; drc on 83 of 414 windows; 85,394 markers
       in 17 rules that stock blocks break too are not judged)
   * - slack
     - fail: hold in the shift mode at every corner
   * - structure
     - fail: 140 constant outputs and 160 unread inputs not listed
   * - crossings
     - fail: the reset crossing of ``rst_n`` into the AHB bridge's
       handshake flops
   * - electrical
     - fail: four scan outputs without a port buffer
   * - bench, gatesim
     - open and fail: the bench's three open runs fail on the RTL and on
       both netlists
   * - coverage, mutants, power, ir
     - error: each needs the workload run to pass
   * - antenna, rebuilt, frozen
     - not applicable

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +0.020
     - +0.026
   * - func
     - TT
     - +0.194
     - +0.014
   * - func
     - FF
     - +0.253
     - +0.007
   * - shift
     - SS
     - +7.283
     - -0.176
   * - shift
     - TT
     - +7.466
     - -0.145
   * - shift
     - FF
     - +7.554
     - -0.132

The functional mode meets setup and hold at every corner. The shift misses
are 67 endpoints at each corner, all from the AHB bridge's request and
acknowledge registers into the first stages of their synchronizers
(``u_ahb_bridge.request`` to ``u_ahb_bridge.u_request_sync.meta``, -176 ps
at SS). In shift both clocks are defined on their ports at 10 ns, and the
shift constraints time those paths as synchronous, so the tree's skew
between ``clk`` and ``hclk`` shows as hold. The layout flow repairs hold in
the functional mode only. Either the shift constraints bound the crossing
as the functional ones do, or the flow repairs the shift mode too; that is
the next run.

The structure and crossings items are configuration and RTL work: the
reserved header bits and the ignored AHB inputs need ``[[allow]]`` entries
with their reasons, and ``rst_n`` must reach the bridge's handshake registers
only through their synchronizers. The four scan outputs need port buffers
after stitching.

Not checked by this run: power and the static drop, because the workload run
fails. The flow's own drop analysis with the same bump map gave VDD 2.48%
and VSS 2.50% (``route-3``).
