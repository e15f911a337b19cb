Sign-off on the global-routed database
======================================

Made from commit ``0814999`` with the database and netlist of
``clock-tree-filter-split.rst`` (global route, no detailed routing). Since
the detailed route was stopped (``detail-route-first.rst``), the sign-off
command was run with every group on a copy of the configuration that names
``5_grt.odb`` as the database and a GDS streamed from its DEF with the
platform's layer map (``signoff run``, 15 minutes). The copy is not
committed. This is not the routed sign-off run. Each check that needs
routed wires fails or cannot run, and the run says which.

Results
-------

=================== ========= ==========================================================
Check               Result    Note
=================== ========= ==========================================================
lock, rebuilt       pass      the bump feed points equal the rebuilt ones
design, bench       pass      12 runs, FIGURE lines 1000, 2000 and 8
coverage, mutants   pass      three mutant survivors, within the bars
size                pass      111,938 synthesized cells, within 1.5 times the plan
structure           pass      after the unread AHB inputs were listed bit by bit
crossings, equiv    pass      equivalence in functional mode, scan outputs not compared
rtl                 pass      the netlist against the RTL, 3 points on random runs
goals               pass      the bench figures of the default runs
placement, macros   pass
grid                pass
drc                 pass      on a layout with no signal wires
gatesim             fail      ``workload`` from random start 3: 1,998 against 2,000
routing, lvs        fail      all signal nets open, and no fill, so the n-wells reach no tap
parasitics, timing  error     "extraction found no routed net"
power, ir           error     the power check extracts the routed nets before it runs
record              error     no ``runs/signoff.csv`` yet
=================== ========= ==========================================================

The gate simulation runs each bench run from three random starts and from
all ones. With random SRAM contents and unreset flops at power-up, the
workload run reaches 1,998 prefetches per 1,000 cycles on start 3, on the
synthesized and on the global-routed netlist alike, which is DR-24 again.
The power analysis takes its activity from that run, so the bench gained
``+activity_only``, which prints the rates without judging them, and the
configuration names ``test=workload +activity_only`` as the workload. Power
and IR still could not run, because the power check extracts the routed
nets first. The static drop therefore is not measured yet.

Own checks on the same database
-------------------------------

``scripts/check_final.tcl`` on ``5_grt.odb``::

   PASS slvt: 12362 of 120972 standard cells are SLVT, 10.2% (at most 25%)
   PASS utilization: 51.93% at the start, 14314.8 um2 of synthesized cells and
        7373.5 um2 of macros in a 41763.4 um2 core (target 52%), 57.7% final with taps
   PASS outline: die 256.770 um wide and 171.180 um high (1.5000:1), core 250.290 by 166.860 um (1.5000:1)

``scripts/scan_shift.py`` on the netlist written from ``5_grt.odb`` first
failed chain 1 with "port path not made of buffers", although its data
shifted correctly. Hold repair had strung more than eight buffers between
``scan_in[1]`` and the chain's first flop, and the port trace gave up after
eight cells. With the trace allowed 64 cells, all 16 chains of 13,551 flops
shift 997 patterns correctly (5 minutes). The four-state simulation ran on
the synthesized netlist in CI and passed. The IR maps need the sign-off
run's voltage files and were not made.

Not run: anything on a detail-routed database, the hand-off views, and the
IR maps.
