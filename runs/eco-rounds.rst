A second ECO round with estimates for the nets it adds
======================================================

After ``eco-setup-route.rst`` the routed current RTL missed setup at SS by
97.9 ps (TNS -5.22 ns, 285 endpoints) on a path through a clone of the
setup repair. In that repair the nets of new clones and buffers had no
parasitics, so the repair took them for fast. A second round on the routed
database had stopped with signal 11 at its first move. This run finds the
cause of the crash, gives new and changed nets a placement estimate scaled
to the extraction, and runs the repair and the routing ECO once more on the
first round's routed database (the scripts of ``22b6e91``, and the final
stage and sign-off at ``f5d86c5``). Twelve threads, alone on the machine,
in the build folder of ``eco-setup-route.rst``.

Trials
------

Each trial read the routing ECO's database and the final extraction of
``56c4abf`` with the SS libraries alone and ran ``repair_design`` and
``repair_timing -setup -setup_margin 15 -repair_tns 100``. They wrote
nothing back.

========================================== ================== ======= ==========================================
Trial                                      Result at SS       Time    Note
========================================== ================== ======= ==========================================
as in the first round                      signal 11          \-      in ``GlobalRouter::addDirtyNet``, called
                                                                      from ``dbInst::swapMaster`` at the first
                                                                      resize
incremental global route started first,    no pass printed    >10 min ``RSZ-0075 makeBufferedNet failed`` again
no estimate                                                           and again; stopped
incremental global route, placement        -97.9 to -32.1 ps, 225 s   98 resized, 37 buffers, 63 pin swaps
estimate ahead of the extraction           3 endpoints
========================================== ================== ======= ==========================================

The stack of the crash names the global router's database callback. The
routed database carries route guides, and without an incremental global
route in the session the callback meets a router that holds no nets. With
``global_route -start_incremental`` ahead of the repairs the crash went
away.

Estimate against extraction
---------------------------

A placement estimate on the same database gave -53.3 ps where the
extraction gives -97.9 ps, so the estimate is optimistic here. We measured
the wire capacitance of both on every net (``make wire-ratio``, on the
final database of ``56c4abf``):

::

   Estimate         Nets   Estimated fF    Extracted fF  Ratio
   below 0.5       82795          12153           12126  0.998
   0.5 to 1         9771           6896            7531  1.092
   1 to 2           8364          12092           13462  1.113
   2 to 5           7407          23228           26225  1.129
   5 to 10          4484          32486           37708  1.161
   10 to 20         4632          65593           81399  1.241
   20 to 50          785          18313           22812  1.246
   all nets       118238         170763          201262  1.178

The ratio grows with the net, and the nets whose delay a repair changes are
mostly the longer ones, so the round raises the estimate's capacitance per
micron by a quarter. The resistance was not
measured and is left as the platform sets it.

The stages
----------

``flow/eco_setup_round.tcl`` makes the placement estimate for every net,
reads the extraction over it, starts the incremental global route and runs
the repairs of the first round. Nets that the repairs add or change keep
an estimate, and the other nets keep their extraction. Each round runs in
a folder of its own under the build folder, where the previous round's
routed database stands in for the swapped database. ``flow/eco_extract.tcl``
extracts it there, and the routing ECO's own script routes the changes.
The final stage reads the last round's routed database, after the stage
that routes nets left without a wire (see below).

::

   Slow corner, extraction with estimates for new nets, before the repairs: setup WNS -97.9 ps, TNS -5215.3 ps, failing endpoints 285
   After the slew repair: setup WNS -97.9 ps, TNS -3296.6 ps, failing endpoints 241
   After the setup repair: setup WNS -50.6 ps, TNS -823.8 ps, failing endpoints 81
   Cells resized or swapped: 320
   Cells added: 142

The setup repair inserted 111 buffers, removed 6, resized 473 cells (187 up,
286 by threshold), swapped pins on 101 and cloned 12. The extraction took
505 s and the repair session 528 s. The worst endpoint in the session,
``u_status_crossing.count[159]`` at -50.6 ps, was -14.4 ps before the
repair. The repair had touched a long net on that path, which then took the
estimate with the platform's average resistance, and the path's arrival
in the session grew to 1,272.2 ps against 1,233.7 ps in a fresh session on
the same database, which gave -12.6 ps there.

