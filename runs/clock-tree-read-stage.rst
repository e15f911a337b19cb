Clock trees and global route with the new history read stage
============================================================

Made from the RTL of ``8a4cf02`` (DR-27 to DR-30) with the flow of
``45c1d94``, on four threads. The RTL carries the line counts in the record
type, makes the first-record check beside the banks and takes the filter's
replace mask from a register. The flow balances the gated branches by
measured arrival, feeds the SRAM clocks by arrival, bounds the setup repair,
includes the TT corner in each repair, ends the chains on ungated registers
and buffers each scan port. The setup repair after the tree was first run
with a tenth of the failing endpoints in each pass. It ran for over 50
minutes at three corners without printing a second line, and was stopped. With the worst endpoint only in each of 20 passes (``648d3f1``) it
took 206 s. A second tree run on the same placement added the scan chains'
regrouping by clock leaf (``648d3f1``), in a copy of the build folder.
Timing is from the flow's reports at the slow corner for setup, on
placement parasitics after the tree and on global-route parasitics after
global route.

Results
-------

============================================ ================== ================== ==================
Figure                                       Shallow enables    Read stage         Read stage,
                                             (previous record)                     chains by leaf
============================================ ================== ================== ==================
Synthesized cells                            110,868            110,420            110,420
Placed: WNS, TNS                             -16.2 ps, -0.05 ns +2.3 ps, 0.00 ns   (same placement)
After the tree: slow setup WNS               -132.4 ps          -39.5 ps           -35.4 ps
After the tree: slow setup TNS               -104.9 ns          -8.28 ns           -9.00 ns
After the tree: hold WNS (SS, TT, FF)        -2.0 ps (FF)       +15.6, +13.4, +8.4 +16.0, +14.3, +9.3
Hold misses before repair (scan, SRAM, data) \-                 1,748, 308, 62     655, 309, 62
Hold buffers after the tree                  \-                 5,528              2,658
Hold repair after the tree                   \-                 2,932 s            900 s
Global route overflow                        0                  0                  0
After global route: slow setup WNS           -190.1 ps          -118.6 ps          -132.3 ps
After global route: slow setup TNS           -164.2 ns          -54.83 ns          -53.05 ns
After global route: hold WNS (SS, TT, FF)    +2.0 ps            +13.0, +10.0, +1.7 +19.6, +10.6, +5.0
Standard cells after global route            120,479            119,357            116,215
Hold buffers after global route              6,546              5,973              2,864
============================================ ================== ================== ==================

Clock arrival at SS after the tree, from ``flow/clock_groups.tcl`` (the
tree stage's report, placement parasitics)::

   clock    group              pins earliest     mean   latest   spread
   core_clk contexts           6396    415.6    445.4    478.4     62.8
   core_clk filter_entries     2944    431.0    463.6    494.2     63.2
   core_clk free_registers     3605    426.2    444.3    459.0     32.8
   core_clk port_registers      222    426.2    447.9    459.0     32.8
   core_clk recorder_regions    248    437.5    441.1    444.2      6.7
   core_clk srams                10    444.4    465.6    471.4     27.0
   ahb_hclk all                 516    208.5    213.7    217.2      8.7

Before the balancing the free registers' mean was 467.0 ps and the gated
registers' 447.7 ps. The stage took one delay buffer out of the free trunk
and moved 54 of the 76 gates, which left 445.2 and 453.1 ps. All registers
of ``core_clk`` now arrive from 415.6 to 494.2 ps (440.7 to 584.9 ps in the
previous record) and the SRAMs at 444 to 471 ps (540 to 564 ps). The port
registers lie within 21 ps of their mean, against the 45 ps that sign-off
allows. At global route the estimate moves each group up by about 18 ps
and the SRAMs' spread grows to 44 ps.

The history read no longer binds. The worst paths after the tree and after
global route run from a context's ``buffered_one`` register through the line
selection into the lane registers (-39.5 ps, -118.6 ps). On the worst one
the context is clocked at 478 ps and the lane register at 388 ps (early,
with the 5% derate), and 811 ps of it is data. The data runs through the
find-first-three over 12 contexts and the lane select's fan-out to 46 bits,
with a 52 ps wire.

Failing endpoints after global route, by start and end (placement
parasitics on the global-routed database, 1,316 endpoints)::

   572  context buffered_one -> the selection's takes -> context line buffers
   112  ingress line register -> recorder region registers
   102  demand broadcast register -> contexts' deficit
    80  context buffered_one -> lane line registers
    48  index pointer -> contexts' base (span check and confirm)
    48  history SRAM -> context line buffers
    42  ingress line register -> recorder write data

The line selection and its takes are now the class to fix. The selection
of one cycle decides both the lanes and each context's buffer update, and
it spans the contexts, which are spread over most of the bank band. The
filter's compare into the verdict stage, the worst path of the routed freeze
design, is down to two endpoints.

Scan chains by clock leaf. Regrouping each chain's flops by the clock net
at their clock pin put 11,309 of 13,691 links within one leaf and cut the
scan links' hold misses from 1,748 to 655. The hold buffers after the tree
fell from 5,528 to 2,658 and the hold repair from 2,932 s to 900 s. The
SRAM inputs (309 misses before repair) remain the second cause, because
each fakeram input needs about 50 ps of hold at all corners.

With the chains regrouped, the worst path after global route is instead
the first-record check, from bank 7 into a context's ``check_failed``
(-132.3 ps). Bank 7 is clocked at 496 ps, the latest of the SRAMs (456 to
496 ps at global route, against a register mean of 468 ps), the context at
405 ps, and after the SRAM's 240 ps the path spends 105 ps on the wire from
bank 7 to the bank multiplexer, 90 ps in an OR4 driving 17 fF at a 149 ps
slew, and 350 ps in the compare, its broadcast and the context's gate. The
SRAM feed is chosen by the arrival of the feeding net plus an assumed
45 ps for the SRAM's buffer and wire. At global route that buffer takes
more, and the nets within reach of bank 7 arrive late. The next tree
run measures each SRAM's arrival after hanging it and moves a late one to
an earlier net. The totals of the two runs are close (-54.8 and
-53.1 ns), and the regrouped chains save 3,142 cells, so the regrouping
stays.

Neither tree was taken to detailed routing, since setup at global route
misses by over 100 ps, and the ECO stage was not run on this design.
