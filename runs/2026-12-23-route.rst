First routed layouts at full size
=================================

The back-end stages (clock tree, global and detailed routing, filler cells,
final reports, ECO, GDS and timing views) ran on copies of the first two
placements of the full netlist (82,446 synthesized cells, 24 macros, die
229.3 x 183.9 um). Each stage ran with 8 threads. The whole chain from the
placed database to GDS took about two and a half minutes of wall time and
at most 3.1 GB of memory, so detailed routing is no longer the long step of
the flow. Figures are from the flow's own extraction, with the SPEF read for
each corner. Paths into and out of the macros rest on their typical-only
views and are estimates.

Clock tree
----------

The SRAM and register-file clock pins are held off the tree while it is
built. A macro clock pin loads 25 fF, as much as fifty flops, so hung
directly on a leaf net it would slow every flop on that leaf. Each macro gets
a BUFx8 of its own at its pins instead, fed from two levels above the
nearest leaf, which clocks the macros up to 31 ps ahead of the mean at the
slow corner (run 4), as their 50 ps input hold wants.

With LVT tree buffers the second placement missed setup by 73 ps after the
tree and 72 ps after global routing, so it was not routed. The failing
endpoints were:

.. code-block:: text

   1375 endpoints from rst_n         worst -72.7 ps   (set_max_delay 886 ps)
    111 from u_tracker.state_q       worst -69.0 ps
      5 from u_link_rx.s0_tag        worst -63.1 ps

The reset paths count from the clock's mean arrival at the registers
(348 ps), so every picosecond of insertion delay came off the assertion
bound. The register paths lost about 30 ps to the 5% clock derate on the
branches that launch and capture do not share, and 57 ps of arrival
difference between the tracker's state registers and its address
registers. Both shrink with the insertion delay. The tree was rebuilt of
SLVT buffers, which took the mean insertion at the slow corner from 348 to
275 ps. After that change the same placement met setup after the tree
(+9.7 ps) and after global routing.

Results
-------

Run 1 is the first placement with the LVT tree, run 2 the second placement
with the LVT tree, and run 3 the second placement with the SLVT tree. Run 4
repeats run 3 with a buffer added at every port that had none (see the
sign-off section). Slacks are after the ECO stage, or at global routing for
run 2.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
     - run 4
   * - stage reached
     - GDS
     - global route
     - GDS
     - GDS
   * - setup WNS / TNS, slow (ps)
     - -25.2 / -1,253
     - -71.9 / -39,739
     - +38.8 / 0
     - +28.1 / 0
   * - setup WNS, fast (ps)
     - +209.1
     - +215.5
     - +225.3
     - +222.3
   * - hold WNS, slow / fast (ps)
     - +20.4 / +6.3
     - +17.2 / +6.0
     - +23.8 / +6.1
     - +23.6 / +6.2
   * - global route overflow (tracks over capacity)
     - 0
     - 0
     - 0
     - 0
   * - router DRC markers after detailed routing and ECO
     - 0
     - not routed
     - 0
     - 0
   * - clock insertion mean, slow / fast (ps)
     - 319.7 / 193.4
     - 347.7 / 203.4
     - 265.5 / 170.8
     - 266.1 / 170.8
   * - register skew, slow / fast (ps)
     - 36.3 / 29.5
     - 28.0 / 20.6
     - 41.4 / 30.9
     - 32.9 / 27.5
   * - port registers from the mean, slow / fast (ps, limit 44.3)
     - 12.7 / 11.0
     - 17.1 / 10.3
     - 26.3 / 21.3
     - 16.9 / 14.1
   * - static drop VDD / VSS (% of 0.63 V)
     - 2.28 / 2.70
     - not run
     - 2.48 / 2.50
     - 2.50 / 2.54
   * - cells / standard-cell area (um2)
     - 113,763 / 16,744
     - not routed / 16,559
     - 111,674 / 16,727
     - 110,087 / 16,575

