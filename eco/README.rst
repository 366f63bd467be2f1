Final RTL drop
==============

The final revision is the base revision plus the patches in this folder. The
base RTL, testbench and flow scripts stay as they are, so ``make`` still
rebuilds the base database, and the final revision is built beside it under
``build/final/``.

How the patches are applied
---------------------------

``make final-src`` copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/final/src/`` and applies every ``eco/*.patch`` to the copy in name
order, with ``patch -p1`` and no fuzz. A rejected hunk stops the build. Name
the patches so that they sort in the order they must go in (``01-``,
``02-`` and so on) and write them against the repository root, as
``git diff`` or ``git format-patch`` does. A patch may add files, such as a
new RTL module; it must then also add the file to ``design.json``.

``scripts/final_design`` then writes ``build/final/design.json`` from the
copy's ``design.json``. Every file that the copy holds is named inside the
copy, so synthesis, equivalence and the final sign-off configuration
(``signoff/dcoh_final.toml``) all read the patched RTL and bench. The
specification, flow settings and constraints are the project's own.

What the patched sources must do
--------------------------------

The final configuration checks the victim buffer through a figure that the
bench prints. Every bench run of the final revision, or at least the
workload run, must print::

   FIGURE victim_entries 16

The drop keeps every port of the base, with the same name and direction, and
the same 24 macros under the same instance names. The final floorplan step
stops on any difference, because pins and macro places are frozen.

The utilization of the final netlist in the base outline is checked against
66% by ``make final-utilization`` and ``make final-check-floorplan``
(``FINAL_UTILIZATION`` in ``flow/final.mk``). The final revision places at a
density of 0.82 (``FINAL_PLACE_DENSITY``), because its netlist fills about
77% of the area that the placer can use and the base's 0.70 would leave it
an even spread with no room to relieve crowded places
(``runs/2026-12-24-final-trial.rst``).

The patched copy also needs rows in ``tb/pending`` under ``dcoh_final:`` for
whatever it leaves open. The rows there now are for the unpatched copy, and
each must be removed once nothing fails under it.

With no patches
---------------

While this folder holds no patch, the final flow builds the base RTL through
the final revision's steps. That run tests the flow and nothing else: its
results are not the final revision's. Its utilization is the base's 61%,
which is then the target of the utilization checks, so ``make ci`` passes.
The sign-off goal on ``victim_entries`` stays unmet, and ``make signoff``
fails on it.
