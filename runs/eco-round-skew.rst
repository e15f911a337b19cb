A third ECO round: clock skew at the capture registers
======================================================

After ``eco-rounds.rst`` the routed current RTL missed setup at SS by
36.5 ps (TNS -0.87 ns, 109 endpoints). Most of the misses end on registers
that the tree clocks early, while the paths that those registers launch
have slack to spare. The worst path starts at context 10's ``busy``,
clocked at 444.2 ps, and ends at ``lane_line[100]``, clocked 86 ps earlier,
with -36.5 ps at its D input and +109.4 ps on the paths from its output.
This round delays the clock of such registers, swaps cells on the paths
that still miss to SLVT, and routes the changes, on the second round's
routed database (scripts of ``7262988``). Twelve threads, alone on the
machine, in the build folder of ``eco-rounds.rst``.

The setup session
-----------------

``flow/eco_setup_skew.tcl`` reads the second round's routed database with
the round's extraction over a placement estimate, as the second round did.
For each register whose D input misses, it takes the worst slack on the
register's outputs. Where that leaves at least 20 ps once the repair
margin of 15 ps is taken off, the register joins the registers of its leaf
net that qualify, and they move behind a chain of BUFx2 (RVT) buffers fed
from the leaf. A stage is added while a register of the chain still misses
with the margin, and while the chain's delay plus one more stage, as
measured so far, stays within the slack of their outputs less the margin.
Each new net is marked as a clock net.

Then follow the slew repair and threshold swaps. Every combinational cell
on a path within 5 ps of failing goes to SLVT, five paths an endpoint,
until a pass finds none. A swap keeps every wire.

::

   Slow corner, extraction with estimates for new nets, before the repairs: setup WNS -36.3 ps, TNS -853.1 ps, failing endpoints 109
   After the clock skew (46 buffers on 43 leaf nets): setup WNS -18.9 ps, TNS -156.7 ps, failing endpoints 19
   After the slew repair: setup WNS -18.9 ps, TNS -156.7 ps, failing endpoints 19
   After 50 threshold swaps: setup WNS -16.9 ps, TNS -86.1 ps, failing endpoints 12

The 92 registers behind the buffers are 13 leaves of ``lane_line``, 6 of
``read_granted`` and 1 of ``read_granted_two``, 18 leaves of context
``lines`` (contexts 4 and 8), ``fetch_room``, ``loaded_pairs``,
``lane_row`` and ``u_status_crossing.count[159]``. Forty leaves got one
buffer (26.8 to 41.4 ps, 31.3 ps on average) and three got two (51.4 to
51.7 ps). ``lane_line[100]`` moved from 405.6 to 457.0 ps.

Three trials of the session came first. The first stopped, and the second
and third wrote the database that the committed script then replaced:

- ``insert_buffer -net`` on the name given to the first buffer's net failed
  (STA-0143, then RSZ-3001), because the command appends a number to the
  net name. The script now finds each new net from the register's clock
  pin.
- In the second trial, stages counted ahead of time at 20 ps a buffer gave
  62 buffers on the same 43 leaves and the same -18.9 ps, since a buffer
  measured 27 to 41 ps. The stages are now added one at a time and
  measured.
- In the same trial, the setup repair of the second round followed the
  skew (``repair_timing -setup -setup_margin 15 -repair_tns 100``). It took
  the session from -18.9 to -30.8 ps and the TNS from -156.7 to
  -171.5 ps. Its worst endpoint, ``u_status_crossing.count[158]``, was not
  failing before. The repair had touched the long net behind
  ``place28151`` (``BUFx12f``, 25.2 fF, 61.4 ps) on that path, which then
  took the placement estimate with the platform's resistance in place of
  its extraction. The round therefore runs no setup repair.
- The third trial added the stages one at a time, with no setup repair and
  no swaps: 46 buffers and the same -18.9 ps.

Route guides
------------

On the second round's routed database, the repairs of the earlier trials
stopped in the global router, with ``GRT-0703`` inside an incremental
route and with signal 11 in its callback without one (``eco-rounds.rst``).
The session takes every route guide off first (1,422,501), runs without the
global router, and at the end gives the 1,421,047 guides of unchanged nets
back from the round's starting database. The 93 nets that are new or whose
pins changed (46 skew nets, the 43 leaf nets and four nets of the slew
repair) lose their wires, and a global route on the routed database routes
only those. The session stops if a net of two or more pins is left
without a guide.

Routing
-------

The routing ECO repaired slew (1 buffer) and hold (30 buffers for 27
endpoints) at the three corners and legalized the 79 new or moved cells
(at most 1.6 um). It sent back 655 nets, 441 of them scan enable nets, and
routed them in one session: 10,280, 1,158, 621, 27, 4, 4, 5 and then 0
violations, no antenna violation, 2,877 s for the session with the memory
peak at 47.3 GB. The open-net stage found no net without a wire (17 s). The
final stage took 411 s.

