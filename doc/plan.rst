Frontage-IPF block plan
=======================

Frontage-IPF is the instruction-footprint replay prefetcher that sits beside the
instruction fetch unit of each core. It watches the retire-order stream of L1
instruction misses, packs it into spatial-footprint records and keeps them in a
circular history. When a later miss matches the start of a recorded stream, a
replay context walks that history and sends the recorded lines to the L2 as
prefetches, paced so that they stay a set number of windows ahead of demand.
The pacing follows the window control of "RnR: A Software-Assisted
Record-and-Replay Hardware Prefetcher" (section on replay timing control,
Fig. 5).

The block is one flat level, ``frontage_ipf``, built once in ASAP7 and stamped
64 times on the server die. The core clock runs at 1.1 GHz (909 ps) at the slow
corner. The AHB-Lite configuration port runs at 500 MHz from the fabric,
asynchronous to the core. The port-level behaviour, the register map and the
outcome of each collision are specified in the Frontage-IPF interface
specification.

Function
--------

Records and regions
~~~~~~~~~~~~~~~~~~~

A line address is the physical address bits [51:6], 46 bits wide. A region is
1 KB and holds 16 lines. The region address is line[45:4] and the line's
offset in its region is line[3:0].

The recorder keeps up to four open regions in the order in which they were
opened. A recorded miss whose region is already open sets its line's bit in
that region's footprint. A recorded miss in any other region opens a new region
with the miss's line as its first line. If four regions are open, the oldest is
closed first and written to the history. Regions therefore close in the order
they were opened, and a region's history slot is known when it opens, as the
write pointer plus the number of regions open ahead of it. With a miss in a new
region every cycle, one record is written every cycle.

A record is 64 bits:

======= ======= ==========================================================
Bits    Field   Meaning
======= ======= ==========================================================
[41:0]  region  region address, line[45:4]
[57:42] lines   footprint, bit n set for offset n
[61:58] first   offset of the line that opened the region
[63:62] type    01 one line, 11 two lines, 00 three or more lines (all
                footprints), 10 stream break
======= ======= ==========================================================

The type field gives a footprint record's line count. The recorder forms it
from the closing region when it registers the write, and a replay context that
reads the record then does not count its lines (see History read stage below).
Because the opening line is always set, a record holds one line fewer without
it.

A BREAK transfer (see Fetch port in the interface specification) closes all
open regions, oldest first and one per cycle, and then writes a stream-break
record, whose other fields are zero. The fetch port is not ready while these
records are written. A replay context that reads a stream-break record ends its
stream.

A change to IDLE discards the open regions without writing them, and PAUSE
keeps them open.

A miss outside the address bounds is not recorded and not looked up. Its demand
field is still counted.

History and window table
~~~~~~~~~~~~~~~~~~~~~~~~

The history holds 2048 records in eight 256 x 64 banks. The write pointer
``wp`` has 11 bits of slot and a lap bit above them. Slot ``p`` is placed in
bank ``p[2:0]`` at row ``p[10:3]``. One row across the eight banks therefore
holds eight consecutive records, and a row is one window.

Each accepted transfer in RECORD or REPLAY adds its demand-line count to the
count of the row being built. The transfer whose miss causes the last record of
a row to be written still counts toward that row, and the demand of a BREAK
counts toward the row being built when the BREAK is taken. When the last record
of a row is written, the row's count is written to the window table at that
row's address. The running count is cleared then and by a core reset, and a
change of state keeps it. Counts saturate at 65,535. A window-table entry holds
the count in bits [15:0]. Bits [31:16] are zero.

A pointer ``p`` (12 bits, with its lap bit) is live when
1 <= (wp - p) mod 4096 <= 2048, which means its record was written and has not
been overwritten since.

Index
~~~~~

The index maps a stream's trigger line to the slot of that line's record. It
is one 256 x 128 macro with 256 sets of four 32-bit ways.

======== ======= =====================================================
Way bits Field   Meaning
======== ======= =====================================================
[31]     valid   set by an insert, cleared by the sweep after reset
[30:19]  pointer slot of the trigger's record, with its lap bit
[18:7]   ASID    the miss's full ASID
[6:0]    tag     partial tag
======== ======= =====================================================

For a line ``L`` and ASID ``A`` the set is L[7:0] xor L[15:8] xor A[7:0] and
the partial tag is L[22:16] xor L[29:23] xor L[36:30]. A lookup hits a way that
is valid and matches both ASID and tag. A line of the same ASID and set with a
different tag fold hits a given way with a probability of 1 in 128. A lookup
into a full set of one ASID therefore hits falsely about 4 times in 128 (3.1%).
A false hit, or a pointer that the lap bit cannot tell apart from a newer one,
is caught by the first-record check below and ends as a cancelled context
rather than a wrong prefetch.

