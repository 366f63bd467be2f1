DCOH integration notes
======================

DCOH is hardened once as one flat ASAP7 block and placed twice on the GPU,
one gateway for each host link. Two revisions are delivered in the same
outline with the same pins. The base revision holds the allocating request
on a filter set conflict while the L2 back-invalidates the victim. The final
revision adds the 16-entry victim buffer, so that back-invalidation runs in
the background. The final revision waits on the L2's approval of its
back-invalidate ordering (see the interface document, section Final
revision), so both are kept buildable and either can be taken.

Views
-----

``make views`` builds both revisions' views from the routed databases after
the ECO stage and copies them to ``build/views/base`` and
``build/views/final``, each set only after its routed netlist has been
proved equivalent to its own RTL. Both folders hold the same file names.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``dcoh.gds``
   * - abstract
     - ``dcoh.lef``
   * - timing, slow and fast corners
     - ``dcoh_slow.lib``, ``dcoh_fast.lib``
   * - netlist
     - ``dcoh.v``
   * - parasitics
     - ``dcoh.spef``
   * - constraints, by mode
     - ``dcoh_func.sdc``, ``dcoh_shift.sdc``

The GDS holds the 24 SRAM macros (``fakeram_256x128`` and
``fakeregfile_64x64``) as empty cells, because the kit gives them an
abstract only, so the level above fills them when it merges its own GDS.
Each netlist is proved equivalent to its own RTL (``make equiv-final`` and
``make final-equiv-routed``). The SRAMs have typical-only Liberty models, so every
timing and power figure that passes through a macro is an estimate.

Pins
----