==================== ============== =============== ===========
Figure               ``eco-rounds`` setup session   routed
==================== ============== =============== ===========
setup WNS at SS (ps) -36.5          -16.9           -17.4
setup TNS at SS (ns) -0.87          -0.09           -0.10
failing endpoints    109            12              16
hold, worst (ps)     +8.3           \-              +5.8 (FF)
standard cells       119,014        \-              119,093
SLVT share           17.2%          \-              17.2%
==================== ============== =============== ===========

The routed figures are those of the final stage. TT and FF meet setup by
132.4 and 200.9 ps, and hold is +19.2, +12.1 and +5.8 ps at SS, TT and FF.
The clock-pin slew is at most 48.7 ps at SS.

What is left
------------

The 16 endpoints at SS from the final extraction:

=============================================== ========= ========= ========
Endpoint                                        Endpoints Worst     TNS (ps)
=============================================== ========= ========= ========
``u_replay_scheduler.lane_line``                9         -17.4     -42.3
context ``check_failed``                        4         -9.0      -29.2
``u_replay_scheduler.read_granted_two[9]``      1         -16.1     -16.1
``u_replay_scheduler.read_granted[6]``          1         -3.5      -3.5
context 8 ``buffered_one``                      1         -4.4      -4.4
=============================================== ========= ========= ========

Most of these registers had too little slack on their own outputs for a
buffer. ``lane_line[52]`` had 31.4 ps there and ends behind a 37-load net from
``place22049`` and an ``OR5x1`` of 135.7 ps. The ``check_failed`` paths
start at history bank 7, clocked at 430.0 ps, and end on registers clocked
at 350.7 ps, through ``rebuffer36540``, an LVT buffer of 80.7 ps on a long
net. Their own outputs miss as well. ``lane_line[126]``, ``[135]``,
``[97]`` and ``[104]`` (-3.6 to -0.3 ps) did not miss after the skew in
the setup session and miss after the route.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on this database at ``88dbc9b``,
with a rehearsal of CI in a clean clone of the same commit beside it: the
command ended SIGNOFF OPEN with 28 checks passing, slack open and nothing
else failing. Every own step of ``make signoff`` passed, and each ``-bad``
target failed its spoilt inputs.

::

   OPEN  slack        38 of 39 items passed, 1039 s
           fail setup/func/SS: -0.017392 ns (at least 0), u_replay_scheduler.gen_context[10].u_context.busy$_SDFFE_PN0P_/QN to u_replay_scheduler.lane_line[52]$_DFF_P_/D; 16 of 28253 endpoints miss, by 0.09542 ns in all
   PASS  clocks       16 of 16 items passed, 1462 s
   PASS  electrical   13 of 13 items passed, 1033 s
   SIGNOFF OPEN frontage_ipf (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

============================= ============== ============
Figure                        ``eco-rounds`` this run
============================= ============== ============
setup WNS at SS (ps)          -36.5          -17.4
setup TNS at SS (ns)          -0.87          -0.10
failing endpoints             109            16
hold, worst (ps)              +8.3           +5.8
worst slew (ps)               304.0          304.0
clock port skew at SS (ps)    17.8           18.0
``core_clk`` insertion (ps)   381.2          381.4
skew over the registers (ps)  84.7           88.0
clock-pin slew at TT (ps)     \-             37.9
standard cells                119,014        119,093
power at TT (mW)              68.0           68.0
IR at 1.25 times, VDD and VSS 0.97%, 1.17%   0.97%, 1.17%
============================= ============== ============

No port register moved: the clock port skew stays at 18.0 ps against the
limit of 45.5 ps. The hand-off read-back passed at SS and FF on 1,178 port
figures each. Power by group at TT: SRAMs 14.99 mW (an estimate,
typical-only views), clock 18.71, registers 13.48, logic 20.50, leakage
0.35, 68.02 mW in all. IR at 1.25 times with each SRAM at its stated
power: VDD 6.80 mV (0.97%), VSS 8.17 mV (1.17%), maps in
``ir-map-vdd.png`` and ``ir-map-vss.png``. ``runs/signoff.csv`` was
written by this run.

The CI rehearsal passed in 1,636 s beside the sign-off run.

.. image:: eco-round-skew.png

Not done
--------

- No setup repair ran in this round, for the reason above. The resistance
  of the placement estimate is still not calibrated.
- A probe on the final database, whose script is not kept in the
  repository, sized up by one step each cell with an output slew over 40 ps
  on paths within 5 ps of failing, with the final extraction kept: 14 cells,
  -17.4 to -15.5 ps and TNS -95.4 to -61.9 ps in the session, 10
  endpoints. Its first pass made the worst path 1.8 ps worse through the
  larger input loads. It was not routed, and a fourth round on it was not
  started, since it leaves the block short of passing.
- Hold at FF is +5.8 ps. A top that times the block flat may see a few ps
  less, which this figure leaves little room for.
- ``flow/eco_setup_skew.tcl`` repeats the start of
  ``flow/eco_setup_round.tcl``, ``flow/eco_setup.tcl`` and
  ``flow/eco_route.tcl`` (reading, estimates and the net and cell lists;
  duplicates D1 to D3). The earlier rounds keep their scripts so that their
  databases stay valid.
- The 86 ps between the ``busy`` registers and ``lane_line`` remain in the
  tree. The round moves single registers; the tree itself was not rebuilt.