An insert reads its set, chooses a way and writes the whole set back. The way
is the lowest-numbered one in the first of these classes that is not empty:
a way with the same ASID and tag, an invalid way, a way whose pointer is not
live, and finally the way named by a two-bit counter that advances on each
insert and is cleared by a core reset. The write takes the lookup slot of the
fetch transfer accepted two cycles after the inserting miss if that transfer is
not a recorded miss. Otherwise it takes the slot of the transfer three cycles
after, whose miss is not looked up and is counted in LOOKUPS_SKIPPED. Misses
accepted in between read the set before the write and make no insert.

The macro is not reset. After the core domain leaves reset, the index is swept
clear, one set a cycle for 256 cycles, before any lookup or insert. Until the
sweep is done the core acts as in IDLE.

Stream starts and triggers
~~~~~~~~~~~~~~~~~~~~~~~~~~

In RECORD and REPLAY each recorded miss reads the index. In REPLAY a hit can
start a context. In RECORD no context starts.

A hit is covered when its pointer is live and lies in the span of an active
context. The span runs from the context's base, at first its trigger pointer,
up to but not including its released limit (see Pacing). A covered hit
confirms each context that covers it. The base of each such context moves to
the pointer of the hit, and its count of unconfirmed rows returns to zero. The
same test decides triggers and stream starts.

A stream starts at a recorded miss that opens a new region, is not covered,
and either misses in the index or hits a way whose pointer is not live. Its
line and ASID are inserted with the slot that the new region's record will
take. At most one stream starts per history row, counting by the row of the
inserted pointer. A miss that reads its set before the previous insert's write
(see Index) leaves the row's start to the next miss.

In REPLAY, a hit whose pointer is live and not covered triggers a replay. It
takes a free context if there is one, and is counted in TRIGGERS. With no free
context it is counted in TRIGGERS_DROPPED and nothing else happens.

Replay
~~~~~~

A context starts at the trigger's pointer ``P`` in row ``r``, slot
``s = P[2:0]``. It reads the records at ``P`` and ``P + 1`` together when it
can, since they lie in different banks. The record at ``P`` must be a footprint
record whose region and first-line offset equal the trigger line's. If it is
not, the context is cancelled before any of its lines reaches the issue queue.

The context expands each record into line addresses in ascending offset order
and the records in slot order. The trigger line itself is removed from the
first record, because the demand miss is already fetching it. Each expanded line
is checked against both address bounds and against the recent-prefetch filter,
and then enters the issue queue. Up to three lines enter the queue in a cycle,
and it drains to the two L2 ports as credits allow. Lines from different
contexts interleave in any order.

A context does not read a slot at or beyond ``wp``, nor the window-table entry
of the row still being built. Its stream ends when any of these happens:

- its next slot to read equals ``wp`` and that slot is released
- its next slot is more than 2048 records behind ``wp`` (the record was
  overwritten)
- it reads a stream-break record
- eight rows have been released by pacing since its last confirming hit, or
  since the trigger if it has had none, which means the program has left the
  stream. The eighth of these rows is not read.
- the core goes to IDLE or RECORD, or receives a flush (see States below and
  Registers in the interface specification)

Lines that a context has read but not yet passed to the issue queue when its
stream ends may be sent or dropped.

Pacing
~~~~~~

Rows ``r`` to ``r + WINDOW_SIZE - 1`` are released at the trigger, and the
context keeps the WINDOW_SIZE that was in effect then. For ``k >= WINDOW_SIZE``
the context releases row ``r + k`` when ``D``, the number of demand lines in the
transfers accepted in REPLAY after the trigger transfer, reaches the threshold

.. math::

   T(k) = \left\lfloor \frac{C(r)\,(8 - s)}{8} \right\rfloor
          + \sum_{j = r + 1}^{r + k - W} C(j)

where ``C(j)`` is the recorded count of row ``j`` and ``W`` is WINDOW_SIZE.
Because the threshold accumulates, each row waits for the demand of all rows
before it. The first row counts only for the part of it that the stream uses.
For example, with W = 2 and rows of 80 demand lines each, a stream that starts
in slot 0 releases row r + 2 at 80 and row r + 3 at 160. A stream that starts
in slot 6 releases them at 20 and 100.

The released limit is the first slot of the first row not yet released.

Rows are released only in REPLAY. A count that comes back from the window
table in the first cycles of a PAUSE is kept, and the release that it allows
waits for the first REPLAY cycle after the PAUSE.

States
~~~~~~

Software writes the state to CONTROL. The core follows the state it has
received through the configuration crossing.

======= ========= ================== ================== ============
State   Recording Lookups            Contexts           Issue
======= ========= ================== ================== ============
IDLE    no        no                 freed              queue drains
RECORD  yes       for inserts only   freed              queue drains
REPLAY  yes       inserts, triggers  run                yes
PAUSE   no        no                 hold their state   held
======= ========= ================== ================== ============

