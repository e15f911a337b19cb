Trees, global route and detailed route of the DR-24 RTL
=======================================================

Made from the RTL and flow of ``dfb5959`` (the DR-24 scheduler change) with
``make route FLOW_THREADS=8`` from an empty build folder, on a machine that
also ran the trial tree stage of ``clock-tree-leaf-balancing.rst``, a CI
rehearsal, a synthesis and placement of the next RTL and the class reports
beside it. Figures are the flow's own reports (``build/flow/reports/``) and
``make setup-classes``, slow corner for setup.

Stage times
-----------

============== ======== =============================================
Stage          Seconds  Note
============== ======== =============================================
synthesis      912      110,831 cells after placement
floorplan      33
scan swap      38
power grid     182
global place   1,490
place          348      WNS -14.4 ps, one failing endpoint (ideal clocks)
clock trees    3,041    setup repair 228 s, hold repair 1,535 s
global route   3,054    routing 1,290 s, hold repair 352 s
detailed route \-        stopped in its second iteration
============== ======== =============================================

Global route
------------

No overflow. Usage is 53.9% on M2, 50.1% on M3, 43.0% on M4, 34.4% on M5,
32.0% on M6 and 12.3% on M7, with 1,297,868 um of wire. The congestion map
(the stage's ``grt_congestion.png``, reduced to 600 pixels) is densest in the
band between the bank rows and over the contexts and the filter on the east
side, where the selection and the filter compare meet:

.. image:: global-route-dr24-congestion.png
   :width: 600

Timing after global route, before and after the stage's electrical and hold
repair (global-route parasitics):

============================ ================ ================
Figure                       Before repair    After repair
============================ ================ ================
Slow setup WNS               -178.3 ps        -131.7 ps
Slow setup TNS               -81.82 ns        -80.32 ns
Hold WNS (SS, TT, FF)        -23.8, -28.0,    +9.7, +2.6,
                             -31.6 ps         -2.3 ps
Standard cells               117,701          118,034
Hold buffers                 3,114            3,332
============================ ================ ================

``core_clk`` registers arrive from 457.0 to 552.2 ps (95.1 ps), against
436.3 to 507.8 ps after the tree on placement parasitics. The contexts
spread over 76.7 ps and the free registers over 63.8 ps, and the SRAMs
arrive at 522.6 to 550.0 ps, 34 ps after the registers' mean.

The worst path is the filter compare again: ``lane_line[9]`` into
``stage_repeat[0]`` at -131.7 ps. The lane line reaches its compare gates
through three buffers, one of whose nets (33 fF) arrives at 205 ps of
slew, and the reduction
runs through five OR levels of small SLVT cells, one of them driving 19 fF
at 165 ps of slew. Next come the lanes' row and line registers from the
contexts' ``busy`` and buffers (-131.1 and -118.4 ps).

Failing endpoints by class after global route (``make setup-classes
CLASS_DB=build/flow/5_grt.odb CLASS_PARASITICS=global_routing``, 2,474
endpoints), with the count, worst slack, total and mean launch-less-capture
skew of each class::

   882  -74.6 ps -30.98 ns 15.9 ps  context busy         -> context line buffers
   170  -73.3 ps  -3.23 ns 18.8 ps  filter pending_keep  -> filter entries
   161  -62.6 ps  -5.69 ns 32.3 ps  ingress line         -> recorder regions
   131  -90.7 ps  -6.53 ns 12.3 ps  demand broadcast     -> context deficit
   124  -46.3 ps  -3.84 ns  9.9 ps  ingress line         -> index deferred data
    90  -51.3 ps  -2.48 ns 26.5 ps  history SRAM         -> context line buffers
    75 -118.4 ps  -4.31 ns -5.2 ps  context line buffers -> lane lines

The selection's takes into every context's buffers hold more than a third
of the total. Their skew is small, so the class is logic depth and the
take's fan-out over the contexts, which global route lengthens by about
50 ps over the tree stage's estimate.

Setup repair at global route (trial)
------------------------------------

The global route stage repairs slew and hold but not setup, and these
repairs alone took the worst slack from -178.3 to -131.7 ps. A
trial of the stage (``e563248``, branch ``grt-setup``) adds a setup repair
on the global-route estimate before the hold repair. It makes threshold
swaps on all failing endpoints (``repair_timing -setup -sequence vt_swap
-repair_tns 100``), since a swap keeps the cell's footprint and its routes,
and then runs the tree stage's bounded repair. It ran on a copy of this tree's
database on six threads. Its first run was stopped by the kernel's
out-of-memory killer beside the detailed route. The second reached the
threshold swaps at -131.7 ps with 2,652 failing endpoints and had printed
no pass after 32 minutes, when it was stopped for the end of the working time,
so the trial has no result. On the placed database the same swap sequence
took the worst slack from -14.4 to -2.8 ps with 38 more SLVT cells, in a run
of under 15 minutes with the loading, on one failing endpoint. The 2,652
endpoints are the likely reason for the time here, so a bounded first pass
(a share of the endpoints, or a pass limit) is needed before it can join
the stage.

Detailed route
--------------

The route (``flow/detail_route.tcl``, eight threads) was stopped at the start
of its second iteration, after 1 h 31 min, because at that pace it could not
end within the working time left, and the trees and global route of the next
RTL needed the memory. Pin access took 9 min and track assignment 1 min. The
first iteration took 78.8 min against 38.2 min for the freeze design, at a
peak of 40.6 GB, and ended with 49,775 violations (46,774 for the freeze):

============== ====== ===== ===== ===== ===== ===== =====
Type           M1     M2    M3    M4    M5    M6    M7
============== ====== ===== ===== ===== ===== ===== =====
eolKeepOut     0      14241 1396  2936  359   27    9
Recheck        28     6556  4241  1445  554   162   22
Short          0      2765  1269  2145  722   392   23
EOL            0      2270  447   611   51    5     3
Metal Spacing  152    870   2438  1609  168   40    3
============== ====== ===== ===== ===== ===== ===== =====

Cut spacing added 689 on V3, 650 on V4, 147 on V5 and 39 on V6, and shorts
on the vias 290. As in the freeze route, M2 holds 26,703 of the violations
(54%), and its end-of-line keep-outs alone 29%, so pin access in the dense
rows is where the violations start. The router's per-iteration report
(``-drc_report_iter_step 1``) wrote nothing after the first iteration, so
the violations could not be binned by place. The first iteration ran with
a synthesis, a placement and a global route beside it, which may explain
part of its doubled time. It used 9 h 36 min of processor time, 7.3 threads
on average.

Not run
-------

The rest of the detailed route, the ECO stage, fill, GDS and the sign-off
command on this database.
