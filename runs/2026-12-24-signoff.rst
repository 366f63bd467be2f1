Whole sign-off of both revisions (signoff-4)
============================================

``make signoff THREADS=4`` ran from a clean checkout (``build/`` empty) at
``d5a8ae6``. It builds both revisions to GDS with the ECO stage, runs the
sign-off command on ``signoff/dcoh.toml`` and ``signoff/dcoh_final.toml``
with ``--record``, and runs our own checks beside them. Paths that touch the
SRAMs rest on their typical-only views and are estimates.

The two sign-off runs went side by side, and the final revision's was killed
by the kernel for lack of memory six minutes in (``no verdict, exit 137``),
while the base's went on. Each run holds about 12 to 15 GB in its main
process and 3 GB in each timing session, so two runs together do not fit
the machine's 48 GB once a third job runs. The final revision's part was
then run again from a second clean checkout at ``c61a137``
(``make signoff SIGNOFF_CONFIGS=dcoh_final``, its sign-off run on two
threads). Between the two commits the final revision gained its clock fix in
the ECO stage and its own list of unread AHB inputs, below. The base's
sources and flow are the same at both.

Base revision
-------------

.. code-block:: text

   SIGNOFF OPEN dcoh (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=85034 die_area_um2=39706 cell_area_um2=16752 power_mw=227.59 setup_slack_ns=0.030837
     hold_slack_ns=0.004361 exceptions=24 excepted_endpoints=4002 fill_gbps_per_entry=0.14422

The one open item is the goal on fill bandwidth per tracker entry, 0.144
against 0.15, listed in ``tb/pending`` (run record Fill bandwidth per
tracker entry). The run took 103 minutes, most of it in the one-thread
timing audits (clocks, sdc, constrained and exceptions finished at 6,191 s),
and wrote its figures to ``runs/signoff.csv``. Every own check passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, grid, macros, parasitics, corners, electrical, sdc, constrained
     - pass
   * - bench, gatesim
     - pass: twelve runs on the RTL, and on both netlists from three random starts and all ones
   * - coverage
     - pass: lines 99.6%, branches 98.8%
   * - mutants
     - pass: 28 of 30 over all modules, 18 of 20 in control logic (survivors 5, 6, 97 and 101, design review V-1 to V-4)
   * - crossings
     - pass (8 of 8), with ``hresetn`` setting ``hreadyout`` listed with its reason and not verified by the command
   * - equiv, rtl
     - pass
   * - slack
     - pass: worst setup +30.8 ps (func, SS), worst hold +4.4 ps (func, FF)
   * - clocks
     - pass: port registers at most 12.9 ps from the mean (limit 44.3), clock slew 32.2 ps
   * - routing, drc, lvs
     - pass (no router violations; LVS traces metal to the cells' pins, as the kit has no deck)
   * - power, ir
     - pass: 227.6 mW on the workload at TT, of it 196.8 mW in the macros; drop VDD 2.35%, VSS 2.24%
   * - exceptions
     - pass: 24 exceptions, 4,002 endpoints (table below)
   * - goals
     - open: fill bandwidth per entry 0.14422 against 0.15
   * - record
     - figures written, not compared

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +30.8
     - +24.4
   * - func
     - TT
     - +193.7
     - +11.7
   * - func
     - FF
     - +234.4
     - +4.4
   * - shift
     - SS
     - +6,836.8
     - 
   * - shift
     - FF
     - 
     - +4.4

Setup is 33 ps below ``signoff-3`` (+63.5 ps), because the layout was built
again after the ``hreadyout`` change, and hold at FF is 1.1 ps lower. The
drop on VDD rose from 1.86% to 2.35% at the same power: the worst point
moved to a clock macro buffer in the north-east corner.

Exceptions
~~~~~~~~~~

Each exception of each mode with the endpoints that the audit counted and
the written reason above it, from ``make exceptions-table``. Most of the
4,002 endpoints come from the shift mode's two exceptions on ``rst_n``
(1,746 each), which reaches every synchronous reset of ``clk`` there through
the synchronizer bypass. The AHB crossing accounts for 208 in each mode, and
the case analyses cover no path.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - mode
     - lines
     - exception (endpoints)
     - written reason
   * - func
     - func.sdc:101, func.sdc:102
     - ``set_max_delay $clk_period -to $sync_data`` (2)

       ``set_false_path -hold -to $sync_data`` (2)
     - The request and acknowledge of the four-phase handshake each enter a two-flop synchronizer. Their paths are bounded by one clk period, so a new level reaches the first stage within the cycle of its destination, and hold does not apply between asynchronous clocks.
   * - func
     - func.sdc:108, func.sdc:109, func.sdc:110, func.sdc:111
     - ``set_max_delay $clk_period -from [get_clocks hclk] -to [get_clocks clk]`` (67)

       ``set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks hclk]`` (35)

       ``set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]`` (67)

       ``set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]`` (35)
     - Address, write data and read data are held stable from before the request toggles until after the acknowledge returns, two synchronizer stages later. One clk period bounds them so they settle before the synchronized request or acknowledge loads them. The main domain's released reset, which enters the AHB side's flag synchronizer, is bounded alike. The two clocks have no fixed phase, so none of these crossings has a hold check.
   * - func
     - func.sdc:119, func.sdc:120, func.sdc:121, func.sdc:122
     - ``set_max_delay $clk_period -from [get_ports rst_n]`` (3)

       ``set_false_path -hold -from [get_ports rst_n]`` (3)

       ``set_max_delay $hclk_period -from [get_ports hresetn]`` (4)

       ``set_false_path -hold -from [get_ports hresetn]`` (4)
     - rst_n and hresetn assert asynchronously and are released through reset synchronizers, so their assertion is bounded by one period of their clock and their release is not checked for hold. hresetn also sets the hreadyout port flop directly. Its release needs no hold check either, because a master starts no transfer before the first hclk edge that sees the pin high, so the flop loads 1 at that edge whether or not it has left its set; the reset_ahb bench run checks hreadyout after that edge.
   * - func
     - func.sdc:26
     - ``set_case_analysis 0 [get_ports scan_en]`` (constant)
     - Test controls are held off in functional mode. The layout flow sets DCOH_SCAN_FREE so that scan_en stays free there and the shift paths get hold repair. The shift mode holds it on.
   * - func
     - func.sdc:29
     - ``set_case_analysis 0 [get_ports scan_mode]`` (constant)
     - scan_mode bypasses the reset synchronizers and is 0 in every functional use
   * - shift
     - shift.sdc:71, shift.sdc:72
     - ``set_max_delay $shift_period -to $sync_data`` (2)

       ``set_false_path -hold -to $sync_data`` (2)
     - No chain runs between clk and hclk, so the tester is free to pulse them at any phase, and the bridge's handshake and held data still cross between them as in functional mode. Each crossing is bounded by one shift period and has no hold check, as the two clocks have no fixed phase.
   * - shift
     - shift.sdc:75, shift.sdc:76, shift.sdc:77, shift.sdc:78
     - ``set_max_delay $shift_period -from [get_clocks hclk] -to [get_clocks clk]`` (67)

       ``set_max_delay $shift_period -from [get_clocks clk] -to [get_clocks hclk]`` (35)

       ``set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]`` (67)

       ``set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]`` (35)
     - Address, write data and read data are qualified by the handshake, and the main domain's released reset enters the AHB side's flag synchronizer. Both are bounded alike and have no hold check.
   * - shift
     - shift.sdc:85, shift.sdc:86, shift.sdc:87, shift.sdc:88
     - ``set_max_delay $shift_period -from [get_ports rst_n]`` (1746)

       ``set_false_path -hold -from [get_ports rst_n]`` (1746)

       ``set_max_delay $shift_period -from [get_ports hresetn]`` (40)

       ``set_false_path -hold -from [get_ports hresetn]`` (40)
     - In shift, scan_mode bypasses both reset synchronizers, so rst_n reaches every synchronous reset of clk and the AHB side's flag synchronizer on hclk, and hresetn every synchronous reset of hclk and the asynchronous set of hreadyout. The tester holds both high while it shifts, so each is bounded by one period and its release is not checked for hold.
   * - shift
     - shift.sdc:23, shift.sdc:24
     - ``set_case_analysis 1 [get_ports scan_en]`` (constant)

       ``set_case_analysis 1 [get_ports scan_mode]`` (constant)
     - Shift holds scan_en on, and scan_mode drives every synchronous reset from rst_n.