Each write of IDLE or RECORD to CONTROL also sets a flush request that
travels with the next configuration transfer and is held until it is
delivered. The core frees all contexts when it receives it. Two quick writes
such as IDLE then REPLAY can reach the core as one transfer that says REPLAY,
and the flush is what still ends the old streams in that case. The contexts
see the flush a cycle after the core receives it, and the line selection
takes none of their lines from that cycle on. Lines already in the lanes or
the queue may still be sent.

Resets
~~~~~~

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. A core reset alone clears the core domain: contexts, queue,
filter, counters, write pointer, open regions and the received configuration
(IDLE, WINDOW_SIZE 2, full bounds). The credit counters reload to the L2 queue
depth. The same reset clears the request queues of the L2 for both ports, and
no credit is then outstanding. ``fetch_ready`` and both ``prefetch*_valid`` are
low throughout. The history and window-table contents are kept but cannot be
reached, because the index is swept after the release and no record is read
unless an index entry written since the reset points to it. The AHB side keeps
its registers and reports the core as in reset. Once the core is out of reset,
the AHB side sends its whole configuration again, and the core resumes in the
state that CONTROL holds as soon as the sweep is done. The AHB side sees the
reset only if ``ahb_hclk`` runs within the limit of Interface specification,
Resets.

``ahb_hresetn`` is synchronous to ``ahb_hclk`` and resets the AHB domain
directly. The register file returns to its reset values, which are then sent
to the core, and the core goes to IDLE. The core domain is not otherwise
touched. The held configuration and the core's acknowledge are not reset. Because a new request waits for
the acknowledge to fall, neither side can capture a mix of old and new data.

Microarchitecture
-----------------

Units
~~~~~

===================== ===============================================================
Unit                  Role
===================== ===============================================================
fetch_ingress         port register, decode, bounds check, demand-count broadcast
footprint_recorder    four open regions, record write, window counts, BREAK drain
stream_index          hash, four-way compare, insert by read-modify-write, sweep
history_buffer        eight banks, one write and up to three reads a cycle
window_table          row counts, one write per row, context reads
replay_context        pointers, span and limit, six-record buffer, pacing
replay_scheduler      triggers and allocation, read arbitration, line selection
prefetch_filter       64 recent lines, three lookups and three inserts a cycle, bounds
issue_queue           19 entries, three in and two out a cycle, bypass when empty
l2_request_port       credit counter and output register (two instances)
ahb_registers         AHB-Lite slave and register file
config_crossing       configuration to the core, request and acknowledge
status_crossing       status and counter snapshot to the AHB side
sram_256x64/128/32    macro wrappers
clock_gate            ASAP7 ICG wrapper
sync_cell, reset_sync two-flop synchronizer and core reset synchronizer
===================== ===============================================================

The scheduler holds ``NUM_CONTEXTS`` replay contexts, 12 in this block (see
Context count).

The history serves three reads a cycle from different banks, but not from the
bank being written. With one miss per cycle each record can hold a single line,
and two prefetches a cycle then need two records a cycle. The third read lets
the context buffers refill after a cancelled context or a blocked bank, and
keeps the sustained rate from falling below two lines a cycle.

Each SRAM macro, in the history as in the index and the window table, is
enabled only in a cycle in which it is read or written. An idle macro keeps
its last output.

Each context buffers three pairs of records and asks for the next one or two
records whenever a pair is free. Up to three of its reads are then in flight,
and one context alone supplies 1.5 records a cycle. A single stream whose
records hold one line each can then keep up with a program that misses every
cycle, and the rows released at a trigger go out before the next demand
arrives. Each context also keeps the window counts of its next thresholds in
hand. A row is therefore released in the cycle after the demand reaches its
threshold, even when several rows share one threshold.

Each cycle the line selection takes up to three buffered lines, at most two
from one context, into three lanes. Because the lanes can supply more than the
two ports drain, the issue queue builds a backlog. That backlog covers both the
lines that the filter drops as repeats and the short gaps in supply while new
contexts fill their buffers. The queue stops the selection while it lacks room
for the lanes that can still arrive. These are the lanes in the lane registers,
three more when the selection ran in the last cycle, and three for the next
selection. The room therefore runs from nine lines under full load down to
three once the selection has been stopped for two cycles. The queue holds 19
lines, which leaves a backlog of 10 to 13 under full load with three cycles of
lanes in flight.

Trigger path
~~~~~~~~~~~~

Edge 0 is the clock edge at which the trigger's fetch transfer is taken. The
first prefetch other than the trigger line is taken by the L2 at edge 8, which
meets the specification's target of eight edges with none to spare.

