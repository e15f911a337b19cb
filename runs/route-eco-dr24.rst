Detailed route, ECO and final database of the DR-24 RTL
========================================================

Made from the RTL of ``dfb5959``, which is the current RTL again since
``f2d8119``, and the global-route database of ``route-dr24.rst``. The
detailed route ran from that database with the flow of ``c9d211c``
(``make route``, twelve threads, nothing else heavy beside it). The ECO,
the final stage and the GDS ran with the flow of ``c8759d5`` (``make eco
final gds``, the ECO on twelve threads). A 16 GB swap file was added to
the machine while the route ran, because its peak came within 2 GB of the
memory. Figures are the flow's own reports, slow corner for setup.

Detailed route
--------------

The router ended with no violations and no antenna violations after 3 h
12 min (12,150 s for the stage), at a peak of 45.8 GB:

=========== ========== ======= ================================================
Iteration   Violations Minutes Note
=========== ========== ======= ================================================
pin access  \-         6.7
0           49,775     51.4    the same count as the stopped 8-thread run
1           10,365     64.6    peak memory 45.8 GB
2           8,392      45.7
3           278        25.4
4           18         4.8
5           0          0.3
=========== ========== ======= ================================================

The first iteration's violations lie as in the stopped run of
``route-dr24.rst`` (54% on M2, 14,241 of them M2 end-of-line keep-outs).
The second iteration left 3,024 M2 end-of-line keep-outs and 1,205 M3
spacing violations, and the fourth iteration cleared nearly all of them.
Wire length is 1,060,395 um with 1,556,122 vias::

   M2 172,116 um   M3 281,317 um   M4 250,640 um
   M5 175,317 um   M6 129,972 um   M7  51,030 um

The freeze design routed in 2 h 43 min on eight threads
(``detail-route-reserve.rst``), with 6% less wire. Against the stopped run
of ``route-dr24.rst``, which had other runs beside it, twelve threads cut
the first iteration from 78.8 to 51.4 minutes for the same processor time
(9 h 36 min), and raised the peak memory from 40.6 to 45.8 GB.

ECO
---

The routed database was extracted once and timed at SS, TT and FF with
the parasitics read back for each corner (``flow/eco.tcl``):

========================== ================ ================ ================
Figure                     SS               TT               FF
========================== ================ ================ ================
Setup WNS                  -178.9 ps        +82.6 ps         +172.7 ps
Setup TNS                  -71.45 ns        0                0
Hold WNS                   -1.7 ps          -5.4 ps          -10.5 ps
========================== ================ ================ ================

Global route had estimated -131.7 ps and TNS -80.3 ns, so the routes cost
47 ps on the worst path and gained 9 ns of TNS. ``core_clk`` registers
arrive from 391.2 to 479.4 ps at SS (mean 436.0 ps) and the SRAMs from 445.8
to 481.3 ps, 28 ps after the registers' mean.

The ECO stage went through four versions on this database in this run.

1. With the electrical and hold repairs of the earlier stage, 135 nets
   changed (31 slew buffers, 36 hold buffers, one resized cell). The
   router's first iteration then counted 2.2 million violations at 40% of
   the block, and its memory went past the machine's 47 GB into swap, so it
   was stopped. Two causes are known. The router visits all regions of the
   block however few nets changed, and the extraction at the start of the
   stage drops the router's patches from that session's database, as
   ``flow/final.tcl`` notes. A routing ECO therefore needs its timing from
   a separate session.
2. With threshold swaps only, made on the routed database in a second
   session (``flow/eco_apply.tcl``), and a hold pass that swapped LVT and
   SLVT cells to RVT on the missing paths, OpenSTA stopped with an
   assertion in its edge table (``TableBlock`` index) at the hold pass,
   right after the setup swaps and the release of the test pins. The hold
   pass was taken out.
