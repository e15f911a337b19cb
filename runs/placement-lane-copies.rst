Placement with a filter copy of the lane lines
==============================================

Made from commit ``47749e3`` with the change below, which was tried and then
not kept, so the repository does not hold it. The run used eight threads (``make place FLOW_THREADS=8``, synthesis included). Timing is
the placement report at the slow corner with ideal clocks and the functional
constraints.

Change
------

In the placement with three record pairs every failing path started at a
lane line register, which fed the 64-entry compare, the bounds compare, the
issue queue and both port registers through one buffer tree. The worst path
reached the first compare gate at 180 ps, 125 ps of it in two buffers and
their wires.

The scheduler now registers the two lane lines twice from the same D inputs.
The copy, ``filter_line``, drives only the filter. The original ``lane_line``
drives the issue queue and the ports. Both load at edge 5, so the ports see
the same requests in the same cycles.

The bench gives the same results before and after. All runs pass except
``workload``, which stays at 1,935 prefetches per 1,000 cycles against its
goal of 2,000, and the trigger latency stays 7 cycles. Lint with
``verilator --lint-only -Wall`` reports the same three warnings as before.

Yosys merges flops with the same D and clock. A ``(* keep *)`` on the variable
or on the ``always_ff`` did not stop this in a small test with the slang
frontend, because the attribute does not reach the flop cell. The copy is
therefore its own module, ``duplicate_register``, marked ``keep_hierarchy``.
It is not flattened, so the merge cannot reach it. The synthesized netlist
holds the module with 92 flops and 92 inverters (QN to Q), next to the 92
original flops.

Tool output
-----------

Synthesis:

::

   99459 2.01E+04 frontage_ipf
     184   33.534 duplicate_register$frontage_ipf.u_replay_scheduler.u_filter_line

Placement:

::

   [INFO RSZ-0094] Found 1851 endpoints with setup violations.
          0* | ... | -413.693 |  -261308.3 |  -185101.6 |   1851 | u_l2_request_port0.prefetch_request\[3\]$_DFFE_PP_/D
       final | ... | -153.021 |   -62855.1 |   -41837.0 |   1582 | u_l2_request_port0.credit_count\[3\]$_SDFFE_PN1P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Setup repair: 507 s
   -156.9 ps  u_replay_scheduler.u_filter_line/q[37]$_DFF_P_/QN -> u_l2_request_port0.credit_count[3]$_SDFFE_PN1P_/D
   -156.7 ps  u_replay_scheduler.u_filter_line/q[37]$_DFF_P_/QN -> u_l2_request_port1.prefetch_request[3]$_DFFE_PP_/D
   -154.6 ps  u_replay_scheduler.u_filter_line/q[37]$_DFF_P_/QN -> u_l2_request_port1.prefetch_request[9]$_DFFE_PP_/D
   -153.8 ps  u_replay_scheduler.u_filter_line/q[37]$_DFF_P_/QN -> u_l2_request_port1.prefetch_request[53]$_DFFE_PP_/D
   -153.8 ps  u_replay_scheduler.u_filter_line/q[37]$_DFF_P_/QN -> u_l2_request_port1.prefetch_request[6]$_DFFE_PP_/D

Results
-------

=========================== ===================== =====================
Figure                      Three record pairs    Filter copy
=========================== ===================== =====================
Synthesized cells           99,327                99,459
Standard-cell area (um2)    12,815                12,869
Core (um)                   241.4 x 160.9         242.2 x 161.5
Placed standard cells       100,920               102,494
Of which buffers            12,195                13,723
Utilization after placement 55.8%                 55.9%
SLVT share                  10.5%                 8.9%
WNS before repair (ps)      -222.8                -413.7
WNS (ps)                    -38.9                 -156.9
TNS (ns)                    -1.84                 -42.78
Failing endpoints           142                   1,106
=========================== ===================== =====================

The copy made timing worse. Global placement put the filter somewhere else:
its entry banks spanned x 112 to 243 um (median 197) and now span x 9 to
215 um (median 102), while the queue and the ports stayed in the east. The
hit reduction of the worst path now runs from x 78 um to 224 um and back to
200 um, and the path ends at 1,009 ps. The copy reaches the first compare
gate at 231 ps, later than before, through the inverter that the module
boundary leaves behind the flop and a buffer tree over the wider filter.

The failures are no longer only in the filter stage:

=============================================== ========= ==========
Endpoints                                       Failing   Worst (ps)
=============================================== ========= ==========
Line registers in the contexts                  652       -73.6
Port request registers                          112       -156.7
Lane line registers and their copies (D)        106       -112.6
Lane row registers (D)                          12        -122.4
Queue pointers and count, port credit counters  18        -156.9
Other endpoints                                 206       \-
=============================================== ========= ==========

The lane registers met timing at their D inputs before. Now the
originals sit at x 190 to 233 um beside the queue and the copies at x 72 to
214 um, and even the lane rows, which were not copied, miss by 122 ps, so the
selection logic in the scheduler was stretched with them.

What remains
------------

The copy does not help while the placer is free to spread the filter's 64
entries over the core, and where it puts them changes from run to run. The next run should keep the filter, the issue queue
and the port registers together (a placement region for the filter stage)
before copies of the lane lines are judged again. Until then the change is
not worth its 184 cells.

.. image:: placement-lane-copies.png
   :width: 600
