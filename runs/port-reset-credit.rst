L2 port valids in reset and the extra credit of a send
======================================================

Two rules of the interface specification failed at the L2 prefetch ports.
During a core reset both ``prefetch*_valid`` must be low (Resets), and a
credit returned while the counter is at the depth is an error that is dropped
(Prefetch ports). Both causes sat in ``l2_request_port``, and ``b972050``
mends them in both port instances. This record gives the tests that show the
faults and the layout of the mended RTL from an empty build folder.

Faults and fix
--------------

The valid drove the pin straight from its output register, which has only a
synchronous reset. When ``core_rst_n`` fell between two edges with a request
on the port, ``fetch_ready`` fell at once through the synchronized reset, but
the valid stayed high until the next edge, so the L2 could sample a request
while the core was in reset. At power-up with ``core_rst_n`` low and no clock
yet, both valids showed whatever their flops came up with. Each valid is now
the register ANDed with the synchronized reset, as ``fetch_ready`` is, and
falls without a clock edge.

The credit counter is charged when a request enters the output register, one
cycle before the L2 sees it. The full test compared the counter alone with
the depth, so in the cycle of a port's first request the counter read 7, and
an extra credit in that cycle was taken as a normal one. The port then sent
a ninth request into an L2 queue of depth 8. The full test now adds the
request in the output register, so that credit is dropped and sets
CREDIT_ERROR.

The same pattern was looked for elsewhere. ``fetch_ready`` already used the
synchronized reset, the AHB outputs belong to the AHB domain, and the
PREFETCHES_ISSUED counter counts the valids at the pins.

Tests
-----

The ``resets`` and ``credits`` runs got three cases (``d054da5`` to
``53d84d6``). The reference model now keeps a credit counter for each port.
On the RTL before ``b972050`` and the bench of ``53d84d6`` (``tb/run.sh``):

::

   resets     FAIL    0.2 s  BENCH FAIL 0.135 ns resets: prefetch1_valid 1 at power-up with core_rst_n low, before the first core_clk edge
   credits    FAIL    0.2 s  BENCH FAIL 5424.457 ns credits: port 0 sent a request with no credit (193 sent, 184 credits returned)

The case between two edges fails with ``prefetch0_valid 1 after core_rst_n
fell between edges, before the next edge`` and the same line for port 1, and
the credit case also with ``port 0 sent 9 requests after an extra credit in
the cycle of its first, with no credit returned, expected 8``. On
``b972050`` all 12 runs pass. The sign-off command's function groups (lock,
design, bench, mutants) pass on the mended RTL. Its mutant draw put one
mutant in ``l2_request_port``, which the bench caught.

The power-up case can only fail where the flops start at random values or
at ones. ``tb/run.sh`` therefore starts the resets run from the random values
of seed 1, and the sign-off command's mutant runs start from all ones. Its
bench check starts the RTL from zeros, where the case can't fail. At seed 3
both valid flops happen to start at zero, so a later change that reshuffles
the draw could hide the case in ``make bench`` without a sign.

Layout
------

The machine had no build folder, so ``make build/flow/6_final.odb`` started
from synthesis at ``e0ced80`` (the flow scripts and constraints of
``88dbc9b``), eight threads before the route.

=============== ========= ==================================================
Stage           Time (s)  Note
=============== ========= ==================================================
synthesis       440       111,654 cells
floorplan       17
scan swap       17
power grid      110
global place    880
place           267       +5.1 ps, no failing endpoint, ideal clocks
tree            262
tree repair     1,506     -31.1 ps, TNS -0.37 ns at SS; hold +7.9 ps (FF)
global route    2,776     overflow 0; -155.6 ps, TNS -14.14 ns; hold +14.9 ps
=============== ========= ==================================================

