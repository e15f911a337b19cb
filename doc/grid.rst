Frontage-IPF power grid
=======================

The ``frontage_ipf`` block takes its supply only from bumps on a 50 um pitch
above it. Wide M8 and M9 straps under the bumps carry VDD and VSS down
through M7, M6 and M5 to the M1 and M2 rails of the cell rows and to the M4
supply pins of the ten SRAMs. The PDN stage (``flow/pdn.tcl``) builds the
grid. Signals and clocks use M1 to M7, and M8 and M9 carry no signal.

Straps
------

Straps come in VSS and VDD pairs, and the pitch runs from one pair to the
next. Offsets are taken from the core edge, except on M8 and M9, where they
are taken from the die edge. The shape counts come from the final database of the routed
current RTL (``make signoff`` at ``88dbc9b``), as ``make handoff`` lists them
in ``build/handoff/work/views.log``. The earlier routed databases had the same
counts.

===== ========== ========== ================ ========== ========== ==============================
Layer Width (um) Pitch (um) Offset (um)      VSS shapes VDD shapes Role
===== ========== ========== ================ ========== ========== ==============================
M1    0.018      0.54       0                870        869        rails along the cell rows
M2    0.018      0.54       0                870        869        rails along the cell rows
M5    0.12       2.16       1.5              192        192        block grid and the SRAM grids
M6    0.288      4.32       1.504            39         39         block grid
M7    0.544      10.8       2.0              23         23         sparse straps
M8    1.6        8.0        VSS 2.0, VDD 6.0 22         21         bump mesh, running east-west
M9    1.6        8.0        VSS 2.0, VDD 6.0 32         32         bump mesh, running north-south
===== ========== ========== ================ ========== ========== ==============================

M3 holds only the landing pads of the stacked vias from M2 to M5. The via
cuts are spaced 0.078 um apart from M6 to M7 and from M7 to M8, and 0.114 um
apart from M8 to M9, to meet the deck's via spacing. Over every SRAM a macro
grid places M5 straps (0.12 um wide, 2.16 um pitch, 0.5 um offset) within a
1.08 um halo and connects them down to the M4 pins and up to M6.

The kit's LEF gives M8 and M9 no resistance. The PDN stage therefore sets
8.4e-3 and 8.9e-3 kohm per um, the platform's extraction rules for the two
layers, before it runs the grid check on both nets.

Bump feed points
----------------

A bump sits at every (50i, 50j) um from the block origin, VSS where i + j is
even and VDD where it is odd. Because the nets are 4 um apart, every 16 um
landing pad covers a whole strap of each net, even where the die edge cuts the
pad. For example, the VSS bump at (100, 0) um has its pad from x = 92 to
108 um, which holds the VSS straps at x = 98 and 106 um. A bump feeds each M9
strap of its net that lies wholly in its pad, at points 2 um apart along the
centre line of the strap. The Frontage-IPF block plan takes this pad size as
a conservative assumption for the bump pitch.

``flow/bump_sources.tcl`` writes the points from the grid (``make
bump-sources``) and stops if a bump lands on no strap of its net. Sign-off
reads the committed copy (``signoff/frontage_ipf.sources.toml``) and checks
that it equals the rebuilt file.

====================== ==========
Figure                 Value
====================== ==========
Bumps over the block   24 (6 x 4)
Straps fed by one bump 1 or 2
VDD feed points        160
VSS feed points        142
====================== ==========

Static drop
-----------

The limit is 3% per rail at 1.25 times the workload's power. The workload is
the testbench's sustained run, with recording and replay together. Because the
drop scales with current, each rail may drop 3% / 1.25 = 2.4% at the workload's
power, which is 16.8 mV at the typical corner's 0.70 V.

Each SRAM is counted at its stated power for an access every cycle. That is
1.4 mW for each 256 x 64, 2.6 mW for the 256 x 128 and 0.9 mW for the
256 x 32, or 14.7 mW in all. Sign-off reads run-time SRAM views with internal
and leakage power set to zero (``make views``) and adds each stated figure.
Each SRAM then draws its stated power plus the switching of its pins.

At 1.25 times we hold each SRAM at its stated power. ``make ir-maps`` scales
the drop of the sign-off run and solves, on the same grid and sources, the drop
of the SRAMs' share beyond their stated power (4.09 mW in all,
``scripts/ir_sram.tcl``). It then subtracts that drop node by node. The figures
come from a run of the sign-off command's power and IR groups on the final
database of ``b972050`` at ``08c511c``, and from ``make ir-maps`` on its
voltage files (``runs/port-reset-credit.rst``). The workload keeps every
context busy in 95.9% of its window, over which sign-off takes the power
(``runs/workload-every-context-busy.rst``).

==== ================== ============== ============ =============================
Rail Workload (79.8 mW) 1.25 times     Margin to 3% Worst node at 1.25 times (um)
==== ================== ============== ============ =============================
VDD  7.15 mV, 1.02%     8.73 mV, 1.25% 1.75 points  (151.0, 64.5)
VSS  7.46 mV, 1.07%     9.30 mV, 1.33% 1.67 points  (251.5, 102.1)
==== ================== ============== ============ =============================

The worst VDD node is the supply pin of the clock tree's dummy load
``clkload667`` and the worst VSS node that of ``clkload378`` at the east
edge. The maps ``runs/port-reset-credit-ir-vdd.png`` and
``runs/port-reset-credit-ir-vss.png`` show the worst drop in each 1.6 um
square on a scale from zero to the limit. They mark the worst node with a
cross and give the figures above.

The drop is measured from the bump pads, which the analysis treats as ideal.
It therefore covers the block's grid from M9 down to the cell rails. The
bumps, the package and the die's supply add their own drop on top.

Why the straps stay as sized
----------------------------

The grid was sized once for margin, and we keep it. Even the worst rail at
1.25 times the workload's power leaves more than half of the limit unused
(table above), and the grid is not what limits the block.

The M8 and M9 straps are set by the bumps rather than by current. Every pad
must hold a whole strap of its net wherever the bump map falls on the block,
and that fixes the width of these straps and the spacing of the nets. Because
M8 and M9 carry no signal, narrower straps there would free nothing. The M5
and M6 straps take tracks from the signals, but the freeze design and the
current RTL routed without violations with them. Thinning them would gain
nothing that the block needs and would give up margin that the levels above
may want.
