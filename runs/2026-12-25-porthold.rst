Input-port hold of the final revision
=====================================

Run ``final-timing-1`` (layout of ``c8d7f5e``) read hold at FF of
-0.99 ps on two input-port paths, ``lnk_rx_data[58]`` to
``u_link_rx.s0_data[58]``, in both modes. These runs found the cause,
tried three fixes and kept one. Each layout was built with ``make
final-gds`` at 8 threads on the final revision's saved stages up to the
routed database; each was judged by ``signoff run signoff/dcoh_final.toml
--only slack -j 4``. The trials were changes in the working tree on
``d47a2f0``; the one kept is ``eb49a0c`` (its script comments were
reworded before the commit, its commands are those that ran).

Cause
-----

The constraints count every port delay of ``clk`` from the register whose
clock arrives nearest the mean (``at_mean_arrival`` in the functional
constraints). The flow picks that register once, when the constraints are
read again after the tree, on the tree stage's estimate of the arrivals, and
each later stage writes its constraints with that register named. Sign-off
picks again on the routed layout, each corner in a session of its own. The
flow's own arrivals (``4_cts_clock_arrivals.tsv`` after the tree,
``6_final_clock_arrivals.tsv`` after routing, before the ECO), in ps:

.. list-table::
   :header-rows: 1

   * - register
     - after the tree, fast / slow
     - routed, fast / slow
   * - mean of the 24,577 registers of ``clk``
     - 171.2 / 252.1
     - 169.3 / 250.5
   * - ``u_tracker.state_q[44][3]``, the flow's pick
     - 171.5 / 252.3
     - 182.9 / 266.8
   * - ``u_csr.counters[13][13]``, sign-off's pick at FF (``final-timing-1``)
     - 170.7 / 244.6
     - 168.6 / 242.2
   * - ``u_link_rx.s0_data[58]``, the failing capture flop
     - \-
     - 180.4 / 261.4

The mean moved 2 ps through routing; the flow's register moved 13.6 ps
(fast) and 16.2 ps (slow) away from it. Every repair
after the tree and the ECO therefore counted input-port hold from about
14 ps too late, and repaired it to 6 ps on that count. Sign-off counts
from the mean, so the input paths whose flops are clocked late lost the
difference. The earlier trial ``final-hold-10`` (10 ps everywhere) kept the
wrong reference and only moved the miss to ``scan_in[9]``.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - run
     - change
     - result
   * - ``final-eco-ref-6``
     - The ECO reads constraints written in a session of the fast corner
       alone on the routed layout and its extraction (``flow/eco_sdc.tcl``),
       so it counts from the register that sign-off picks at FF; margin
       6 ps everywhere
     - 268 endpoints under the margin before the repair (worst -2.7 ps),
       2,932 hold buffers, most on the link inputs in the north-east
       corner; the router left 3,266 violations there (shorts on M6,
       "more nets than tracks" near (172, 170) um) and the final report's
       extraction stopped on 1,124 shorts. Not kept.
   * - ``final-grt-ref``
     - The routing stage's constraints name a register that sat within
       0.1 ps of the routed mean at both corners
       (``u_snoop_ctrl.forward_addr[7][10]``), so that the routing stage's
       hold repair would already count from the mean
     - On the routing stage's own estimate that register is early: the
       repair read input-port hold of -47 ps, inserted about 2,500 hold
       buffers, took setup to -65 ps while it did, and global routing then
       failed (GRT-0232). A register named from one stage's arrivals does
       not sit at the mean of another's. Not kept.
   * - ``final-eco-3``
     - As ``final-eco-ref-6`` with margin 3 ps everywhere
     - 71 endpoints, 2,712 hold buffers, routed with no violation; sign-off
       hold at FF +1.4 ps (``lnk_rx_data[2]``), setup +44.1 ps at SS.
       Not kept: it also lowers the margin inside the block.
   * - ``final-port-3``
     - As ``final-eco-ref-6``, with the input ports' earliest arrivals
       raised by 3 ps in the ECO's constraints only, so that input-port
       paths are repaired to 3 ps and every other path to 6 ps
       (``FINAL_ECO_PORT_HOLD_MARGIN``)
     - 76 endpoints, 2,759 hold buffers (the ECO of ``c8d7f5e`` put in
       2,700), routed with no violation; sign-off reads::

          FAIL  slack        42 of 43 items passed, 737 s
                  fail pending/hold/*/FF: nothing fails under the pending row dcoh_final:slack:hold/*/FF: remove the row
          figures: period_ns=0.886 setup_slack_ns=0.043688 hold_slack_ns=0.002416

       Kept, and the pending row removed.

``final-port-3`` passes every slack item: setup +43.7 ps at SS, hold
+2.4 ps at FF on ``lnk_rx_data[232]`` and ``lnk_rx_data[2]``, the same in
shift mode. On the same layout, extraction and functional constraints, our
own timing session at FF (OpenSTA, one corner) read the worst hold from
register to register at +6.9 ps (scan input of
``u_link_rx.s0_data[409]``), from the ``clk`` inputs at +2.4 ps and from
the ``hclk`` inputs at +5.2 ps (``haddr[10]`` to
``u_ahb_bridge.phase_addr[8]``). The integration notes give these margins.

The port margin's guard was seen to fail once: the constraints session
with a port margin of 7 ps against a hold margin of 6 stopped with
FLW-0082.

The base keeps the flow's register picked after the tree: its ECO was not
changed, and its sign-off hold is +6.3 ps at FF (``signoff-6``), so its
register did not move as far. The base takes the change at its next
layout.
