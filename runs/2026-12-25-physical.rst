Physical items of release 1.1
=============================

Three layout questions were open after the final revision's whole sign-off
(run ``signoff-5``): why the flow read hold at the fill buffer macros about
2 ps better than sign-off, why the final revision's port registers sat
41.6 ps (slow) and 43.9 ps (fast) from the clock's mean arrival only after
the ECO had upsized part of the tree, and whether the layout depends on the
thread count. Every layout below was built with ``THREADS=8`` unless the
run's name says 4, and judged by ``signoff run signoff/dcoh_final.toml
--only slack -j 4`` (``signoff/dcoh.toml`` for the base), each into its own
folder. Paths that touch the SRAMs rest on their typical-only views and are
estimates.

Hold at the macros' write-data pins
-----------------------------------

Run ``phys-1`` rebuilt the final revision at ``65f5954`` (``make final-gds
THREADS=8``). The flow's figures came out as in ``signoff-5`` to the last
digit (setup +28.8 ps and hold +2.5 ps before the ECO, 69 endpoints under
the margin, 2,734 hold buffers, +32.2 and +4.8 ps after it), and so did
sign-off's: setup +44.9 ps, hold +2.6 ps at FF. The worst hold path is the
one the README names:

.. code-block:: text

   Startpoint: u_link_rx.s0_data[203]$_DFF_P_
   Endpoint: u_fill_buf.g_macro[3].u_rf.u_macro
     0.1907 ^ u_link_rx.s0_data[203]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.2626 v u_fill_buf.g_macro[3].u_rf.u_macro/wdata_in[11] (fakeregfile_64x64)
     0.2161 ^ u_fill_buf.g_macro[3].u_rf.u_macro/wclk (fakeregfile_64x64)
    -0.0141   clock reconvergence pessimism
     0.0500   library hold time
     0.0026   slack (MET)

We timed the same path on the ECO's output in the router's own timer, set up
as the ECO sets it up (both corners in one session, the written SDC,
propagated clocks), once with the flow's extraction and once with the SPEF
that sign-off had extracted. With sign-off's SPEF it read +2.65 ps, with
sign-off's clock reconvergence credit (14.1 ps), its derates and its
macro hold time of 50 ps. With the flow's SPEF it read +5.13 ps. The SRAM
Liberty, the derates, propagated clocks and CRPR therefore agree, and the
whole gap is in the parasitics. The flow extracts with the router's own
extractor, while sign-off runs OpenROAD's extractor on the DEF with the
kit's via resistance (17.2 ohm a cut on V1 to V3, down to 6.3 on V8), which
the technology LEF leaves at zero. Over all 126,389 nets, sign-off's
capacitance is 13% lower (median ratio 0.87) and its resistance 2% higher.
The lower capacitance makes the short write-data paths (a flop and one
inverter) faster, so hold reads worse in sign-off and setup better (about
12 ps at SS).

The ECO should still have padded the path, which the flow read at +5.1
ps, under its margin of 6 ps. It had not, because the path fell under the
margin only after the repair: before the ECO the flow read it at +10.1 ps,
with no cell on it changed since. The ECO
upsized ``clkbuf_5_31__f_clk`` (``FINAL_ECO_CLOCK_CELLS``), which loads
``clknet_4_7_0_clk``, so that net was routed again after the repair. The
same net feeds ``clkmacro19812``, the clock buffer of fill buffer macro 3,
whose clock then came 5 ps later (wire delay to the buffer 14.5 ps before,
18.5 ps after). The repair had judged these paths on the old wire, which is
also why a 10 ps margin bought only 1 ps in ``hold-trial-1``.

Fix: the ECO now times on ``6_final_extracted.spef``, which
``flow/extract.tcl`` writes from the final report's DEF with OpenROAD's
extractor and the via resistances of the platform's ``setRC.tcl``. On the
layout of ``phys-1`` it gave a file equal to sign-off's ``FF.spef`` but for
the date line. It takes about 70 s and 0.6 GB. From ``f3da32a`` on, the
ECO also prints the clock nets that it routes again, since each of them
moves arrivals after the repair. Run ``phys-2`` took this fix alone
(``09462f3``): sign-off hold
rose to +3.6 ps, still held down by the rerouted clock net. Removing the
clock upsizing (next section) took it to +6.1 ps in ``phys-3``, at the
ECO's margin of 6 ps.

Clock tree at the port registers
--------------------------------

