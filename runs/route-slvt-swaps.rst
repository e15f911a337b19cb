Route and sign-off of the SLVT-tree flow
========================================

``make route`` and ``make eco``, then ``make signoff``, in a clean checkout
of ``ed246cb`` with an empty build folder. The checkout holds the current RTL
with SLVT clock buffers and threshold swaps after the tree (the flow of
``cd9fc7c``). The
stages before the route ran on eight threads, the route and the ECO on
twelve, alone on the machine. The global route repeated the figures of
``global-route-slvt-swaps`` (-84.6 ps, TNS -22.95 ns, overflow 0,
118,712 cells).

Times
-----

=============== ========= ===============
Stage           Time (s)  Note
=============== ========= ===============
synthesis       329
global place    649
place           175
tree            192
tree repair     1,124
global route    1,795
detailed route  4,484     peak 45.9 GB
ECO             718       3,297 cells swapped
make signoff    4,455     final, GDS, sign-off and own checks
=============== ========= ===============

The route went 50,065, 10,465, 8,352, 245, 2, then 0 violations, in
1 h 10 min 42 s, with no antenna violations. The earlier route of
``d57a68e`` had a like profile (49,775 after its first iteration) and took
3 h 12 min on a slower host, so most of the gain is the host's.

Timing
------

=============================== ============ ============ ============
Figure (SS unless named)        Global route Route        After ECO
=============================== ============ ============ ============
setup WNS (ps)                  -84.6        -111.3       -80.2
setup TNS (ns)                  -22.95       -27.64       -9.05
hold, worst corner (ps)         +9.2 (FF)    +3.7 (FF)    +3.3 (FF)
SLVT share                      13.8%        13.8%        16.6%
=============================== ============ ============ ============

The sign-off command agrees with the flow on setup:

::

   fail setup/func/SS: -0.080154 ns (at least 0), u_replay_scheduler.gen_context[10].u_context.busy$_SDFFE_PN0P_/QN to u_replay_scheduler.lane_line[113]$_DFF_P_/D; 508 of 28253 endpoints miss, by 9.051 ns in all
   fail slew/func/SS: 45 pins over; worst _112792_/A 0.4247 ns (at most 0.32)

Against the flow of ``d57a68e`` (``signoff-routed-dr24.rst``) the route
starts 67 ps better, but the ECO swaps 3,297 cells instead of 7,467,
because the tree stage had swapped most cells on the failing paths
already, and it ends 19 ps worse (-80.2 against -61.0 ps, TNS -9.05
against -7.29 ns). Hold is met at every corner (was -8.4 ps at FF) and the
slew misses fell from 125, 122 and 166 pins to 45, 41 and 84. The worst
path is still a context's ``busy`` into the lane lines.

Sign-off
--------

``signoff run`` with all groups passed 27 checks. Slack and electrical stay
open, and record failed because ``runs/signoff.csv`` held the power and
setup figures of the earlier flow (67.8 against 64.7 mW, -80.2 against
-61.0 ps). The figures were then renewed with ``signoff run --record
--only slack,power``. The other steps of ``make signoff`` passed, and each
``-bad`` target failed its spoilt inputs. The IR drop at 1.25 times the
workload's power, with each SRAM at its stated power, is 6.74 mV (0.96%) on
VDD and 8.16 mV (1.17%) on VSS, with margins of 2.04 and 1.83 points (maps
in ``ir-map-vdd.png`` and ``ir-map-vss.png``). Power by group at TT is
SRAMs 14.99 mW (an estimate, typical-only views), clock 18.63, registers
13.47, logic 20.39 and leakage 0.33. The hand-off read-back passed at SS and FF on 1,178 port figures.

Not done
--------

- No setup or slew repair was made after the route, and the routing ECO
  (``eco-route-trial.rst``) was not run on this database.
- The clock report per group and the layout picture of this database were
  not made, so the README's picture is still that of ``d57a68e``.
