Setup repair at the slow corner, routed by the routing ECO
==========================================================

After the rebuild of ``route-rebuild.rst`` the routed current RTL missed
setup by 96.9 ps at SS (TNS -8.48 ns, 496 endpoints) after the swap ECO,
and 60 pins at SS, 37 at TT and 66 at FF were over the slew limit. A setup
repair inside the routing ECO, with the three corners loaded, had printed
no pass in ten minutes. This run repairs setup and slew at the slow corner
alone, in a session of its own, and routes the changes with the routing
ECO, which the final stage now reads (``56c4abf``). It starts from the swap
ECO's database of that rebuild (the stages before it as in ``d6dce19``), on
twelve threads, alone on the machine.

Trials at the slow corner
-------------------------

Each trial read the swap ECO's database and its extraction with the SS
libraries alone, held the test pins at 0, and ran ``repair_design
-slew_margin 15 -cap_margin 15`` and then ``repair_timing -setup``. They
wrote nothing back.

========================== ============= ========== ======================================
Setup repair               WNS (ps)      Time       Moves
========================== ============= ========== ======================================
before                     -96.9         \-         \-
``-repair_tns 0``, 5       -77.0         14 s       2 resized, 2 pin swaps, 708 swaps of
passes, margin 5                                    threshold in the last step
``-repair_tns 100``,       +2.9, TNS 0   190 s      308 cells resized (182 up, 126 by
margin 5                                            threshold), 42 pin swaps, 19 clones
========================== ============= ========== ======================================

The slew repair before it found 66 violations and added 47 buffers in 65
nets in 17 s. The session's memory peaked at 2.4 GB. The repair inserted no
setup buffer, so most of its moves keep their nets and the nets'
parasitics; the clones' and the slew buffers' nets have none and count as
bare pins.

The stage
---------

``flow/eco_setup.tcl`` (``5_eco_setup.odb``) runs the same repairs with a
setup margin of 15 ps inside an incremental global route, so that the nets
it adds get route guides. ``flow/eco_route.tcl`` then reads that database,
reads the swapped database into a second database to count every change of
both sessions against it, repairs slew and hold at SS, TT and FF, legalizes
the new and widened cells with every other cell locked, and sends back to
the router the nets whose pins changed, the nets of cells within a site of
a moved cell, and every net that reaches a scan enable pin (see below).

::

   Slow corner, ECO's extraction, before the repairs: setup WNS -96.9 ps, TNS -8477.0 ps, failing endpoints 496
   After the slew repair: setup WNS -96.9 ps, TNS -8443.0 ps, failing endpoints 496
   After the setup repair: setup WNS 8.8 ps, TNS 0.0 ps, failing endpoints 0
   Cells resized or swapped: 430
   Cells added: 71