The tree stage balanced the final revision's port registers to 13.0 ps
(slow) from the mean, and routing left them at 54.8 ps. Timing every clock
buffer of ``phys-1`` before and after routing showed where (slow corner,
mean of early and late arrival at the buffer's output):

.. list-table::
   :header-rows: 1

   * - buffer
     - tree stage (ps)
     - routed (ps)
   * - ``clkbuf_4_7_0_clk``
     - 220.1
     - 228.6
   * - ``clkbuf_5_31__f_clk``
     - 261.6
     - 282.8
   * - ``clkbuf_leaf_529_clk`` to ``_539_clk`` (east end of the tracker)
     - 298.6 to 302.0
     - 325.1 to 342.4

Over all 1,685 leaf buffers the median came out 3.7 ps earlier than the
tree had planned. ``clknet_5_31__f_clk`` was routed 125 um long against a spanning tree of
94 um over its twelve leaf buffers, in the crowded east end of the filter
band. We tried three tree settings on the final revision, each from the
placement to the final report, with the flow of ``09462f3`` and the tree's
arguments given on make's command line:

.. list-table::
   :header-rows: 1

   * - trial
     - tree, mean latency after routing (slow)
     - port registers from the mean, slow / fast (ps)
     - flow setup SS, hold FF before the ECO (ps)
   * - as released (``phys-1``)
     - 2,026 buffers, 296 ps
     - 54.8 / 48.7, FAIL
     - +28.8, +2.5
   * - ``-apply_ndr none`` (``cts-ndr-none``)
     - the same tree
     - 55.2 / 47.0, FAIL
     - +3.6, +0.1
   * - ``-distance_between_buffers 30`` (``cts-dist30``)
     - 3,521 buffers, 669 ps
     - 40.5 / 24.2
     - -86.6, -5.7
   * - BUFx16f added to the buffers (``cts-buf16``)
     - 1,544 buffers, 275 ps
     - 12.7 / 11.7
     - +14.1, +4.3

Fix: the final revision's tree may also use ``BUFx16f_ASAP7_75t_SL``
(``FINAL_CTS_BUFFERS`` in ``flow/final.mk``, ``f3da32a``), and the ECO no
longer resizes clock cells. The tree then uses 82 of them, needs a
quarter fewer buffers in all, and covers the east end with fewer and
shorter nets. No leaf buffer came out of routing more than 16 ps later
than planned (41 ps before), and the median 0.8 ps earlier. The base keeps
its three sizes, at 13 ps. The clock report after the ECO of ``phys-3``:

.. code-block:: text

   clock  corner   sinks   min_ps  mean_ps   max_ps skew_ps  ports  port_off   limit  result
   clk    slow     24050    260.7    274.7    300.0    39.3   2438      12.7    44.3  PASS
   clk    fast     24050    167.9    181.1    198.3    30.4   2438      11.6    44.3  PASS

against ``phys-1`` after its ECO and clock upsizing:

.. code-block:: text

   clk    slow     24050    280.7    296.2    338.2    57.5   2630      41.6    44.3  PASS
   clk    fast     24050    173.6    188.4    232.8    59.2   2630      43.9    44.3  PASS

Sign-off setup fell from +44.9 to +27.6 ps. The worst setup paths now run
inside the tracker (``u_tracker.state_q[19][0]`` to
``u_tracker.fill_tag_q[1]``), under the branch that had come out late. We
did not check how much of the loss is skew that the late branch had given
them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``phys-1`` (as released)
     - ``phys-2`` (ECO on extracted parasitics)
     - ``phys-3`` (and the new tree)
   * - endpoints under the 6 ps margin before the ECO
     - 69
     - 105
     - 50
   * - hold buffers that the ECO added
     - 2,734
     - 2,761
     - 2,688
   * - clock nets that the ECO routed again
     - not logged
     - not logged
     - 2 leaf nets behind clock gates
   * - flow after the ECO, setup SS / hold FF (ps)
     - +32.2 / +4.8
     - +31.0 / +5.1
     - +14.0 / +6.2
   * - sign-off, setup SS / hold FF (ps)
     - +44.9 / +2.6
     - +44.9 / +3.6
     - +27.6 / +6.1
   * - port registers from the mean, slow / fast (ps)
     - 41.6 / 43.9
     - not read
     - 12.7 / 11.6

The flow's figures after the ECO still come from the router's own
extraction in the final report, so they read setup about 13 ps worse than
sign-off, and hold up to 2 ps away from it either way.

The base took the ECO fix alone, its tree being unchanged (run
``phys-4``, ``make gds THREADS=8`` at ``f3da32a``). Before the ECO 54
endpoints lay under the margin (31 with the router's extraction), the ECO
added 2,490 hold buffers (2,468 before) and routed no clock net again, and
sign-off read setup +30.8 ps and hold +5.6 ps at FF, against +4.4 ps in
``signoff-4`` from the same flow. Its worst hold paths are now the L2
fabric's data inputs (``l2_rx_data[116]`` to ``u_l2_rx.r0_data[116]``),
0.4 ps under the margin, and its port registers stay at 13.0 ps (slow) and
9.7 ps (fast) from the mean.

Two more changes to the ECO
---------------------------

With the final revision's margin at 10 ps (run ``phys-5``,
``FINAL_ECO_HOLD_MARGIN=10`` at ``f3da32a``), sign-off read +7.9 ps for
4,460 hold buffers. The ECO had routed 180 clock nets again: its repair
had moved 861 cells that it did not resize, registers and clock buffers
(``clkbuf_leaf_87_clk``) among them, and each move takes up the clock net
at the cell. A trial with every placed cell locked through the repair
(``phys-6``, a local change) read +9.8 ps for 4,588 buffers and routed no
clock net again. The ECO now locks the cells on clock nets (registers,
clock gates and clock buffers) through the repair, and leaves the logic
free to be resized.

The base's last 0.4 ps lay on port paths. The constraints that the stages
write keep the reference register for the clock's mean arrival that the
tree stage picked (``u_tracker.g_entry[8].tag_q[3]`` in the base), while
sign-off picks its own on the extracted layout at each corner
(``u_snoop_ctrl.g_table[61].addr_q[4]`` at FF). We had the ECO read the
committed constraints again after the extracted parasitics (``722bd63``,
runs ``sdc-final`` and ``sdc-base``). With both corners loaded it picked a
third register (``u_tracker.g_entry[47].addr_q[32]``), and sign-off read
the base's L2 data inputs at +5.0 ps, 0.6 ps worse, and the final
revision at +6.2 ps. That change was taken back (``6ce1f71``), so the ECO
keeps the written constraints and the lock alone is new:

.. list-table::
   :header-rows: 1

   * - figure
     - final (``phys-7``)
     - base (``phys-8``)
   * - endpoints under the 6 ps margin before the ECO
     - 50
     - 54
   * - hold buffers that the ECO added, cells resized
     - 2,689, 234
     - 2,492, 404
   * - clock nets that the ECO routed again
     - 0
     - 0
   * - flow after the ECO, setup SS / hold FF (ps)
     - +14.1 / +6.2
     - +22.8 / +5.2
   * - sign-off, setup SS / hold FF (ps)
     - +27.7 / +6.1
     - +30.8 / +5.1
   * - port registers from the mean, slow / fast (ps)
     - 12.7 / 11.6
     - 13.0 / 9.7

The final revision's worst hold is the scan path
``u_tracker.g_entry[15].victim_q[0]`` to ``u_tracker.g_entry[14].victim_q[0]``
at +6.1 ps, and the fill buffer macro paths have left the worst ten.
The base's worst hold paths stay at its L2 data inputs, at +5.1 ps, 0.9 ps
under the margin. The ECO counts these port paths from the reference
register that the tree stage picked, and sign-off from the one that it
picks on each layout (``u_tracker.answer_stamp_q[32][3]`` here), which
moves them by up to a picosecond from one layout to the next (+5.6 ps in
``phys-4``, +5.0 ps in ``sdc-base``). That cause is named here and not
fixed.
The routed pictures of these two runs are ``runs/phys-7-final-layout.png``
and ``runs/phys-8-layout.png``. The final revision's placement, tree and
routing before the ECO are those of ``cts-buf16`` and ``phys-3``.

Thread count
------------

The base was built from the same synthesized netlist with ``THREADS=8``
(``threads-base-8``, in ``build/``) and ``THREADS=4``
(``threads-base-4``, in its own build folder) to GDS, at ``65f5954``.
``2_floorplan.def``, ``3_place.def``, ``4_cts.def``, ``5_route.def``, the
final report's ``6_final.def`` and the ECO's ``6_final.def``,
``6_final.spef`` and ``6_final.v`` are byte for byte the same, and so are
the slack tables. The DEFs carry no date. Synthesis at 4 and 8 threads gave
the same netlist too. The final revision, built from an
empty folder with ``THREADS=4`` at ``f3da32a`` (``threads-final-4``), gave
the same synthesized netlist and the same DEFs at every stage, ECO
included, as ``phys-3`` at 8 threads, and the extracted SPEF differed only
in its date line. The layout tools' thread count therefore moves no result,
and no separate setting for it was added.

Not run
-------

No whole sign-off run was made, so every sign-off figure here is from the
slack check alone (it passed in each run). A run of the committed ECO at a
10 ps margin on the final revision was built and its slack check stopped
after a few seconds, to leave the machine to the base's check, so the lock
is shown at 10 ps only by the trial ``phys-6``. The routed checks (routing,
clocks, electrical, frozen) were not run on the new layouts, and the drc,
lvs and ir checks neither. The views were not rewritten, so the hand-off
Liberty and the abstract still come from the earlier layout until ``make
views`` runs again. The hand-off SPEF and the flow's final report still use
the router's own extraction.
