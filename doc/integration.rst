Frontage-IPF integration notes
==============================

Frontage-IPF (``frontage_ipf``) is the instruction-footprint replay prefetcher
beside the instruction fetch unit of each core. It is delivered as one flat
hard block in ASAP7, built for its ``core_clk`` period at the slow corner, and
is placed 64 times on the server die. The port behaviour and the register map
are in the Frontage-IPF interface specification.

The figures below are those of the routed current RTL from ``make signoff``
at commit ``88dbc9b`` (``runs/eco-round-skew.rst``). Its views were written
and read back as described under Views. That database is not signed off. It
misses setup by 17.4 ps at SS, but it meets the slew and capacitance limits
and meets hold at every corner.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
database alone (``build/flow/6_final.odb``, ``.def`` and ``.spef``), so they
can be written again from a rebuilt database without running the flow.

=============================== ==============================================================
File                            Contents
=============================== ==============================================================
``frontage_ipf.gds``            layout, streamed with the platform's layer map
``frontage_ipf.lef``            abstract with the signal pins, the M8 and M9 straps as VDD and
                                VSS pins, and obstructions on M1 to M7
``frontage_ipf_slow.lib``       timing model at SS (0.63 V, 100 C), late view
``frontage_ipf_slow_early.lib`` timing model at SS, early view
``frontage_ipf_fast.lib``       timing model at FF (0.77 V, 0 C), late view
``frontage_ipf_fast_early.lib`` timing model at FF, early view
``frontage_ipf.v``              routed netlist without taps and fill
``frontage_ipf_physical.v``     routed netlist with taps, fill and supply connections
``frontage_ipf_slow.spef``      parasitics for SS
``frontage_ipf_fast.spef``      parasitics for FF
``frontage_ipf_func.sdc``       functional-mode constraints
``frontage_ipf_shift.sdc``      scan-shift constraints
=============================== ==============================================================

The kit's SRAMs are abstracts without layout, so the ten SRAM cells in the GDS
are empty and their layout is not part of the delivery. The kit has one set of
RC rules, so both SPEF files are the same extraction. The SDC files read the
procedure that picks each budget's reference register from
``/opt/signoff/sdc.tcl``.

``make handoff-check`` reads every view back in a separate tool session and
fails if any step fails or cannot run. The GDS is read in KLayout against the
platform's layer map and the LEF's outline and pins, the LEF in OpenROAD
against the rules below, the physical netlist against the final DEF, and the
netlist with each SPEF and each mode's SDC in OpenSTA. ``make
handoff-check-bad`` shows each of these checks failing on a spoiled view.

Outline and pins
----------------

============================ ======================
Figure                       Value
============================ ======================
Die                          256.77 x 171.18 um
Core                         250.29 x 166.86 um
Core offset, west and east   3.24 um
Core offset, south and north 2.16 um
============================ ======================

The block origin is the south-west corner of the die. Every signal pin is
0.024 um wide along its edge and reaches 0.084 um in from it. Bus bits are
spread along their stretch of edge in bit order.

===== ===== ====================================================== ==== ====================
Edge  Layer Ports                                                  Pins Stretch (um)
===== ===== ====================================================== ==== ====================
west  M4    ``fetch_valid``, ``fetch_ready``, ``fetch_data[63:0]`` 66   y = 89.24 to 166.04
east  M4    ``prefetch0_*`` then ``prefetch1_*``                   116  y = 5.15 to 166.04
north M5    ``ahb_hclk``, ``ahb_hresetn``, then the other AHB      115  x = 6.25 to 125.39
            ports
south M5    ``core_clk``                                           1    x = 128.36
south M5    ``core_rst_n``, ``test_mode``, ``scan_enable``,        19   x = 42.16 to 81.61
            ``scan_in[15:0]``
south M5    ``scan_out[15:0]``                                     16   x = 175.16 to 250.52
===== ===== ====================================================== ==== ====================

``core_clk`` enters at the middle of the south edge and drives one straight
wire to its root buffer. ``ahb_hclk`` is the first pin at the west end of the
north edge.

