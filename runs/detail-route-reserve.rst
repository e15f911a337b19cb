Detailed route with M2 and M3 in reserve
========================================

Made from the freeze design (RTL of ``306fb71``) with the global route of
``flow/global_route.tcl`` as of ``202e205`` (M2 adjustment 0.5, M3 0.4, 0.25
above) and ``flow/detail_route.tcl`` as of ``e5ff19c``, on eight threads. The
global-routed database is the trial of ``detail-route-first.rst``, whose
script differs from the committed one in comments only. Nothing else heavy ran beside it except
a placement, clock-tree and mutant run of the next RTL on four threads.

Result
------

The router ended with no violations and no antenna violations, in 9,769 s
(2 h 43 min), at a peak of 42.3 GB of memory:

=========== ========== ======= ==================================================
Iteration   Violations Minutes Note
=========== ========== ======= ==================================================
pin access  \-         6.7
0           46,774     38.2    58,957 in the first run, with 0.25 on M2
1           9,099      48.9
2           6,955      41.4
3           261        22.8
4           3          3.0
5, 6        3, 0       0.8
=========== ========== ======= ==================================================

In the first iteration 14,055 of the violations were M2 end-of-line
keep-outs (18,576 in the first run). The reserve on M2 and M3 cut the first
iteration's violations by a fifth, and the router then closed them in four
more iterations. Wire length is 1,003,045 um with 1,517,661 vias::

   M2 172,386 um   M3 271,514 um   M4 247,208 um
   M5 161,421 um   M6 116,768 um   M7  33,746 um

``check_antennas`` found no net and no pin violation, so the antenna repair
loop did not run.

Memory bounds the runs beside the router, which holds about 40 GB from the
first iteration on. A clock-tree run of 2.3 GB beside it was stopped by the
kernel's out-of-memory killer while a mutant run compiled. Runs beside the
router were then started with a raised out-of-memory score, so that the
router was not the one stopped.

The routed layout (``make final-picture``, ``flow/snapshot.py`` with ``wires=1``,
reduced to 600 x 400 pixels): SRAMs in blue, M4 green, M5 orange, M6 purple
and M7 red over the cells. M7 runs mostly north to south through the
middle third of the die, between the top and bottom bank rows.

.. image:: detail-route-reserve.png
   :width: 600
