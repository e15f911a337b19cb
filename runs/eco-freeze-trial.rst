ECO stage, first trial on the routed freeze design
==================================================

``flow/eco.tcl`` as of ``e221474`` (setup repair bounded to the worst
endpoint of 20 passes) on a copy of the routed freeze design's
``5_route.odb`` (the database of ``detail-route-reserve.rst``), on four
threads, beside a CI rehearsal. The trial checks that the stage runs on a
routed database of this size and measures what each of its steps takes.
The routed freeze design misses setup by 187 ps, far more than an ECO is
meant to mend, so its slack is not the point.

The extraction read back for each corner gave the sign-off figure exactly::

   0* ... WNS -186.992 ps ... 3772 violating endpoints (u_prefetch_filter.stage_repeat[1])

================================= ================================
Step                              Result
================================= ================================
Electrical repair                 42 slew misses, 41 buffers
Setup repair (20 passes, 174 s)   -187.0 to -163.8 ps, 3,772 to
                                  3,215 endpoints, 1,951 cells
                                  resized
Hold repair                       37 endpoints, 36 buffers
Nets whose wires were taken out   4,386
Router's pin access               15 min 12 s, 7.6 GB
Router's first iteration          20% after 16 min, 10 GB
================================= ================================

The router had not finished its first iteration when the trial was stopped
for the landing, so the trial has no routed result, no violation count and
no timing after the ECO. At that pace a first iteration takes about 80
minutes on four threads, because its progress counts all regions of the
block although only the touched nets lack wires. The setup repair's cell
resizing touches thousands of nets. An ECO that ends in reasonable time
needs fewer, larger moves, or the router limited to the regions of the
touched nets. The first RSZ-0075 warnings (``makeBufferedNet failed``) come
from the setup repair's rebuffering on routed nets and did not stop it.

Not run: the router's later iterations, the final stage after the ECO, and
the sign-off command on its result.
