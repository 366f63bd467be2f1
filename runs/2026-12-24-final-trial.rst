Final revision's flow on a provisional drop
============================================

The victim-buffer drop is not final, so this run took a provisional copy of
it. Every figure below is for that provisional drop, not for the drop that
will be delivered. The patch was the RTL and ``design.json`` of the drop's
RTL branch at ``858ae48``, taken against the commit that branch started
from, and it was applied in the build folder by the final flow's own rule
(``make final-src FINAL_PATCHES=build/trial.patch``). It was not committed.
The drop's bench could not be taken along, because its changes to
``tb/dcoh_ref_model.sv`` and ``tb/dcoh_tb.sv`` reject 8 hunks against the
current bench, so the copy ran with the base's bench and no bench run was
judged. Layout ran on 4 threads, from ``00a1c45`` with the placement
density given on make's command line, and from the second run at 0.82 on
with the stitching change below. Both changes are committed in
``c6da536``.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - provisional drop
   * - synthesized cells (with the 24 macros)
     - 84,440
     - 95,007 (+12.5%)
   * - registers
     - 22,369
     - 24,039
   * - cell area after synthesis (um2)
     - 27,538.6
     - 28,933.4 (+5.1%)
   * - slack in synthesis's own estimate (ps)
     - +7
     - +3
   * - utilization (``scripts/utilization``)
     - 60.95%
     - 67.31%

The drop lands at 67.31%, so ``make final-utilization`` fails it against
66% by 0.31 points beyond the tolerance of one point. We changed nothing
for this, since area is the RTL's to set and the drop is still being worked
on. The floorplan step kept all 2,703 pins, 24 macros, taps and grid of the
base and put in 96,241 cells and 100,737 nets.

Placement and global routing
----------------------------

