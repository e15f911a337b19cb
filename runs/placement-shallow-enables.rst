Placement with shallow clock-gate enables and balanced line counts
===================================================================

Made from the commit that adds this record (RTL changed after the freeze at
``306fb71``, with the reasons below) on four threads (``make place
FLOW_THREADS=4``), while the detailed route of the freeze design ran on eight
others. Timing is the placement report at the slow corner with ideal clocks
and the functional constraints, with the scan chains stitched.

Why the RTL changed after the freeze
------------------------------------

Two reports called for it (``clock-tree-filter-split.rst``):

- After the clock trees, the contexts' and the recorder regions' clock gates
  missed setup by up to 195 ps. A gate is clocked about 200 ps ahead of its
  registers, and its enable came through the index lookup, the span check or
  the 42-bit region compare. Each enable is now formed from registers
  through little logic (DR-25). A context's gate is open while it is active,
  or while it is the first free context in a cycle with a qualified lookup.
  A region's gate opens on a MISS in the ingress register, before the bounds
  check, for an open entry or the tail. The registers keep their load terms,
  and two assertions check that no write falls outside a gate's enable. Each assertion was seen failing once on an RTL copy whose enable
  left out a term (the tail for a region, the lookup term for a context),
  in the ``latency`` run.
- The history read into the contexts' line counts missed by 56.7 ps at
  placement (11.7 ps outside the plan's 5% of the period) and by 170 ps
  after the trees. The counts now come from a tree of four-line groups with
  the opening line's bit read beside it (DR-26). An exhaustive Icarus check
  of the count function against a population count over all 65,536 inputs
  gave no mismatch (run by hand, not part of the test command).

A first version opened a context's gate on "active or first free". Context
0 is the first free context whenever it is free, so synthesis reduced its
enable to a constant 1, the timer then treated that gate as never passing a
rising edge, and the scan stage stopped on 533 unclocked registers. The
gate now also needs a qualified lookup.

The bench now builds with ``--assert``, and the RTL's assertions run in all
runs. Before this change they were compiled out. All 12 runs pass, with
``trigger_latency_cycles`` 8, ``records_per_kcycle`` 1000 and
``prefetches_per_kcycle`` 2000.

Mutants and coverage
--------------------

``make function`` (the sign-off command's lock, design, bench, coverage and
mutant checks) passes on this RTL, with four survivors within the bars:

- 4: ``ingress_asid[3]`` inverted at the ingress register (all logic). The
  ASID is inverted alike for all records and lookups.
- 23: ``any_loaded`` inverted in a context's count update. The sign-off
  command simulates mutants without the RTL's assertions. With them, as
  ``make bench`` builds, the ``count_matches_lines`` assertion fails this
  mutant in 10 of the 12 runs (checked by hand on a copy of the RTL).
- 92: ``u_config_crossing.delivered`` inverted (control).
- 108: context 5's ``gate_enable`` stuck at 1 (control), new with this
  change. By design a context clocked without need changes no output, and
  no test that sees only the ports can catch it. The command's proof of that
  did not finish. ``tb/gate_checks.sv`` binds a checker to each context and
  each recorder region that fails a run on a gated edge the plan does not
  allow, and it failed the ``workload`` and ``latency`` runs on copies of
  the RTL with either gate's enable stuck at 1. It is part of ``make bench``
  (now in the test command), not of the command's bench, which may not
  reach inside the design.

Survivors 4, 23 and 92 were there before this change and have no better test
in the command's bench yet.

Results
-------

=========================== ======================= =====================
Figure                      Filter over two cycles   Shallow enables
=========================== ======================= =====================
Synthesized cells           111,938                 110,868
Standard-cell area (um2)    14,315 (floorplan)      14,235 (floorplan)
Core rows at 52%            618                     618 (outline kept)
Placed standard cells       112,002                 110,394
Of which buffers            12,358                  11,781
Utilization after placement 55.4%                   55.1%
SLVT share                  10.8%                   10.2%
WNS (ps)                    -56.7                   -16.2
TNS (ns)                    -0.49                   -0.05
Failing endpoints           19                      5
Setup repair (s)            234                     137
=========================== ======================= =====================

Repair started at -118.9 ps with 1,420 failing endpoints and ended at
-13.7 ps, and legalization left -16.2 ps::

    -16.2 ps  u_history_buffer.gen_bank[3].u_sram.u_macro/rd_out[56] -> u_replay_scheduler.gen_context[9].u_context.buffered_two$_SDFF_PP0_/D
              19 stages, launch 240 ps, cells 568 ps, wires 67 ps, largest _145494_ (OR4x2_ASAP7_75t_SL) 55 ps
    -11.5 ps  ... -> u_replay_scheduler.gen_context[3].u_context.buffered_two$_SDFF_PP0_/D
    -10.0 ps  ... -> u_replay_scheduler.gen_context[7].u_context.buffered_two$_SDFF_PP0_/D

The worst path is still the history read into a context's "two lines"
count, now 29 ps inside the plan's 5% of the period (-45 ps). The clock gates
are not among the failing paths, but they can only be judged after the tree.

.. image:: placement-shallow-enables.png
   :width: 600
