Credits run, equivalence cases and shift-mode resets
====================================================

Three weaknesses of release 1.0 were taken up together: a bench run whose
check depended on the seed, an equivalence case that could pass without the
checker ever finding a difference, and shift-mode constraints that bounded
the reset pins by exceptions instead of holding them constant. The RTL,
flow and layouts are unchanged.

Credits run
-----------

The ``credits`` run holds ``l2_tx_ready`` low for 3.5 us and checks that the
host still sends answers between 0.5 and 3.5 us into the hold. The host
answers a request one round trip (400 ns) after it leaves, so the check
needs a request to leave at least 100 ns after the port falls. Nothing made
one leave. At the fall the L2 had usually spent all its credits, and the
entries could not retire while their fills waited for the port, so the
check failed at seeds 6 to 9 on the frozen RTL::

   [21387120 ps] cycle 24138 ERROR the host could send no answer while l2_tx_ready was low
   BENCH FAIL credits: 1 errors

A first fix kept the random snoops going and sent directed reads after the
fall. Only four to six of eight reads left, and none at seed 6: snoops
forwarded to the L2 hold the egress answer slots once the port stops, new
snoops then wait before S1, and ordering rule 2 holds every later request
behind them.

The run now stops random requests and snoops, waits until the L2 holds at
least eight credits and no snoop is out, and then lowers the port. Four
directed reads go 200 ns after the fall and four more at 1.5 us, to fresh
lines in sets 240 to 243 (``200bc93``). A forked loop counts the requests
that leave on the link early enough to be answered inside the window, and
none is a bench error. Random traffic resumes when the port is released.
``+credits_directed=0`` switches the directed reads off, as a bad input for
that count::

   [21585575 ps] cycle 24362 credits: 9 requests left for the host in time to be answered while l2_tx_ready was low, 9 answers came back
   BENCH PASS

   +credits_directed=0 +seed=6:
   [21421665 ps] cycle 24177 ERROR bench: no request left for the host in time to be answered while l2_tx_ready was low
   [21421665 ps] cycle 24177 ERROR the host could send no answer while l2_tx_ready was low

With the reads off the count is zero at seeds 4 and 6 to 9, and one or two
at the other five, from requests already waiting in the tracker. The bench
was built with Verilator from ``tb/dcoh_tb.f`` (``--binary --timing``, as
the sign-off command builds it) and run as ``dcoh_tb +test=credits
+seed=N +period_ns=0.886``.

.. list-table:: Bench ``credits`` at seeds 1 to 10, requests counted / answers in the window
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - before (``65f5954``)
     - pass
     - pass
     - pass
     - pass
     - pass
     - fail
     - fail
     - fail
     - fail
     - pass
   * - after (``200bc93``)
     - 9 / 9
     - 9 / 9
     - 9 / 9
     - 8 / 8
     - 10 / 10
     - 8 / 8
     - 8 / 8
     - 8 / 8
     - 8 / 8
     - 9 / 9

Seeds 1 to 60 were then run before and after. Before, 24 seeds failed, 20
of them on the answer check. After, the answer check passes at all 60 and
5 seeds fail for two other causes, both present before:

.. list-table::
   :header-rows: 1

   * - failure
     - before, seeds
     - after, seeds
   * - no host answer while ``l2_tx_ready`` is low
     - 6, 7, 8, 9, 21, 25, 29, 32, 38, 40, 47 to 52, 54, 55, 57, 60
     - none
   * - host reads stale data
     - 7, 28, 46, 53, 57
     - 13, 32, 39, 51
   * - snoop answered while the request sent before it had not completed
     - 49
     - none
   * - a freshly filled line did not reach ``L2_S``
     - 58
     - 58

The stale data is an ordering hole of the base RTL. It shows in the part of
the run where the L2 holds its answers to forwarded snoops. A trace of one
line at seed 13 (cycles)::

   28149 gateway to L2: SNP_DATA, tag 1 (the L2 gives up its dirty copy, answer held)
   28150 L2 to gateway: RD_OWN of the same line
   28162 gateway to host: RD_OWN          ERROR host: read ... version 3 is newer than memory's 2
   31135 L2 to gateway: snoop answer, dirty (released with the other held answers)

Ordering rule 11 keeps a read behind the dirty answer of a snoop that the
L2 answered before asking again, but here the answer comes after the
request. The interface document lets the L2 answer "without waiting for its
own requests" and does not forbid this order, so the gateway sends the read
to the host while memory is stale. The fill-bandwidth attempts held such a
lookup until the L2's next answer (run record Fill bandwidth per tracker
entry), and that change is not in the base RTL. The frozen RTL stays as it
is, and the hole is listed in the README. Either the interface document
must forbid the order, or the RTL must hold the request.

