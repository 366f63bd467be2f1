Final revision RTL: bench, synthesis and equivalence
====================================================

The final revision's RTL (commit 86a1040, victim buffer of 16 entries) was
run on the final revision's bench, synthesized with the base revision's
script and settings (``make synth``, three threads) and proved equal to its
netlist (``make equiv``). For the base figures we synthesized the frozen RTL
(commit f0aab49) the same way, which gives the 84,416 cells recorded at the
freeze.

RTL changes before the run
--------------------------

The tracker's wait on a victim entry is now the base's ``ST_WAIT_ENTRY``
with a flag per entry, and the victim's index is kept in the entry's line
field, which holds no line before a ``BINV``. The R1 wait decision, which
arrives late, then selects only the next state and the flag, and the state
encoding is the base's. A first version of this left the flag as it was on
the rule 8 wait after a lookup, so such an entry woke on a victim entry
instead of its owner's retire. No bench run failed on it, and it was fixed
before the commit. The victim buffer's R1 compare takes its address from two
copies of eight comparators each.

We also tried releasing held answers from snoop control's latch of the
victim's resolution, a cycle after the victim resolves, to take the victim's
state off the answer order's write path. It was dropped. A lookup that is in
F3 in the cycle a clean victim frees is not held, and it takes its answer
stamp at F4 in the next cycle, which is the cycle such a release would join
the answer order. The stamp would then leave out the held answer to its own
line, against rule 15.

Bench
-----

The bench is the final revision's at commit c503c40, merged here. In the
simulator every run passes but ``reset_ahb``, and so does ``+test=victim``
alone. ``reset_ahb`` fails on the base revision's ``hreadyout`` in
``hresetn``, which tb/pending lists until the AHB bridge is fixed. The
sign-off bench (``signoff run --only design,bench``) gives the same result,
15 of 16 items with ``reset_ahb`` open, and these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``bench_fill_gbps``
     - 7.211
   * - ``bench_tracker_entries``
     - 50
   * - ``bench_snoop_miss_cycles``
     - 6
   * - ``bench_victim_entries``
     - 16

The gate-level bench (at the bench's commit 1bce717) on the synthesized
netlist, from three random starts and from all ones, passes the same eleven
runs and fails ``reset_ahb`` the same way.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - change
   * - cells (macros left out)
     - 84,416
     - 94,861
     - +10,445 (+12.4%)
   * - registers
     - 22,369
     - 24,135
     - +1,766
   * - cell area, Liberty (um2)
     - 12,557.5
     - 13,976.7
     - +1,419.2
   * - cell area, LEF (um2)
     - 12,861.9
     - 14,281.2
     - +1,419.3
   * - SLVT share
     - 8.9%
     - 8.6%
     -
   * - worst slack, wires by fan-out, no repair (ps)
     - -111.0
     - -158.7
     - -47.7
   * - total negative slack, same (ns)
     - -31.7
     - -75.3
     -
   * - worst slack in synthesis's estimate of the layout (ps)
     - +7
     - +3
     - -4

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - base
     - final
     - change
     - planned change
   * - ``dcoh_victim_buffer``
     - 0
     - 5,039
     - +5,039
     - +6,000
   * - ``dcoh_tracker``
     - 33,891
     - 36,059
     - +2,168
     - +400
   * - ``dcoh_snoop_ctrl``
     - 11,055
     - 11,667
     - +612
     - +500
   * - ``dcoh_csr``
     - 2,805
     - 3,495
     - +690
     - +700
   * - filter, link and fabric ports, line buffers
     - 21,680
     - 22,173
     - +493
     - +500
   * - between the units (inverters on flop outputs)
     - 8,994
     - 10,413
     - +1,419
     - none
   * - blocked-snoop queue, bridge, reset synchronizers
     - 6,015
     - 6,039
     - +24
     - none
   * - total (24 macros included)
     - 84,440
     - 94,885
     - +10,445
     - +8,100

The drop adds 2,345 cells more than the plan's 8,100, so the final count is
about 94,900 against the 91,000 in the specification's Area section.
Synthesis moves logic across the kept units, and part of the victim buffer's
R1 comparators is counted in the tracker, so the two are best read together:
7,207 cells against 6,400 planned. The cells between the units follow the
register count and were not planned. The area grows by 1,419 um2, against
1,222 um2 planned with scan flops.

With the scan flops and tie cells that the base's placement added to its
synthesized cells (1,683.5 um2 of LEF area, 0.075 um2 a register), the final
netlist would hand about 16,100 um2 to placement, 67.5% of the 23,864 um2 of
core outside the macros. That is the top of the 64.5 to 67.5% that the
specification's Area section allows. Note that ``make
final-check-floorplan`` runs the utilization check at 66% with its default
tolerance of one point, so on this estimate it would fail. This is an
estimate: the final netlist was not placed here.

Timing
------

The slacks below are synthesis's own report: wires by fan-out and no repair,
so nets of 25 to 65 loads are still on single small drivers (one R1 address
copy in the tracker reaches 25 loads through an x1 inverter in 166 ps). They
rank the paths but do not give the placed figures. With the buffers that
layout adds, synthesis estimates the worst path of the block at +3 ps (base
+7 ps). That path runs from the completion sequencer's state to the
tracker's update and lookup address registers, through the address
multiplexer that both share, as in the base.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - path (start, end)
     - base (ps)
     - final (ps)
   * - S1 address copies to tracker entry state
     - +27.6
     - +39.8
   * - tracker state to the issue pick (``own_after``)
     - -94.7
     - -20.8
   * - victim S1 address copy to its F2 register
     - new
     - +226.0 (arrival 616 ps)
   * - victim R1 address copy to the lookup FIFO, through the wait
       decision
     - new
     - +36.6
   * - tracker R1 address copies to the lookup FIFO tail
     - +21.9
     - -56.3
   * - tracker R1 address copies to the lookup FIFO
     - -44.6
     - -73.4
   * - tracker R1 address copies to entry state
     - -1.9
     - -11.5
   * - sequencer state to the lookup address register
     - -43.1
     - -158.7
   * - victim state to the answer order (``order_line``)
     - new
     - -33.4

The victim's S1 match has the margin that the specification budgets (+200 ps
or more) even before repair. The victim's R1 hit reaches the common wait
decision at 579 ps and the tracker's own R1 match at 689 ps, so the victim
term is not on the critical input there. The R1 endpoints lose 10 to 78 ps
against the base before repair, mostly on the decision's fan-out of 65 loads
to the entry states and the FIFO. Whether the R1 path keeps the +60 ps at
placement that the specification asks for, and where ``r1_victim_hit``
arrives, needs the final revision's placement.