==== ==========================================================================
Edge Registered at this edge
==== ==========================================================================
0    fetch payload in the ingress register at the west edge
1    index set address and enable at the index macro
2    hit, way and pointer (index read and tag compare in one cycle)
3    read addresses of ``P`` and ``P + 1`` at their banks, context allocated
4    both records in the chosen context's buffer
5    up to three candidate lines and the first-record check result
6    each lane's filter hit and bounds result, with its line, row and first bit
7    kept lines in the queue, the first two in the east port output registers
     (bypass)
8    the L2 takes the request
==== ==========================================================================

The trigger's reads have priority over other context reads, but a record write
to the same bank still wins. The trigger read takes ports 0 and 1, and the
grants there are dropped only when the trigger does read. Because the grants
are formed before the trigger is known, a context granted on port 0 or 1 sits
out the arbitration of a cycle with a possible trigger, so that it does not
lose that cycle's read as well. Port 2 drops a grant on the trigger's banks
whenever a trigger is possible, which keeps its bank compare short. Without
these rules the supply fell below two lines a cycle for long enough to drain
the queue (DR-24 in the design review). The target excludes such contention,
and also lines of other contexts that win the selection lanes first or wait in
the issue queue ahead of the trigger's. Under full load a trigger's first line
also waits behind the queue's backlog (see Units) and reaches the L2 a few
cycles later.

Because the records at ``P`` and ``P + 1`` are both read at edge 3, the first
useful line is ready at edge 5 even when the trigger's record holds no other
line.

The bounds and filter compares sit in the cycle after line selection, beside
the filter in the east region. The selection stage then carries only the
find-first-three and the line muxes. The compare results are registered per
lane at edge 6, and the keep verdict, the queue insertion and the bypass into
the port registers take the next cycle. No path therefore runs from a lane
register through the 64-entry compare into the queue or a port register. A line
in the verdict stage is not yet in the filter's entries or its pending
register, which is why each lane is also compared with the lines that the
verdict stage keeps in the same cycle. For example, when two contexts send the
same line one cycle apart, the first copy is kept at edge 7 and the second,
compared in the cycle before edge 7, is dropped at edge 8.

Clock gates are placed on each context, each filter entry, the recorder's
regions and the register file. The test enable of each gate follows
``scan_enable``.

A gate is clocked ahead of its registers by the insertion delay of a gated
branch, about 200 ps at the slow corner in this block. Its enable must
therefore come from registers through little logic. A context's gate is open
while the context is active, and while it is the first free context in a
cycle with a qualified lookup (hit and live), since only that context can be
prepared. A free context clocked without a prepare changes no state that the
prepare does not load again, and it stays inactive. The enable of the first
free context must not reduce to a constant. Context 0 is the first free one
whenever it is free, and an enable of "active or first free" is always true
there. Such an enable leaves a gate that passes all edges and that the timer
treats as never opening.

A recorder region's gate is open when the ingress register holds a MISS,
before the bounds check, and the entry is open or is the tail. The registers
of the region then load or add a line on the same terms as without the
gate. A filter entry's gate follows a register that marks the entries which
the pending lines replace, decoded a cycle ahead from the verdict and the
next fill pointer. Each of the first two rules has an assertion that no
write falls outside the gate's enable.

History read stage
~~~~~~~~~~~~~~~~~~

A record is read from its bank at edge 3 and must be in its context's
buffer at edge 4, because the trigger path has no edge to spare. At SS the
SRAM's clock-to-output is about 240 ps and the wire from a bank to the bank
multiplexer about 100 ps, and the capture takes about 20 ps of setup, 27 ps
of uncertainty and some 45 ps of on-chip variation. The logic after the SRAM
output, the multiplexer and the broadcast to the contexts included, is
therefore held to about half the period (450 ps) at equal clock arrival.

Four things keep it there. The line counts that go with a record come from
its type field (two bits) instead of a count of its footprint. The
first-record check compares the record with the trigger's line in the
scheduler, beside the bank multiplexer, against a copy registered with the
read (from the lookup for the trigger's reads, or from the granted
context). Only the one-bit result goes out to the contexts. The trigger
line is cleared from the first record at the registered trigger offset of the
context, which equals the first-line field of the record whenever the check
passes. When the check fails, no line of the record is offered. Inside a
context, the lines that stay after the takes of the cycle and the place that a
load can take are formed first, and the lines of the load meet them at the
final gate.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The ten macros take 7,373 um2:

=========== =========== ================ ======
Macro       Count       Size (um)        um2
=========== =========== ================ ======
256 x 64    8           16.72 x 42.0     5,618
256 x 128   1           16.72 x 84.0     1,404
256 x 32    1           8.36 x 42.0      351
=========== =========== ================ ======

The core area is (standard-cell area + macro area) / 0.52, with a 1.5:1 outline
whose long side runs west to east. The first estimate of 7,000 um2 of standard
cells gave a core of about 204 x 136 um. The outline is fixed from the
synthesis at RTL freeze (commit ``306fb71``), which gave 111,938 cells. The
standard-cell area below counts scan flops in place of the plain ones, as the
floorplan does:

