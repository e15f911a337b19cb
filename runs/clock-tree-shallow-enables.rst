Clock trees and global route with shallow clock-gate enables
============================================================

Made from the placement of ``placement-shallow-enables.rst`` with
``flow/cts.tcl`` and ``flow/global_route.tcl`` as of that record's commit, on
four threads (``make global-route FLOW_THREADS=4``), beside the detailed
route of the freeze design. A first try of the tree stage was stopped by the
kernel's out-of-memory killer while the mutant run compiled. The second ran
alone with the router. Timing is at the slow corner for setup and the fast
corner for hold, both loaded in one session.

Results
-------

=================================== ========================= =======================
Figure                              Freeze RTL (``306fb71``)   Shallow enables
=================================== ========================= =======================
After the tree: slow setup WNS      -169.7 ps                 -132.4 ps
After the tree: slow setup TNS      -105.8 ns                 -104.9 ns
After the tree: fast hold WNS       -2.5 ps                   -2.0 ps
Global route overflow               0                         0
After global route: slow setup WNS  -195.0 ps                 -190.1 ps
After global route: slow setup TNS  -176.8 ns                 -164.2 ns
After global route: hold WNS        0.0 ps                    2.0 ps
Standard cells after global route   121,222                   120,479
Hold buffers                        5,729                     6,546
core_clk register arrival (slow)    452.6 to 561.8 ps         440.7 to 584.9 ps
=================================== ========================= =======================

No clock gate is among the failing paths any more. The worst paths at
global route are the history reads into the contexts' count and check
registers::

   -190.1 ps  u_history_buffer.gen_bank[3] rd_out[56] -> gen_context[7].u_context.buffered_two
   -186.6 ps  ... -> gen_context[4].u_context.buffered_two
   -174.9 ps  ... -> gen_context[10].u_context.buffered_two
   -172.6 ps  u_history_buffer.gen_bank[7] -> gen_context[11].u_context.check_failed

On the worst path the SRAM is clocked at 549 ps and the context register at
419 ps (early arrival with the 5% derate), and 130 ps of the miss is skew.
The read (240 ps), its wire to the bank multiplexer (103 ps) and 590 ps of
logic through the count tree and the context's count update take the rest. The
SRAMs hang two levels above the nearest register leaf and arrive at 540 to
564 ps, against a register mean of 515 ps. The contexts sit behind their
gates. In the freeze design's global-routed database, read by hand with
placement parasitics, each context's registers averaged 495 to 537 ps
against 520 ps over all registers, and this path's register is at the early
end of its context.

One trial followed, which was stopped and not kept. It fed the SRAM clock
buffers four tree levels above the nearest register leaf instead of two, and
ran a setup repair after the electrical repair, bounded to 20 passes on the
worst paths (``repair_timing -setup -repair_tns 0 -max_passes 20``). The repair went
from -154.9 to -134.9 ps in its 20 passes and then printed nothing for 15
minutes, so it was stopped before the global route.

A second trial, also not kept, fed only the eight history banks' clock
buffers four levels above the leaf and kept the stage otherwise unchanged
(tree and global route of this record's placement, four threads, beside
the second sign-off run). The banks then arrived at 484 to 575 ps (mean
521 ps, against 524 ps over the registers) instead of about 550 ps:

====================================== =============== ===============
Figure                                 Two levels      Banks four up
====================================== =============== ===============
After the tree: slow setup WNS         -132.4 ps       -138.5 ps
After the tree: slow setup TNS         -104.9 ns       -135.7 ns
After global route: slow setup WNS     -190.1 ps       -179.5 ps
After global route: slow setup TNS     -164.2 ns       -207.8 ns
After global route: fast hold WNS      2.0 ps          -6.9 ps
Hold buffers after global route        6,546           7,034
====================================== =============== ===============

After the tree the worst path was the index pointer into a context's fetch
window (-138.5 ps). After global route it was the history's bank-select
register into the contexts' check (-179.5 ps), then a read-valid register
into a context's row field (-167.6 ps). The worst slack gained 10.6 ps but
the total lost 44 ns, and the paths that lost it were not broken down.

Moving the SRAM clocks alone therefore does not pay (second trial). For the
next run, the clock of the context registers must be brought toward the
rest by balancing the gated branches against the free ones, and the flow
needs a setup repair after the tree that ends in bounded time.
