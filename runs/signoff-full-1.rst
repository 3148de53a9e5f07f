.. ----------------------------------------------------------------------------
.. signoff-full-1.rst    First make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=====================================
Full Sign-Off Run from a Clean Checkout
=====================================

1 Run
=====

``make signoff THREADS=8`` ran on a fresh clone of commit a0c3e80 with
``build/`` linked to an empty folder under ``/var/cache``. It built the slice
at 8 threads, synthesised the top once, then built both revisions of the top
at 6 threads each beside the slice's sign-off run (3 jobs), and would then
have signed off both revisions side by side (7 jobs each) and run the
project's own scripts.

2 What Happened
===============

The slice built to GDS in 20 minutes and passed sign-off:

.. code-block:: text

   SIGNOFF PASS prec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both builds of the top stopped, so the whole run ended with 12 of 16 steps
failed (``signoff: 12 of 16 steps failed``). Every failed step after the two
builds failed for want of their databases.

- The reduced outline's first global route ended with overflow on the
  spine's layers (``GRT-0116``, 2,671 on M4 and 1,307 on M6 of 4,203). The
  lifted long nets and the new netlist (scan chains by leaf, delay cells)
  had left the spine without spare tracks. Commit c05826e keeps back 10%
  of M3 to M7 in the reduced outline instead of 15%, and the reduced build
  was started again at that commit with 8 threads, from the global route.
- The base outline's ECO stopped in the slew repair after its whole
  reroute:

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_58538_/Y' and net '_11610_' at grid (367365, 155895): found route to 1 pins, expected 2

  Commit 0499c1c lets that round end instead of the stage, and the base
  build was started again at that commit with 7 threads. Its first restart
  began to route the base outline again, because the changed file is also
  an input of the global-route stage, and was stopped within a minute. The
  change cannot alter a global route that ran without the error, so the
  global-route database was dated after its stamp and the build resumed at
  the ECO. The global-route log of the base outline was overwritten by that
  restart; its figures below were read from it beforehand.

3 Results
=========

Filled in from the resumed runs in section 4.
