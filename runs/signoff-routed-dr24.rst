Sign-off on the routed current RTL
==================================

Made from commit ``d57a68e`` (RTL of ``dfb5959``) on the routed database of
``route-eco-dr24.rst``. Only the ECO and the final stage ran again, since
``d57a68e`` changed just those. The ECO now renames the tree's root buffers,
takes five paths an endpoint and runs up to eight rounds. The command then
ran with all groups, in both modes and at the SS, TT and FF corners, as
``signoff run signoff/frontage_ipf.toml --record -j 12`` (1 h 4 min), and
wrote ``runs/signoff.csv``. The own checks of ``make signoff`` ran after it
on the same build folder.

The root buffers
----------------

The last record left the parasitics check failing on the two clock root
nets, and the hand-off read-back failed on the same nets. ``insert_buffer``
numbers the buffer and its output net alike, so the tree stage made an
instance ``core_clk_root31958`` that drives the net ``core_clk_root31958``.
A SPEF node is named ``net:index`` and a pin ``instance:pin``, so every node
of the net read as a pin of the buffer:

::

   [WARNING STA-1652] build/flow/5_eco.spef line 7725386, pin core_clk_root31958:67 not found.

The ECO now gives such an instance the suffix ``_cell`` before it extracts
(``separate_instance_names`` in ``flow/extraction.tcl``). The warnings are
gone, the parasitics check passes, and the root nets now count in full. Each
core_clk register arrives 31 ps later at SS than the ECO reported before
(mean 467.3 ps against 436.0). The tree stage on the next route names the
buffers apart from their nets (``-buffer_name core_clk_root_buffer``).

The ECO
-------

With five paths an endpoint and eight rounds the swaps went 5,805, 834, 405,
195, 81, 63, 56 and 28 cells a round, 7,467 in all. The rounds shrink no
faster than with one path an endpoint, so the last ones meet paths whose
cells are SLVT already.

========================== ================== ================
Figure (flow, SS)          Before the ECO     After the ECO
========================== ================== ================
Setup WNS (ps)             -178.9             -61.0
Setup TNS (ns)             -72.10             -7.29
Hold WNS SS / TT / FF (ps) -3.0 / -6.0 / -7.9 same
SLVT share                 9.4%               15.7%
========================== ================== ================

Results
-------

Verdict: SIGNOFF FAIL, 25 checks passed. The two failures are pending rows
under which nothing fails any more (gatesim and clocks), which the command
asks to remove, so ``signoff/pending`` now holds only slack and electrical.

=================== ========= ==========================================================
Check               Result    Figures and notes
=================== ========= ==========================================================
lock, rebuilt       pass
design, bench       pass      12 runs, 1,000 records and 2,000 prefetches per 1,000 cycles, latency 8
coverage            pass      99.8% of lines, 99.3% of branches
mutants             pass      96.7% of all, 95% of control, survivors 4 and 109
size, structure     pass      99,011 cells without buffers and ties (100,000 planned), 111,310 synthesized
crossings, equiv    pass      equivalence with scan held off
rtl                 pass      3 of 42,904 compare points on 20,000 random cycles
gatesim             pass      every run passes on the synthesized and on the routed netlist, from three random starts and all ones
placement, macros   pass      farthest cell 12.4 um from a tap
grid                pass
routing             pass      0 router violations, 1,556,122 vias, 1,060,395 um of wire
drc                 pass      94 of 468 windows, and 113,549 markers in 17 rules that stock blocks break, not judged
lvs                 pass      metal and vias traced to the cells' pins (the kit has no LVS deck)
parasitics          pass      every loaded net annotated at SS, TT and FF
corners             pass
power               pass      64.67 mW in the workload run at TT
ir                  pass      VDD 5.19 mV (0.74%), VSS 6.20 mV (0.89%) at the workload's power
sdc, constrained    pass      56,836 timed endpoints, 15 exceptions over 1,334 endpoints
exceptions, goals   pass
clocks              pass      port skew 30.4 ps against 45.5 at SS (core_clk), 3.6 ps (ahb_hclk)
slack               open      setup -61.0 ps at SS in func, hold -3.0 ps at SS, -6.0 at TT, -8.4 at FF
electrical          open      125 pins over the 320 ps slew limit at SS, 122 at TT, 166 at FF
=================== ========= ==========================================================

Not applicable: frozen, antenna (the kit has no antenna rules), levels (no
hardened block) and faults.

Setup
-----

The 420 failing endpoints at SS, by start and end (from the timer's table of
the slow corner in func):

================================================== ========= ==========
Start to end                                       Endpoints Worst (ps)
================================================== ========= ==========
context ``busy`` to ``lane_line``                  31        -61.0
context ``busy`` to the contexts' ``lines``        284       -52.6
``lane_line`` to the filter's ``stage_repeat``     2         -49.9
history bank read to a context's ``check_failed``  11        -49.3
context ``busy`` to ``read_granted_two``           12        -47.1
context ``busy`` to ``fetch_room``                 18        -44.2
context ``busy`` to ``lane_row``                   6         -41.8
others                                             56        -41.6 to -7.1
================================================== ========= ==========

