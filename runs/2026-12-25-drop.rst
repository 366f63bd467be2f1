Final drop on the entry lifetime base
=====================================

The final revision's victim buffer was written against the frozen base. The
base RTL has since changed (specification, Entry lifetime): clean
``EVICT``\ s wait in two ``EVICT`` slots, writebacks wait for ``WB_ACK`` in
eight write-back slots with tags 128 to 135, a lookup that sends a ``BINV``
takes its slot at the lookup, and credits return early with requests
waiting in R1 and a two-place queue. The drop was carried onto that base on
branch ``drop2`` (commits ``54f69ca`` and the merge ``36ca828``), and the
patches in ``eco/`` were written again from ``77af83e`` (base) and
``36ca828`` (drop).

The commit that the earlier patches named as the drop is not in the
repository. The drop was therefore taken as the earlier patches applied to
their own base, which is the same change by construction.

Decisions
---------

**Victim WB_ACK tags (design review F4-6).** Link ingress passes a
``WB_ACK`` with a tag from 64 to 79 to the victim buffer and every other one
to the write-back slots. Victim entries keep their own tags and take no
write-back slot. A victim entry already keeps the whole line address until
its ``WB_ACK`` and is matched by every snoop and lookup, so a slot would add
only a coarser set hold. The victim's ``WB`` also never waits for a slot, so
the deadlock of F4-1 cannot form around a victim, and the sixteen entries
are not capped at eight writebacks.

**No R1 match of the victims.** The drop matched the R1 request against the
victims and let it wait there. On the new base that wait skips the queue of
first lookups, and a read of a line whose clean ``EVICT`` still waits in an
``EVICT`` slot could then look up ahead of the slot once the line's victim
entry freed. The ``EVICT`` slot has no R1 compare and relies on that order.
The R1 match is removed, and a request meets a victim at its first lookup,
which costs one lookup. It also removes the victim buffer's R1 address
copies, which loaded every cycle and would have gone stale while R1 waits
on the new base.

**Held lookups.** A lookup held by a write-back slot's set or an unanswered
forward waits in ``WAIT_ANY`` as in the base. One that meets a busy victim
waits in a new state, ``WAIT_VICTIM``, on that entry's state, and takes no
write-back slot. A set conflict on the full-buffer path takes its slot at
the lookup as the base's does.

The specification's final revision sections give these rules (Victim
entries, Full buffer, rules 13 and 16, Victims and the entry lifetime
tables), and the interface adds that an unused victim tag is unexpected.

Results
-------

Synthesis and the floorplan ran on a checkout of the base ``77af83e`` with
the new patches, which ``make final-src`` applies with no fuzz. The patched
copy equals the drop's sources file for file.

.. list-table::
   :header-rows: 1

   * - figure
     - medium effort (as in ``flow/final.mk``)
     - high effort for area, aim 0.975 (branch ``area``)
   * - synthesized cells
     - 95,337
     - 91,547
   * - standard-cell area (um2; base 13,122.8 at medium effort)
     - 14,406.7
     - 14,195.3
   * - worst slack at synthesis (ps)
     - -180.5
     - -179.6
   * - total negative slack at synthesis (ns)
     - -105.5
     - -38.8
   * - SLVT share
     - 9.5%
     - 8.4%
   * - ``make final-utilization`` (band 64.5 to 67.5%)
     - 68.13%, fails
     - 67.25%, passes

From ``make final-utilization``::

   core 220.320 x 176.310 um (38844.6 um2), macros 14981.1 um2, cells 96596 of 16258.6 um2
   utilization 68.13% (target 66.0% +- 1.5)
   FAIL: utilization off its target

With the base's medium effort the drop misses the band by 0.63 points,
close to the 68.4% that the specification's Entry lifetime predicted from
the base's growth of 0.82 points. The settings on branch ``area`` bring it
inside.

``make final-equiv`` proves the medium-effort netlist equal to the patched
RTL, and ``make final-xcheck`` passes (8 control outputs at 605 ``clk``
edges, ``hreadyout`` and ``hresp`` at 214 ``hclk`` edges).

Not run or not finished
-----------------------

The bench of the final revision compiles for more than 25 minutes on this
machine, most of it in one generated file of 36 MB that holds the bench's
top module. At the stop neither the bench at seeds 1 to 8 nor ``signoff run
signoff/dcoh_final.toml --only bench,goals,coverage,mutants`` had reached its
first run, so there is no bench result, coverage, mutant count or
``fill_gbps_per_entry`` for this drop. These are the next work, and a
failing victim case then means a fix on ``drop2`` and patches written
again. No bench case was added for F4-6: ``victim_reread`` and
``victim_wb_ack_held`` wait for a victim's ``WB_ACK`` and would time out
without it. No layout was run beyond the floorplan.
