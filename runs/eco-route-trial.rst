Routing ECO trial
=================

The sign-off run of ``signoff-routed-dr24.rst`` left hold at -8.4 ps at FF
and 125 to 166 pins over the slew limit, and the ECO stage only swaps
thresholds. This trial adds a second ECO stage, ``flow/eco_route.tcl``
(``make eco-route``, commits ``038d5b7`` and ``eb62638``), that buffers for
slew and hold on the swapped database and routes the changed nets again.
It ran on the ECO database of ``d57a68e`` (the one signed), on twelve
threads. It did not finish, because the machine was stopped in the router's
second iteration, so the stage has no routed result and the final stage still
reads the swap ECO's database.

The stage
---------

The swaps keep every wire, so the stage reads the swap ECO's SPEF instead
of extracting again (an extraction in the same session drops the router's
patches). Inside an incremental global route it runs:

- ``repair_design -slew_margin 15 -cap_margin 15`` and ``repair_timing
  -hold -hold_margin 8`` at SS, TT and FF. New nets have no parasitics, so
  both keep a margin.
- ``detailed_placement`` with every other cell locked and the new or resized
  cells padded by one site.
- the removal of the wires of every net with a changed pin, and of every
  net of a cell within a site of a new or moved cell.

The incremental global route then ends and ``detailed_route`` routes the
open nets.

When the router stops with DRT-1231 (a pin without an access point), the
session lists the pin and exits with an error. The next session, which
make starts (three at most), also reroutes that pin's net.

Figures
-------

===================================== ==================
Repairs                               Result
===================================== ==================
slew buffers                          59, in 71 nets (73 violations)
hold buffers                          331
FF hold, ECO's SPEF (ps)              -7.9 before, +8.0 after
cells new or moved                    392
cells beside them                     305
nets sent back to the router          1,222
===================================== ==================

=========== ================================= ===========================
Session     Nets added                        End
=========== ================================= ===========================
1           none                              DRT-1231 at about 25% of the first iteration
2           2 (pins of session 1)             DRT-1231 at about 70% of the first iteration
3           2 more (pins of session 2)        first iteration done, stopped in the second
=========== ================================= ===========================

The router's lines:

::

   [ERROR DRT-1231] Pin u_replay_scheduler.gen_context\[5\].u_context.lines\[57\]$_SDFF_PP0_/SE does not have access point

Session 1 named that pin and ``u_prefetch_filter.gen_entry[17].stored_line[18]``'s
``SE``, session 2 ``gen_context[6]``'s ``region[197]`` and
``gen_context[7]``'s ``expected_line[28]`` (both ``SE``). None of these
registers was moved, and none of their nets had been sent back.

Session 3 ended its first iteration after 48 minutes with 8,726
violations: shorts (936 on M2, 860 on M3, 738 on M4), end-of-line
keep-outs (783 on M2), metal spacing, and cut spacing on V3 to V6, spread
over M2 to M7. Its memory peaked at 47.8 GB with about 1 GB in swap. The
second iteration stood at 4,578 violations at 60%. For comparison, the
full route of ``d57a68e`` went 49,775 (51 min), 10,365 (65 min), 8,392 (46
min), 278 (25 min), 18, then 0, in 3 h 12 min.

Diagnosis
---------

The router builds its workers over the whole block even when only 1,222
nets are open, so one iteration of the ECO takes about as long and as much
memory as one of the full route. The first iteration leaves fewer
violations (8,726 against 49,775), so the whole ECO route could take
around two hours, not the few minutes hoped for.

DRT-1231 is raised, in the router's source that we read, when none of a
pin's access points lies inside the worker's route box. The swaps changed
the masters of 7,467 cells, and with them the groups of cells whose access
points the router computes again, which may explain why untouched pins
lost theirs. This was not confirmed by a run.

Not done
--------

- No session of the stage finished, so there are no routed figures, no
  sign-off on its result and no record of its time.
- The stage was not run on a database of the current flow.
- Whether the repairs hold once their nets have parasitics was not seen.
