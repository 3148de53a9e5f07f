.. ----------------------------------------------------------------------------
.. signoff-full-6.rst    Sign-off of both outlines on the build of signoff-full-5
.. ----------------------------------------------------------------------------

=====================================================================
Sixth Full Run: Sign-off of the Base Outline and ``make signoff``
=====================================================================

1 Run
=====

The run used the build folder of ``signoff-full-5`` (commit f97a651 for
every flow input), in which the base outline's slew round had ended
(288 s, no change) and its GDS had been written at 08:26, after that
record was written. ``make final-top TOP_REVISION=base THREADS=6`` at
commit 3c4b622 found every stage up to date and redrew only the picture,
so the base outline's database is the one that ``make signoff`` builds
from a clean checkout at the current commit.

The run had two parts:

1. The steps of ``make signoff`` that ``signoff-full-5`` had not reached,
   with its commands and arguments: the base outline's sign-off
   (``signoff run signoff/prec_top.toml -D variant=base --record -j 7``),
   then scan shift, the four-state simulation, flat timing and the view
   comparisons at SS and FF on its netlists and parasitics, the targets
   and the pin comparison of the revisions.
2. ``make signoff`` itself, on the same build folder, at commit a62dde8.
   Its build steps found the slice and both outlines up to date and
   rewrote only the GDS files (section 3), so it ran every sign-off and
   every check of the project again on the same databases.

2 Base Outline
==============

2.1 Sign-off
------------

The sign-off (09:06 to 09:59) gave

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  mutants      2 of 2 items passed, 2199 s
   PASS  drc          3 of 3 items passed, 3228 s
   SIGNOFF PASS prec_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with these figures from its report:

==============================  =============================================
Figure                          Base outline
==============================  =============================================
setup, worst over modes         +28.8 ps (func, SS)
hold, worst over modes          +14.1 ps (func and shift, FF); +21.9 ps at SS
port registers to their mean    28.4 ps (``port_skew_ns``, core_clk, FF)
slew                            0 pins over; worst 0.29 ns at SS
                                (``u_slice_1/desc_matrix[11]``, at most 0.32)
clock slew                      29.6 ps (at most 60)
static IR drop                  1.43% of the top (10.0 mV)
DRC                             0 violations; 156,015 markers in 17 rules
                                that stock blocks break too, not judged
power, TT workload              254.24 mW
die                             822.528 x 306.450 um, 252,064 um²
placed cells, cell area         37,991, 5,549.1 um²
wire length                     647,791 um
==============================  =============================================

Against ``signoff-full-3`` (release 1.0, 51% slice) setup went from
+17.8 to +28.8 ps and hold from +7.0 to +14.1 ps. Its ``--record`` wrote the
base outline's rows of ``runs/signoff.csv``, which are committed from it
(a62dde8).

2.2 The Project's Checks
------------------------

On that sign-off's netlists and parasitics:

.. code-block:: text

   scan_shift_sim: prec_top-base, 20 chains at 10 ns, 0 items failed
   PASS  flops      38256 of 38256 scan flops on the chains
   four_state_sim: prec_top-base, 5 control outputs, 0 failed
   PASS  func SS    setup +20.7 ps, hold +13.6 ps, 83916 endpoints in 8 slices and the top
   PASS  func FF    setup +231.4 ps, hold +6.4 ps, 83916 endpoints in 8 slices and the top
   PASS  func TT    setup +167.4 ps, hold +10.1 ps, 83916 endpoints in 8 slices and the top
   PASS  shift SS   setup +754.8 ps, hold +13.6 ps, 83916 endpoints in 8 slices and the top
   PASS  shift FF   setup +872.8 ps, hold +6.4 ps, 83916 endpoints in 8 slices and the top
   PASS  shift TT   setup +832.4 ps, hold +10.1 ps, 83916 endpoints in 8 slices and the top
   flat_timing: prec_top-base, 6 sessions, 0 failed
   boundary_compare: prec_top-base, func SS
   setup in   difference from -3.3 to -3.2 ps
   hold in    difference from +1.6 to +1.9 ps
   setup out  difference from +2.1 to +2.7 ps
   hold out   difference from -2.7 to -1.0 ps
   boundary_compare: PASS, 0 of 80 pins beyond 5 ps
   boundary_compare: prec_top-base, func FF
   setup in   difference from -2.0 to -1.9 ps
   hold in    difference from +1.1 to +1.6 ps
   setup out  difference from +0.4 to +1.2 ps
   hold out   difference from -1.6 to +0.6 ps
   boundary_compare: PASS, 0 of 80 pins beyond 5 ps

The worst flat setup (+20.7 ps) and hold (+6.4 ps) lie inside the slices,
as on the reduced outline.

The targets over both outlines:

