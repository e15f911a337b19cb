Clock trees with leaf balancing
===============================

Made from the RTL of ``dfb5959`` (the DR-24 scheduler change) with the flow
of ``dfb5959``, on eight threads. The trial tree stage of ``9b1a843`` (branch
``cts-leaf``) ran on a copy of the same placement, beside the committed one.
Figures are from the tree stage's report (``build/flow/reports/cts.rpt``,
placement parasitics, slow corner for setup) and from
``scripts/setup_classes.tcl``, which groups the failing setup endpoints by
launching and capturing register.

The trial adds two steps after the committed balancing of the gated
branches. Every clock leaf earlier than the 90th percentile of the leaf
means gets BUFx4 delay buffers ahead of its driver, in two measured passes,
and each SRAM clock is padded with BUFx4 to the registers' target after it
is hung. The aim was the spread inside the contexts' branches (about 60 ps),
which the previous record showed on the worst paths after global route.

Results
-------

============================================ ============== ==============
Figure                                       Committed      Leaf balancing
============================================ ============== ==============
Placed: WNS, failing endpoints (ideal)       -14.4 ps, 1    (same)
Leaf buffers                                 \-             1,104
``core_clk`` registers, earliest to latest   436.3 to 507.8 467.5 to 520.1
Contexts: mean, spread                       471.1, 61.7    486.3, 36.1
Free registers: mean, spread                 483.1, 37.7    502.8, 36.7
SRAMs: earliest to latest                    504.0 to 509.6 504.3 to 517.3
Slow setup WNS after the tree                -53.4 ps       -54.2 ps
Slow setup TNS after the tree                -13.17 ns      -22.37 ns
Failing endpoints after the tree             960            1,340
Hold misses before repair (scan, SRAM, data) 735, 330, 82   734, 273, 78
Hold buffers                                 3,114          3,029
Tree stage time                              3,041 s        3,668 s
============================================ ============== ==============

The largest classes of failing endpoints after the tree (count, worst slack,
mean launch-less-capture skew)::

   committed
   222  -24.8 ps   5.0 ps  context busy            -> context line buffers
   156  -31.4 ps  11.8 ps  scheduler priority_mask -> context line buffers
    84  -36.7 ps   9.6 ps  demand broadcast        -> context deficit
    81  -36.0 ps  25.2 ps  ingress line            -> recorder regions
    49  -45.3 ps   8.1 ps  context line buffers    -> lane lines
     6  -53.4 ps  11.7 ps  L2 port valid           -> PREFETCHES_ISSUED counter

   leaf balancing
   793  -41.9 ps  19.4 ps  scheduler priority_mask -> context line buffers
    75  -36.0 ps  22.2 ps  ingress line            -> recorder regions
    62  -40.9 ps  32.2 ps  count return            -> context deficit
    39  -47.1 ps -10.0 ps  context line buffers    -> lane lines

Leaf balancing halved the spread inside the contexts, but it raised every
early leaf to a target set by the latest ones. The free registers, which
were already late, ended 16 ps after the contexts on average instead of
12 ps, and the scheduler's free registers launch into every context's line
buffers. That class grew from 156 to 793 endpoints and the total negative
slack by 70%. The trial is therefore not taken, and its global route was
stopped. A later attempt would have to hold the free registers at or
before the contexts' target, not pad them with everything else.

With the committed tree, most classes have under 12 ps of mean skew, and
their misses come from logic depth rather than clock spread. They are the
line selection's takes into the contexts' buffers, the demand and count
updates of the deficits, and the ingress line's region compare. The single
worst path is the PREFETCHES_ISSUED event counter, whose 32-bit adder ran
through 24 cells. ``d187617`` rebuilds the counters' carries as a log-depth
AND (see Event counters).

Event counters
--------------

Each event counter adds at most three a cycle, so above its low two bits the
carry into a bit is the AND of the bits below it, built in doubling steps.
A Yosys SAT proof shows the new function equal to ``value + step`` for every
input and fails once on a broken carry, and the 12 bench runs pass with it
and fail with the broken carry. Placed with the same placement stages on eight
threads, the RTL of ``d187617`` gives 110,636 cells and a slow setup WNS of
+10.9 ps with no failing endpoint at ideal clocks (-14.4 ps and one
endpoint, the counter, before). Its trees (``make global-route`` of
``1947bd3``, the flow of main with the global-route trial of
``route-dr24.rst``) came out
worse than those of ``dfb5959``: slow setup WNS -62.5 ps and TNS -41.82 ns
after the tree, against -53.4 ps and -13.17 ns. The contexts arrive at a
mean of 436.9 ps and the free registers at 467.9 ps, 31 ps apart against
12 ps, although the balancing step reported the gated and the free
registers within 9 ps of each other (475.3 and 466.4 ps). The balance is
measured before the SRAM clocks are hung, the cells legalized and the
holds repaired, and it does not hold through them on this placement. The
class report shows the result, with 971 of the 1,709 failing endpoints from
the scheduler's ``priority_mask`` into the contexts' line buffers, with a
mean skew of 27.2 ps against them (-57.6 ps, -25.74 ns). A
last measured pass after legalization is the next change to the tree
stage. The global route of this tree was stopped for the end of the
working time, before any result.

Not run
-------

The trial's global route (stopped), and any detailed route of the trial.