The snoop seen at seed 49 before was a difference between the scoreboard
and the RTL. The scoreboard takes a request as complete when its fill
crosses the L2 port, as the interface document says, while the RTL
completes it when fabric egress takes the fill (specification, ordering
rule 5). With ``l2_tx_ready`` low, a ``SNP_DATA`` that arrived 7 cycles
after such a completion was answered ``RSP_S`` from the filter while the
``FILL_S`` still waited in the egress skid buffer. The first fix above
showed it at seed 10. The host sees a consistent answer, so the documents
and the scoreboard must agree on which point completes a request. The new
run sends no snoops while the port is held and does not reach this case.

Seed 58 fails on the run's assumption, already noted in the fill record,
that a line filled into a set that the run has just emptied stays there,
which the filter's round-robin victim pointer does not promise.

The sign-off command's ``design`` and ``bench`` parts pass (16 of 16 items)
and ``coverage`` passes. ``mutants`` passes with 28 of 30 over all modules
and 17 of 20 in control logic, one fewer in control logic than in run
``signoff-4``: mutant 105, bit 1 of fabric egress's round-robin pointer
inverted (``u_l2_tx.last_source``), now survives. The old run kept snoops
going while the port was held, so forwards, back-invalidates and fills met
at the egress arbiter, and it likely caught the mutant there. That was not
confirmed. Sending snoops again after the second group of reads (1.7 us
into the hold) was tried, and made the run fail at 10 of 60 seeds, among
them seed 5 (stale data at 9 seeds, the other at 58), so it was not kept.
Which seeds meet the stale-data hole depends on the run's whole random
sequence, so passing at seeds 1 to 10 does not show that it is gone.

Equivalence cases
-----------------

``make equiv-case`` had one case, a netlist with one AND gate of link
egress changed to OR, and accepted exit 1 (different) or 2 (undecided). The
checker ends undecided on it, because without a named reset it finds no
relation between the registers, so the case never showed that the checker
finds a difference::

   changed \u_link_tx._3503_ from AND2 to OR2
   FAIL: build/equiv/case/gate_changed.v left undecided
   PASS: gate_changed does not pass equivalence (exit 2)

A second case, ``tests/cases/equiv_output_inverted``, turns the inverter
that drives ``l2_req_credit`` from its port register into a buffer, and
only exit 1 passes it (``4d2df90``). The checker proves it different in
1 min 52 s on 2 threads, at ``l2_req_credit`` in the first frame, and
names the changed cell as the suspect::

   changed the driver of l2_req_credit from INVx1 to BUFx2
   FAIL: build/equiv/case_inverted/output_inverted.v differs from the RTL
   PASS: output_inverted proved different

The changed gate stays as the case that shows only that such a netlist does
not pass. Both cases together take 3 min 55 s.

Shift mode
----------

In shift mode the tester holds ``rst_n`` and ``hresetn`` high. The shift
constraints said so by bounding every path from the two pins by one shift
period and removing their hold checks, four exceptions that covered 1,786
endpoints (1,746 from ``rst_n`` and 40 from ``hresetn`` in the exceptions
table of run ``signoff-4``). They now hold both pins at 1 by case
analysis, next to ``scan_en`` and ``scan_mode``, and the four exceptions
are gone. With ``scan_mode`` at 1 the bypass gate of each reset
synchronizer passes the pin, so every reset and set of both clocks and the
AHB side's flag synchronizer is constant in shift.

The endpoints were counted in OpenSTA on the base revision's routed
netlist and parasitics from another build of the same sources (``65f5954``),
at the slow corner, with the old and the new ``shift.sdc``: one path to
every endpoint from ``find_timing_paths`` for each of setup and hold, and
the pins that case analysis holds constant. As in sign-off, the clock
gate's Liberty was read without its ``when`` condition on ``SE``, which
would otherwise stop the clock at every gate in shift. The short script
was run by hand and is not kept. A shift path is a path into a scan flop's
``SI`` pin or to a ``scan_out`` port.