.. code-block:: text

   PASS  slice utilisation        53.01% routed (band 53.0 +/- 0.5%), cells 3644, taps 85, macros 7022 um2 over a core of 20281 um2
   PASS  base channels            6 channels, 11.664 to 11.664 um (at most 12.0 um)
   PASS  base notch               18.09% of 822.528 x 306.450 um (18.0 to 22.0%), 303.750 x 150.120 um
   PASS  base top SLVT share      0.05% (18 of 37,991 cells, at most 28.0%)
   PASS  base IR drop             1.85% (slice 0.41% and top 1.43%, at most 3.0%)
   PASS  base read latency        9 cycles from request to first bin (at most 10)
   PASS  reduced channels         6 channels, 6.480 to 11.664 um (at most 12.0 um)
   PASS  reduced notch            18.71% of 822.528 x 306.450 um (18.0 to 22.0%), 314.118 x 150.120 um
   PASS  reduced IR drop          1.55% (slice 0.41% and top 1.14%, at most 3.0%)
   check_targets: 17 targets, 0 failed; cell counts reported against their estimates

and the pin comparison of the revisions (``make compare-top``) ended with
``compare 434 kept pins unchanged, IFFT pins shifted by -10.368 um`` and
``top_measure: clean``.

The routed base outline is ``doc/images/prec_top_base_53_route.png``,
written by ``flow/py/top_picture.py`` from the build's ``7_final.odb``.

3 ``make signoff``
==================

``make signoff`` ran from 10:15 to 12:03 (108 minutes) and exited with 0:

.. code-block:: text

   PASS  build-prec_slice             build/own_checks/signoff/build-prec_slice.log
   PASS  synth-prec_top               build/own_checks/signoff/synth-prec_top.log
   PASS  build-prec_top-base          build/own_checks/signoff/build-prec_top-base.log
   PASS  build-prec_top-reduced       build/own_checks/signoff/build-prec_top-reduced.log
   PASS  signoff-prec_slice           SIGNOFF PASS prec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  signoff-prec_top-base        SIGNOFF PASS prec_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  signoff-prec_top-reduced     SIGNOFF PASS prec_top-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  scan-shift-prec_slice        build/own_checks/signoff/scan-shift-prec_slice.log
   PASS  boundary-prec_top-base-SS    build/own_checks/signoff/boundary-prec_top-base-SS.log
   PASS  boundary-prec_top-reduced-SS build/own_checks/signoff/boundary-prec_top-reduced-SS.log
   PASS  boundary-prec_top-base-FF    build/own_checks/signoff/boundary-prec_top-base-FF.log
   PASS  boundary-prec_top-reduced-FF build/own_checks/signoff/boundary-prec_top-reduced-FF.log
   PASS  flat-timing-prec_top-base    build/own_checks/signoff/flat-timing-prec_top-base.log
   PASS  flat-timing-prec_top-reduced build/own_checks/signoff/flat-timing-prec_top-reduced.log
   PASS  scan-shift-prec_top-reduced  build/own_checks/signoff/scan-shift-prec_top-reduced.log
   PASS  scan-shift-prec_top-base     build/own_checks/signoff/scan-shift-prec_top-base.log
   PASS  four-state-prec_top-reduced  build/own_checks/signoff/four-state-prec_top-reduced.log
   PASS  four-state-prec_top-base     build/own_checks/signoff/four-state-prec_top-base.log
   PASS  targets                      build/own_checks/signoff/targets.log
   PASS  compare-top                  build/own_checks/signoff/compare-top.log
   signoff: every level passed sign-off and the project's checks

The three sign-offs gave the figures of section 2 and of ``signoff-full-5``
to the last digit (base setup +28.8 ps, hold +14.1 ps; reduced +44.3 ps,
+12.4 ps; slice +20.7 ps, +1.8 ps), and their ``--record`` left
``runs/signoff.csv`` unchanged. Every view comparison passed with 0 of 80
pins beyond 5 ps, the reduced outline's at FF among them, which had failed
on other machines at 0da1725; that run's log was not available, so what
failed there is not known.

The slice's build step rewrote its GDS, whose header carries the time of
writing, so each outline's GDS stage ran again (9 s); no other stage ran.
From an empty folder, the stages of ``signoff-full-5`` and the sign-off
and checks here add to about seven hours on 15 cores: the slice 39
minutes, the base outline to its GDS five hours (two of them in the ECO
route's fallback), the sign-offs and checks 108 minutes.

4 Not Run
=========

The build stages were not run again from an empty folder in this run; they
are those of ``signoff-full-5``, whose inputs are unchanged since. The
release bars (``signoff run --release``) and the hand-off views were not
run on these databases. The cause of the base outline's early FIFO-slot
setup paths after detailed routing (-12.4 ps, flow) and of the ECO's first
repair on the chain-16 scan path (-130.2 ps, flow) were not traced; both
were closed by the ECO route and do not appear in the sign-off.
