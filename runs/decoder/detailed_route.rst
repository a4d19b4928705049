Top detailed route, first pass
==============================

``make top-route DECODER_CORES=8`` at commit a549600 routed the fourth
placement's clock tree database globally without overflow (12.9 minutes)
and started detailed routing. Its first pass took 32 minutes on 8 threads
and left 35,064 markers:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 50% with 13381 violations.
       Completing 90% with 25820 violations.
       Completing 100% with 27075 violations.
   [INFO DRT-0199]   Number of violations = 35064.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 35064 violations.

The second pass had done a tenth of the die in 7 minutes, so the router
would have needed hours to converge, if it converged at all. The stage was
stopped there, and the top has no routed database. The tile's first pass,
at 49,000 cells, takes about a third of the time.

The probe below reran the first pass alone on the same database
(``flow/decoder/drt_probe.tcl``, 14 threads) to write its markers, which
``scripts/drc_regions.py`` counts by rule, layer and floorplan region.

.. code-block:: text

   33997 markers
   by region:
     spine                      28774
     notch                       3495
     channel or die end          1314
     south or north strip         290
     tile edge                    118
     over tile                      6
   by rule and layer:
     Lef58EolKeepOut                  M2      6201
     Recheck                          M2      3694
     Metal Spacing                    M3      2927
     Short                            M2      2809
     Recheck                          M3      2605
     Lef58EolKeepOut                  M4      2183
     Short                            M4      1535

Diagnosis
---------

Most markers are end-of-line, spacing and short markers on M2 to M4 in the
spine, where the global route had used under a quarter of any layer. Along
the spine they gather where the placement is densest (markers per 40 um of
spine):

=================  ========
spine x (um)       markers
=================  ========
0 to 120           235
120 to 360         22,903
360 to 480         1,430
480 to 560         3,355
560 to 731         852
=================  ========

Between 120 and 360 um lie the fabric's calibration and spatial registers,
the core's shadow copy of them and the weight unit, about 3,300 flops with
the read multiplexer and the shadow's load logic, packed by the placer at
its target density of 0.60. Beyond 560 um the spine is nearly empty. The
global router's 0.25 adjustment on M2 to M7 counts tracks that the low
layers' pin access and end-of-line rules cannot use in such a cluster, so
it saw no congestion there.

Next
----

The spine has room for the cells at well under half its area (about
8,000 um2 of cells, hold buffers included, in about 22,700 um2 of spine),
so a lower placement density was tried next and judged by this probe's
first-pass markers before a full detailed route (density probe record).
The notch strips (3,495 markers) are judged in the same probe.