At placement the new path from the core reset synchronizer through the reset
buffers and the AND gate to ``prefetch1_valid`` has 33.7 ps of slack against
the port's 500 ps budget (``prefetch0_valid`` 30.4 ps). On the flow before
this RTL the tree stage gave -45.2 ps and TNS -0.28 ns
(``clock-tree-slvt-buffers.rst``).

The global route's worst path runs from ``lane_line[59]`` to the filter's
``stage_repeat[1]`` and loses 155.7 ps on one wire, from a long-wire buffer
(``BUFx16f``, 42.4 fF) to a ``BUFx5`` whose input slew is 468 ps. The next
paths are at -90.3 ps (context 10's ``lines[0]`` to ``lane_row[10]``) and
-84.2 ps (``lane_line[116]`` to ``stage_repeat[2]``), the classes of the
earlier layout, whose global route gave -80.5 ps and TNS -26.18 ns
(``route-rebuild.rst``). Before the stage's slew and hold repairs the worst
path was at -120.6 ps (TNS -16.08 ns). The repairs, each legalized and routed
again, added 1,670 hold buffers and left -155.6 ps (TNS -14.14 ns). Which of
the two moved that wire was not looked into. The detailed route was started
on this database and stopped when the machine was replaced, before it finished
(49,415 violations after the first iteration, 10,436 after the second).

Second build
------------

The build folder did not survive, so ``make build/flow/6_final.odb`` started
again from synthesis at ``d03f8e4`` (the same RTL and stage scripts) on a
slower host, with the same thread counts.

=============== ========= ==================================================
Stage           Time (s)  Note
=============== ========= ==================================================
synthesis       885
floorplan       50
scan swap       50
power grid      237
global place    1,458
place           393
tree            397
tree repair     2,903     -31.1 ps, TNS -0.37 ns at SS; hold +7.9 ps (FF);
                          117,765 cells, 16,351.2 um2, as in the first build
global route    2,139     failed: overflow after the electrical repair
global route    2,104     the same failure, from the same tree database
global route    5,925     ``80a5bd6``: overflow 0; -126.2 ps, TNS -18.62 ns;
                          hold +13.9 ps (FF); 119,471 cells, 16,497.1 um2
=============== ========= ==================================================

Up to the tree repair the figures equal those of the first build. The first
global route had no overflow (38.13% of the derated tracks used after 11
extra iterations) but gave -126.9 ps and TNS -21.01 ns before repair, where
the first build gave -120.6 ps and TNS -16.08 ns, so the two hosts part at
the router. The electrical repair then put 133 buffers on 81 nets, and the
incremental route that follows ended with overflow (GRT-0116) in both runs.
An incremental route reroutes only the changed nets,
which was not enough to clear it. Since ``80a5bd6`` a congested incremental
route is followed by a route of every net, which still stops on any overflow
left. That route took 18 minutes and ended with overflow 0, and the
incremental route after the hold repair (1,573 buffers, 35 minutes) was clean.

::

   After repair
     slow setup WNS  -126.2 ps, TNS -18616.3 ps; hold WNS    28.5 ps, TNS      0.0 ps
     typical setup WNS    73.7 ps, TNS      0.0 ps; hold WNS    20.0 ps, TNS      0.0 ps
     fast setup WNS   120.8 ps, TNS      0.0 ps; hold WNS    13.9 ps, TNS      0.0 ps

The worst paths are the earlier classes: context 10's ``lines[0]`` to
``lane_row[8]`` (-126.2 ps) and ``lane_row[10]`` (-95.5 ps), and
``lane_line[63]`` to the filter's ``stage_in_bounds[1]`` (-98.1 ps). The
155.7 ps wire of the first build's global route is not among them.

Detailed route and threshold swaps
----------------------------------

The same make command went on from this global route database at ``a600b99``
(stage scripts unchanged since ``80a5bd6``), with the route on twelve
threads. Only short testbench runs ran beside the route, and a CI rehearsal
beside the swap and setup stages.

=============== ========= ==================================================
Stage           Time (s)  Note
=============== ========= ==================================================
detailed route  11,983    0 violations, no antenna violation; peak 45.9 GB
threshold swaps 1,467     2,283 cells swapped in eight rounds
ECO setup       1,222     first round, -81.6 ps at SS with new nets bare
=============== ========= ==================================================

The router went 49,971, 10,036, 7,981, 319, 1 and then 0 violations, and its
first three iterations took 44, 59 and 51 minutes. The whole route took 1.6
times as long as on the first host (7,501 s in ``route-rebuild.rst``). The swap stage
extracts the routed database and reports, at SS, TT and FF:

::

   Before the ECO
     slow setup WNS  -149.9 ps, TNS -18235.6 ps; hold WNS    12.9 ps, TNS      0.0 ps
     typical setup WNS    92.4 ps, TNS      0.0 ps; hold WNS     2.7 ps, TNS      0.0 ps
     fast setup WNS   137.4 ps, TNS      0.0 ps; hold WNS    -5.2 ps, TNS    -10.7 ps
   After the ECO
     slow setup WNS  -127.9 ps, TNS  -4401.2 ps; hold WNS    12.9 ps, TNS      0.0 ps
     fast setup WNS   137.4 ps, TNS      0.0 ps; hold WNS    -5.2 ps, TNS    -10.7 ps

The swaps raised the SLVT share from 14.4% to 16.3%. The route cost 23.7 ps
of slack against the global route's estimate, and the swaps won back 22 ps of
it and three quarters of the TNS. The layout of ``dfb5959`` went from
-130.8 ps to -96.9 ps over the same two stages (``route-rebuild.rst``), so
this build starts the ECO rounds 31 ps further behind. Hold at FF misses by
5.2 ps (TNS -10.7 ps). The routing ECO repairs hold at the three corners in
its first round, so this miss is left to it.

The core_clk registers arrive between 372.3 and 462.8 ps at SS (mean
402.8 ps), and the ten SRAMs between 394.4 and 422.4 ps. The electrical
report of the swapped database lists slew above the 320 ps limit at SS, the
worst 503 ps at the input of a placement buffer, which the setup and slew
repair of the first ECO round takes up.

The first ECO round's setup session then ran (1,222 s against 363 s for the
layout of ``dfb5959`` on the first host). Its slew repair put 51 buffers on
74 nets and resized 7 cells. The setup repair started from 567 endpoints
that fail with its 15 ps margin (173 without it), resized or swapped 579
cells, swapped pins on 104 and cloned 9, and stopped short (RSZ-0062):

