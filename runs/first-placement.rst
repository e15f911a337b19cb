First synthesis and placement
=============================

Made from commit ``62cc7f4`` with the RTL at 16 contexts and the flow of
commit ``b4cc1ca`` on four threads (``make place``). Timing is the placement
report at the slow corner with ideal clocks. No ``repair_timing`` ran in this
placement, only ``repair_design``.

Cell counts
-----------

=========================== =========== ===========================================
Point                       Cells       Notes
=========================== =========== ===========================================
synthesis                   88,600      11,049 um2 of cells, 10,239 flops, 29 ICGs
placement                   90,205      with 10,786 buffers, without 5,003 taps
=========================== =========== ===========================================

The plan expected about 50,000 placed cells at 16 contexts, with about 520
cells a context. Synthesis of the replay units alone gave 41,926 cells at 16
contexts, about 2,350 a context: the two record entries (134 flops), the
pointer, span and pacing registers, and the input multiplexers that every
ASAP7 flop needs, since no flop in the library has an enable. The filter takes
about 23,600 cells, because each of its 64 entries compares 46 bits on both
lanes. The context range of 12 to 20 therefore moves the block by about 9,400
cells either way, and even 12 contexts leave it far above 50,000. We set
``NUM_CONTEXTS`` to 12, the count nearest the target, and keep the overrun
listed against the plan. The locked ceiling is 100,000 cells.

Floorplan at this size
----------------------

The outline came from the synthesized area at 52%:
(11,049 + 7,373) / 0.52 = 35,428 um2, which is a core of 230.9 x 153.9 um at
1.5:1 (570 rows), inside a die of 237.3 x 158.2 um. The plan's first estimate
was 204 x 136 um. Utilization after placement was 55.3%, and SLVT cells were
9.1% of the instances.

.. image:: first-placement.png
   :width: 600

Timing
------

::

   Worst setup slack: -156.7 ps
   Total negative setup slack: -140428.6 ps
   -156.7 ps  u_replay_scheduler.lane_line[10]$_DFF_P_/QN -> u_issue_queue.entry[0][19]$_DFFE_PP_/D
              18 stages, launch 74 ps, cells 822 ps, wires 113 ps, largest _127162_ (OR5x1_ASAP7_75t_R) 97 ps
   -156.5 ps  u_replay_scheduler.lane_line[10]$_DFF_P_/QN -> u_l2_request_port0.prefetch_request[10]$_DFFE_PP_/D

Of the 1,458 failing endpoints, 906 are issue-queue entries and 122 the port
request registers, all behind the filter stage (edge 5 to edge 6). The worst
path spends about 330 ps in the 46-bit compare and its OR4 and OR5 reduction,
100 ps in the hit qualification, 180 ps in a three-level buffer tree that fans
the filter's keep decision out to the data multiplexers of all queue entries,
and the rest in those multiplexers. The plan estimated this stage at 815 ps
with wires, and it arrives at about 1,010 ps. The recorder (228 endpoints, worst
-32 ps), the index (120, -25 ps) and the bank address registers (34, -34 ps)
fail by less.

Next: timing repair at placement, and taking the keep decision off the queue
entries' data path in the RTL.