The routing ECO then repaired slew (1 buffer) and hold (3 buffers) at the
three corners, legalized the 266 new or moved cells (at most 7.9 um), sent
back 971 nets (430 of them scan enable nets) and routed them in one
session: 17,682, 1,835, 1,196, 42, 9, 9, 5 and then 0 violations, no
antenna violation, 3,725 s of routing and 4,081 s for the session, with the
memory peak at 47.3 GB. The final stage took 442 s.

==================== =================== ============== ======= ===============
Figure               ``eco-setup-route`` repair session routed  open net routed
==================== =================== ============== ======= ===============
setup WNS at SS (ps) -97.9               -50.6          -36.3   -36.5
setup TNS at SS (ns) -5.22               -0.82          -0.85   -0.87
failing endpoints    285                 81             109     109
hold, worst (ps)     +6.8                \-             +8.3    +8.3
standard cells       118,872             \-             119,014 119,014
SLVT share           17.0%               \-             17.2%   17.2%
==================== =================== ============== ======= ===============

The routed figures are those of the final stage, which reads the
extraction back at each corner. TT and FF meet setup by 125.8 and 201.1 ps.
They count one net as ideal, which the next section explains.

A net left open
---------------

The first ``make signoff`` on this database stopped in the hand-off check:

::

   FAIL parasitics: build/handoff/frontage_ipf_slow.spef: 1525 drivers without parasitics, 1 of them with loads (rebuffer36516/Y), 0 partly annotated

``net36516``, the output of a buffer that the round's setup repair
inserted, drives 13 pins and had no wire. In the repair's database it
already had no route guide, while the other changed nets had theirs, and
the router routes only nets with guides, so it left the net open and
counted no violation. The run was stopped, and a stage was added after the
last round (``flow/eco_open_nets.tcl``). A global route on the routed
database routes only the nets without a wire (36 gcells of demand here, in
8 s), and the router then routes them beside the existing wires:
223, 218, 218 and then 0 violations (M1 and M2 spacing), no antenna
violation, 2,104 s. ``scripts/check_final.tcl`` now also requires a wire on
every signal net of two or more pins. On the round's routed database it
fails (``FAIL wires: 1 signal nets of two or more pins without a wire
(net36516)``), and a bad case removes one net's wire. With the net routed
the final stage gives -36.5 ps at SS (TNS -0.87 ns), against -36.3 ps with
the net taken as ideal.

What is left
------------

The 109 endpoints by register, from the final extraction at SS with the
open net routed:

=================================================== ========= ========= ==========
Endpoint                                            Endpoints Worst     TNS (ps)
=================================================== ========= ========= ==========
``u_replay_scheduler.lane_line``                    26        -36.5     -218.3
context ``lines``                                   54        -12.8     -382.5
context ``check_failed``                            4         -18.9     -68.7
``u_replay_scheduler.read_granted``                 7         -16.7     -47.0
``u_replay_scheduler.read_granted_two``             7         -16.5     -77.8
``u_status_crossing.count``                         1         -13.7     -13.7
others in the contexts and the scheduler            10        -9.7      -63.9
=================================================== ========= ========= ==========

The others are ``lane_row``, ``fetch_room``, ``view_pair``,
``loaded_pairs``, ``buffered_one`` and ``busy``.

The worst path starts at context 10's ``busy`` register, clocked at
444.2 ps, and ends at ``lane_line[100]``, clocked at 357.8 ps, so 86 ps of
skew count against it. On its way a long net from ``place21761``
(``BUFx16f``, 40.8 fF) costs 68.0 ps of wire, with a slew of 205 ps at the
next buffer, and that buffer's net another 49.5 ps:

::

   place21761/Y (BUFx16f_ASAP7_75t_SL)    5 fanout  40.8 fF  delay 21.4
   place21756/A (BUFx12f_ASAP7_75t_SL)              slew 205.0  wire 68.0
   place21756/Y                          15 fanout  27.0 fF  delay 45.4
   _134128_/C (OA211x2_ASAP7_75t_SL)                slew 151.4  wire 49.5