::

   Slow corner, ECO's extraction, before the repairs: setup WNS -127.9 ps, TNS -4401.2 ps, failing endpoints 173
   After the slew repair: setup WNS -127.9 ps, TNS -4399.1 ps, failing endpoints 173
   After the setup repair: setup WNS -81.6 ps, TNS -305.7 ps, failing endpoints 25

These figures count the new nets as bare pins. On the layout of ``dfb5959``
the same session reached +2.9 ps and the routed result was -97.9 ps
(``eco-setup-route.rst``), so this round will not end near zero either. The
flow was stopped before the round's routing session, which takes about two
hours on this host and would not have ended before the work was handed in.
The routing of the first round, the later rounds, the final stage and ``make
signoff`` have not been run on the mended RTL.

First ECO round
---------------

The same make command went on from the first round's setup database at
``232c3ad`` (stage scripts unchanged since ``80a5bd6``), with only short
testbench runs beside the routing sessions and a CI rehearsal beside the
second round's extraction and setup sessions.

================= ========= ================================================
Stage             Time (s)  Note
================= ========= ================================================
routing ECO, 1    7,748     stopped in the third iteration on a pin without
                            an access point (DRT-1231)
routing ECO, 2    9,295     0 violations, no antenna violation
extraction, 2     1,049     -155.3 ps, TNS -5.28 ns at SS; hold -11.9 ps (FF)
================= ========= ================================================

