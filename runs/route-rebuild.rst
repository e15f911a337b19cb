Rebuild, setup repair in the routing ECO, and sign-off
======================================================

The machine was replaced again, so the flow was rebuilt from synthesis in a
checkout of main with an empty build folder: ``make place``, ``make eco``
and then ``make signoff``. The flow scripts are those of ``ed246cb`` and
``f6836ee`` (the SLVT-tree flow of ``route-slvt-swaps``), with eight threads
before the route and twelve for the route and the ECO, alone on the
machine. Before ``make signoff`` we tried a setup repair in the routing ECO
(``make eco-route``), which was stopped and taken out again.

Times
-----

This host is slower than the last one. The stages repeat their logs but
not their figures: the global route gave -80.5 ps against -84.6 ps, and the
route 50,566 violations after its first iteration against 50,065.

=============== ========= ==================================================
Stage           Time (s)  Note
=============== ========= ==================================================
synthesis       388
floorplan       18
scan swap       18
power grid      105
global place    745
place           201
tree            205
tree repair     1,160     2,263 cells swapped after the bounded repair
global route    2,118     overflow 0
detailed route  7,501     peak 43.3 GB
ECO             855       3,516 cells swapped in eight rounds
make signoff    3,150     about, final 513 s, our own checks beside the command
=============== ========= ==================================================

The route went 50,566, 10,714, 8,467, 307, 9, 1, 1, then 0 violations in
1 h 59 min, with no antenna violation. The first three iterations took 28,
35 and 33 minutes.

Timing
------

=============================== ============ ============ ============
Figure (SS unless named)        Global route Route        After ECO
=============================== ============ ============ ============
setup WNS (ps)                  -80.5        -130.8       -96.9
setup TNS (ns)                  -26.18       -27.79       -8.48
hold, worst corner (ps)         +12.7 (FF)   +3.4 (FF)    +3.4 (FF)
SLVT share                      13.8%        13.8%        16.8%
standard cells                  118,756      118,756      118,756
=============================== ============ ============ ============

The figures are the flow's, on the global route's parasitics and then on
the ECO's extraction. The route loses 50 ps of WNS against the global
route, 20 ps more than on the last host.

Where setup fails
-----------------

``make setup-classes`` on the global-routed database (global-route
parasitics) counts 1,320 failing endpoints. The largest classes start at a
context's ``busy`` register:

::

   endpoints  worst_ps    tns_ns   skew_ps  launch -> capture
      700     -50.7    -14.13      32.4  ...gen_context[*].u_context.busy -> ...gen_context[*].u_context.lines[*]
       91     -43.1     -1.81      25.5  u_history_buffer.gen_bank[*].u_sram.u_macro -> ...u_context.lines[*]
       82     -48.1     -1.27      16.7  u_replay_scheduler.demand[*] -> ...u_context.deficit[*]
       63     -72.1     -2.06      25.3  ...gen_context[*].u_context.busy -> u_replay_scheduler.lane_line[*]
        3     -80.5     -0.19      -2.8  u_replay_scheduler.lane_line[*] -> u_prefetch_filter.stage_repeat[*]

On the tree stage's database, with placement parasitics, only 25 endpoints
fail and no class starts at ``busy``. So the busy cone is short of time
only once its wires are routed.

We checked whether useful skew could help, by reading each ``busy``
register's clock arrival and its worst setup slack at D and at Q on the
same global-routed database:

========= ============= ========== ==========
Context   Arrival (ps)  D (ps)     Q (ps)
========= ============= ========== ==========
0         not read      +13.9      -38.4
1         414.1         +6.6       -11.6
2         417.8         +13.3      -25.0
3         436.1         +24.7      -44.9
4         417.7         +3.5       -16.1
5         419.3         -3.8       -11.9
6         420.2         -10.5      -4.8
7         431.3         +5.9       -5.7
8         416.5         -6.7       +6.9
9         420.9         +4.9       -10.3
10        462.0         +67.2      -72.1
11        416.4         +34.4      -22.8
========= ============= ========== ==========

