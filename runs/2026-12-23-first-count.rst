First synthesis count and the tracker size
==========================================

The first full synthesis of the complete RTL (commit e48b2ac, slow-corner
LVT and SLVT libraries, registers kept, hierarchy kept for the count,
medium effort, three threads) gave 94,050 cells at N = 64, well above the
planned 82,000. The requirements accept 16 to 80 tracker entries and the plan
caps N at 64, so we synthesized the same RTL at smaller N and took the value
that comes nearest 82,000.

.. list-table::
   :header-rows: 1

   * - N
     - cells
     - registers
     - area with the 24 macros (um2)
     - worst slack, estimated wires (ps)
   * - 64
     - 94,050
     - 24,431
     - 28,894
     - -182
   * - 52
     - 84,435
     - 22,276
     - 27,497
     - -298
   * - 50
     - 82,446
     - 21,917
     - 27,247
     - -260
   * - 48
     - 80,398
     - 21,558
     - 27,005
     - (not read)
   * - 40
     - 74,795
     - 20,122
     - 26,079
     - (not read)

N = 50 is nearest, so ``TRACKER_ENTRIES`` is 50 and ``BLOCKED_ENTRIES`` is
25. Each entry costs about 1,000 cells (the tracker's flops and its two
46-bit comparators, and the blocked queue's half slot).

Cells per unit:

.. list-table::
   :header-rows: 1

   * - unit
     - N = 64
     - N = 50
     - plan estimate (N = 64)
   * - ``dcoh_tracker``
     - 38,299
     - 30,449
     - 29,000
   * - ``dcoh_snoop_ctrl``
     - 11,686
     - 11,571
     - 7,000
   * - ``dcoh_filter``
     - 10,780
     - 10,746
     - 12,000
   * - ``dcoh_blocked_queue``
     - 7,577
     - 5,830
     - 9,000
   * - edge units (link, fabric, line buffers, registers, bridge)
     - 12,902
     - 12,981
     - 18,000
   * - top level (cells that synthesis left between the units, mostly
       inverters for the flops' inverted outputs)
     - 11,405
     - 9,526
     - -
   * - total
     - 94,050
     - 82,446
     - 75,000

The standard-cell area at N = 50 is 12,570 um2 before scan (27,247 um2 with
the 14,981 um2 of macros), near the plan's estimate of 11,500 um2. With
scan flops and tie cells it is 14,216 um2, so at 61% utilization the core is
218.75 x 174.96 um, close to the plan's 206 x 165 um (see the placement
record).

The estimated worst slack is before any repair and with wires by fan-out.
The worst paths start in link egress's answer queue and reach the
snoop-response buffer's read address; they are RTL work, not constraints.

The fill bandwidth scales with N: 50 entries with a 400 ns round trip carry
at most 8.0 GB/s, and the specification's bar is 0.15 GB/s per entry.
