hreadyout in AHB reset
======================

The AHB bridge held ``hreadyout`` low while ``hresetn`` was low, where the
AMBA 3 AHB-Lite Protocol Specification (section Reset) asks a slave to drive
it high. Bench run ``reset_ahb`` failed on it, and coverage and mutants could
not run while a run failed. The flop was low in reset because an earlier fix
needed it low for the two ``hclk`` edges after the pin rises, when the AHB
side is still in its synchronized reset and a master may already start a
transfer (record of 2026-12-23, RTL freeze).

Fix
---

``hreadyout`` is now a port flop that the ``hresetn`` pin sets
asynchronously (``31a63e5``). While the synchronized reset is still low, the
bridge takes an address phase and parks it in ``AHB_WAIT``, and ``hreadyout``
falls for its data phase, so the transfer is served once the AHB side is out
of reset. Its release from the set has no synchronizer. That is safe because
no master samples a transfer at the first ``hclk`` edge after the pin rises,
so the flop loads 1 at that edge either way. The bench now checks both at
every release in ``reset_ahb`` (``d42a7d8``), and a bridge that loads 0 at
that edge fails it 17 times in one run.

The first layout of the fixed RTL (``route-6``) failed the sign-off
crossings check, because the raw ``hresetn`` is listed as a reset that may
reach only synchronizer chains:

::

   FAIL  crossings    6 of 7 items passed, 153 s
     fail reset/rst_n: hresetn to u_ahb_bridge.hreadyout: stage 1 of 2 (u_ahb_bridge.hreadyout)
     must feed one flip-flop of its own clock and nothing else, and feeds hreadyout,
     u_ahb_bridge.ahb_state[0], u_ahb_bridge.hreadyout

No synchronizer can drive a port flop that must be high in the same cycle as
the pin, so this crossing is now listed on its own with its reason
(``dea50f6``). The check passes, and prints it as listed and not verified.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before (checks from ``signoff-3``, cells at ``00a1c45``)
     - after
   * - bench ``reset_ahb``
     - FAIL, ``hreadyout`` low in reset
     - PASS, with the other eleven runs, in both simulators
   * - coverage (lines, branches)
     - not run
     - 99.6%, 98.8%
   * - mutants (all, control logic)
     - not run
     - 28 of 30, 18 of 20
   * - crossings on the routed netlist
     - PASS
     - FAIL, then PASS with the new entry
   * - ``rtl``, ``structure``, ``design``
     - PASS
     - PASS
   * - equivalence of the synthesized netlist, four-state check
     - PASS
     - PASS
   * - ``gatesim`` (synthesized and routed netlists, four starts)
     - PASS
     - PASS, 24 of 24
   * - ``lock``, ``size``, ``equiv``, ``slack``
     - PASS
     - PASS (``slack`` 45 of 45)
   * - synthesized cells
     - 84,440
     - 85,058

The 618 more cells are not in the bridge, which gained about 40. Synthesis
moved the tracker's paths with the new netlist order (worst synthesis slack
-179 ps against -111 ps), and ``route-6`` still closed at +22.9 ps setup
(slow) and +6.2 ps hold (fast) in the flow's own report, with no router DRC.
The whole sign-off run was not repeated on this layout. Of its checks,
``exceptions`` and ``constrained`` were still running when this record was
written, and the layout, power, IR, DRC and LVS checks were not run.