The script that read them took no clock arrival for context 0.
Contexts 0, 2, 3, 10 and 11 have slack at D to give. Each busy register
lies on a leaf of its context's gated clock, and context 10's leaf arrives
about 45 ps after those of the others. Moving such a register to an earlier
leaf would help those five, but the other seven have less than 7 ps at D,
or none. The cone from ``busy`` (the three lane
selections over 12 contexts and the 46-bit multiplexers behind them) is
too deep for the routed wires, which makes it an RTL matter.

Setup repair in the routing ECO
-------------------------------

``flow/eco_route.tcl`` was given a setup repair between its slew and its
hold repair (``cee11de``): ``repair_timing -setup -setup_margin 10
-repair_tns 100 -max_passes 20 -skip_last_gasp`` on the ECO's extraction,
with the final stage reading the routing ECO's database. On the ECO
database above the slew repair found 73 violations and added 53 buffers in
72 nets in 54 s. The setup repair then started on every failing endpoint:

::

   [INFO RSZ-0094] Found 693 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 693 out of 693 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -96.882 |   -44424.5 |    -8443.0 |    693 | u_replay_scheduler.lane_line\[132\]$_DFF_P_/D

It printed no further pass in about ten minutes, with all three corners
loaded, and it was stopped before routing, since the router alone needs
about two hours on this host and the run would not have ended with time
for sign-off. ``d6dce19`` takes the repair out again and points the final
stage back at the swap ECO's database.

Sign-off
--------

``make signoff`` on the swap ECO's database, with the flow of ``d6dce19``
(the same stage scripts as ``ed246cb``) and our own checks run beside the
sign-off command. The command ended SIGNOFF OPEN: 28 checks pass, slack and
electrical stay open, and frozen, antenna, levels and faults have nothing
to judge. Every own step of ``make signoff`` passed, and each ``-bad``
target failed its spoilt inputs.

::

   fail setup/func/SS: -0.096882 ns (at least 0), u_replay_scheduler.gen_context[10].u_context.busy$_SDFFE_PN0P_/QN to u_replay_scheduler.lane_line[132]$_DFF_P_/D; 496 of 28253 endpoints miss, by 8.477 ns in all
   fail slew/func/SS: 60 pins over; worst _112844_/A 0.5347 ns (at most 0.32), _113411_/A 0.5343 ns (at most 0.32)
   SIGNOFF OPEN frontage_ipf (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults

================================= ================= =================
Figure                            ``ed246cb``       this run
================================= ================= =================
setup WNS at SS (ps)              -80.2             -96.9
setup TNS at SS (ns)              -9.05             -8.48
failing endpoints                 508               496
hold, worst (ps)                  +3.3              +3.4
slew misses at SS, TT, FF         45, 41, 84        60, 37, 66
worst slew (ps)                   424.7             534.7
power at TT (mW)                  67.8              67.8
IR at 1.25 times, VDD and VSS     0.96%, 1.17%      0.97%, 1.17%
================================= ================= =================

Power by group at TT: SRAMs 14.99 mW (an estimate, typical-only views),
clock 18.64, registers 13.46, logic 20.39, leakage 0.33. IR at the
workload's power: VDD 5.49 mV (0.78%), VSS 6.55 mV (0.94%). At 1.25 times
with each SRAM at its stated power: VDD 6.77 mV (0.97%), VSS 8.16 mV
(1.17%), maps in ``ir-map-vdd.png`` and ``ir-map-vss.png``. The hand-off
read-back passed at SS and FF on 1,178 port figures, with the same
agreement as before. The record check passed against ``signoff.csv``,
which still holds the figures of ``ed246cb``.

.. image:: route-rebuild.png

Not done
--------

- The routing ECO with setup repair has no result. A bounded setup repair
  at global route, or the RTL change above, comes first.
- Useful skew on the busy registers of contexts 0, 2, 3, 10 and 11 was not
  tried.