A third round
-------------

A third round on this run's routed database stopped in the setup repair
with ``GRT-0703`` (no segment in the routing connects to the pin position)
inside the incremental global route, once at the first move and once,
with four threads and verbose output, after 20 moves. With the route
guides removed from the database ahead of the session's incremental route
it stopped the same way. With the guides removed and no incremental route
in the session, the repair ran to its end without a crash: -36.3 to
-50.2 ps in the session, TNS -0.85 to -0.47 ns, 54 endpoints, 170 cells
resized and 63 added. That variant was not routed, and the make chain ends
at the second round. Using it means a change to
``flow/eco_setup_round.tcl`` and therefore the second round again, about
85 minutes a round on this host.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on this database at ``f5d86c5``:
2,699 s, with a rehearsal of CI in a clean clone running beside it. The
command ended SIGNOFF FAIL with 27 checks passing. Every limit item of
electrical passed, and the check failed only on its pending row, which had
no miss under it any more. Slack stayed open. Every own step of ``make
signoff`` passed, and each ``-bad`` target failed its spoilt inputs,
``open_net`` included.

::

   fail pending/*: nothing fails under the pending row frontage_ipf:electrical: remove the row
   fail setup/func/SS: -0.036476 ns (at least 0), u_replay_scheduler.gen_context[10].u_context.busy$_SDFFE_PN0P_/QN to u_replay_scheduler.lane_line[100]$_DFF_P_/D; 109 of 28253 endpoints miss, by 0.8719 ns in all
   SIGNOFF FAIL frontage_ipf (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, levels, faults, record

With the electrical row taken out of ``signoff/pending``, ``signoff run
--only electrical,slack`` on the same database passed electrical (13 of 13
items, worst slew 304.0 ps at SS on ``_116027_/A``) and left slack open at
the same figure. The whole run with the new pending list was not repeated.

============================= =================== ============
Figure                        ``eco-setup-route`` this run
============================= =================== ============
setup WNS at SS (ps)          -97.9               -36.5
setup TNS at SS (ns)          -5.22               -0.87
failing endpoints             285                 109
hold, worst (ps)              +6.8                +8.3
slew misses at SS, TT, FF     8, 8, 8             0, 0, 0
worst slew (ps)               374.3               304.0
standard cells                118,872             119,014
SLVT share                    17.0%               17.2%
power at TT (mW)              67.9                68.0
IR at 1.25 times, VDD and VSS 0.97%, 1.17%        0.97%, 1.17%
============================= =================== ============

The hand-off read-back passed at SS and FF on 1,178 port figures each
(``core_rst_n`` 27 ps pessimistic, as before). Power by group at TT: SRAMs
14.99 mW (an estimate, typical-only views), clock 18.65, registers 13.48,
logic 20.50, leakage 0.35. IR at the workload's power: VDD 5.51 mV (0.79%),
VSS 6.55 mV (0.94%); at 1.25 times with each SRAM at its stated power: VDD
6.79 mV (0.97%), VSS 8.17 mV (1.17%), maps in ``ir-map-vdd.png`` and
``ir-map-vss.png``. Clock port skew at SS 17.8 ps, ``core_clk`` insertion
381.2 ps with 84.7 ps of skew over the registers. ``runs/signoff.csv`` was
written by this run.

A rehearsal of CI in a clean clone of ``f5d86c5`` with an empty HOME passed
in 1,779 s beside the sign-off run (synthesis 466 s, global placement
839 s, placement 227 s).

.. image:: eco-rounds.png

Not done
--------

- The third round (see above).
- The resistance of the estimate was not calibrated. The repair session's
  view of a long net that it touched put 38 ps on one path.
- ``flow/eco_setup_round.tcl`` repeats most of ``flow/eco_setup.tcl``
  (duplicates D1). The first round keeps its own script so that its
  routed database stays valid. At the next full rebuild the first round can
  take the round script and ``flow/eco_setup.tcl`` can go.
- The skew of 86 ps between the ``busy`` registers and ``lane_line`` is a
  matter for the clock tree, which this run did not touch.
