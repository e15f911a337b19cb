Sign-off on the routed freeze design
====================================

Made from commit ``a68ee8f`` (RTL of the freeze, ``306fb71``) with the
database of ``detail-route-reserve.rst`` taken through ``flow/final.tcl``
(fill of every Vt flavour, extraction) and the GDS rule of ``flow/flow.mk``
(35 s for 229 MB). The command ran with every group, in both modes and at
the SS, TT and FF corners, as ``signoff run signoff/frontage_ipf.toml
--record -j 12`` (1 h 7 min) and wrote ``runs/signoff.csv``. The branch with
the RTL changes after the freeze (``placement-shallow-enables.rst``) was
merged into the checkout 8 minutes into the run. Every check that reads
the RTL (design, bench, coverage, mutants, equiv, crossings, structure,
rtl) had read it by then (the rtl check's RTL reads are dated 23:17 and
23:18, the merge 23:24), and the later checks read the netlists, the
database, the GDS and the bench files that design.json names, which the merge did not change. A
second run of the whole command on ``a68ee8f`` with the pending list below
is recorded at the end.

Verdict of this first run: SIGNOFF FAIL, 15 checks passed. Every failure
but the four open checks below was a pending row under which nothing failed
any more, which the command asks to remove. ``signoff/pending`` now holds
only the four, and a second run with that list ended SIGNOFF OPEN (end of
this record).

Results
-------

=================== ========= ==========================================================
Check               Result    Figures and notes
=================== ========= ==========================================================
lock, rebuilt       pass      the bump feed points equal the rebuilt ones
design, bench       pass      12 runs, 1,000 records and 2,000 prefetches per 1,000 cycles, latency 8
coverage            pass      99.8% of lines, 99.3% of branches
mutants             pass      93% of all, 95% of control, survivors 4, 23 and 92
size, structure     pass      111,928 synthesized cells without the ten macros, 34 unread inputs listed
crossings, equiv    pass      334 crossings, equivalence with scan held off
rtl                 pass      3 of 42,436 compare points on 20,000 random cycles
placement, macros   pass
grid                pass
routing             pass      0 router violations, 1,517,661 vias, 1,003,046 um of wire
drc                 pass      0 violations on 94 of 468 windows, and 109,355 markers in 17 rules that stock blocks break, not judged
lvs                 pass      metal and vias traced to the cells' pins (the kit has no LVS deck)
parasitics, corners pass      one set of RC rules for every corner
power               pass      61.2 mW in the workload run at TT (SRAMs 15.0, clock 14.1, leakage 0.2)
ir                  pass      5.19 mV, 0.74% static drop, 160 VDD and 142 VSS bump feed points
sdc, constrained    pass      56,212 timed endpoints, 15 exceptions over 1,334 endpoints
exceptions          pass
goals               pass
gatesim             open      ``workload`` from random start 3: 1,998 prefetches against 2,000 (DR-24)
slack               open      setup -187.0 ps at SS in func, +38.5 at TT, +148.5 at FF, hold -6.4 ps at SS
clocks              open      port skew 53.8 ps against 45.5 at SS, latency 446 ps, skew 102 ps
electrical          open      76 pins over the 320 ps slew limit at SS, 4 scan ports meet logic unbuffered
record              pass      16 figures written (first record, nothing to compare)
=================== ========= ==========================================================

Not applicable: frozen (the configuration freezes nothing), antenna (the
kit has no antenna rules), levels (no hardened block) and faults.

Setup. The worst path at SS runs from the filter's fill pointer through
the 64-entry compare into a lane's repeat register (-187.0 ps). It launches
at 497 ps and is captured at 433 ps, which makes 64 ps of it skew, and nets
of 20 to 33 fF behind small drivers add slow edges. 3,647 of 27,941 endpoints miss,
by 146.8 ns in all. The global route had estimated -195.0 ps. Shift mode
meets setup at every corner (+519.8 ps at SS).

Hold. One endpoint misses at SS (-6.4 ps, ``scan_in[9]`` to a context
register's scan input) and two at FF (-0.1 ps). The flow's hold repair
aimed 10 ps past zero on global-route parasitics.

The final stage's report first disagreed. ``flow/final.tcl`` extracted
with both corners loaded but did not read the parasitics back for either
corner, and read -30.0 ps of setup and -75.5 ps of hold on the same
database. It now reads the SPEF back for each corner and the constraints
after it. Run again on the same routed database (into a copy of the build
folder), it reads setup -187.0 ps (TNS -146.75 ns) and hold -6.5 ps at SS,
-0.1 ps at FF, within 0.1 ps of sign-off.

Own checks on the same design
-----------------------------

=========================== ====== ==============================================================
Check                       Result Figures
=========================== ====== ==============================================================
``make check-final``        pass   SLVT 10.2% of 121,222 cells, 51.93% at the start, die 1.5000:1
``make check-final-bad``    pass   each of 5 bad cases fails on its check
``make scan-shift``         pass   16 chains of 13,551 flops shift 997 patterns (``6_final.v``, 3 min 37 s)
``make scan-shift-bad``     pass   the broken and the shortened chain fail
``make four-state``         pass   no control output unknown after reset (synthesized netlist)
``make four-state-bad``     pass
``make ir-maps``            pass   VDD 6.49 mV, VSS 6.43 mV: 0.93% and 0.92% of 0.70 V at 1.25 times the workload's power
``make ir-maps-bad``        pass   each of 5 bad cases fails on its rail or step
``make handoff``            done   GDS, LEF, Liberty at SS and FF (each in a separate session), netlist, SPEF, SDC
=========================== ====== ==============================================================

The sign-off routing check rebuilds the signal wires from the GDS and runs
the router's checker on them in strips. On two strips it found Min Width and
end-of-line keep-out markers on M2 to M4 and checked them again in finer
strips, after which the check passed. The router's checker on the database, run by hand
in six 4 um boxes around those markers, found nothing. Where the difference
comes from was not traced.

Second run with the pending list
--------------------------------

With the pending list reduced to the four open checks, the whole command
ran again on the same design from a checkout at ``a68ee8f`` with that list
(``signoff run signoff/frontage_ipf.toml --record -j 12``, 1 h 0 min):

::

   SIGNOFF OPEN frontage_ipf (not signed off): 25 passed; open: gatesim,
   slack, clocks, electrical; not applicable: frozen, antenna, levels,
   faults, record

Every figure equals the first run's, and the ``runs/signoff.csv`` it wrote
is identical.

Not run: the release bars (``--release``), and any ECO on this database,
since the RTL has changed since the freeze (``placement-shallow-enables.rst``).