=============================== ==================
Figure                          Value at freeze
=============================== ==================
Standard cells (um2)            14,314.8
Macros (um2)                    7,373.5
Core area at 52% (um2)          41,708.4
Core, rounded to rows (um)      250.29 x 166.86
Die, with the core margin (um)  256.77 x 171.18
Die area (um2)                  43,954
=============================== ==================

The core height is rounded up to an even number of rows of 0.27 um (618), and
the width follows from the 1.5:1 ratio. The core then holds 41,763 um2, and the
starting utilization is 51.9%. The die adds a margin of eight rows (2.16 um)
at the north and south edges and 3.24 um at the west and east edges, which
keeps the die at the same ratio.

Context count
~~~~~~~~~~~~~

``NUM_CONTEXTS`` sizes the block between 12 and 20. We count cells at the
first synthesis and at the first placement, and set the count that brings the
placed cells (standard cells with buffers and clock tree, without taps and
fill) nearest 50,000. The outline is then sized from a synthesis at that value.

The first synthesis at 16 contexts gave 88,600 cells and the first placement
90,205. A context came out at about 2,350 cells rather than the 520 first
estimated, because it holds record entries and its pointer, span and pacing
registers, and each ASAP7 flop with an enable needs an input multiplexer. The
filter took about 23,600 cells, since each of its 64 entries compared 46 bits
on each of the two lanes of that version. The range of 12 to 20 contexts
therefore moves the block by about 9,400 cells either way. Even 12 leaves it
far above 50,000, and ``NUM_CONTEXTS`` is therefore 12.

The contexts then grew to three record pairs and counts fetched ahead (see
Microarchitecture), about 3,450 cells each. At 12 contexts the block
synthesized to 99,327 cells and placed at 100,920, just over the
specification's ceiling of 100,000. The third selection lane (DR-20) adds a
third compare to each filter entry, and each entry now has a clock gate in
place of its hold multiplexers. The block then synthesizes to 107,802 cells and
13,872 um2 of standard cells. The filter's verdict stage and the three extra
queue entries (DR-22) bring it to the freeze synthesis (see Area and outline),
which placed at 112,002. The counts are kept in the runs table.

The planned size is therefore corrected to about 110,000 placed standard
cells at 12 contexts (about 121,000 with the clock trees and hold buffers).
The first estimate of about 50,000 was low by a factor of two, because it
counted a context at 520 cells and the filter's entries without their
compares. The design is neither padded nor cut to meet either figure.

Port budgets
~~~~~~~~~~~~

============ ============ ==================== ===============================
Edge         Ports        Outside              Inside (909 ps, 27 ps margin)
============ ============ ==================== ===============================
west         fetch        360 ps in and out    about 520 ps to the first flop
east         prefetch     500 ps out, credit   about 380 ps from an output flop
                          in 500 ps            near the east edge
north        AHB          1.0 ns of 2.0 ns     about 0.94 ns
============ ============ ==================== ===============================

The fetch inputs go straight into the ingress register, and the prefetch
outputs leave straight from the port registers.

Floorplan
~~~~~~~~~

Data flows west to east. The core is split into a west region about 81 um wide,
a bank region about 88 um wide and an east region about 81 um wide. The index
stands against the west edge from the south edge up to about y = 84 um, with
its pins facing east, and the window table stands beside it. The 66 fetch pins
and the ingress are placed on the west edge above the index. The AHB register
file and its crossings sit in the north-west corner under the AHB pins. The
eight history banks form two rows of four in the bank region, one on the north
edge and one on the south edge. Each row is two mirrored pairs whose pin edges
face a shared channel about 8 um wide, which holds the bank registers and the
hold buffers on the macro inputs. The contexts, read multiplexers and line
selection fill the band between the two rows, with the record registers and
line selection at its east side. The filter, issue queue, credit counters and
the L2 ports sit in the east region. The demand-count broadcast is registered
once near the contexts, because it fans out to all of them.

Power grid and IR budget
~~~~~~~~~~~~~~~~~~~~~~~~

Supply enters only through bumps on a 50 um pitch. Relative to the block origin
a bump sits at each (50i, 50j) um, VSS where i + j is even and VDD where it is
odd. The grid has M1 and M2 rails, M5 and M6 straps that also reach the macros'
M4 pins, sparse M7, and wide M8 and M9 straps laid so that each bump lands on
straps of the same net. Each bump feeds the straps of its net under a 16 um
landing pad, which is a conservative assumption for a 50 um pitch. These feed
points are the power sources for sign-off. Signals and clocks use M1 to M7, and
M8 and M9 carry no signal. The grid is sized once for margin and kept.