Both sessions made the same repairs before routing. The slew repair found 34
nets and added one buffer, and the hold repair at SS, TT and FF found 65
endpoints (worst -5.2 ps) and ended at +8.0 ps with 82 hold buffers. After
legalization 273 cells were new or moved and 216 stood beside them, and
1,096 nets went back to the router, 449 of them scan enable nets. The first
session's router went 23,317 and 2,840 violations in its first two
iterations (44 and 42 minutes) and then stopped:

::

   [ERROR DRT-1231] Pin u_status_crossing.count\[170\]$_SDFF_PN0_/D does not have access point

The register is none of the cells that the round changed, and its net had
kept its wire. The script listed the pin, and the second session sent that
net back to the router too. This time it went 23,312, 2,840, 1,729, 66 and
then 6 and 0 violations (8,557 s of routing), with the memory at about 47 GB
and up to 4.8 GB in swap. The retry doubled the round, which took 4 h 44 min
in all. OpenROAD issue 6344 reports the same message for a pin that
had an access point after pin access. We have no way to foresee it, so each
later round can take as long.

The second round's extraction reads the routed database:

::

   slow setup WNS  -155.3 ps, TNS  -5280.5 ps; hold WNS    18.6 ps, TNS      0.0 ps
   typical setup WNS    78.7 ps, TNS      0.0 ps; hold WNS     8.8 ps, TNS      0.0 ps
   fast setup WNS   142.3 ps, TNS      0.0 ps; hold WNS   -11.9 ps, TNS    -13.3 ps

==================== ================ ====================
Figure               After the swaps  After the first round
==================== ================ ====================
setup WNS at SS      -127.9 ps        -155.3 ps
setup TNS at SS      -4.40 ns         -5.28 ns
hold WNS at FF       -5.2 ps          -11.9 ps
SLVT share           16.3%            16.6%
cells                119,471          119,614
==================== ================ ====================

The round lost ground on both checks. A report on that database at SS
(``report_checks``, our own session) puts the worst path from context 3's
``busy`` to ``lane_row[22]``. It crosses the block on three placement
buffers, whose stages take 48.5, 117.0 and 79.5 ps, and the capture
register's clock arrives 64 ps before the launch register's. The next
endpoints are ``lane_row[18]`` (-95.0 ps), ``lane_first[2]`` (-83.3 ps) and
a run of ``lane_line`` bits between -82 and -60 ps, all of the classes that
the earlier layout left after its rounds. The hold miss is on the write data
of the history banks, ``bank_write_data[18]`` to bank 7 (-11.9 ps) and bank 4
(-1.4 ps), where the repair's estimate had +8 ps. On the layout of
``dfb5959`` the first round was also a loss (-96.9 to -97.9 ps), and the
second and third rounds, with estimates for new nets and clock delays, won
back 80 ps (``eco-rounds.rst``, ``eco-round-skew.rst``).

The second round's setup session (2,861 s) added 18 slew buffers, then
repaired setup from 698 endpoints that fail with its margin and reached
-40.0 ps at estimate (340 endpoints, 304 cells resized, 97 buffers, 8
clones). It then failed at the close of its incremental global route, and
wrote no database:

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: eco_setup_round.tcl, 60 GRT-0116

The incremental route had been put in because a resize on a database that
the router has written crashed the session without one. On the layout of
``dfb5959`` it closed without congestion. Where it found congestion here was
not looked at.

Second ECO round
----------------

The third round's script already took every route guide off before its
repairs and put the guides of unchanged nets back afterwards, with a global
route of only the changed and new nets on the routed database. The second
round's setup session now does the same (``8046827``, with the steps in
``flow/route_guides.tcl`` for both rounds). The same make command went on
from the second round's extraction, with a CI rehearsal beside the setup
session (pass, 65 minutes).