.. list-table::
   :header-rows: 1

   * - shift mode, SS
     - before
     - after
   * - endpoints with a setup, recovery or output check
     - 48,443
     - 48,425
   * - endpoints with a hold or output hold check
     - 48,423
     - 48,423
   * - scan flop ``SI`` pins with setup and hold checks (of 22,354 scan flops)
     - 22,354
     - 22,354
   * - ``scan_out`` ports with setup and hold checks
     - 16
     - 16
   * - recovery checks
     - 15
     - 0
   * - input pins held constant
     - 24,101
     - 25,569

The 18 endpoints that lose their check are all reached only by a reset:
the ``RESETN`` pins of the six flops of the three reset synchronizers and
of the eight valid and credit port flops, the ``SETN`` pin of
``hreadyout``, the ``D`` pins of
``u_link_rx.live`` and ``u_link_tx.live``, which only the reset loads, and
an input of the flag synchronizer's bypass gate. Of the 1,468 pins that
become constant, none is an ``SI``, ``SE``, clock or clock-gate enable pin,
so no scan path loses its check. Hold is unchanged because the reset paths
had no hold check before either.

The sign-off command's ``slack`` part on the same layout (its own
extraction) passes in both, 45 items before and 42 after, the three
``recovery/shift`` items gone. The worst shift setup inside the block moves
from +6,836.8 ps (``rst_n`` to a filter register) to +9,422.4 ps at SS,
and shift hold is unchanged at +24.4 ps (SS) and +4.4 ps (FF).

The sign-off command's ``crossings`` part then failed on the entry that
listed ``rst_n`` and ``hresetn`` as crossings of shift mode::

   FAIL  crossings    7 of 8 items passed, 115 s
     fail other/rst_n: rst_n, hresetn: matches no crossing that an earlier entry has not taken
     note: mode shift only shifts scan chains, and was not searched

With both resets constant, shift mode has no reset crossing, so the entry
was removed from ``signoff/dcoh.common.toml`` and the part passes, 7 of 7.

The sign-off command's early run on the same routed DEF (``signoff run
signoff/dcoh.toml --early build/layout/final.def``, ideal clocks and no
parasitics) judges the constraints of both modes. It passes ``sdc``,
``constrained`` and ``exceptions`` before and after, and its figures give
the same 18 endpoints::

   before: figures: timed_endpoints=96887 exceptions=24 excepted_endpoints=4002 max_delays_ns=13.386
   after:  figures: timed_endpoints=96869 exceptions=22 excepted_endpoints=426 max_delays_ns=13.386

The figures before equal those that run ``signoff-4`` recorded, so this
layout stands in for that one here. ``scripts/exceptions_table`` on the
early run's folder (the table of ``make exceptions-table``) gives the new
shift rows:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - lines
     - exception (endpoints)
     - written reason
   * - shift.sdc:27, shift.sdc:28
     - ``set_case_analysis 1 [get_ports rst_n]`` (constant)

       ``set_case_analysis 1 [get_ports hresetn]`` (constant)
     - The tester holds both resets high while it shifts. With the
       synchronizers bypassed, every reset and set of both clocks and the
       AHB side's flag synchronizer is then constant, and no reset path is
       timed.
   * - shift.sdc:79 to shift.sdc:82
     - ``set_max_delay`` and ``set_false_path -hold`` between ``hclk`` and
       ``clk`` (67 and 33 endpoints, 35 before)
     - Address, write data and read data are qualified by the handshake,
       so they are bounded alike and have no hold check.

The two endpoints fewer from ``clk`` to ``hclk`` are the flag
synchronizer's reset pins, which the main domain's released reset reached
before. Its reason no longer names that reset.

``runs/signoff.csv`` still holds the old figures of both revisions
(``exceptions`` 24, ``excepted_endpoints`` 4,002 and 4,598), because no run
that may record them was finished. The next whole run must be made with
``--record``, and until then its ``record`` check and ``make signoff
RELEASE=1`` fail on these figures.

Not run
-------

The layouts were not rebuilt, and no whole sign-off run was made. The
shift-mode figures come from the base revision's routed layout of another
build from the same sources. The final revision, whose shift timing reads
the same constraints, was not timed. The sign-off command's timing parts on
the routed layout (``slack``, ``constrained``, ``exceptions``, ``sdc``) ran
with the old and the new constraints, but their one-thread audits were
stopped after ``slack`` had passed, so ``constrained``, ``exceptions`` and
``sdc`` were judged by the early run alone, without parasitics. A run of
``constrained`` and ``exceptions`` with ``--record`` on the new constraints
was stopped too, with its audit of the functional mode still running after
45 minutes, so it recorded nothing. Gate-level simulation of the changed
bench was not run.
