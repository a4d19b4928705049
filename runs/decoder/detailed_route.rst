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