Placement on the bump map
-------------------------

Supply enters only through bumps on a 50 um pitch. Counted from the block
origin, a bump sits at every (50i, 50j) um, VSS where i + j is even and VDD
where it is odd, so the block origin must sit on a VSS bump of the die's
array. Every instance is placed unrotated (R0). A mirrored or rotated block
would put bumps over straps of the other net, and the LEF gives no symmetry.

The die (see Outline and pins) is more than five pitches wide and more than
three high. Instances in a row must therefore step by at least six pitches
(300 um), and rows by at least four (200 um). Both steps are even, so every
instance keeps its origin on VSS. For example, all the instances fit an
8 x 8 array with origins at (x0 + 300a, y0 + 200b) um for a, b = 0 to 7, where
(x0, y0) is any VSS bump. The array then covers 2,356.77 x 1,571.18 um, with
43.23 um between instances in a row and 28.82 um between rows.

``make handoff-check`` places the LEF on the VSS bump (100, 100) um of a test
top. It finds that each of the 24 bumps over the block lands its 16 um pad
wholly on at least one M9 strap of its net. Every legal origin sees the same
bumps at the same places relative to the block, and the check therefore holds
for each of them.

Routing over the block
----------------------

The LEF obstructs M1 to M7 over the whole outline. The chip therefore routes
no signal, clock or supply across the block on those layers. M8 and M9 over
the block hold the block's supply straps, which are 1.6 um wide with VSS and
VDD alternating every 4 um (M8 running east-west, M9 north-south). The LEF
gives every strap as a pin of its net. The chip's supply reaches the block
only through its bump pads on the M9 straps. It must route no signal on M8 or M9
over the block. The LEF leaves the 2.4 um gaps between straps open, so the
chip's own routing blockage over the outline on M8 and M9 must enforce this.

Clocks and resets
-----------------

``core_clk`` and ``ahb_hclk`` are asynchronous. Only single bits cross
between them, through two-flop synchronizers, and the configuration and
status words cross as held data behind request and acknowledge handshakes.
Every path between the clocks is bounded to 909 ps without clock latency and
has no hold check.

======== ====== ======== ================= ================ ====================
Clock    Mode   Period   Setup uncertainty Hold uncertainty Pin
======== ====== ======== ================= ================ ====================
core_clk func   909 ps   27 ps             10 ps            south edge, middle
ahb_hclk func   2.0 ns   60 ps             10 ps            north edge, west end
both     shift  10 ns    60 ps             10 ps
======== ====== ======== ================= ================ ====================

The insertion delay is the mean clock arrival at the registers, each taken
midway between its early and late arrival, from the clock edge at the input
of the budgets' driving cell. The skew is the spread of those arrivals. The
SRAM clock pins are not among the registers.

======== ====== ========= ============ ======== ========================
Clock    Corner Registers Insertion    Skew     Earliest to latest
======== ====== ========= ============ ======== ========================
core_clk SS     13,203    381.4 ps     88.0 ps  342.3 to 430.4 ps
core_clk FF     13,203    246.7 ps     56.9 ps  218.3 to 275.1 ps
ahb_hclk SS     516       159.7 ps     12.5 ps  155.3 to 167.8 ps
ahb_hclk FF     516       103.4 ps     6.3 ps   101.2 to 107.5 ps
======== ====== ========= ============ ======== ========================

These come from the delivered netlist and SPEF with the functional SDC in
OpenSTA (``make handoff-check``, files ``block_func_slow_clocks.tsv`` and
``block_func_fast_clocks.tsv``) at ``88dbc9b``. Sign-off's clocks check
passes on the same database.

=============== ====== ======================================================
Reset           Active Behaviour at the boundary
=============== ====== ======================================================
``core_rst_n``  low    asserted asynchronously at any time, released through a
                       two-flop synchronizer on ``core_clk``. The AHB side
                       sees it only if ``ahb_hclk`` runs at a period of 3.5 ns
                       or less from the assertion until five ``core_clk``
                       cycles after the release