Every pin is placed by ``flow/pins.tcl`` from the port names and bit
indices, on the routing tracks of its layer, so both revisions get exactly
the same pins. ``make compare-abstracts`` compares the two abstracts
(outline, and every pin's name, direction, layer and shape) and fails on any
difference.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, from west to east or south to north
   * - north
     - M5
     - ``lnk_tx_data`` over the north-west register files, then the
       gateway-to-host headers, valids and credits up to the middle, the
       host-to-gateway headers, valids and credits after it, and
       ``lnk_rx_data`` over the north-east register files
   * - south
     - M5
     - ``l2_rx_data`` in the south-west, ``l2_rx_valid``, ``l2_rx_ready``
       and ``l2_rx_hdr`` up to the middle, ``l2_tx_valid``,
       ``l2_tx_ready``, ``l2_tx_hdr`` and ``l2_req_credit`` after it, and
       ``l2_tx_data`` in the south-east
   * - west
     - M4
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``, ``rst_n``
       and ``clk`` from the top of the south band, then the AHB port
       (``hclk`` first) up to the top of the filter row

Buses run from bit 0 upward. The east edge has no pins. Routing inside the
block uses M1 to M7, and M8 and M9 carry only the supply mesh, so the level
above may route over the block on M8 and M9 only between the straps, and
not at all where a bump lands.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - relationship
   * - ``clk``
     - 886 ps (1.13 GHz)
     - 10 ns
     - main clock of every port except the AHB port
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - asynchronous to ``clk``; the AHB bridge crosses by handshake

Each clock has one tree inside the block, built from its pin. The port
budgets count from the mean arrival of the clock at the port registers,
which the tree holds within 44 ps of each register (5% of the period). The
level above must deliver ``clk`` to both copies with the skew that its own
budget allows between the link layer and the L2 fabric. The block's
insertion delay is in the timing views, so the level above balances to the
views and not to a number in this document.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - alone, it clears
   * - ``rst_n``
     - 4 ``hclk`` cycles (10 ns), and at least 12 ``clk`` cycles
     - the whole main domain and the main side of the AHB crossing, with
       all traffic in flight; the AHB side ends a transfer that meets it
       with ERROR
   * - ``hresetn``
     - 3 ``hclk`` cycles (7.5 ns)
     - the AHB slave and the AHB side of the crossing; traffic, filter and
       register contents are kept, and ``hreadyout`` is high while it is low

Both assert asynchronously and release through two-flop synchronizers
inside the block, so the level above needs no reset synchronizer of its
own. ``rst_n`` must reach the link layer's credit state and the L2 agent in
the same reset, because work in flight is dropped on all three sides (the
interface document, section Resets, gives each port's behaviour). After
``rst_n`` the gateway sweeps the filter for 256 cycles before it raises
``l2_rx_ready`` and returns credits.

Port budgets and how the views were timed
-----------------------------------------

The block was closed with these outside delays, from the clock's mean
arrival at the port registers. The level above must meet them.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay, each direction
     - inside the block
   * - host link (``lnk_*``)
     - ``clk``
     - 355 ps
     - 504 ps
   * - L2 fabric (``l2_*``)
     - ``clk``
     - 445 ps
     - 414 ps
   * - AHB (``h*``, ``hresetn`` included)
     - ``hclk``
     - 1.25 ns
     - 1.175 ns
   * - ``rst_n``, scan ports
     - ``clk`` (``scan_in[15]``, ``scan_out[15]`` on ``hclk``, ``scan_en``
       on both)
     - 20% of the period
     - about 80% of the period

Setup uncertainty is 27 ps on ``clk`` and 75 ps on ``hclk``, hold
uncertainty 8 ps on both, with 5% on-chip variation and twice that on the
SRAM macros. Hold inside the block is repaired to 6 ps in the flow, because
flat timing at the level above reads hold inside a block a few ps worse than
the block alone. The ECO times hold on parasitics extracted as sign-off
extracts them, and keeps the registers and the clock tree in place. In the
base, sign-off reads +7.1 ps at FF (run ``signoff-18``, release 1.3); its
worst hold paths of ``clk`` are register to register (snoop table and
tracker fields, from +7.1 ps) and its AHB inputs read +7.9 ps, so the base
leaves at least 7.1 ps inside the block. In the final revision the ECO
counts the port delays from the register that sign-off picks at the fast
corner on the routed layout, and repairs the input ports to 3 ps and every
other path to 6 ps (run record Input-port hold of the final revision):
sign-off reads +6.2 ps at FF (run ``signoff-18``, release 1.3), on register
to register paths in the tracker, the L2 data input register and the
snoop table (+6.2 to +6.4 ps for the five worst), and the AHB inputs read +6.8 ps. No input port of the link
is among the paths that sign-off's report lists, so the final revision
leaves at least 6.2 ps of hold inside the block for flat timing at the
level above.

The Liberty views are written one corner to a session (slow: SS,
0.63 V, 100 C; fast: FF), since with both corners loaded the fast view took
the slow corner's clock-to-output and hid hold misses. They are written from
the functional constraints without ``set_driving_cell``, which would count
the clock port's driver into every arc. Inputs are driven in the block's own
timing by a ``BUFx2`` and outputs load 4 fF. ``make check-views`` and
``make final-check-views`` compare each revision's two views: the same pins
and arcs, a clock-to-output arc at each of the 1,200 driven outputs (the 140
bits 58 to 127 of ``l2_tx_hdr`` and ``lnk_tx_hdr``, which the block always
sends as zero and the netlist ties low, have none), and the fast view's
clock-to-output at most 0.9 of the slow view's, table by table. On the
layouts of CI's build at commit ``ee6c960`` the largest ratio was 0.69 in
both revisions, at ``scan_out``; the slow view given as the fast one fails.

Scan shift
----------

The tester shifts the 16 chains with 10 ns on both clock pins, with
``scan_mode`` high and both resets held high, and switches ``scan_en``
between shift (high) and capture (low). The shift constraints
(``dcoh_shift.sdc``) hold ``scan_mode`` and both resets by case analysis.
With ``scan_mode`` high the reset synchronizers are bypassed, so holding
``rst_n`` and ``hresetn`` high keeps every reset and set inside the block
constant, and shift timing checks no path from either reset pin and no
recovery or removal. The level above must hold both resets high while it
shifts. When the resets were first held, on the base revision's routed
netlist, every shift path kept its setup and hold check and the endpoints
that dropped out were the 18 that only a reset reaches (run record Credits
run, equivalence cases and shift-mode resets, section Shift mode).

``scan_en`` is not held in shift. It is timed like the other scan inputs,
with 20% of the 10 ns period outside the block against both ``clk`` and
``hclk``, into every scan flop's ``SE`` pin and every clock gate's test
enable. As at every port, its earliest arrival is the clock's mean arrival
at the port registers, so the level above must not let ``scan_en`` change
at the pin before that, and must time it in its own shift mode the same
way, from its tester pin to both gateways. Only the functional mode holds ``scan_en`` at 0. On the routed
layouts its worst hold is +42.4 ps at FF in the base and +27.7 ps in the
final revision, and its worst setup +5.86 ns and +5.55 ns at SS (runs
``scan-base-2`` and ``scan-final-2``).

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``, on M9 straps 2.0 um wide,
one of each net every 6 um, over an M8 mesh of the same pitch. The package's
bumps sit on a 40 um grid for each rail, the two rails' grids offset by
20 um in both directions, with 16 um pads fed on the M9 straps beneath them.
The bump map below is in block coordinates (um, origin at the die's
south-west corner, the centre of each pad), as ``scripts/bumps`` builds it
from the floorplan for both revisions.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
   * - ``VDD``
     - 11.24, 51.24, 91.24, 131.24, 171.24, 211.24
     - 29.235, 69.235, 109.235, 149.235
   * - ``VSS``
     - 31.24, 71.24, 111.24, 151.24, 191.24
     - 9.235, 49.235, 89.235, 129.235, 169.235

That is 24 ``VDD`` and 25 ``VSS`` bumps. The level above must land its
bumps on these sites, or give the block a new map and have its static drop
analysed again.

IR drop budget
--------------

The specification's 3% static drop per rail is this block's share, from the
bump pad down to the cells, with the bumps as ideal sources. The package,
the bumps themselves and any grid of the level above between bump and block
take their own share of the GPU's supply budget, which adds to ours. Inside
the block the 3% is split evenly between the M8 and M9 mesh and the layers
below it, as derived in the specification (section Power).

Placement on the GPU
--------------------

The two gateways are two copies of one abstract. A copy may be placed R0
or mirrored about the vertical axis (MY), which moves the AHB and scan pins
to the east edge and mirrors the bump map about x = 111.24 um. A copy must
sit on the standard-cell row and site grid (0.27 um and 0.054 um) and with
its bump sites on the GPU's bump grid. Each copy gets its own ``rst_n``
and ``hresetn``, and its own link and L2 ports. The scan chains of the two
copies are separate: 16 chains each, 15 on ``clk`` and one on ``hclk``.

What is not signed off
----------------------

The README's table gives each revision's sign-off verdict and every open
item with its figure and cause.