The specification's limit is 3% per rail at 1.25 times peak power. Because
static drop scales with current, each rail may drop 3% / 1.25 = 2.4% at the
workload's power, which is 16.8 mV at the typical corner's 0.70 V. The workload
is the sustained run of the testbench, with recording and replay together and
every context busy (see Testbench). Sign-off takes the power over the run's
steady window alone, which the run prints as ``window_start_ns`` and
``window_end_ns``, because its start fills the contexts one at a time. Each macro is counted at its
stated power for an access in each cycle, which is 1.4 mW for each 256 x 64,
2.6 mW for the 256 x 128 and 0.9 mW for the 256 x 32, or 14.7 mW in all. The
PDK's SRAM Liberty adds about 3.1 mW a macro on top of that. Sign-off therefore
reads a run-time copy of each SRAM view with internal and leakage power set to
zero and timing untouched.

Clocks and modes
----------------

======= ============================================ ==================== ==========================
Mode    core_clk                                     ahb_hclk             Held
======= ============================================ ==================== ==========================
func    909 ps, uncertainty 27 ps setup, 10 ps hold  2.0 ns, 60 and 10 ps scan_enable 0, test_mode 0
shift   10 ns                                        10 ns                scan_enable 1, test_mode 1
======= ============================================ ==================== ==========================

The two clocks are asynchronous. Only single bits cross through two-flop
synchronizers. The configuration and the status snapshot cross as held data in
separate registers, behind four-phase request and acknowledge handshakes.
Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% on-chip variation and a 10% derate on the SRAMs, whose Liberty is
typical only. Sixteen scan chains are stitched after placement, with chains 0
to 14 on ``core_clk`` and chain 15 on ``ahb_hclk``.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge and runs up the corridor
between the south bank pairs to a root buffer at its north end. From there
the tree builder makes an H-tree for the ungated registers (about 3,450
sinks, six to seven levels) and a three-level tree to the 80 clock gates,
one for each of the 12 contexts, each of the 64 filter entries and each of
the 4 recorder regions. Each gate drives a separate tree, with four levels
for a context's 533 registers and one or two for a filter entry's 46.
``ahb_hclk`` gets a root buffer in the north-west corner and a two-level
tree, with the register file behind a separate gate.

Because the gated branches carry a gate and the levels below it, they must
be balanced against the free registers. The builder does this by an internal
estimate, which left the free registers about 60 ps after the contexts. The
tree stage therefore measures the arrival at SS and corrects it in steps of
one delay buffer (about 21.5 ps). First the free trunk gains or loses buffers
until the mean arrival of its registers lies within half a step of the mean
of the gated registers. Then each gate gains buffers at its clock input, or
loses those of the builder, until the mean of its registers lies within half
a step of that of the free registers. The mean arrival of each group is then
the same within a step. What remains is the spread inside a group, which is
about 50 ps in a context, whose registers cover about 120 x 80 um. The repairs
and the route move the gate means apart again. On the routed current RTL the
means of the context gates spread over 36 ps and those of the filter gates
over 60 ps.

The tree's buffers are SLVT. At SS they are about 15% faster than LVT, and the
whole tree came out 64 ps shorter after the tree stage (412 against 476 ps).
The shorter tree matters because the on-chip variation acts on the part of each
path's clock that the launch and the capture do not share, which is nearly all
of it, since the branches part close to the root.

