Area of the final revision (area-1)
===================================

The final revision read 67.53% in ``signoff-5``, 0.03 points over the
specification's band of 64.5 to 67.5%. We looked for the area that the drop
adds beyond its plan, unit by unit, and for synthesis settings that spend
area on timing that the layout does not need. The base and the final RTL
were synthesized at ``65f5954`` with the settings of that commit (``make
synth``, ``make final-synth``, 4 threads), and reproduced the recorded
85,034 and 94,843 cells and 67.53%. Per-unit figures come from
``scripts/unit_area``, which counts cells as ``scripts/utilization`` does.
Trial settings ran the synthesis script with extra commands in the build
folder, then the final revision's floorplan and placement in copies of the
build folder (4 threads, one placement at a time).

Where the area went
-------------------

The table is the netlist handed to placement (the floorplan's, scan flops
included). Both revisions are at the base's settings, so the difference is
the drop alone. The last column is the final revision with the settings
chosen below.

.. list-table::
   :header-rows: 1

   * - part
     - base (um2)
     - final (um2)
     - added (um2)
     - planned (um2)
     - final, chosen settings (um2)
   * - ``dcoh_victim_buffer``
     - 0
     - 908.7
     - +908.7
     - 912
     - 902.5
   * - ``dcoh_tracker``
     - 5,646.4
     - 5,944.1
     - +297.7
     - 60
     - 5,805.2
   * - ``dcoh_snoop_ctrl``
     - 2,465.5
     - 2,568.5
     - +103.0
     - 70
     - 2,506.2
   * - ``dcoh_csr``
     - 421.8
     - 521.3
     - +99.5
     - 100
     - 504.4
   * - filter, link and fabric ports, line buffers
     - 4,103.8
     - 4,145.9
     - +42.1
     - 80
     - 4,165.8
   * - between the units
     - 721.7
     - 810.5
     - +88.8
     - none
     - 793.9
   * - blocked-snoop queue, bridge, reset synchronizers
     - 1,219.2
     - 1,217.1
     - -2.1
     - none
     - 1,202.8
   * - total
     - 14,578.1
     - 16,116.1
     - +1,538.0
     - 1,222
     - 15,880.8
   * - cells
     - 86,266
     - 96,102
     - +9,836
     -
     - 92,492

The growth is the drop's function. Synthesized with no clock at all, the
two RTLs differ by 1,403.9 um2 of cells before scan flops, against 1,408.0
um2 under the clock, and unit by unit the two differences agree within
30 um2. Timing costs little area in this design: the final RTL without a
clock comes to 14,284.5 um2, against 14,302.6 um2 with it. The excess over
the plan sits in the tracker, the cells between the units and snoop
control. The tracker alone, synthesized for area, grows by 208 um2 before
scan flops, mostly
for the wait on a victim entry that each of its 50 entries gained (a pick of
one busy flag out of 16 by the entry's line field) and two more sources of
that line field. Synthesis moves logic across the kept units, so the victim
buffer, the tracker and the cells between them are best read together:
1,295 um2 against 972 planned. With the units kept strictly apart the
victim buffer alone takes 1,017 um2 before scan flops and the tracker grows
by 186 um2, for 5% more area in all. The cells between the units (5,709 of
their 10,545 are inverters) grow with the 1,766 added registers.

What is not function is small:

* SLVT cells have the footprint of their LVT twins in this kit, so SLVT
  swaps cost no area.
* Buffers and inverters are 846.5 um2 of the final netlist, 273.9 um2 of
  them between the units, and grow by 72 um2 with the drop.
* Cells above their smallest drive are 566.6 um2, 54.8 um2 more than the
  base.
* The registers that synthesis keeps against its own judgement are 560
  bits equal to others, 460 of them the RTL's address copies (the S1 copies
  in snoop control, the tracker's and the victim buffer's R1 copies), and
  67 constant bits, mostly the unused bits of each unit's event vector. Letting
  synthesis drop them saves 183 um2 at synthesis and the netlist stays
  equivalent, but it also merges the copies, which carry the S1 and R1
  critical paths, so it was not taken. The constant bits alone are worth
  about 25 um2 and would need a list of the copies to keep.

