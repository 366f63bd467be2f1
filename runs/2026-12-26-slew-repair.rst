Slew repair after the ECO
=========================

The final revision of release 1.3 (``signoff-17``, at ``19f5d35``) failed
only the electrical group: four pins over the 0.32 ns slew limit at SS, all
on the nets around two hold buffers that the ECO had added::

   fail slew/func/SS: 4 pins over; worst hold65709/A 0.5646 ns (at most 0.32), hold28440/A 0.5027 ns (at most 0.32)

Cause
-----

The scan flop ``u_link_rx.s0_data[155]`` (``SDFHx1``, QN) drives the hold
buffers ``hold28440`` (8 um away) and ``hold65709`` (27 um west, at the
fill-buffer block's west edge), and ``hold65709`` drives the scan input of
``u_link_rx.s0_data[165]`` back in the link data strip. Both nets have
bounding boxes of 35 to 38 um, but the router laid them round the
fill-buffer block, down to the block's south edge on M7 and back:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - bounding box (um)
     - routed (um)
     - wire load (fF, SS)
     - slew at the worst load (ns, SS)
   * - ``_06623_``
     - ``u_link_rx.s0_data[155]`` QN (``SDFHx1``)
     - 38.0
     - 164.6 (M7 60, M5 44, M4 28)
     - 37.3
     - 0.565
   * - ``net59666``
     - ``hold65709`` (``BUFx2``)
     - 34.8
     - 173.8 (M5 64, M7 37)
     - 35.1
     - 0.386

The ECO added 3,022 hold buffers, most on the link's inputs in the crowded
north-east corner, and its incremental global route left an overflow of 797
there, which it cleared by taking other nets round the congestion. The
ECO's repair_design had run before the hold buffers
existed, and the second repair_design tried in ``trial13-6`` saw their nets
only as straight estimates, so neither could see these detours.

Fix
---

A slew repair stage (``flow/slew_repair.tcl``, ``make slew`` and
``make final-slew``) now runs on each revision's routed ECO database. It
reads parasitics extracted from the ECO's layout as the ECO reads its own,
and the GDS, netlist, views and mode constraints take its result. In each
round the driver of every net over its limit gets a ``BUFx4`` beside it,
repair_design then mends what is left, new and resized cells alone are
legalized, and the touched nets are routed again. The stage extracts the
new wires in its own session and repeats, up to three rounds. On this
layout the first round put a buffer beside the flop and beside
``hold65709``. The scan input was still slow after routing, and the stage's
own extraction (about 13% more capacitance than sign-off's) also put two
other nets over the limit that sign-off had passed. The second round
buffered those three nets and repair_design added two buffers, and the
third buffered the scan input's net once more and left no pin over. Nine
cells were added or resized in all, and 18 nets routed again. On the base's
layout of ``signoff-17`` the stage finds no pin over its limit and writes
the layout unchanged, DEF for DEF.

Three earlier versions fell short:

* repair_design alone (``slew14-1``) buffers along its straight estimate,
  so it put its buffer near the far load and left the flop on a 159 um
  wire (0.48 ns at its QN, 0.54 ns at the buffer). Repeating it for three
  rounds on fresh extraction (``slew14-4``, judged by the flow's own report
  only) placed a new buffer at the far end each round, never converged and
  cost 93 ps of setup.
* With the buffer beside the driver, the global route cleared its overflow
  by taking the wires off nets around the congestion, among them
  ``clknet_4_1__f_clk`` (54 to 62 fF at FF in the flow's report). The link
  registers under it were clocked later and hold at FF failed by 2.6 ps on
  30 input paths (``slew14-2``). The global route of the stage now leaves
  its overflow to the detailed router, and no clock net above the leaves is
  routed again.
* The first committed stage (``slew14-3``, ``e734a3e``) buffered only
  locked drivers, and chose each slow net again after every insertion, so
  one flop got two buffers in a row. It passed sign-off, but the same code
  with the duplicate removed left the scan input over its limit after three
  rounds. The stage now buffers every slow net's driver, each net once.

Results
-------

The sign-off command's slack and electrical groups (``signoff run
signoff/dcoh_final.toml --only slack,electrical``) on the final revision of
``19f5d35``, before the stage (``signoff-17``), with each failed try, and with
the stage as committed (``slew14-5``). Both modes read the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-17``
     - ``slew14-1``
     - ``slew14-2``
     - ``slew14-3``
     - ``slew14-5``
   * - setup, SS (ps)
     - +4.8
     - +4.3
     - +4.3
     - +4.9
     - +5.0
   * - setup, FF (ps)
     - +207.1
     - +207.2
     - +208.0
     - +206.6
     - +207.9
   * - hold, SS (ps)
     - +19.4
     - +19.4
     - +19.4
     - +19.4
     - +19.4
   * - hold, FF (ps)
     - +1.0
     - +0.2
     - -2.6
     - +0.4
     - +1.6
   * - pins over the slew limit, SS / TT / FF
     - 4 / 4 / 1
     - 2 / 1 / 1
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - worst slew, SS (ns)
     - 0.565
     - 0.540
     - 0.301
     - 0.301
     - 0.301

No capacitance limit is broken in any of them. The worst slew left
(``u_tracker._32816_/A``, 0.301 ns) is on a net that the stage does not
touch. The worst hold path at FF is the same throughout (``lnk_rx_data[154]`` to
``u_link_rx.s0_data[154]``). The stage took 57 s on 4 threads, 14 s of it
in its final report, and at most 3.4 GB. Extracting the ECO's layout for it
took 40 to 50 s more on one thread.

Not checked: the stage on a fresh build (it ran on a copy of ``19f5d35``'s
build, and on the base it ran by hand on that build's ECO database, without
its final report or GDS), the other sign-off groups of
the new layout (routing, antennas, DRC, LVS, IR drop, frozen pins and
placement among them), equivalence of the routed netlist, the scan shift
simulation, and the coming RTL change.

Outside the build
-----------------

The layouts of release 1.3's second RTL have no pin over the limit without
the stage: the sign-off command's electrical group passes on both revisions
of ``trial14-1`` (run record Release 1.3, second layout). The stage
therefore stands outside the build. GDS, netlist, views and mode
constraints take the ECO's database, and ``make slew`` or ``make
final-slew`` runs the stage on it by hand. It was proved at ``bf141cc`` on
the layout of ``19f5d35``, and a later layout that shows slow pins at ECO
hold buffers needs it wired in again.
