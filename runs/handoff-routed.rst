Hand-off views, IR maps and workload power of the routed freeze design
=======================================================================

Made from the final database of the routed freeze design (``a68ee8f``,
``runs/signoff-routed.rst``) in a copy of its build folder, with ``make
handoff``, ``make handoff-check``, ``make handoff-check-bad``, ``make
ir-maps``, ``make ir-maps-bad``, ``make activity``, ``make power-groups`` and
``make power-groups-bad``, each tool on four threads. The IR maps and the
power groups read the sign-off run's files. The RTL has changed since
the freeze, so ``make activity`` ran on the present RTL.

Views
-----

The LEF that ``write_abstract_lef -bloat_occupied_layers`` gave had the
supply pins only as 0.04 um slivers where the M8 and M9 straps meet the die
edge, and it obstructed M1 to M9 and the Vt layers over the whole outline, so
a chip could land its bumps on no strap. ``flow/handoff_views.tcl`` now keeps
the writer's signal pins, gives each M8 and M9 strap as a pin of its net and
obstructs M1 to M7 only. The GDS carried the DEF's two placement blockages
(the ``core_clk`` corridor) on 31/0, a layer outside the platform's map that
KLayout numbered itself. The hand-off stream turns them off.

``write_timing_model`` sets the SDC's derates aside, is read without the
SDC's driving cells (it would count them into each arc) and keeps one
clock-to-output table for min and max. The views it gave were therefore
optimistic at all ports. They are now the writer's pins and tables with
each arc set to the block's port timing, measured in the same session
with the derates, the BUFx2 drivers and the 4 fF loads, in a late and an
early view at each corner. Two traps showed on the way. The
timer kept the parasitics that the writer reduced without the output loads,
which made the outputs up to 19 ps early until the SPEF was read again. And a
bus group's capacitance line had been taken for that of its last pin.

========================= ========================================= =============================================
View                      Before                                    After
========================= ========================================= =============================================
LEF supply pins           108 VSS and 106 VDD slivers, 0.04 um wide 22 + 32 VSS and 21 + 32 VDD straps on M8 + M9
LEF obstructions          M1 to M9, LVT, RVT and SLVT implants      M1 to M7
GDS layers                45, with 31/0                             44, all in the map or the cells'
Liberty                   one view a corner                         late and early view a corner
Setup at fetch inputs, SS 23.4 to 31.5 ps optimistic                within 0.01 ps
Hold at fetch inputs, SS  33.3 to 43.1 ps optimistic                within 0.01 ps
Latest output, SS         up to 64.6 ps optimistic                  within 0.01 ps
Earliest output, SS       up to 484.1 ps optimistic                 within 0.01 ps
Netlist                   without taps and fill                     with and without
SPEF                      one                                       one a corner (the same extraction)
========================= ========================================= =============================================

The Liberty rows of the before column come from the views of the previous
``make handoff`` placed in the same top (``handoff-check-top-slow`` and
``handoff-check-compare-slow`` run on them). At FF they were up to 19.8 ps
optimistic on input setup and 248.4 ps on the earliest output.

The read-back reported, among its lines::

   PASS bumps: 24 bumps over the block, 0 without a strap of their net under the pad
   PASS compare slow: 1178 port figures, none more than 5 ps optimistic or 30 ps pessimistic
   PASS compare fast: 1178 port figures, none more than 5 ps optimistic or 30 ps pessimistic
   note: 9750 endpoints unconstrained in shift mode, behind clock gates held open for test

The differences by port group are in the integration notes. All agree
within 0.01 ps except ``core_rst_n``, 27.0 ps pessimistic at both corners
because the top adds the clock uncertainty to its setup arc. Each of the nine
cases of ``make handoff-check-bad`` failed on its check.

IR maps
-------

Sign-off powers each SRAM with its stated figure plus its pins' switching,
and the maps scaled both by 1.25. ``scripts/ir_sram.tcl`` solves the SRAMs'
share beyond their stated power (4.04 mW in all) on the sign-off run's grid,
and ``scripts/ir_maps.py`` takes it off:

===== ============== ==================== ===================== ============
Rail  Workload       1.25 times, SRAMs    1.25 times, SRAMs at  Margin to 3%
                                          scaled                stated power
===== ============== ==================== ===================== ============
VDD   5.19 mV, 0.74% 6.49 mV, 0.93%       6.40 mV, 0.91%        2.09 points
VSS   5.15 mV, 0.74% 6.43 mV, 0.92%       6.22 mV, 0.89%        2.11 points
===== ============== ==================== ===================== ============

The maps are ``ir-map-vdd.png`` and ``ir-map-vss.png``. The worst nodes lie
at (193.9, 96.4) um on VDD and (228.7, 84.8) um on VSS. The new bad case
(SRAM files on other nodes) fails with the six old ones.

Workload
--------

``tb/activity_probe.sv`` counts inside the RTL over the whole ``workload`` run
and over 4,096 cycles from its 2,600th record, which is the bench's
measurement window to within its 64-cycle poll. The run gave 1,000 records and 2,000
prefetches per 1,000 cycles.

============================== ==================== ====================
Share of core cycles           Whole run (7,544)    Steady window (4,096)
============================== ==================== ====================
a record written               90.7%                100%
both ports issue a prefetch    84.9%                100%
all 12 contexts busy           17.2%                24.5%
history bank accessed          31.9 to 39.9%        36.7 to 47.3%
index accessed                 94.2%                100%
window table accessed          79.0%                99.6%
============================== ==================== ====================

Sign-off's power (TT, 6,842 ns of the workload on the routed netlist) split
into groups from the same power run:

=========== ======== ======
Group       mW       Share
=========== ======== ======
SRAMs       14.99    24.5%
clock       14.06    23.0%
registers   12.88    21.0%
logic       19.06    31.1%
leakage     0.21     0.3%
total       61.19
=========== ======== ======

The SRAM group is the stated 14.70 mW plus 0.29 mW of pin switching. The
pin switching rests on the typical-only SRAM views and is an estimate. So
does the part of the logic and register groups that charges the SRAMs' input
pins, which was not separated. The
stated figures assume an access every cycle, while the history banks are
accessed in under half of the steady window's cycles, so the SRAM group is
an upper bound for this workload. All 12 contexts are busy in a quarter of
the window's cycles, although triggers were dropped (132), so the workload's
full-load claim holds for records, prefetches and the index, not for the
contexts in all cycles.

Not checked
-----------

The LEF was not routed to in a chip top, so the pin access under the full
obstructions is untested. The port timing agrees at the budgets' boundary
only. Another driver or load, and the resistance of the pins' wires, are
outside the views. No view is written for shift mode. The flow's GDS
(``make gds``, read by sign-off) still carries the 31/0 blockages. The
activity comes from the RTL, not from the routed netlist that sign-off
simulated (7,526 cycles, 1,999 prefetches per 1,000 from a random start).