``ahb_hresetn`` low    synchronous to ``ahb_hclk``, timed like the other AHB
                       inputs
=============== ====== ======================================================

``core_rst_n`` is bounded to one ``core_clk`` period from its launch outside
the block without clock latency, so that an assertion reaches the
synchronizer within a cycle. It has no hold or removal check. A core reset
clears the core domain only, and an AHB reset clears the AHB register file,
which then returns the core to IDLE. ``core_rst_n`` must also reset the L2's
request queues behind both prefetch ports, and each queue must hold 8
requests, the credit count that each port reloads.

Port budgets
------------

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
4 fF. The delays are the part of the period taken outside the block. Each
delay counts from the block's mean register clock arrival (the table above)
rather than from the clock pin. A neighbour's budget therefore sits on top of
the block's insertion delay. Every minimum delay is 0.

================================================ ======== ========= ==========
Ports                                            Clock    Input max Output max
================================================ ======== ========= ==========
``fetch_valid``, ``fetch_data``                  core_clk 360 ps
``fetch_ready``                                  core_clk           360 ps
``prefetch0_credit``, ``prefetch1_credit``       core_clk 500 ps
``prefetchN_valid``, ``prefetchN_request``       core_clk           500 ps
AHB inputs, ``ahb_hresetn`` included             ahb_hclk 1000 ps
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata`` ahb_hclk           1000 ps
``core_rst_n``, ``scan_enable``, ``test_mode``,  core_clk 272.7 ps
``scan_in[14:0]``
``scan_out[14:0]``                               core_clk           272.7 ps
``scan_in[15]``                                  ahb_hclk 600 ps
``scan_out[15]``                                 ahb_hclk           600 ps
================================================ ======== ========= ==========

In shift mode every input and output gets 2.0 ns of the shift period on its
clock. The scan ports of chains 0 to 14 are on ``core_clk`` and those of
chain 15 on ``ahb_hclk``.

Timing models
-------------

The Liberty views give the block's port timing at the budgets' boundary.
Each arc counts from the block's pins and includes the block's 5% OCV and its
SRAM derates. The late view gives the latest clock-to-output and is read for
setup. The early view gives the earliest and is read for hold (for example
``read_liberty -max frontage_ipf_slow.lib`` and ``read_liberty -min
frontage_ipf_slow_early.lib``). Both views carry the same setup and hold
arcs.

For the views to hold, the chip's timing must do three things:

- Set the block instance's derates to 1.0 (``set_timing_derate`` on the
  instance), because its arcs already carry the OCV.
- Clock the neighbours of each port as if at the block's mean register
  arrival (the insertion delays above). The views also carry the nominal
  spread of the tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs for the chip's clock tree.
- Drive and load the ports as the budgets do. The arcs are set for the
  budgets' driver into each pin's capacitance and the budgets' load on each
  output. Another driver or load moves them by its difference in delay. The
  views do not model the resistance of the block's wires to its pins.

The ``core_rst_n`` bound has no clock latency or uncertainty in the block.
Through the views it becomes a setup arc to ``core_clk`` for both edges. The
chip's timing adds the ``core_clk`` setup uncertainty to it, and the chip
therefore sees the bound tighter than the block does by that amount.

