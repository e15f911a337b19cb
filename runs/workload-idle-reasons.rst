Workload idle port cycles by reason
===================================

The ``workload`` run needs both L2 ports to send in every cycle of its
4,096-cycle window to reach 2,000 prefetches per 1,000 cycles, so each port
cycle without a request costs about 0.24 of that figure. ``make bench`` now
binds ``tb/idle_reasons.sv`` into the RTL and gives a reason for every cycle
of the window in which a port holds a credit and sends nothing (DR-24). The
RTL of the tables before the fix is that of ``06c5edf``.

The L2 model returns credits after two cycles, so no port ever waits for a
credit, and every idle port cycle is one in which the queue had no line to
offer that port.

Results
-------

The default stimulus and seeds 1 to 10 (``PLUSARGS=+seed=N``), and the three
random starts of the gate simulation (``POWERUP_SEED=N`` without ``+seed``):

========= ====== ====== ========== ====== ====== ========= ====== =========
Stimulus  Rate   Idle   Head only  Lookup Bank   Filter    Read   Selection
                                   reads  write  repeat    arbit.
========= ====== ====== ========== ====== ====== ========= ====== =========
default   2,000  0      0          0      0      0         0      0
seed 1    1,996  14     11         3      0      0         0      0
seed 2    2,000  0      0          0      0      0         0      0
seed 3    1,999  1      1          0      0      0         0      0
seed 4    2,000  0      0          0      0      0         0      0
seed 5    1,997  9      4          5      0      0         0      0
seed 6    1,995  19     12         4      1      2         0      0
seed 7    2,000  0      0          0      0      0         0      0
seed 8    1,999  2      1          0      0      0         1      0
seed 9    1,996  14     5          0      9      0         0      0
seed 10   1,995  18     6          0      12     0         0      0
start 1   2,000  0      0          0      0      0         0      0
start 2   2,000  0      0          0      0      0         0      0
start 3   1,998  6      6          0      0      0         0      0
========= ====== ====== ========== ====== ====== ========= ====== =========

Seeds 1 to 10 average 1,997.7 and give 77 idle port cycles. No idle cycle
was put down to a stopped or short selection, to an out-of-bounds drop or to
unreleased lines. The supply lost while the queue held fewer than 10 lines,
added over seeds 1 to 10, was:

========================================================== =====
Loss                                                       Lines
========================================================== =====
read port idle while a request waited for the written bank 349
history reads taken by a lookup                            230
lines dropped by the filter as repeats                     163
a new stream's first record                                142
read port idle with requests pending                       94
grant killed because its context stopped                   31
read port idle with nothing released                       12
========================================================== =====

The history serves three reads a cycle against about 2.06 lines needed, so a
third of the read slots are spare even at full load. These counts compare the
losses with each other and are not a deficit on their own.

Cause
-----

More than half of the idle cycles (40 of 77) are the queue's offer rule
(DR-23). After the backlog has drained, the queue holds one line while the
filter keeps one or more lines behind it, and port 1 idles because the queue
offers only its head. The other 37 come at the end of the same drains, when
the queue had no line for the port.

The rule is the last step, not the cause. A trial copy of the queue that
offered the first kept line beside a lone queued line (not kept) gave 1,998,
1,998, 2,000, 2,000, 2,000, 1,999, 1,999, 1,995, 1,999 and 2,000 on seeds 1
to 10 (average 1,998.8), but only 1,992 on the default stimulus. It moves the
idle cycles rather than removing them, since the queue then runs dry a cycle
sooner.

The cause is stretches in which the contexts supply
fewer than two lines a cycle for long enough to drain the 10 to 13 lines of
backlog. In those stretches the read slots go mostly to the recorder's bank
write and to lookups. A qualified lookup with a free context takes history
ports 0 and 1 whether or not its hit is covered, and a killed read also
drops the context's next load. New streams add their first record, whose
one line is the trigger line in this workload. The selection never left a
buffered line behind, and reads with nothing released lost only 12 lines,
so neither the lanes nor pacing is the limit. The fix belongs in the
supply of history reads while contexts start and the recorder writes, as
DR-24 says.

Random power-up
---------------

With ``+seed`` fixed, a random power-up state (``POWERUP_SEED`` 1 to 3)
changed no request at either port on any of seeds 1 to 10. Without ``+seed``,
Verilator also draws the stimulus from the power-up seed, and the RTL then
gives the same figures as the gate simulation, 2,000, 2,000 and 1,998 for
starts 1 to 3, and for start 3 the same 8,186 prefetches, 482 triggers, 132
dropped and 287 filtered as the synthesized and routed netlists in
``signoff-routed.rst``. The gate simulation's 1,998 is therefore the
stimulus of seed 3, not the power-up state.

Fix
---

The supply loss came from the scheduler's dropped grants. A possible
trigger dropped the grants on history ports 0 and 1 whether or not the
trigger then read, which happens to about 30% of the possible triggers in
this workload, and a context whose grant was dropped also dropped the read
granted to it in the same cycle when it arrived. Three changes fix this
(``cb78fa3``, ``df7eb98``, ``dfb5959``):

- Ports 0 and 1 lose their grants only to a trigger read.
- A context whose grant on port 0 or 1 may be dropped sits out that cycle's
  arbitration, so the port goes to another context.
- Port 2 still drops a grant on the trigger's banks whenever a trigger is
  possible, which keeps its bank compare off the arbitration.

With the RTL of ``dfb5959`` (``make bench`` binary of ``c4f4ea1``):

=================================== ============== ==============
Stimulus                            Before         After
=================================== ============== ==============
default                             2,000          2,000
seeds 1 to 10                       1,995 to 2,000 2,000 each
idle port cycles, seeds 1 to 10     77             0
random starts 1 to 3                2,000, 2,000,  2,000 each
                                    1,998
seeds 1 to 400, runs below 2,000    not run        10 (1,997 once,
                                                   1,999 nine times)
seeds 1 to 400, mean                not run        1,999.97
random starts 1 to 20               not run        2,000 except 5
                                                   and 15 (1,999)
=================================== ============== ==============

The supply lost below the backlog over seeds 1 to 10 fell from 1,021 to
268 lines (bank write 73, read arbitration 62, filter repeats 47, first
records 36, lookups 30, nothing released 13, stopped contexts 7). The ten
seeds below 2,000 out of 400 are short drains at the end of the window:
seed 34 idles two port cycles on the queue's head-only offer, and seed 359
idles nine, six of them on read arbitration. These remain a weakness of
the rate, which has no margin on every stimulus.

The random starts 8, 11, 13 and 14 first stopped at time zero on RTL
assertions, sampled before the reset synchronizers had been reset. The
testbench now holds the assertions off until the first core clock edge
(``c4f4ea1``).

Not checked
-----------

The sign-off command's gatesim check (``--only gatesim``) ran on the
synthesized netlist of ``dfb5959``: every run passes from its three random
starts and from all ones, and the workload run gives 2,000 from each. The
routed netlist of this RTL did not exist yet, so that half of the check
stays open. The idle reasons of the 400-seed sweep were not counted, only
its rates.
