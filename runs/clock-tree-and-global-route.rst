Clock tree and global route
===========================

Made from commit ``ef6fa7a`` with the flow files of this record, on four
threads, from a copy of the placed database of ``placement-12-contexts``
(the placement of commit ``5191282``: 12 contexts with two-record buffers,
77,478 cells, +18.5 ps at the slow corner with ideal clocks). The current
RTL, with three record pairs a context, has not been taken through these
stages yet. The stages ran on the copy in ``build/cts_dev``:

::

   FLOW_BUILD_COPY=build/cts_dev openroad -exit -no_splash -threads 4 flow/cts.tcl
   FLOW_BUILD_COPY=build/cts_dev openroad -exit -no_splash -threads 4 flow/global_route.tcl

``make cts`` and ``make global-route`` run the same scripts on
``build/flow`` with ``FLOW_THREADS``. They were only checked with ``make -n``,
because ``build/flow`` was being rebuilt from newer RTL at the time.

Both stages load the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF,
0.77 V, 0 C) in one session and repair setup and hold at both. The SRAMs'
typical view serves both corners. The constraints define no generated clock,
so the latencies of the two corners cannot mix in this session. Setup is
timed with the test pins held at 0 as in the functional mode. Hold is timed
and repaired with ``scan_enable`` and ``test_mode`` free, so that the shift
paths count too. Hold does not depend on the period, so the functional
clocks serve for the shift paths. Reading the shift constraints instead
would hold the clock gates' test enable high, and OpenSTA passes no clock
edge through such a gate, which would leave about 6,000 gated flops untimed
in that mode.

Clock trees
-----------

The tree builder used the LVT buffers BUFx4, BUFx8 and BUFx12, with the
clock wires estimated on M5 (19 ohm/um against the platform's average of
51). It built core_clk as a tree for the 24 clock gates (three levels), a
register tree for the 2,973 ungated registers (five to six levels, 375
leaves) and a tree below each gate (two to four levels), and balanced them
with 11 delay buffers. ahb_hclk has 354 ungated and 162 gated registers.

Four changes were made to what the builder gives:

- The SRAM clock pins are taken off before the build. Afterwards each SRAM
  gets a BUFx4 at its clock pin, fed two levels above the nearest leaf of the
  ungated core_clk tree. The feed level and the size were chosen by measuring
  the SRAMs' mean arrival against the registers' at the slow corner: a BUFx8
  beside the leaf buffers came out 25 ps late, a BUFx12 there 20 ps late, a
  BUFx8 one level higher 17 ps early, and the BUFx4 one level higher on the
  mean at both corners.
- The builder leaves a few registers (three here, seven in one trial) on
  nets of an upper level, where they were clocked up to 50 ps early. Each is
  moved to the nearest leaf below its net.
- The builder's first buffers stood 40 to 80 um from the core_clk pin, so the
  port net carried 16 to 20 fF and had 130 to 160 ps of slew behind the
  SDC's BUFx2 driving cell. A BUFx12 now stands at the north end of the
  corridor between the south bank pairs (114.6, 45.6), and another beside the
  ahb_hclk pin in the north-west corner (6.3, 150.1). The core_clk port net
  is now the straight wire up the corridor, 8.7 fF with 71 ps of slew at the
  slow corner. A root buffer put in before the build made the builder skip
  both nets (CTS-0105), and about 3,000 registers were then left
  unbuffered, so both go in after it.
- Legalization turns every cell back to its row's orientation, so
  ``optimize_mirroring`` follows each ``detailed_placement``. Without it the
  wire length rose by 1.2%.

=========================== ============ ============ ============ ============
Clock pins, late arrival     slow, tree   fast, tree   slow, route  fast, route
=========================== ============ ============ ============ ============
core_clk registers (8,817)  371 to 413   212 to 243   380 to 430   216 to 252
core_clk registers, mean    392.5        224.7        404.2        232.1
core_clk SRAMs (10), mean   388.7        224.1        398.7        230.9
ahb_hclk registers (516)    215 to 225   127 to 134   223 to 232   132 to 141
largest clock-pin slew      63.5         31.0         65.1         32.6
=========================== ============ ============ ============ ============

Times are in ps, with the placement estimate at the tree stage and the global
route estimate after it. The spread of core_clk is 42 ps at the slow corner
and 32 ps at the fast one after the tree. The largest clock-pin slew is at
the SRAM clock pins (25 fF on a BUFx4). Read in a session of its own with
the typical libraries, it was 42 ps there after the tree and 44 ps after
global route, and at most 29 ps at the registers, against the limit of
60 ps.