With the margin, 864 endpoints lay below 15 ps at the start, and 5 stayed
below it at the end. In the second session the slew repair at the three
corners found 32 more violations (7 buffers), and the hold repair 36
endpoints (38 buffers, worst +2.0 to +8.0 ps on the ECO's extraction). The
legalizer moved 307 cells, at most 9.0 um.

Pins without an access point
----------------------------

The first two tries routed only the changed nets and their neighbours.
Each stopped with DRT-1231 on a scan enable pin of a register that no
repair had touched:

::

   [ERROR DRT-1231] Pin u_replay_scheduler.gen_context\[5\].u_context.lines\[57\]$_SDFF_PP0_/SE does not have access point

The first at about 25% of the router's first iteration, on the same pin as
in ``eco-route-trial.rst``; the second, with that pin's net and the three
of the earlier trial sent back, at about 70%, on the scan enable pin of
``u_prefetch_filter.gen_entry[61].stored_line[13]``. A third, with all five
nets sent back, routed to 0 violations in 58 minutes (16,131, 1,778, 1,253
violations after the first three iterations), and then stopped with
ODB-0269, because the DRC report's path was passed inside braces and not
substituted. Nothing was written. The five registers lie 3.6 to 33 um from
the nearest changed cell, all ``SDFHx1`` on scan enable nets of 21 to 61
pins, so the stage now sends back every net that reaches a scan enable pin
(397 nets, 1,130 nets in all) and passes the report's path substituted.

Routing
-------

The last try (``make build/flow/5_eco_route.odb`` at ``56c4abf``) sent
1,130 nets back and routed them in one session: 23,585, 2,625, 1,689, 46,
8, 8, 5, then 0 violations, no antenna violation, no pin without an access
point, 4,058 s for the session (the setup session before it 363 s), with
the memory at about 47 GB from the first iteration on and next to nothing
in swap. The final stage took 553 s.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on this database, in the checkout
whose build folder holds the rebuild of ``route-rebuild.rst``: 3,847 s.
The command ended SIGNOFF OPEN: 27 checks pass, slack and electrical stay
open, and frozen, antenna, levels, faults and record (written, not
compared) have nothing to judge. Every own step of ``make signoff``
passed, and each ``-bad`` target failed its spoilt inputs.

::

   fail setup/func/SS: -0.097908 ns (at least 0), u_replay_scheduler.gen_context[2].u_context.lines[7]$_SDFF_PP0_/QN to u_replay_scheduler.lane_line[126]$_DFF_P_/D; 285 of 28253 endpoints miss, by 5.215 ns in all
   fail slew/func/SS: 8 pins over; worst clone36342/A 0.3743 ns (at most 0.32), clone36343/A 0.3741 ns (at most 0.32)
   SIGNOFF OPEN frontage_ipf (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

================================= ================= =================
Figure                            ``route-rebuild`` this run
================================= ================= =================
setup WNS at SS (ps)              -96.9             -97.9
setup TNS at SS (ns)              -8.48             -5.22
failing endpoints                 496               285
hold, worst (ps)                  +3.4              +6.8
slew misses at SS, TT, FF         60, 37, 66        8, 8, 8
worst slew (ps)                   534.7             374.3
standard cells                    118,756           118,872
SLVT share                        16.8%             17.0%
power at TT (mW)                  67.8              67.9
IR at 1.25 times, VDD and VSS     0.97%, 1.17%      0.97%, 1.17%
================================= ================= =================

The hand-off read-back passed at SS and FF on 1,178 port figures each.
Power by group at TT: SRAMs 14.99 mW (an estimate, typical-only views),
clock 18.65, registers 13.48, logic 20.44, leakage 0.34. IR at the
workload's power: VDD 5.51 mV (0.79%), VSS 6.55 mV (0.94%); at 1.25 times
with each SRAM at its stated power: VDD 6.79 mV (0.97%), VSS 8.16 mV
(1.17%), maps in ``ir-map-vdd.png`` and ``ir-map-vss.png``.
``runs/signoff.csv`` was written by this run.

.. image:: eco-setup-route.png

Why the worst path did not move
-------------------------------

The repair session saw +8.8 ps on the swap ECO's extraction, but the
routed and extracted result misses by 97.9 ps on a path through a clone
that it added:

::

   place23000/Y (BUFx6f_ASAP7_75t_SL)   15 fanout  41.3 fF  slew 66.9  delay 27.7
   clone36347/A (BUFx4_ASAP7_75t_R)                         slew 270.1 wire 89.3
   clone36347/Y                          7 fanout  24.0 fF  slew 107.1 delay 137.2

The clone's nets had no parasitics in the repair session and counted as
bare pins, so the repair took the clone for fast, while its routed input
wire alone costs 89 ps. The eight slew misses are likewise on the inputs
of clones (``clone36342``, ``clone36343``) and of buffers on such nets.
The resizing, threshold and pin-swap moves kept their nets and helped: TNS
fell from -8.48 to -5.22 ns and the failing endpoints from 496 to 285.

A second round on this database was tried at the slow corner, with
cloning and buffering left out (``-sequence vt_swap,sizeup,swap``, then
``sizeup`` alone), on the final database and on the routing ECO's
database with the final extraction. Each time ``repair_timing`` stopped
with signal 11 at its first move, on the first endpoint. The cause was
not looked for.

Not done
--------

- A repair session in which the new nets get parasitics (an estimate from
  their placement) or that leaves cloning and buffering out, routed again.
  At about 70 minutes a round on this host, it did not fit before the
  landing.
- The crash of ``repair_timing`` on the routing ECO's database was not
  reduced to a test case.
- ``flow/eco_setup.tcl`` repeats the session set-up of
  ``flow/eco_route.tcl`` (libraries aside, ten lines: constraints, RC,
  routing layers, excluded cells); a shared procedure would have changed
  the routing ECO's inputs after this run, so it was left.
- The build folder was not empty: the stages before the routing ECO are
  those of the rebuild in ``route-rebuild.rst`` (same scripts, unchanged
  since ``d6dce19``).
