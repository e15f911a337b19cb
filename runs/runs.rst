Runs
====

Each row is one flow run that decided something. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) with the functional constraints, 5% OCV and 27 ps
uncertainty. Before the clock tree the clocks are ideal, so hold is not
judged, and before global routing there is no overflow or DRC figure (shown
as a dash). Hold is the worst hold slack in ps at any corner. Area is the
standard-cell area without taps and fill. Each run's
record names the commit it was made from.

================================== ========= ============ ========= ========== ===== ======== ====== ========== ============
Run                                Contexts  Stage        WNS (ps)  TNS (ns)   Hold  Overflow DRC    Cells      Area (um2)
================================== ========= ============ ========= ========== ===== ======== ====== ========== ============
``first-synthesis``                16        synthesis    \-        \-         \-    \-       \-     88,600     11,049
``first-placement``                16        placement    -156.7    -140.4     \-    \-       \-     90,205     12,133
``synthesis-12-contexts``          12        synthesis    \-        \-         \-    \-       \-     77,882     9,813
``placement-12-contexts``          12        placement    18.5      0.0        \-    \-       \-     77,478     10,662
``synthesis-three-pairs``          12        synthesis    \-        \-         \-    \-       \-     99,327     12,815
``placement-three-pairs``          12        placement    -38.9     -1.84      \-    \-       \-     100,920    14,140
``placement-lane-copies``          12        placement    -156.9    -42.78     \-    \-       \-     102,494    14,320
``clock-tree``                     12        clock tree   4.0       0.0        10.0  \-       \-     80,768     11,139
``global-route``                   12        global route 2.5       0.0        7.7   0        \-     80,802     11,146
``synthesis-three-lanes``          12        synthesis    \-        \-         \-    \-       \-     107,802    13,872
``placement-three-lanes``          12        placement    -116.4    -10.75     \-    \-       \-     113,755    15,676
``synthesis-filter-split``         12        synthesis    \-        \-         \-    \-       \-     111,938    14,315
``placement-filter-split``         12        placement    -56.7     -0.49      \-    \-       \-     112,002    15,583
``clock-tree-filter-split``        12        clock tree   -169.7    -105.83    -2.5  \-       \-     120,929    16,541
``global-route-filter-split``      12        global route -193.2    -176.55    -0.1  0        \-     120,972    16,545
``detail-route-first``             12        detailed     \-        \-         \-    \-       58,957  120,972    16,545
``detail-route-reserve``           12        detailed     -187.0    -146.80    -6.4  \-       0       121,222    16,565
``placement-shallow-enables``      12        placement    -16.2     -0.05      \-    \-       \-     110,394    15,453
``clock-tree-shallow-enables``     12        clock tree   -132.4    -104.86    -2.0  \-       \-     120,036    16,466
``global-route-shallow-enables``   12        global route -190.1    -164.17    2.0   0        \-     120,479    16,500
``placement-read-stage``           12        placement    2.3       0.00       \-    \-       \-     109,554    15,417
``clock-tree-read-stage``          12        clock tree   -39.5     -8.28      8.4   \-       \-     118,789    16,419
``global-route-read-stage``        12        global route -118.6    -54.83     1.7   0        \-     119,357    16,481
``clock-tree-chains-by-leaf``      12        clock tree   -35.4     -9.00      9.3   \-       \-     115,910    16,208
``global-route-chains-by-leaf``    12        global route -132.3    -53.05     5.0   0        \-     116,215    16,246
``route-dr24``                     12        global route -131.7    -80.32     -2.3  0        \-     118,034    16,367
``route-eco-dr24``                 12        detailed     -178.9    -71.45     -10.5 \-       0      118,034    16,367
``signoff-routed-dr24``            12        detailed     -61.0     -7.29      -8.4  \-       0      118,034    16,367
``clock-tree-lane-copies``         12        clock tree   -73.8     -43.67     9.3   \-       \-     120,700    16,776
``clock-tree-slvt-copies``         12        clock tree   -51.9     -22.62     9.8   \-       \-     120,124    16,727
``clock-tree-slvt-swaps``          12        clock tree   -45.2     -0.28      9.6   \-       \-     117,100    16,272
``global-route-slvt-swaps``        12        global route -84.6     -22.95     9.2   0        \-     118,712    16,413
``route-slvt-swaps``               12        detailed     -80.2     -9.05      3.3   \-       0      118,712    16,413
``route-rebuild``                  12        detailed     -96.9     -8.48      3.4   \-       0      118,756    16,414
``eco-setup-route``                12        detailed     -97.9     -5.22      6.8   \-       0      118,872    16,439
``eco-rounds``                     12        detailed     -36.5     -0.87      8.3   \-       0      119,014    16,465
``eco-round-skew``                 12        detailed     -17.4     -0.10      5.8   \-       0      119,093    16,471
``port-reset-credit``              12        global route -155.6    -14.14     14.9  0        \-     119,540    16,498
``port-reset-credit`` (second)     12        global route -126.2    -18.62     13.9  0        \-     119,471    16,497
``port-reset-credit`` (routed)     12        detailed     -127.9    -4.40      -5.2  \-       0      119,471    16,497
``port-reset-credit`` (round 1)    12        detailed     -155.3    -5.28      -11.9 \-       0      119,614    16,516
``port-reset-credit`` (round 2)    12        detailed     -68.3     -1.81      8.1   \-       0      119,745    16,534
``port-reset-credit`` (final)      12        final        -43.0     -0.35      3.8   \-       0      119,861    16,543
================================== ========= ============ ========= ========== ===== ======== ====== ========== ============

