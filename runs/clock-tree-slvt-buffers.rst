Clock trees with SLVT buffers, and the lane line copies
=======================================================

Three runs from placement through the clock trees, made after the sign-off
run of ``signoff-routed-dr24.rst`` to choose the next route. Each started
from a placed database and ran ``make global-route`` on four or six threads
beside other runs. The figures are the tree stage's report at SS
(``cts.rpt``), with placement parasitics.

Where the skew comes from
-------------------------

On the routed current RTL most setup misses start at a context's ``busy``
register. We timed every core_clk register of the final database at SS in
OpenSTA, with the final SPEF, and grouped them by the clock gate above them:

============================== ========= ================= ==============
Group                          Registers Gate means (ps)   Inside a gate
============================== ========= ================= ==============
free registers                 3,615     463.6             443.5 to 507.7
contexts (12 gates)            533 each  447.8 to 483.8    35 to 55 ps
filter entries (64 gates)      46 each   441 to 501        about 2 ps
recorder regions (4 gates)     62 each   441.3 to 465.5    about 4 ps
============================== ========= ================= ==============

The tree stage had balanced each gate's mean to the free registers' mean
within a delay step, but after the repairs and the route the gate means
spread over 36 ps in the contexts and 60 ps in the filter. Inside each
context the 533 registers spread by another 35 to 55 ps. On the worst path
the launching ``busy`` of context 10 arrives at 495.3 ps and the capturing
``lane_line[116]`` at 468.5 ps (late arrivals). The 5% OCV then takes the
early capture down to 412 ps, so a 440 ps insertion costs about 45 ps of
every such path before any skew.

The changes
-----------

- ``next2`` (``4e64285``): the filter's own copies of the lane lines (five
  a lane, kept apart in synthesis), root buffers named apart from their
  nets, the tree stage in two sessions and a hold margin of 15 ps at global
  route.
- ``next3`` (``d305b7b``): as ``next2``, with SLVT clock buffers (tree, root,
  delay and SRAM clock buffers), the delay step at 21.5 ps and the SRAM
  buffer delay at 38 ps to match.
- ``next4`` (``cd9fc7c``): the current RTL with the flow of ``next3`` and the
  setup swaps after the tree's bounded repair.

In ``runs.rst`` the rows ``clock-tree-lane-copies``,
``clock-tree-slvt-copies`` and ``clock-tree-slvt-swaps`` are ``next2``,
``next3`` and ``next4``.

At SS a BUFx12 drives 46 fF in 37.0 ps as SLVT and in 43.7 ps as LVT
(the kit's Liberty), about 15% faster.

Results after the tree
----------------------

================================= ============== ============== ============== ==============
Figure                            current flow   ``next2``      ``next3``      ``next4``
================================= ============== ============== ============== ==============
Setup WNS (ps)                    -53.4          -73.8          -51.9          -45.2
Setup TNS (ns)                    -13.17         -43.67         -22.62         -0.28
core_clk registers, mean (ps)     476.1          467.5          386.2          412.0
core_clk registers, spread (ps)   73.4           73.1           74.6           81.2
contexts, spread (ps)             61.7           52.3           50.4           48.9
SRAM clock pins (ps)              504.0 to 509.6 487.4 to 506.7 406.8 to 415.7 404.1 to 438.1
Hold buffers                      3,114          3,050          2,559          2,598
Hold WNS, worst corner (ps)       +9.4           +9.3           +9.8           +9.6
SLVT share                        9.4%           11.0%          13.4%          14.0%
Standard cells                    117,701        120,700        120,124        117,100
================================= ============== ============== ============== ==============

The SLVT tree takes 81 ps off the insertion (386 against 467 ps), needs 491
fewer hold buffers and gains 22 ps of WNS and 21 ns of TNS on the same RTL.
The spread stays about 74 ps, since the balancing still moves gates in
whole delay steps and leaves each context's own sub-tree as it is.

The lane line copies cost more than they give. With them the worst path
after the tree moved to the stream index's ``lookup_valid`` into the
contexts' ``fetch_room`` (-73.8 ps), and TNS grew from -13.2 to -43.7 ns
with the LVT tree and to -22.6 ns with the SLVT tree, against -13.2 ns
without copies. As in ``placement-lane-copies.rst``, the extra loads and the
wider filter stretch the selection logic. The copies are therefore not
taken into the current RTL, and ``next4`` combines the SLVT tree with the
RTL without them.

In ``next4`` the swaps after the tree's bounded repair changed 2,263 cells
in seven rounds (1,990, 171, 47, 17, 12, 14 and 12, then none) in 576 s and
took TNS from about -13 ns to -0.28 ns before the hold repair. The worst
paths left are the status crossing's event counter (from
``u_l2_request_port0.prefetch_valid`` into ``u_status_crossing.count[159]``,
-45.2 ps) and the stream index's ``lookup_hit`` into the contexts'
``fetch_room`` (-26.3 ps and better).

Global route of ``next4``
-------------------------

``make global-route`` on eight threads, alone on the machine, from the tree
database above (3,879 s, of which 1,041 s global routing and 1,477 s hold
repair). It routed without overflow, and the figures at SS on global-route
parasitics compare with the global route of the routed current flow
(``route-dr24.rst``) as follows:

================================= ============== ==============
Figure (``grt.rpt``)              current flow   ``next4``
================================= ============== ==============
Overflow                          0              0
Setup WNS before hold repair (ps) -178.3         -113.9
Setup WNS after hold repair (ps)  -131.7         -84.6
Setup TNS after hold repair (ns)  -80.32         -22.95
Hold WNS, SS / TT / FF (ps)       +9.7 / +2.6 /  +27.8 / +18.8 /
                                  -2.3           +9.2
Hold buffers                      3,114          4,078
SLVT share                        9.4%           13.8%
Standard cells                    118,034        118,712
================================= ============== ==============

The hold repair with its 15 ps margin found 1,469 endpoints and added 1,480
buffers, and it took setup from -113.9 to -84.6 ps, since the estimate is
made again after it. The worst paths are in the old classes, context 10's
``busy`` into ``lane_row`` (-84.6 ps) and ``lane_line`` into the filter's
``stage_repeat`` (-81.6 ps). The core_clk registers arrive from 391.6 to
471.0 ps (mean 432.2 ps), the contexts from 391.6 to 461.2 ps and the filter
entries from 413.9 to 471.0 ps. This global route was not taken to detailed
routing in this record.

Tool faults met
---------------

- ``repair_design`` after the tree stopped with ``[ERROR ORD-2018] Pin is not
  ITerm or BTerm or modITerm`` in ``next2``, on a netlist in which the
  balancing and the chain order had removed cells through the database.
  The current flow had passed the same step by chance. The repairs after the
  tree now run in a separate session (``flow/cts_repair.tcl``), which
  reads the written database.
- Threshold swaps in the global-route stage, followed by
  ``estimate_parasitics -global_routing``, stopped with ``[ERROR EST-0104]
  inconsistent parasitics state``, inside an incremental route and outside
  it. With placement parasitics the estimate after the swaps runs, and it
  matters. One trial read -25.6 ps right after 3,004 swaps and -52.3 ps once
  the estimate was made again. The swaps now follow the tree's bounded
  repair, with the estimate made again after each round.