The filter compare, the worst class of the last record, is now down to two
endpoints. Most misses start at a context's ``busy`` register, which sits
behind its context's clock gate. On the worst path it launches at 495 ps and
the free ``lane_line`` register captures at 412 ps (early delays), so 75 ps of
the 909 ps period go to skew after 8 ps of reconvergence credit. The data
path itself takes 838 ps, 230 ps of it in three buffers that carry the
selection to the 46 line multiplexers:

::

   u_replay_scheduler.gen_context[10].u_context.busy$_SDFFE_PN0P_/CLK   0.4953
   ...
     8   37.0722    0.0687    0.0401    1.0050 v place21761/Y (BUFx5_ASAP7_75t_SL)
    11   33.6947    0.1048    0.1195    1.1245 v place21760/Y (BUFx3_ASAP7_75t_SL)
     8   12.1376    0.0562    0.1105    1.2350 v place21758/Y (BUFx2_ASAP7_75t_SL)
   ...
                                        -0.0610   slack (VIOLATED)

The gated context branches arrive later than the free registers. At global
route the contexts spread from 457 to 534 ps and the free registers from
488 to 552 ps (``grt.rpt``), so the spread inside the contexts alone is
77 ps. Balancing the tree is the fix that this class needs.

Hold and slew
-------------

Hold misses 41 endpoints at FF, the worst ``scan_in[9]`` into
``u_replay_scheduler.expected[0][65]``'s scan input (-8.4 ps), and a few
scan links between scheduler registers at SS and TT (-3.0 and -6.0 ps).

The slew misses sit on a few nets that the repairs judged on estimated
wires. The worst, ``net26861``, runs from a BUFx10 at x = 180 um to 14 loads
at x = 101 to 122 um, with 41 fF of wire, and reaches 544 ps at its far
loads. ``net25608`` drives 92 loads from one BUFx10 (83 fF) at 360 ps.

A repair of both on the routed database was tried and not kept (branch
``eco-route``, not merged). A second session read the routed database, made
the swaps, took its timing from the ECO's SPEF and ran ``repair_design`` and
``repair_timing -hold`` (59 buffers for slew in 71 nets, 331 hold buffers,
which took the flow's FF hold from -7.9 to +8.0 ps before routing), moved only
the new cells and sent 1,346 nets back to the router. The router loaded the
whole block again and reported, at the start of its first iteration:

::

   [ERROR DRT-1231] Pin u_replay_scheduler.gen_context\[5\].u_context.lines\[57\]$_SDFF_PP0_/SE does not have access point

It went on, but its memory passed 38 GB by 20% of the iteration, and it was
stopped twice, once before and once after the nets beside every new cell
were also sent back, to keep the other runs alive. The register named is not
one that the repairs moved, and the cause is not known yet.

Own checks
----------

``check-final``, ``scan-shift`` (16 chains of 13,707 flops), ``four-state``,
``ir-maps``, ``power-groups``, ``handoff`` and ``handoff-check`` pass, and
each ``-bad`` target fails its spoilt inputs as it should. The hand-off
read-back now passes the SPEF of each corner (1,568 drivers without
parasitics, none of them with loads, none partly annotated), and the
abstract in a small top agrees with the block on all 1,178 port figures at
SS and FF within 0.01 ps, but for ``core_rst_n``, 27 ps pessimistic as
before. The clock script on the delivered netlist gives ``core_clk`` an
insertion of 438.0 ps and a skew of 83.3 ps at SS (397.2 to 480.5 ps), and
``ahb_hclk`` 184.8 ps and 7.1 ps.

Static drop at 1.25 times the workload's power, with each SRAM at exactly
its stated power (``make ir-maps``):

==== ================== ============== ============ ===========================================
Rail Workload (64.7 mW) 1.25 times     Margin to 3% Worst node at 1.25 times (um)
==== ================== ============== ============ ===========================================
VDD  5.19 mV, 0.74%     6.40 mV, 0.91% 2.09 points  ``clkbuf_leaf_265_core_clk_regs`` (195.6, 93.7)
VSS  6.20 mV, 0.89%     7.72 mV, 1.10% 1.90 points  ``FILLER_352_4603`` (251.9, 97.2)
==== ================== ============== ============ ===========================================

Power of the workload at TT by group (``make power-groups``). The SRAM
figures rest on their typical-only views, so the whole split is an estimate.

========= ======= =====
Group     mW      Share
========= ======= =====
SRAMs     14.99   23.2%
Clock     15.51   24.0%
Registers 13.48   20.8%
Logic     20.42   31.6%
Leakage   0.27    0.4%
Total     64.67
========= ======= =====