The clock pin of each SRAM is taken off before the build and hung afterwards on
a BUFx8 beside it. The buffer is fed from the net of the free tree nearest to
it whose arrival, plus the buffer delay (about 38 ps), lands on the mean of the
registers. The banks are therefore clocked with the registers that launch their
addresses and write data (the scheduler's grants, the index pointer, the
recorder's write register) and with the contexts that capture their reads. The
history read stage (see above) and the address stage each then have the whole
period less uncertainty and variation.

Insertion is about 410 ps at SS after the tree stage. It was 438 ps on the
routed current RTL with LVT buffers (Sign-off on the routed current RTL, Own
checks). The port registers must lie within 5% of the period (45 ps) of the
mean arrival at every corner. The registers behind ``scan_in`` and ahead of
``scan_out`` are port registers too, so each scan chain begins and ends on an
ungated register, which the tree clocks with the other port registers.

After routing, the last ECO round delays the clock of single registers where
that pays. A register that misses setup at its D input while the paths that it
launches have slack to spare gets one or two delay buffers (BUFx2, RVT) between
its leaf buffer and its clock pin, with 15 ps of margin left on both sides. At
SS one buffer adds 27 to 41 ps and two about 52 ps. The registers that share a
leaf and qualify share the chain. The 92 registers so treated are mostly the
scheduler's ``lane_line`` and ``read_granted`` registers and the ``lines``
registers of two contexts, which their leaves clock up to 86 ps ahead of the
contexts that launch into them. None of them is a port register.

Testbench
---------

The testbench (``tb/``) drives the three ports, models the L2 and an AHB
master, and checks each request against the reference model (``model/``).
A request must carry a line of a released row of an active stream, with its
row and first bit and even parity, and it needs a credit. No request may come
in PAUSE or outside the bounds, and no line may be sent again while its first
copy is among the 64 lines that the filter compares with. At the end of each
phase the counters are read through a snapshot and compared with the model.
Because the sign-off command runs the same bench on the RTL and the netlists,
the bench reaches the design only through its ports.

========== ====================================================================
Run        What it checks
========== ====================================================================
workload   records and prefetches per 1,000 cycles over 4,096 cycles of
           recording and replay at full load, and the share of those cycles
           in which every context is busy (see below)
latency    first useful prefetch at most 8 edges after an uncontended trigger,
           from each starting slot
pacing     the accumulated thresholds and the first row's scaling, two
           streams paced together in contexts 9 and 10 with the edge at
           which each row's first and last lines reach the L2, and a
           stream of zero-count rows in context 6 whose releases wait only
           for its window-table reads
resets     each reset alone, in mid-traffic and in mid-handshake, a transfer
           in the first cycle after each, and ``fetch_ready`` and both
           valids low as soon as ``core_rst_n`` falls, with no ``core_clk``
           edge, at power-up and between two edges with a request on each
           port or on one port alone
states     state changes under traffic, the flush, the same flush while a
           row of full footprints is sent, a PAUSE while three contexts
           release rows of zero count, and a PAUSE written right
           behind a WINDOW_SIZE write, after which no request may follow the
           STATUS read that shows CONFIG_BUSY clear
wrap       a replay that reaches the write pointer, stale, false and
           lap-aliased index hits, and two hits covered by a span that runs
           past the end of the pointer range
credits    credits at zero, an extra credit with none outstanding and one
           in the cycle of each port's first request (the depth and no more
           sent after it, CREDIT_ERROR set), a core reset with requests
           outstanding, and the queue's offer with one line queued (DR-23)
bounds     a bound written one word at a time, lines on and beside the edges,
           bounds lowered in mid-replay, and bounds moved clear of the old
           range in one configuration block while a stream whose lines lie
           between the two ranges replays, with none of them sent
ahb_map    all registers, reset values, responses and unused bits
streams    the context count, a dropped trigger in each of 16,384 cycles
           (TRIGGERS_DROPPED past bit 14), covered hits, BREAK and
           stream-break records, repeated lines, two contexts on one
           program, and in each context a stream-break record behind the
           trigger's pair with footprints after it, from a trigger at an
           even and at an odd edge, and a false hit that sends nothing
index      the sweep, the way choice, back-to-back inserts, skipped lookups
contexts   all contexts paced at once, all contexts waiting at the write
           pointer in the history's second lap beside a row of full
           footprints and then sending all lines of the row released at the
           end, and in each context a first pair of three lines in one
           entry, two of them taken at once, with no line left unsent
========== ====================================================================

Where the interface leaves an order or a cycle free, the bench accepts any.
The pacing run's pair is the exception. The order in which two contexts share
the lanes is free, but a context that takes one of its lines must offer the
next one in the following cycle, and only pinned edges show a context that
skips a cycle. Its edges are those of the RTL when the case was written. A
change to the replay pipeline or to the priority of the selection therefore
moves them, and the failure message gives the edges seen.

The pacing run's zero-count stream is a second exception, pinned to the RTL's
edges in the same way. Six held contexts put it in context 6, and with no
demand each of its rows is released as soon as its count comes back from the
window table. Because the releases outrun the reads, its eighth release by
pacing ends the stream with rows still unread. A count read that the rotating
priority grants late therefore moves the first row's edges and changes how
many lines are sent before the end.

The streams run's early-break case relies on two things that the interface
leaves free. A trigger takes the lowest free context, and the read port that
carries the first record of a pair follows the context's number and the
parity of the edge. Ports 0 and 2 carry first records, and a context must
act only on the stream-break flag of its own port. If either rule changes,
the case still passes but may no longer put a break on port 0 in all
contexts.

The workload writes a record in every cycle, since each miss opens a region
of its own, and keeps every context busy with long streams. Its first miss in
each history row is a new stream start, and the others revisit older row
starts as triggers or hit a keeper's index entry with lines of other regions
(same set, ASID and partial tag). The rows fall into generations of 64, each
with a keeper and the 14 rows below it as its trigger zone. With a
WINDOW_SIZE of 15, a stream started from the zone holds the keeper at once,
and the keeper's hits then confirm every stream that reaches it. A stream
therefore runs until its read pointer falls 2,048 records behind, about
2,000 cycles, and a trigger in each row replaces it. Triggers that come while
every context is busy are dropped. A context counts as busy while it holds a
stream, unless its first-record check cancels that stream. The run fails when
fewer than 90% of its window's cycles have every context busy, which allows
for the replacements. About 25 to 30 streams end in the window, and each
leaves its context free until the next trigger row, at most 8 cycles when
that row's trigger is free. That costs some 6% of the window, and the rest
covers replacements that wait for a second row. In ``make bench`` at
commit ``0a8ff89`` on seeds 0 to 199, 25 to 29 streams were replaced, a
replacement cost 6.9 cycles on average, and every context was busy in 94.0%
to 97.0% of the window.