24 exceptions, 4002 endpoints under a path exception.

Final revision
--------------

The build at ``c61a137`` reached GDS with no router violations, setup
+32.2 ps at the slow corner and hold +4.8 ps at the fast corner in the
flow's own timing. Our checks: the abstracts agree with the base's (outline
222.480 by 178.470 um, 2,705 pins), the scan shift passes through all 16
chains, the routed netlist is equivalent to the patched RTL, the four-state
check and the SLVT share (15.9% after routing) pass, and the clock report
passes at 41.6 ps (slow) and 43.9 ps (fast) from the mean against 44.3.
The utilization check fails at 67.53% against the specification's band of
64.5 to 67.5%.

Port registers had lain 54.8 ps from the mean in the first build, at
``d5a8ae6``. The tree was balanced to 26 ps at the clock tree stage, and
routing left the branch under ``clknet_5_31__f_clk`` late: 125 um of wire to
twelve leaf buffers in the crowded east end of the filter band. The ECO
stage now gives that branch and two of its leaves larger buffers and routes
their nets again (``FINAL_ECO_CLOCK_CELLS`` in ``flow/final.mk``).

The sign-off run on two threads did not finish within the session, so the
final revision has no verdict. After 110 minutes it had passed lock, design,
size, grid, structure, frozen, placement, lvs, equiv, crossings, rtl,
macros, power, ir, parasitics, electrical, slack, corners, bench and
coverage. Its mutants part could not start: with no mutant on, nine runs
fail on the RTL as that part reads it (``tb/pending``). Gate-level
simulation, drc, routing, the four timing audits (clocks, sdc, constrained,
exceptions), goals and the record were still running or waiting, and the
final revision's figures are not in ``runs/signoff.csv``.

What was not run
----------------

The release bars (``signoff run --release``) were not run on either
configuration in this session. A release run compares its figures with the
record, which must first be written by a run of its own, and each run takes
100 minutes or more here. Neither revision reads SIGNOFF PASS, so a release
run would fail on the open items in any case.