With the base's placement density of 0.70, global routing overflowed and
setup failed. The placer reported the cause:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    74.681 %
   [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
   Automatically adjusting to uniform density 0.7500.

So the cells were spread evenly with no room left to open up crowded
places, which the routability mode needs. The overflow gathered along the
west side of the fill-buffer block (x 160 to 180 um) and in the link data
strip above it, on tracker nets, where the tracker's share of the east end
of the filter band had grown from 432 to 1,064 um2. The worst path after
global routing ran in the tracker from ``seq_onehot[12]`` to
``lookup_fifo[32][4]`` at -29.2 ps, behind a scan flop driving 17.8 fF with
a 230 ps slew.

We then gave the final revision a placement density of its own and tried
five values. Each row is one run from the same floorplan database.

.. list-table::
   :header-rows: 1

   * - density
     - setup after the tree (ps)
     - global-route overflow (tracks, edges short of tracks)
     - die above what detailed routing can fill
     - setup after global routing (ps)
     - TNS (ps)
   * - 0.70 (run as 0.75)
     - +3.2
     - 2,815, 0
     - 9%, up to 139%
     - -29.2
     - -5,240
   * - 0.78
     - +15.4
     - 3,067, 21
     - 11%, up to 140%
     - -286.0
     - -40,502
   * - 0.80
     - +11.4
     - 990, 0
     - 3.9%, up to 116%
     - +3.1
     - 0
   * - 0.82
     - +17.4
     - 634, 0
     - 2.7%, up to 120%
     - +15.9
     - 0
   * - 0.85
     - +7.6
     - 677, 0
     - 2.7%, up to 113%
     - -65.0
     - -3,995

At 0.78 the target sits at the least feasible density (0.777), so the
placement is again an even spread. Its worst path shows what such detours
do: ``u_victim_buffer.state_q[14][1]`` to ``u_tracker.state_q[47][0]``,
where a buffer drives 72.9 fF of a detoured wire and the far pin sees an
859 ps slew (-286 ps). At 0.85 the overflow is low, but the repair at
global routing left an INVx1 driving 23 fF on the match path (-65 ps). At
0.82 the worst path is the S1 match-and-allocate path from
``u_snoop_ctrl.s1_match_addr_q[97]`` to ``u_tracker.own_after[20]`` at
+15.9 ps. The final revision now places at 0.82 (``FINAL_PLACE_DENSITY``),
about five points above its least feasible density. The base keeps 0.70.

The first run at 0.82 stopped at the clock tree:

.. code-block:: text

   [ERROR FLW-0041] cts: chain scan_out[3] ends on synchronizer stage u_ahb_bridge.u_request_sync.meta$_DFF_P_

Scan stitching is meant to move a synchronizer's first stage away from a
chain end, but it looked for a flop directly on the D pin. The scan flops
have only QN, so there is always an inverter between two flops, and the
test never fired. The base passed only because no first stage happened to
land on a chain end. Stitching now looks through buffers and inverters and
repeats the move until neither end is such a stage. The base's placement
DEF is byte for byte the same after the change.

Density of each region of the plan after placement at 0.82, against the
base (``flow/place_report.tcl``):

.. list-table::
   :header-rows: 1

   * - region
     - free area (um2)
     - base
     - provisional drop
   * - north centre
     - 9,405
     - 68.1%
     - 76.8% (victim buffer 836 um2)
   * - snoop-response block and strip
     - 1,303
     - 52.2%
     - 55.7%
   * - fill block and strip
     - 1,306
     - 52.4%
     - 55.0%
   * - west end of the filter band
     - 2,290
     - 65.5%
     - 74.3%
   * - east end of the filter band
     - 2,295
     - 64.3%
     - 67.3%
   * - south band
     - 3,273
     - 66.1%
     - 72.1%
   * - filter channels
     - 3,992
     - 57.1%
     - 64.3%

Routing, ECO and sign-off parts
-------------------------------

At 0.82 the provisional drop routed with no router DRC marker. Flow figures
are from the flow's own extraction. Paths into and out of the macros rest on
their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup, slow corner (ps)
     - +27.4
     - +27.5
   * - hold, slow and fast corner (ps)
     - +12.9, +4.1
     - +18.1, +5.9
   * - router DRC markers
     - 0
     - 0
   * - static drop at SS, VDD and VSS
     -
     - 2.32%, 2.14%
   * - SLVT share of routed cells
     -
     - 11.2%

The worst setup path after the ECO runs from
``u_victim_buffer.state_q[15][0]`` to ``u_snoop_ctrl.order_line[0][4]``. The
clock report passes at the port registers, and the four-state check passes
on the patched RTL.

``signoff run signoff/dcoh_final.toml --only slack,electrical,routing -j 4``
took 12 minutes 39 seconds:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 752 s
   PASS  slack        45 of 45 items passed, 753 s
           note: paths that touch fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 757 s
   figures: wire_length_um=1.1094e+06 period_ns=0.886 setup_slack_ns=0.036277 hold_slack_ns=0.004772

Sign-off's setup slack is +36.3 ps and its hold slack +4.8 ps, both
estimates.

Three more checks ran by hand on the same layout, with the final flow's own
commands pointed at the provisional copy:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - equivalence of the routed netlist to the provisional RTL
     - ``EQUIVALENT (exit 0)``
     - 39 s
   * - scan shift through the routed netlist
     - ``SCAN PASS 16 chains, 3213 shift cycles``, and the broken copy fails
       on chain 6
     - 2 min 35 s
   * - abstract at the slow corner against the base's
     - ``PASS: outline 222.480 by 178.470 um and 2705 pins agree``
     - about 1 min

Not run or still open
---------------------

The drop's bench was not run, so neither the bench, coverage and mutants nor
the ``bench_victim_entries`` goal were judged. The rest of the sign-off run
(DRC, LVS, antennas, drop, crossings, frozen pins and outline) and the
equivalence of the synthesized netlist were not run on this drop. The utilization of 67.31% fails the drop's 66% by
0.31 points beyond its tolerance. The north centre reads 76.8% against the
72% that the plan gave it, and hold at the fast corner keeps about 5 ps.