On the global route estimate, the registers on port paths lie within 19 ps
(slow) and 9 ps (fast) of core_clk's mean arrival, and within 5 ps of
ahb_hclk's. The clock gate of the AHB register file, whose enable comes from
the AHB inputs, is clocked about 100 ps before the mean at the slow corner.
Whether sign-off counts a clock gate as a port register was not checked.

Timing repair after the tree
----------------------------

::

   [INFO RSZ-0094] Found 662 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -123.088 |   -60667.5 |    -4921.8 |    662 | u_replay_scheduler.gen_context\[2\].u_context.u_clock_gate.u_icg/ENA
       final |       9 |     773 |       72 |      4 |    77 |    +0.1% |    4.446 |   -53510.3 |        0.0 |      1 | u_issue_queue.tail\[3\]$_SDFFE_PN0P_/D
   Setup repair: 557 s
   [INFO RSZ-0046] Found 305 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -40.516 | -1966.788 | u_fetch_ingress.ingress_line[19]$_DFF_P_/D
       final |       0 |     479 |            0 |    +0.2% |  10.023 |   0.000 | u_history_buffer.gen_bank[4].u_sram.u_macro/wd_in[4]
   Hold repair: 35 s

The worst setup endpoints before repair are the clock gates' enables. A
core_clk gate is clocked about 170 ps before its registers at the slow
corner, since the branch below it is that deep, and the paths to its enable
were timed against an ideal clock at placement. The repair closed them by
sizing and Vt swaps. The worst path left
runs from the lane registers through the filter to the issue queue's tail.

In the first full run the SRAMs were clocked 25 ps after the registers, and
the reads of bank 3 into the contexts' record buffers failed by 6.9 ps. With
the SRAMs on the mean, those paths pass and the run above is the result.

Of the 479 hold buffers, 231 sit behind input ports, whose minimum input
delay of 0 counts from the registers' mean arrival, and 55 in front of SRAM
inputs. The 50 ps hold of the SRAM inputs needed few buffers, because their
data come through the bank multiplexers.

Global route
------------

Signals route on M2 to M7 and clocks on M4 to M7, with the platform's
adjustment of 0.25 on every layer. No overflow was left:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              714487        306280           42.87%             0 /  0 /  0
   M3              891531        349362           39.19%             0 /  0 /  0
   M4              705705        202429           28.68%             0 /  0 /  0
   M5              707524        114939           16.25%             0 /  0 /  0
   M6              552331         81151           14.69%             0 /  0 /  0
   M7              576925         13997            2.43%             0 /  0 /  0
   Total          4148503       1068158           25.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 769038 um

The congestion map shows the band between the bank rows as the fullest
part, where the contexts, the read multiplexers and the line selection sit,
and the north-east and south-east corners as nearly empty. Pin access took
7 minutes of the stage and the routing itself 24 s. The stage writes the
overflow and the usage table to its report, and the picture below is the
router's congestion map (red is full, the SRAMs count as full).

.. image:: clock-tree-and-global-route.png
   :width: 600

On the routes' parasitics setup dropped to -39.8 ps at the slow corner (392
endpoints, again led by a clock gate's enable, of filter bank 5) and fast
hold to +0.6 ps. The repair brought setup to +2.5 ps and hold to +7.7 ps with
one hold buffer, and the incremental route after it left no overflow.

Results
-------

=========================== ============ ============ ============
Figure                      Placed       Tree         Global route
=========================== ============ ============ ============
setup WNS, slow (ps)        18.5         4.0          2.5
setup TNS, slow (ns)        0.0          0.0          0.0
setup WNS, fast (ps)        \-           171.0        179.6
hold WNS, slow (ps)         \-           36.2         37.7
hold WNS, fast (ps)         \-           10.0         7.7
standard cells              77,478       80,768       80,802
clock buffers               \-           1,559        1,559
dummy loads of the tree     \-           1,185        1,185
hold buffers                \-           479          480
standard-cell area (um2)    10,662       11,139       11,146
utilization                 54.9%        56.4%        56.4%
SLVT share                  9.3%         9.7%         9.9%
overflow                    \-           \-           0
run time                    \-           15 min       20 min
=========================== ============ ============ ============

The placed column has ideal clocks. Standard cells count buffers, clock
buffers and the tree's dummy loads, without taps and fill.

Open points
-----------

- The scan chains are not stitched in the placed database. Each flop's scan
  input still hangs on its own output, so the shift paths that the hold
  repair saw are those loops. Once the chains are stitched, the tree stage
  has to run again.
- Nothing was routed in detail, so there is no DRC figure, and sign-off was
  not run on these databases.
- The margins are thin, with 2.5 ps of setup and 7.7 ps of hold at global route.
  On ASAP7, setup usually gains after detailed routing, and hold was
  repaired to 10 ps at the tree and 5 ps at global route.
- The make targets run at eight threads, where the repairs may take other
  paths than at four.