Equivalence
-----------

The synthesized netlist is equivalent to the RTL (exit 0, 26 s on three
threads), with registers free, ``scan_en`` and ``scan_mode`` held at 0, and
glitches and crossings unchecked, as for the base.

Mutants on the final RTL
------------------------

With no mutant on, nine of the twelve runs failed on the RTL as Yosys reads
it, while all twelve passed on the source in Verilator and in the simulator.
The workload's first error was a host request from tracker entry 14 to line 0,
and flood answered a snoop with line 0, so entries sent addresses that their
address registers had never loaded::

  cycle 1002 ERROR request (opcode 1, entry 14) to line 0x000000000000 (bank 0 set 0) that no L2 request asked for

We put the two files of the tracker change back one at a time. With the
tracker as it stands and the victim buffer from before the change, every run
passes on the Yosys-read model, from zeros and from all ones. The failures
therefore come with the victim buffer's two packed R1 address copies, each
serving eight comparators (``r1_addr[v / (V / R1_COPIES)]``). In the
Yosys-read model those copies are correct as logic: two 46-bit registers
loaded from ``lreq_addr`` on ``clk``, each compared with eight entry
addresses. We have not found why the flattened model then loses addresses.
The entry address registers are on gated clocks and sample registers written
on the same edge, so our guess is an evaluation order that the simulator picks
differently in the two models. That is not confirmed.

The victim buffer has one R1 address register again, as before the tracker
change. Its sixteen comparators are the load that the copies were meant to
split, so the R1 victim path must be looked at again at placement.

The synthesized netlist of this revision is equivalent to the RTL (exit 0).

.. list-table::
   :header-rows: 1

   * - Victim buffer R1 address
     - Runs passing on the Yosys-read model, no mutant
     - Bench runs in Verilator
   * - two packed copies
     - 3 of 12
     - 12 of 12
   * - one register
     - 12 of 12 (and 12 of 12 from all ones)
     - 12 of 12

Not run
-------

Placement and the sign-off timing of the final revision, so none of the
specification's placement budgets is measured yet. Coverage of the final
RTL, and its mutant count, whose run had not finished at this commit. The final flow (``make final-*``) and its
utilization check.