Settings tried
--------------

Every figure is for the final RTL. The cell area is the synthesized
netlist's (no scan flops). The estimate is synthesis's own worst slack with
wires, clock tree and port buffers estimated. Utilization is
``scripts/utilization`` on the floorplan, and slack is the placed design's
setup slack at the slow corner with placement wires after the flow's repair,
worst overall and worst at the tracker's endpoints (``own_after``, entry
state, the update, lookup and request address registers, the lookup FIFO).

.. list-table::
   :header-rows: 1

   * - synthesis setting
     - cell area (um2)
     - estimate (ps)
     - utilization
     - placed slack, all / tracker (ps)
   * - medium effort (as signed off)
     - 14,302.6
     - +9
     - 67.53%
     - +35.1 / +35.1
   * - medium, for area
     - 14,302.6 (same netlist)
     - +9
     -
     -
   * - medium, setup uncertainty 0 (27 ps relaxed)
     - 14,276.8
     - +3 on the relaxed clock
     - 67.41%
     - +36.1 / +44.0
   * - medium, for 0.99 of the period
     - 14,273.1
     - +12
     - 67.41%
     - +30.5 / +30.5
   * - medium, registers not kept
     - 14,119.2
     - +1
     -
     -
   * - high effort
     - 14,144.8
     - +3
     - 66.87%
     - +26.9 / +26.9
   * - high, seed 1
     - 14,159.9
     - +1
     - 66.94%
     - +27.4 / +27.4
   * - high, best of four seeds; high, with extra rewrites
     - 14,144.8; 14,144.9
     - +3
     -
     -
   * - max effort
     - 14,129.3
     - 0
     - 66.80%
     - +29.2 / +31.9
   * - high, for area
     - 14,113.1
     - +3
     - 66.74%
     - +46.5 / +46.5
   * - high, for area, seed 1
     - 14,107.8
     - +2
     - 66.74%
     - +24.5 / +24.5
   * - max, for area
     - 14,097.6
     - +3
     - 66.71%
     - +28.2 / +28.2
   * - high, for 0.99 of the period
     - 14,138.4
     - +10
     - 66.85%
     - +26.9 / +26.9
   * - high, for area and 0.99 of the period
     - 14,237.9
     - +10
     - 67.26%
     - +40.2 / +40.2
   * - high, for area and 0.985 of the period (seed 0, 1)
     - 14,166.3; 14,175.5
     - +15; +13
     - 66.92%; 67.02%
     - +28.6 / +28.6; +42.1 / +49.4
   * - high, for area and 0.98 of the period (seed 0, 1)
     - 14,154.3; 14,160.5
     - +20; +20
     - 66.91%; 66.94%
     - +32.4 / +47.6; +24.6 / +24.6
   * - **high, for area and 0.975 of the period (chosen)**
     - 14,067.4
     - +23
     - 66.55%
     - +29.7 / +32.7
   * - high, for area and 0.975 of the period, seed 1
     - 14,083.9
     - +25
     -
     -

A relaxed clock recovers almost nothing, as the runs without a clock
predicted. Effort is what recovers area: the chosen build maps the same
registers into 3,600 fewer cells, with fewer buffers and more of the larger
cells, and takes about 75 s on 4 threads against 30 s at medium. High effort
alone brings the estimate down from +9 ps to +1 to +3 ps, with tracker paths at
the top of the list (``state_q`` to ``own_after`` at +0.7 ps in the seed 1
build), where the medium build's tracker paths had +12.4 ps. Building for a
share of the period below 1 gives that back. At 0.975 synthesis builds for 864 ps, and the worst
tracker path (``state_q`` to ``treq_addr_q``) keeps +22.9 ps by the
estimate.

