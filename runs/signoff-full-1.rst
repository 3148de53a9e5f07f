.. ----------------------------------------------------------------------------
.. signoff-full-1.rst    First make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=======================================
Full Sign-Off Run from a Clean Checkout
=======================================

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

The sign-off runs of both revisions ran on the resumed builds with
``--record`` (7 jobs each, side by side). The following table gives their
verdicts next to those of the first full pass.

=============================  ====================  ====================
Check or figure                top-signoff-2         signoff-full-1
=============================  ====================  ====================
prec_slice                     PASS                  PASS, 28 checks
base: setup at SS              +28.7 ps              -1.0 ps, 1 endpoint
base: hold, worst              +2.9 ps               +10.6 ps (FF)
base: slew over 320 ps         10 pins (389 ps)      0 pins
base: port registers           37.8 ps               54.9 ps (151 of 569)
base: structure                failed (stale allow)  pass
reduced: setup at SS           +1.9 ps               -35.1 ps, 79 endpoints
reduced: hold, worst           +5.7 ps               +14.5 ps
reduced: slew over 320 ps      24 pins (430 ps)      33 pins (369.6 ps)
reduced: port registers        54.4 ps               32.8 ps
reduced: structure             failed (stale allow)  pass
=============================  ====================  ====================

Every other check of both revisions passed (27 of 29 judged on each), DRC
with 0 violations and mutants among them:

.. code-block:: text

   SIGNOFF FAIL prec_top-base (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL prec_top-reduced (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's placed cells fell from 38,707 to 36,428 (base) and from 38,948 to
36,200 (reduced), mostly through the delay cells of its hold repair. Static
IR drop is 1.04% (base) and 0.57% (reduced), power 254.6 mW.

At the slice's boundary the 20 worst pins now read 27 to 33 ps worse flat
than on the views, against 50 to 208 ps before (``slice-boundary-1``).

The top's clock is the main open cause. On placement's estimates the tree
left the base outline's registers within 51 ps of each other and its port
registers 22.5 ps from the mean; after routing the spread was 85 ps, the
mean 80 ps later and the port registers 54.9 ps off. The same spread puts
the base's one setup miss on a path launched 106 ps after its capture
clock. The global-route stage now routes the whole design up to four times,
and the ECO once more, each time with the clock nets among the rest.

4 Own Scripts
=============

The own scripts ran on the netlists and parasitics of these sign-off runs.

========================  ===========================  ===========================
Script                    base                         reduced
========================  ===========================  ===========================
scan shift                pass (slice: pass)           pass
four-state simulation     pass                         pass
flat timing               fail                         fail
targets                   pass (17 targets, both)      pass
pin comparison            pass (434 kept pins equal)   pass
========================  ===========================  ===========================

Flat timing on the base outline misses setup at SS by 1.0 ps on the same top
path as sign-off, and hold at FF by 10.8 ps at 98 endpoints. Of those, 88
are the top's input-port registers (``pin_data``, ``pin_bins``,
``pin_start_bin``, ``pin_sop``): their budget counts from the mean clock
arrival of the whole layout, and flat that mean takes in the slices'
32,520 registers, and the register nearest it is clocked 98 ps before the port
registers at FF. The other 10 are ``return_data`` registers behind slice
outputs. On the reduced outline flat timing misses setup by 35.1 ps at 80
endpoints (the top's own miss) and hold by up to 4.0 ps (TT).

5 Not Done
==========

- The slice flow of ``scan-order-3`` and the outline resize it calls for did
  not take part in this run.
- The clock nets are not yet routed ahead of the rest, which both tops'
  misses point to.
- The hand-off views were not rebuilt from these databases.