The records:

- ``first-placement.rst``: the first synthesis and placement of the whole
  block, the cell counts that set the context count, and the first placed
  timing.
- ``placement-12-contexts.rst``: synthesis and placement at 12 contexts, with
  timing repair at placement and the issue queue's delayed entry write.
- ``placement-three-pairs.rst``: placement after the contexts grew to three
  record pairs, with the cell count over the block's ceiling.
- ``placement-lane-copies.rst``: placement with a filter copy of the lane
  lines, kept apart from the originals in synthesis, which made timing worse.
- ``clock-tree-and-global-route.rst``: the clock trees and the global route
  on the placement of the two-record contexts.
- ``placement-three-lanes.rst``: synthesis and placement with three selection
  lanes, global placement split from repair, and the filter stage that then
  missed by 116 ps.
- ``placement-filter-split.rst``: synthesis and placement with the filter
  decision over two cycles, the RTL freeze.
- ``clock-tree-filter-split.rst``: the clock trees and the global route on
  that placement, and the clock-gate enables that miss after the tree.
- ``detail-route-first.rst``: the first detailed route, stopped after its
  first iteration with 58,957 violations, mostly on M2.
- ``signoff-global-route.rst``: the sign-off command with all groups on the
  global-routed database, and our own checks on it.
- ``workload-idle-reasons.rst``: the workload's idle L2 port cycles by
  reason over seeds 1 to 10, and the random power-up starts in RTL (DR-24).
- ``detail-route-reserve.rst``: the detailed route of the freeze design with
  M2 and M3 in reserve, without violations, and the routed picture. Its
  slack and hold are the sign-off command's, on the extracted routes.
- ``placement-shallow-enables.rst``: the RTL changes after the freeze
  (shallow clock-gate enables, balanced line counts) and their placement.
- ``clock-tree-shallow-enables.rst``: the clock trees and global route of
  that placement, and a stopped trial of earlier SRAM clocks.
- ``clock-tree-read-stage.rst``: placement, trees and global route of the
  new history read stage, with measured clock balancing, the bounded setup
  repair and the scan chains regrouped by clock leaf.
- ``eco-freeze-trial.rst``: the first trial of the ECO stage on the routed
  freeze design, stopped in the router's first iteration.
- ``signoff-routed.rst``: the sign-off command with all groups on the
  routed freeze design, and our own checks on it.
- ``handoff-routed.rst``: the hand-off views of the routed freeze design and
  their read-back, the IR maps with each SRAM at its stated power, and the
  workload's activity and power by group.
- ``clock-tree-leaf-balancing.rst``: the clock trees of the DR-24 RTL, with
  the failing endpoints by class, beside a trial that balanced every clock
  leaf (not taken), and the event counters rebuilt in log depth.
- ``placement-selection.rst``: placement with registered selection offers
  and takes formed in the contexts (not taken), and the paths into the line
  buffers before and after.
- ``route-dr24.rst``: the trees and global route of the DR-24 RTL, with the
  failing endpoints by class, and its first detailed route, stopped after
  the first iteration.
- ``route-eco-dr24.rst``: the detailed route of the DR-24 RTL without
  violations, the ECO by threshold swaps and the final database.
- ``signoff-routed-dr24.rst``: the ECO with the root buffers renamed and
  eight rounds, the sign-off command with all groups on that database,
  our own checks, the IR maps and the power by group, and a routing ECO
  that was tried and not kept.
- ``clock-tree-slvt-buffers.rst``: clock arrivals per gate on the routed
  database, the filter's lane line copies and SLVT clock buffers judged
  after the tree, the threshold swaps moved to the tree stage, and the
  global route of that flow.
- ``eco-route-trial.rst``: a routing ECO with slew and hold buffers on the
  routed database of ``d57a68e``, its pins without an access point, and
  its first iteration. It did not finish, so it has no row.
- ``route-slvt-swaps.rst``: ``make signoff`` in a clean checkout of the
  flow with SLVT clock buffers, covering the route, the ECO, the sign-off
  command with all groups and our own checks.
- ``route-rebuild.rst``: the same flow rebuilt on a slower host, the
  classes that start at a context's ``busy`` register, a setup repair in
  the routing ECO that was stopped before routing, and ``make signoff`` on
  the swap ECO's database.
- ``eco-setup-route.rst``: setup and slew repair at the slow corner alone
  on the swap ECO's database, the routing ECO that routes it, its pins
  without an access point, and ``make signoff`` on its result.
- ``eco-rounds.rst``: the cause of the repair's crash on a routed
  database, placement estimates scaled to the extraction for the nets a
  repair adds, a second ECO round routed, a net that it left open and the
  stage that routes such nets, a third round that stopped, and ``make
  signoff`` on the result.
- ``eco-round-skew.rst``: a third ECO round that delays the clock of
  capture registers with slack on their own outputs and swaps the cells of
  the paths that still miss, without a setup repair; the route guides taken
  off for its session and given back; ``make signoff`` on the result.
- ``workload-every-context-busy.rst``: why contexts went idle in the
  workload run, the program that keeps every context busy through its
  window, and the power window that sign-off reads.
- ``port-reset-credit.rst``: the L2 port valids during a core reset and the
  extra credit of a send, the tests that fail on the RTL before the fix, and
  the layout of the mended RTL from an empty build folder, built twice
  through global route on two hosts, the full route that follows a
  congested incremental route, and the second build's detailed route,
  threshold swaps and three ECO rounds, with the second round's setup
  session moved from an incremental global route to the third round's
  handling of the route guides, and the final stage.