================= ========= ================================================
Stage             Time (s)  Note
================= ========= ================================================
setup, 2          2,651     -40.0 ps at estimate; 376 nets routed globally
routing ECO, 2    7,247     0 violations, no antenna violation, one session
extraction, 3     702       -68.3 ps, TNS -1.81 ns at SS; hold met
setup (skew), 3   307       -38.7 ps at estimate, 17 endpoints
================= ========= ================================================

The setup session made the same repairs as the one that failed (18 slew
buffers, then 304 resizes, 97 buffers, 8 clones and 90 pin swaps, -40.0 ps
and TNS -0.78 ns at estimate), and the global route of the 376 changed and
new nets closed without error. In the routing session the slew repair added
one buffer on 9 nets, and the hold repair at SS, TT and FF took the 9
failing endpoints (worst -11.9 ps, ``bank_write_data[18]`` into history
bank 7) to +8.2 ps with 9 buffers. 205 cells were new or moved and 1,112
nets went back to the router, 471 of them scan enable nets. The router went
14,273, 1,671, 942, 33, 6, 4, 4 and 0 violations in 6,498 s, with a peak of
47.8 GB, and no pin lacked an access point. The third round's extraction
reads the result:

::

   slow setup WNS   -68.3 ps, TNS  -1805.5 ps; hold WNS    18.6 ps, TNS      0.0 ps
   typical setup WNS   100.7 ps, TNS      0.0 ps; hold WNS    11.9 ps, TNS      0.0 ps
   fast setup WNS   142.4 ps, TNS      0.0 ps; hold WNS     8.1 ps, TNS      0.0 ps

==================== ================ ================ ================
Figure               After the swaps  After round 1    After round 2
==================== ================ ================ ================
setup WNS at SS      -127.9 ps        -155.3 ps        -68.3 ps
setup TNS at SS      -4.40 ns         -5.28 ns         -1.81 ns
hold WNS, worst      -5.2 ps (FF)     -11.9 ps (FF)    +8.1 ps (FF)
==================== ================ ================ ================

The second round won 87 ps in setup where the estimate had promised 115,
and it cleared hold at every corner. The third round's setup session put 67
delay buffers on 48 clock leaf nets in front of capture registers whose own
outputs have room (the lane selection's ``lane_line``, ``lane_row`` and
``lane_first`` registers, the scheduler's ``read_granted`` registers and
registers in contexts 5, 6, 9 and 10), which took the estimate to -39.7 ps
and 22 endpoints. 17 threshold swaps then gave -38.7 ps and 17 endpoints,
worst from context 3's ``check_failed`` to ``lane_line[97]``. 119 nets were
changed or new and were routed globally.

Third ECO round and final stage
-------------------------------

The same make command routed the third round, routed open nets and wrote
the final database.

================= ========= ================================================
Stage             Time (s)  Note
================= ========= ================================================
routing ECO, 3    5,407     0 violations, no antenna violation, one session
open nets         31        no net without a wire
final             1,020     -43.0 ps, TNS -0.35 ns at SS; hold met
================= ========= ================================================

The delay buffers of the third round made hold fail on the shift paths into
the delayed registers, so the routing session's hold repair found 35
endpoints (worst -30.3 ps, the scan input of ``lane_row[19]``) and took
them to +8.1 ps with 47 buffers. 116 cells were new or moved and 700 nets
went back to the router, 471 of them scan enable nets. The router went
11,067, 1,329, 602, 11, 1, 1 and 0 violations in 4,879 s, with a peak of
47.8 GB. The final stage's report on its own extraction:

::

   Standard cells (buffers included): 119861, 16543.2 um2
   Vt mix: LVT 25081, RVT 74700, SLVT 20080 (16.8% SLVT)
   slow setup WNS   -43.0 ps, TNS   -349.1 ps; hold WNS    19.1 ps, TNS      0.0 ps
   typical setup WNS   100.5 ps, TNS      0.0 ps; hold WNS    12.2 ps, TNS      0.0 ps
   fast setup WNS   142.3 ps, TNS      0.0 ps; hold WNS     3.8 ps, TNS      0.0 ps
   core_clk slow registers 13193 clock pins, arrival 372.3 to 472.5 ps, mean 403.0, spread 100.2