Each corner is written in separate OpenROAD sessions (``flow/abstract.tcl``,
with the driving cells' slews from ``flow/abstract_drive.tcl``). The model
writer ignores the SDC's derates, counts no driving cell and keeps a single
clock-to-output table for min and max. ``scripts/abstract_arcs.py`` therefore
keeps the writer's pins, buses and table shapes and sets every arc to the
block's port timing. That timing is measured in the same session with the
derates and the budgets' drivers and loads, and without clock uncertainty. No
model is written for shift mode.

``make handoff-check`` places both views of each corner in a generated top
(``scripts/handoff_top.py``). The top holds one instance with every port on a
top port, driven, loaded and constrained as the budgets in
``signoff/frontage_ipf.limits.toml`` assume. The check compares the port
timing there with the block's netlist and SPEF, each corner in a separate
session. For an input the figures are the latest arrival that meets setup and
the earliest that meets hold. For an output they are the latest and earliest
arrival. All are taken from the clock edge at the drivers' inputs. The check
fails if a figure is missing on either side, more than 5 ps optimistic or
more than 30 ps pessimistic.

The table gives the abstract's figure in the top less the figure of the block
alone, over the 295 timed ports and both edges (1,178 figures a corner).
Positive is later. For setup and for the earliest output a later time is
optimistic, and for hold and for the latest output an earlier time is. The
last column is the model as ``write_timing_model`` gives it, which is what
``make handoff`` delivered before (case ``liberty_nominal`` of
``make handoff-check-bad``, SS only).

================= ======== ======= ======= =======================
Ports             Figure   SS (ps) FF (ps) Writer's model, SS (ps)
================= ======== ======= ======= =======================
fetch inputs (65) setup    0.0     0.0     +25.3 to +28.5
fetch inputs (65) hold     0.0     0.0     -24.4 to -20.9
``fetch_ready``   latest   0.0     0.0     -26.5 to -26.0
``fetch_ready``   earliest 0.0     0.0     +69.9 to +86.7
credits (2)       setup    0.0     0.0     +29.9 to +31.8
credits (2)       hold     0.0     0.0     -24.1 to -21.8
requests (114)    latest   0.0     0.0     -27.6 to -21.8
requests (114)    earliest 0.0     0.0     +40.8 to +47.6
AHB inputs (46)   setup    0.0     0.0     +8.3 to +28.0
AHB inputs (46)   hold     0.0     0.0     -18.7 to -11.2
AHB outputs (34)  latest   0.0     0.0     -39.5 to -13.7
AHB outputs (34)  earliest 0.0     0.0     +24.7 to +455.4
``core_rst_n``    setup    -27.0   -27.0   +366.8
``scan_in`` (16)  setup    0.0     0.0     +12.5 to +29.2
``scan_in`` (16)  hold     0.0     0.0     -24.7 to -12.0
``scan_out`` (16) latest   0.0     0.0     -27.3 to -22.2
``scan_out`` (16) earliest 0.0     0.0     +37.0 to +46.4
================= ======== ======= ======= =======================

A 0.0 is within 0.01 ps. The run was ``make handoff`` and ``make
handoff-check`` within ``make signoff`` at ``88dbc9b``, and it gave the same
agreement as the earlier routed databases. The agreement shows that the views
carry the block's timing at the budgets' boundary and that the top charges
the drivers as the views assume. It does not test other drivers or loads.

Note that the SRAM arcs inside the block rest on the typical-only SRAM views,
derated by 10% either way. The port timing of a path through an SRAM would
therefore be an estimate. No port path passes through an SRAM (the note of
``block-slow`` in ``make handoff-check``).

Scan and test
-------------

Sixteen scan chains are stitched after placement, with chains 0 to 14 on
``core_clk`` and chain 15 on ``ahb_hclk``. The tester shifts every chain at
100 MHz on both clocks, and no chain crosses between the clocks.

=============== ============ ==================================================
Pin             Functional   Shift
=============== ============ ==================================================
``scan_enable`` held at 0    1, every flop takes its scan input and every clock
                             gate's test enable is on
``test_mode``   held at 0    1, the core reset synchronizer is bypassed
``core_rst_n``  in use       held at 1 by the tester
=============== ============ ==================================================

With ``scan_enable`` held at 1, OpenSTA passes no clock edge through a clock
gate whose test enable is held high. The shift SDC therefore leaves the 9,750
endpoints behind the gates untimed. Sign-off times them.

Supply
------

The grid, its bump feed points and its drop are in Frontage-IPF power grid.
The block's static drop at 1.25 times the workload's power is 1.25% on VDD
and 1.33% on VSS of 0.70 V, measured from ideal bump pads, with every context
busy in 95.9% of the workload's window (Frontage-IPF power grid, Static
drop). The drop in the
bumps, the package and the die's supply comes on top of it.
