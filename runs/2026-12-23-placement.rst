First placement
===============

These runs took the complete RTL through synthesis, floorplan and placement
with the project's own floorplan, pin, grid, tap and scan scripts
(``make place``, then ``make place-report``). Timing is the functional mode
at the slow corner with placement wires, 5% derates, 10% on the SRAMs and the
clock's setup uncertainty, with ideal clocks. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

Outline
-------

The first netlist at N = 50 has 82,446 cells. Its standard-cell area is
12,570 um2, and 14,216 um2 once the floorplan has swapped in the scan flops
(21,903 of them) and the tie cells. With the macros' 14,981 um2, 61% needs a
core of 38,285 um2, which at 1.25:1 and on the site and row grid gives
218.754 x 174.960 um (4,051 sites by 648 rows). ``scripts/utilization``
reads 61.03% for it. The die adds 1.08 um on each side for the pins, so it is
220.914 x 177.120 um.

The filter channels come out at 11.93 um from the filter's 1,864 um2 of cells
at the planned 56%, so the row is 181.5 um long and leaves 18.6 um at each
end. The register-file blocks are 49.42 x 56.08 um, under an 8 um strip for
the link data registers.

Setup repair at placement
-------------------------

The stock placement stage repairs only slew and capacitance, and the first
run (at N = 64, on a core of 227.18 x 181.71 um) ended 154 ps short. The
worst paths are the tracker's selection of an entry for lookup and issue, a
priority pick over all entries followed by a wide address multiplexer:

::

   u_tracker.state_q[48][3]$_DFFE_PP_/QN ... u_tracker._52185_/Y (INVxp33) 174 ps slew
   ... rebuffer22306/Y (INVx6, fanout 31) ... u_tracker.lookup_addr_q[32]$_DFFE_PP_/D
   -153.68 slack (VIOLATED)

We added setup repair after the placer's resizing and kept it in the
placement stage, because the target is judged there. At N = 50 on the 61%
outline the first such run still read TNS of -51 ns in the flow's own view.
That came from ``scan_en``, which the flow leaves free so that the shift paths
get hold repair later: its 21,903 scan-enable pins were held to the 886 ps
clock. In the flow's view only, ``scan_en`` is now not timed for setup, which
belongs to the shift mode's 10 ns period. Repair then met timing before
legalization, but the legalized design missed by 58 ps on one path, where a
small inverter left behind by the legalizer drove 17.7 fF at 194 ps slew into
``u_tracker.treq_addr_q[36]``. One more round of repair after legalization,
legalized again, took that back.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - change
     - WNS (ps)
     - TNS (ps)
   * - 1
     - N = 64
     - stock placement stage
     - -153.7
     - -33,264
   * - 2
     - N = 64
     - setup repair after resizing
     - -11.3
     - -65.5
   * - 3
     - N = 50, 61% outline
     - as run 2
     - -36.7
     - -696
   * - 4
     - N = 50
     - ``scan_en`` not timed for setup in the flow
     - -58.1
     - -58.1
   * - 5
     - N = 50
     - repair again after legalization
     - +21.9
     - 0

Run 5 is the placement of record: 92,498 cells, 14,840 um2 of standard
cells (4.4% over the netlist handed to placement), 9.5% of them SLVT. It
repeats exactly from a clean checkout.

Density and congestion
----------------------

Every region stays under 70%, so no unit had to move. The tracker sits in the
north centre as planned. Snoop control settled at the west end of the filter
band, between link egress and the filter, and the filter's own request and
arbitration logic in the south band beside the fabric ports, so the filter
channels hold a mix of units. The north centre keeps 2,900 um2 free, more
than the 900 um2 that the final drop's victim buffer needs.

.. list-table::
   :header-rows: 1

   * - region
     - free (um2)
     - cells (um2)
     - density
     - plan
   * - north centre
     - 9,122
     - 6,188
     - 67.8%
     - 72%
   * - snoop-response block and strip
     - 1,303
     - 695
     - 53.4%
     - 26%
   * - fill block and strip
     - 1,305
     - 688
     - 52.7%
     - 26%
   * - west end of the filter band
     - 2,146
     - 1,410
     - 65.7%
     - 37%
   * - east end of the filter band
     - 2,156
     - 1,382
     - 64.1%
     - 58%
   * - south band
     - 3,250
     - 2,118
     - 65.2%
     - 46%
   * - filter channels
     - 4,010
     - 2,304
     - 57.5%
     - 56%

Global routing of the placement with the routing stage's layer adjustments
overflows nowhere (214 gcell edges use part of the tracks that the
adjustment holds back). To see where it would crowd first, the report routes
again with a fifth of every layer's tracks taken away. Of the 10,797 crowded
gcells that this gives, 5,421 lie in the north centre on its east side
(x 140 to 180 um, y 100 to 140 um, the tracker's match logic next to the fill
buffer), and 2,364 in the south band at the fabric data pins, where wires jog
along the die edge into their pins. These are the places to watch at global
routing.

Pin escape is measured on the same crowded map, in a 3 um strip along each
macro's pin edge. No edge crowds at the routing stage's adjustments. With the
fifth taken away, the edges facing the filter's outer channels carry most
(bank 0 SRAMs 0 and 1: 46 and 55 gcells, bank 1 SRAMs 2 and 3: 72 and 96), as
expected, since the fabric's 512-bit paths cross over the outer pairs. The
register files' edges carry at most 22.

Not checked here
----------------

Hold, clock tree and routed timing belong to the later stages. The SRAM
Liberty is typical-only, so every slack above is an estimate. The early
sign-off run (``make early``) passed lock, taps, sdc, constrained and
exceptions on this placement.