==================== ================ ================ ================ ================
Figure               After the swaps  After round 1    After round 2    Final
==================== ================ ================ ================ ================
setup WNS at SS      -127.9 ps        -155.3 ps        -68.3 ps         -43.0 ps
setup TNS at SS      -4.40 ns         -5.28 ns         -1.81 ns         -0.35 ns
hold WNS, worst      -5.2 ps (FF)     -11.9 ps (FF)    +8.1 ps (FF)     +3.8 ps (FF)
SLVT share           16.3%            16.6%            \-               16.8%
cells                119,471          119,614          \-               119,861
==================== ================ ================ ================ ================

The worst path runs from context 3's ``check_failed`` (clocked at
406.1 ps) to ``lane_line[97]`` (clocked at 348.8 ps), so the capture clock
comes 57 ps early, and the next is ``lane_line[126]`` (-42.6 ps) from the
same register. Then come ``read_granted_two[2]`` (-33.0 ps) and
``read_granted_two[9]`` (-27.1 ps) from context 3's ``busy``, and
``lane_line[137]`` (-28.0 ps). These are the classes that the RTL of
``dfb5959`` left after its rounds (-17.4 ps). Setup is still open, and
``make signoff`` has not been run on this database.

.. image:: port-reset-credit.png

The unit map of the final database (``make final-picture``).

Sign-off groups on the final database
-------------------------------------

Two runs of the sign-off command with ``--only`` read the final database
at ``08c511c`` (``slack``, and ``power,ir``, each with its own output
folder and four cores). They are no sign-off, and ``make signoff`` has not
been run on this database.

::

   fail setup/func/SS: -0.042973 ns (at least 0), u_replay_scheduler.gen_context[3].u_context.check_failed$_SDFFE_PP0P_/QN to u_replay_scheduler.lane_line[97]$_DFF_P_/D; 18 of 28253 endpoints miss, by 0.3491 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.042973 hold_slack_ns=0.003814
   PASS  power        4 of 4 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1716 s

The power is taken over the workload's window (2,741 to 6,464 ns), in
which every context is busy in 95.9% of the cycles
(``workload-every-context-busy.rst``). ``make power-groups`` on that run:

========== ======== ======
Group      mW       Share
========== ======== ======
SRAMs      15.03    18.8%
clock      23.37    29.3%
registers  16.75    21.0%
logic      24.30    30.4%
leakage    0.34     0.4%
total      79.80
========== ======== ======

Against the earlier program on the RTL of ``dfb5959`` (68.0 mW), the clock
rises from 18.7 to 23.4 mW, the registers from 13.5 to 16.8 mW and the
logic from 20.5 to 24.3 mW, while the SRAMs stay at their stated figures.
The static drop at this power is 7.15 mV (1.02%) on VDD and 7.46 mV
(1.07%) on VSS, against 2.4% at the workload's power.

``make ir-maps`` on that run's voltage files, with each SRAM held at its
stated power at 1.25 times (4.09 mW of the SRAMs' share beyond it taken
off node by node):

::

   PASS VDD: 8.73 mV, 1.25% of 0.700 V at 1.25x (limit 3%, margin 1.75 points), at clkload667/VDD (151.038, 64.53), 706939 nodes, map build/ir_maps/VDD.png
   PASS VSS: 9.30 mV, 1.33% of 0.700 V at 1.25x (limit 3%, margin 1.67 points), at clkload378/VSS (251.532, 102.06), 706939 nodes, map build/ir_maps/VSS.png

The maps are ``port-reset-credit-ir-vdd.png`` and
``port-reset-credit-ir-vss.png``. The drop at 1.25 times rose from 0.97%
and 1.17% with the earlier program to 1.25% and 1.33%.