The medium build's log relaxes nothing but the buffering of wide loads
(162 nets in the base, 214 in the final revision), which it leaves to
layout and counts as built, and it names the victim buffer's ready flag as
its latest path. The chosen build's log shows that the build for area stood
against the balanced one, which rated 0.5% worse (excerpt in the tools
notes, Synthesis settings).

Placement does not rank the settings as finely. The placed slack after
repair ranged from +24.5 to +46.5 ps over eight builds at high effort for
area, and from +30.5 to +36.1 ps over three at medium, so differences below
about 10 ps between single placements are noise. Every placement closed
with no negative slack. The chosen build places at +29.7 ps (tracker +32.7
ps) against +35.1 ps at medium, and it gives the global router fewer
congested boxes (11,448 against 17,776, at the routing stage's layer
adjustments in the flow's placement review).

Decision
--------

The placement at medium effort is run ``area-1-medium`` and the one with the
chosen settings is ``area-1`` (``runs.csv``, with the cell area after
placement and repair). The final revision is synthesized at high effort for
area and for 0.975 of the period (``7da77e1`` for the settings in ``tools/``, ``077315a`` for
their use). The base keeps medium effort, with which it was signed off, and
its netlist is unchanged byte for byte.

.. list-table::
   :header-rows: 1

   * - figure (final revision)
     - medium effort
     - chosen settings
     - change
   * - synthesized cells
     - 94,843
     - 91,233
     - -3,610
   * - cell area at the floorplan (um2)
     - 16,116.1
     - 15,880.8
     - -235.3
   * - utilization
     - 67.53%
     - 66.55%
     - -0.98 points
   * - cell area after placement and repair (um2)
     - 16,877.0
     - 16,622.9
     - -254.1
   * - SLVT share after synthesis
     - 10.0%
     - 7.4%
     -
   * - synthesis estimate, worst slack (ps)
     - +9
     - +23
     - +14
   * - placed setup slack, worst / tracker (ps)
     - +35.1 / +35.1
     - +29.7 / +32.7
     - -5.4 / -2.4

The recovery is 235 um2 at the floorplan, of which 139 um2 in the tracker,
62 um2 in snoop control and 34 um2 in the other units together. The final
revision then has 227 um2 (0.95 points) below the top of its band. The base
has 217 um2 below the top of its own band (61.09% against 62%). The same
settings on the base RTL give 12,687.0 um2 against 12,894.6 um2 at
synthesis, 208 um2 more room and about 60.2%, if the base needs it. The
builds are deterministic, but any change of the RTL draws the cells anew:
nine draws at high effort for area on the final RTL ranged from 14,067 to
14,238 um2, so the recovery on a changed RTL may be as little as 65 um2 or
as much as 235 um2.

.. code-block:: text

   utilization 66.55% (target 66.0% +- 1.5)
   PASS
   PASS: build/final/synth/dcoh.v is equivalent to the RTL
   build/final/synth/dcoh.v: 91233 cells, LVT 84505, RVT 0, SLVT 6728 (7.4%, limit 32.0%)
   setup WNS 29.7 ps, TNS 0.0 ps

``make final-utilization``, ``make final-equiv`` and ``make
final-check-floorplan`` pass on the chosen build (the last also with
``CI_RUN=1``), so the utilization row leaves ``tb/pending``. The sign-off
command's early run on the placed design (``make final-early``) passes its
five parts (lock, placement, exceptions, constrained, sdc) and reads
SIGNOFF PARTIAL, as CI accepts, with the same 24 exceptions over 4,598
endpoints as ``signoff-5``.

Not run
-------

Clock tree, routing, the ECO and the sign-off command were not run on the
new netlist, so hold, the port skew, the routed slack, power and static drop
of the final revision are still those of ``signoff-5``. The scan shift and
the gate-level bench were not run on it either. The CI part for the final
revision was not run. Placement slack was read with our own script on the
flow's placed database, and the flow's placement review (``flow/place_report.tcl``)
was run by hand on the two final placements, since the Makefile runs it for
the base alone.