``make bench`` (``tb/run.sh``) builds the bench with the RTL's assertions and
binds four files into the RTL that the sign-off command leaves out. The first
holds the clock-gate checks (``tb/gate_checks.sv``). The second,
``tb/idle_reasons.sv``, gives a reason for each cycle of the workload's steady
window in which an L2 port holds a credit and sends nothing. It names the queue
offering only its head line, or a selection stopped or short two cycles before.
Otherwise, because the queue's backlog takes up every supply loss until it runs
dry, it names the largest loss since the queue last held 10 lines: filter
drops, history reads taken by a lookup, a new stream's first record, the record
write's bank, read arbitration, or nothing released. The third,
``tb/context_busy.sv``, counts the workload's busy share. Without it, as in the
sign-off command's runs on the RTL and the netlists, the workload prints that
the share is not measured, and ``make bench`` fails a workload run that prints
this. The fourth, ``tb/internal_checks.sv``, checks three rules that no port
shows. The line selection takes no line in the cycle in which the contexts see
a flush (see States), no context moves its released limit outside REPLAY (see
Pacing), and no SRAM macro is enabled in a cycle in which its wrapper is asked
neither to read nor to write. ``PLUSARGS=+seed=N`` draws another stimulus,
and ``POWERUP_SEED=N`` starts the unreset flops and the SRAM models from
random values. Verilator draws the stimulus from that seed too unless a
``+seed`` is given, as in the gate simulation's random starts.
Without ``POWERUP_SEED`` the resets run starts
from the random values of seed 1, because its power-up case cannot fail on
flops that all start at zero. The sign-off command's bench check starts the
RTL from zeros, where that case cannot fail. Its mutant check runs each
mutant from all ones, and its gate simulation starts from random values and
from all ones.

Mutants
~~~~~~~

Two of the mutants that the sign-off command draws change no port, and they
stay survivors:

- An ASID bit inverted in the ingress register (``ingress_asid``). The ASID
  only hashes and qualifies index entries. Because the inverted bit reaches
  inserts and lookups alike, each lookup hits where it would have without the
  inversion. All entries are written after the sweep, and no entry therefore
  holds the bit uninverted.
- A context's clock-gate enable stuck at 1 (``gate_enable``). The gate then
  passes every edge, but the registers of the context keep their exact load
  terms, and a free context that is clocked changes no state that a prepare
  does not load again. Only the power changes. ``make bench`` catches it with
  the clock-gate checks.

A second draw (``--seed 2``) catches 27 of 30 mutants and 20 of 20 in control
logic. Its three survivors show at no port, and the draw still counts them as
survivors, because the sign-off command's bench sees the ports only.
``make bench`` catches each of them with a check of ``tb/internal_checks.sv``:

- ``!stop`` stuck at 1 in the scheduler's ``go``. Run and stop are both high
  only in the cycle in which a flush arrives while the state stays REPLAY. The
  lanes may then take up to three more lines, as if the flush had arrived one
  core cycle later, and the interface leaves that cycle free behind the
  configuration handshake. In the states run the flush that arrives while a
  row of full footprints is sent finds the context with lines and the queue
  ready, and the selection check fails.
- ``run`` stuck at 1 in a context's ``release_row``. A count read that returns
  in the first cycles of a PAUSE releases its row then instead of in the first
  REPLAY cycle after it, which moves a release by a cycle or two at an edge
  that the handshake sets. In the states run the PAUSE that arrives while
  three contexts release rows of zero count finds their count reads in flight,
  and the release check fails.
- History bank 7's enable stuck at 1. The bank then reads row 0 while idle,
  and its data is used only in the cycle after a read of the bank's own
  port. The sign-off command's proof of this ran out of time. Every run fails
  the macro check in its first cycle, during the reset.

The draw put the second mutant in context 1. The PAUSE case reaches only the
contexts that hold a count or wait for one when the PAUSE arrives, and a
probe of their pacing state on seeds 0 to 129 found contexts 0 and 1 there
every time and context 2 on 73 seeds. A mutant in context 2 would therefore
be caught on about half the seeds, and one in a higher context on none. The
flush case found the context with lines on each of these seeds. The macro
check compares a macro's enable with its wrapper's, so it does not see a
fault in the enable logic of the history buffer, the index or the window
table.
