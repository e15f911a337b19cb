First detailed routing, stopped
===============================

Made from the global route of ``clock-tree-filter-split.rst`` (commit
``4aec888``) with ``flow/detail_route.tcl`` on eight threads
(``make route``). The run was stopped in its second iteration, so there is no
routed database yet and no sign-off run on one.

What happened
-------------

The first start stopped at once, because the router no longer takes
``-bottom_routing_layer`` (``DRT-0509``). The stage now sets its layers
with ``set_routing_layers``. The second start took 7 minutes for pin access
and 43 minutes for the first iteration, at 40 GB of memory, and ended it with
58,957 violations::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    676      0    365      0
   EOL                  0      0   3698      0    875      0    525      0     30
   Metal Spacing      111      0   1457      0   3557      0   1158      0    108
   Recheck             27      0   6428      0   4039      0   1042      0    236
   Short                0      2   5698    190   2136     47   1679     57    292
   eolKeepOut           0      0  18576      0   2740      0   2505      0    168

The second iteration had covered 20% after 9 minutes, with no fall in the
count. At that pace the router would have needed several more hours, so it
was stopped.

Cause and next step
-------------------

About 60% of the violations are on M2 (35,858), with M3 next (13,347). The global router saw
M2 at 49.5% and M3 at 43.9% of their capacity after the platform's
adjustment of 0.25 (``clock-tree-filter-split.rst``), and its congestion map
is densest over the replay band between the bank rows. The router therefore
meets far more demand on the lower layers than the global route allowed
for. The next run raises the global route's adjustment on M2 and M3 (to about
0.5 and 0.4), so that the guides move wires up to M4 to M6, which are 21% to
35% used, and judges the result at global route before a detailed route is
started. The replay band's density and the block's size (120,972 cells
against a plan of about 50,000) are the deeper cause. The RTL fixes that the
clock-tree record names also take logic out of that band.

A global route with those adjustments (M2 0.5, M3 0.4, the rest 0.25) was
run on the same clock-tree database, and the stage now uses them. It left no
overflow in 900 s, moved a quarter of the M2 demand and a seventh of the M3
demand up, and cost little timing:

================== ============== ==============
Figure             0.25 on all    M2 0.5, M3 0.4
================== ============== ==============
M2 demand          462,783        338,554
M3 demand          516,295        441,469
M4 demand          326,474        394,100
M5 demand          191,820        285,449
M6 demand          152,297        199,065
M7 demand          22,646         58,969
Wire length (um)   1,197,415      1,233,980
Setup at SS (ps)   -193.2         -195.0
Hold at FF (ps)    -0.1           0.0
Hold buffers       5,488          5,729
================== ============== ==============

No detailed route has been run on it yet.

Not run: fill, the final database, GDS from routed wires, extraction and the
sign-off command's timing, parasitics and deck checks.