The insertion, skew and port figures are from ``scripts/clock_report`` on
the final layout. Skew here is the spread of all register arrivals,
gated branches included, not the skew of any one path. The SLVT share is
17.6% of cells in run 3 and 15.3% in run 4.

Global routing reserved capacity on every layer (0.45 on M2 down to 0.15 on
M5 to M7). In run 4 the router left 294 tracks above that reserve on 283
gcell edges, each with free tracks. Nearly all lie in one column between
x = 161 and 184 um, along the west side of the fill-buffer block and down
through the filter row's east pairs, where the 512-bit fill path runs to its
south pins. Detailed routing then went from 8,766 markers to none in six
rounds.

Hold and the ECO
----------------

Hold was repaired to 6 ps at both corners. Run 4 took 9,842 hold buffers
after the tree, 1,878 after global routing and 2,511 in the ECO stage, which
lifted fast-corner hold from +5.0 ps on the extracted layout to +6.2 ps and
rerouted 5,431 nets. Most of the padding is on scan inputs, which the flow
times with scan_en left free.

Drop
----

The drop is fed from the package bumps alone (``scripts/bumps``: 24 VDD and
25 VSS bumps on 40 um grids, each fed under its 16 um pad on the M9 straps),
with 3 mW in each macro. The maps are ``2026-12-23-drop-VDD.png`` and
``2026-12-23-drop-VSS.png`` (red at 3%), from run 4. The worst pins lie at the east end
of the filter band, beyond the last column of VSS bumps. On the first
placement, pairing the bump parities even with even gave 30 VDD and 20 VSS
bumps and a VSS drop of 2.92%. The script now chooses the pairing that gives
the smaller rail the most bumps.

Sign-off
--------

``signoff run --only slack,routing,clocks`` on run 1 took 61 minutes, nearly
all of it in the clock check:

.. code-block:: text

   fail setup/func/SS: -0.009225 ns, rst_n to u_csr.csr_rdata[29]$_DFFE_PP_/D; 12 of 46326 endpoints miss
   fail hold/shift/SS: -0.20404 ns, u_ahb_bridge.request$_DFFE_PP_/QN to u_ahb_bridge.u_request_sync.meta$_DFF_P_/D; 67 of 46324 endpoints miss
   PASS routing  6 of 6 items passed
   PASS clocks   16 of 16 items passed

Sign-off read setup 16 ps better than the flow. On run 3, ``--only
slack,routing,electrical`` (6 minutes) passed setup in every mode and corner
and failed one electrical item:

.. code-block:: text

   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[15], scan_out[1], scan_out[2], scan_out[4] and 1 more

Stitching after placement hangs each scan output on its last flop's output,
which also feeds logic. The clock tree stage now adds a buffer at every
switching port without one (23 on this placement) and keeps the repairs off
it. Run 4 then read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        45 of 48 items passed
         fail hold/shift/SS: -0.1631 ns, u_ahb_bridge.request$_DFFE_PP_/QN to u_ahb_bridge.u_request_sync.meta$_DFF_P_/D; 66 of 46812 endpoints miss
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.034708 hold_slack_ns=-0.1631

The remaining misses are hold in scan shift only, at the AHB crossings into
the clk synchronizers, at the reset synchronizer into the port flops'
asynchronous clears, and at AHB inputs. The functional constraints exempt
the crossings from hold and the scan shift constraints do not, and the flow
repairs against the functional constraints only, so it never saw them.

Not run or still open
---------------------

- Scan shift hold at the AHB and reset synchronizers and the AHB inputs, as
  above (66 endpoints, worst -163 ps).
- Sign-off's clock check on runs 3 and 4, and its ir, drc, lvs and power
  checks on any run, were not run here. The flow's own drop analysis stands
  for ir until then.
- The drop and the timing views of run 2 were not made, since it stopped at
  global routing.
- Metal fill: the platform has no fill rules, and only filler cells are
  placed.