3. Setup swaps only. Five rounds swapped 5,689, 794, 350, 171 and 88
   cells (7,092, SLVT from 9.4% to 15.4% of the cells). Timed on the same
   extraction, SS setup went to -57.8 ps and TNS -1.76 ns, hold to -12.3 ps
   at SS, -3.5 ps at TT and -7.9 ps at FF. But the swapped cells included
   clock buffers on the launching branches (a path's pins include them),
   which moved the register arrivals 38 ps earlier at SS, so part of that
   gain is skew and the figures do not stand for the stage. The swap list
   also named the tree's buffers as the timer does, which the database did
   not find, so the second session stopped and no database was written.
4. Setup swaps with every cell in the fan-in of a register clock pin (and
   every ``clk*`` instance) kept at its flavour, and the list in the
   database's names.

The fourth version is the stage as committed (``da12204``). It ran in
19 minutes, most of them reading the libraries, extracting and timing:

================================ ================ ================
Figure                           Before the ECO   After the ECO
================================ ================ ================
SS setup WNS                     -178.9 ps        -66.7 ps
SS setup TNS                     -71.45 ns        -7.03 ns
TT, FF setup WNS                 +82.6, +172.7 ps +110.0, +189.5 ps
Hold WNS at SS, TT, FF           -1.7, -5.4,      -1.7, -5.4,
                                 -10.5 ps         -10.5 ps
FF hold TNS                      -27.0 ps         -45.7 ps
SLVT cells                       11,080 (9.4%)    18,119 (15.4%)
``core_clk`` registers at SS     391.2 to 479.4   unchanged
                                 ps, mean 436.0
================================ ================ ================

Five rounds swapped 5,525, 869, 395, 167 and 83 cells (7,039). The last
round still found cells to swap, so more rounds would gain a little more.
The SLVT share stays well under its limit of 25%. The hold figures are with
the test pins free before the ECO and held at 0 after it (shift paths not
timed), and both are on the same extraction.

The electrical report of the same extraction lists 163 pins over the
320 ps slew limit at the three corners together, 13 of them over 400 ps at
input ``A`` of single cells up to 553 ps. The ECO has no repair for them,
since buffers would need the router.

Final stage
-----------

``flow/final.tcl`` filled the swapped database and extracted it again in a
session of its own. Its report gives the ECO's figures exactly (SS setup
-66.7 ps, TNS -7.03 ns, hold -1.7, -5.4 and -10.5 ps at SS, TT and FF,
15.4% SLVT), so the swaps on the routed database reproduce what the ECO
timed. Utilization with fill is 96.8%.

Sign-off timing group
---------------------

``signoff run signoff/frontage_ipf.toml --only timing --out
build/signoff/timing`` ran on the final database and GDS (both modes, SS,
TT and FF). It had given these results when the run was stopped for the
landing, before its clock and constraint checks ended:

============ ======== ==============================================================
Check        Result   Figures
============ ======== ==============================================================
slack        open     setup -66.7 ps in func at SS (``lane_line[24]`` to
                      ``stage_repeat[0]``), 422 of 28,253 endpoints, -7.03 ns,
                      and hold -1.7 ps at SS, -4.2 ps at TT, -9.8 ps at FF (23
                      endpoints), all from ``scan_in[9]`` to a scheduler
                      register's SI, in both modes
electrical   open     87 pins over the 320 ps slew limit at SS, 97 at TT, 152 at
                      FF, worst ``_120756_/A`` at 544 ps (SS)
parasitics   fail     the root nets ``core_clk_root31958`` and
                      ``ahb_hclk_root31959`` have partial parasitics at every
                      corner
corners      pass     one set of RC rules for every corner
============ ======== ==============================================================

The setup figure equals the flow's. The parasitics failure is new, since
the freeze design passed it. The extraction writes nodes on the two clock root
nets that the timer does not find (``STA-1652``, ``pin
core_clk_root31958:67 not found``), and the hand-off read-back (``make
handoff-check``) fails on the same two nets in the SPEF of each corner. Its
cause has not been found yet.

The final database by unit (``make final-picture``), with the ten SRAMs
and the M8 and M9 supply straps:

.. image:: route-eco-dr24.png
   :width: 640

Workload activity
-----------------

``make activity`` ran on the current RTL (the ``workload`` run with the
counters of ``tb/activity_probe.sv``), 1,000 records and 2,000 prefetches
per 1,000 cycles:

============================== ==================== ====================
Share of core cycles           Whole run (7,443)    Steady window (4,096)
============================== ==================== ====================
a record written               91.9%                100%
both ports issue a prefetch    84.9%                100%
all 12 contexts busy           19.6%                27.6%
history bank accessed          31.4 to 39.4%        36.0 to 46.4%
index accessed                 95.4%                100%
window table accessed          80.1%                99.8%
============================== ==================== ====================

Not done
--------

The hold misses (worst -10.5 ps at FF, on scan inputs) and the slew
misses stay, since the ECO inserts no cells. The sign-off command ran only
its timing group on this database, and that run was stopped before its
clock checks ended. The hand-off views were rebuilt from this database
(``make handoff``), and their read-back failed on the parasitics as above. No detailed-route
violation bins by place were made, although the router now wrote its
report after each iteration (``drt_drc.rpt-1.rpt`` to ``-5.rpt``). After
these runs the extraction read-back moved into ``flow/extraction.tcl``
(``bfa90a7``) with the same commands. That version has not been run.
