.. ----------------------------------------------------------------------------
.. signoff-full-5.rst    Fifth full build, the base outline's global route
.. ----------------------------------------------------------------------------

==========================================================
Fifth Full Build: the Base Outline's Global Route Overflow
==========================================================

1 Run
=====

The run rebuilt everything into an empty ``build/`` folder under
``/var/cache``, from commit 0da1725, with the steps and thread counts that
``make signoff`` uses: ``make slice`` at 8 threads, ``make synth-top``,
then ``make final-top`` of both outlines side by side at 6 threads each,
with the slice's sign-off (``signoff run signoff/prec_slice.toml --record
-j 3``) beside them. The steps were started one by one rather than by
``make signoff``, so that the base outline could be continued from its
failed stage; each step's log went where ``make signoff`` puts it.

At 0da1725 the base outline's first global route ended with overflow after
its 50 rounds and the stage stopped, as ``make signoff`` had stopped on
other machines:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              828407        201027           24.27%             1 /  0 /  2
   M3             1493934        213197           14.27%             0 /  0 /  0
   M4             1165542        336380           28.86%             5 /  1 / 1208
   M5             1121769         31660            2.82%             0 /  7 / 85
   M6              794738        305020           38.38%             4 /  0 / 1015
   M7              716975         73511           10.25%             0 /  0 /  0
   Total          6121365       1160795           18.96%            10 /  8 / 2310
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report lists ten gcells, all horizontal and in the spine:
nine at x = 160.2 um, along its lower and upper edges (y = 137.9 to
141.4 um and 165.9 to 167.6 um), and one at x = 241.7 um. The spine is
packed with the dispatch FIFOs from the west column to about x = 300 um,
and the return, dispatch and descriptor buses run through them. It is the
pattern that stopped the reduced outline's first route in
``signoff-full-1`` (2,671 on M4 and 1,307 on M6), which has since kept back
0.10 of M3 to M7 in place of 0.15. In the same run the reduced outline's
first route, at 0.10, cleared in 7 rounds.

Commit f97a651 gives both outlines 0.10. The base outline was continued
from its tree stage, whose inputs that commit does not change, so that its
database is the one that ``make signoff`` builds at f97a651. Its first
route then cleared in 18 rounds:

.. code-block:: text

   M4             1173901        280611           23.90%             0 /  0 /  0
   M6              906330        374329           41.30%             0 /  0 /  0
   Total          6459729       1120681           17.35%             0 /  0 /  0

The reduced outline's settings are the same at both commits, so its build
is that of f97a651 too.

2 Slice
=======

The slice was built in 2,323 s and signed off beside the tops:

.. code-block:: text

   SIGNOFF PASS prec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of ``signoff-full-4`` to the last digit (die
20,902 um², setup +20.7 ps, hold at FF +1.8 ps, 29.335 mW), and
``runs/signoff.csv``, which the run's ``--record`` rewrote, came out
unchanged. Scan shift through both chains passed
(``scan_shift_sim: prec_slice, 2 chains at 10 ns, 0 items failed``).

3 Top
=====

The stage times (seconds, 6 threads each, beside each other) and the
flow's own timing (SS setup, FF hold) at the end of each stage were:

===========================================  ==================  ==================
Point                                        base                reduced
===========================================  ==================  ==================
global route, balance and repair             3,423 s             2,262 s
end of global route                          -21.2, +0.9 ps      -15.9, +5.1 ps
detailed route                               3,440 s, 0 DRC      3,569 s, 0 DRC
after detailed routing (extracted)           -12.4, -1.2 ps      +19.3, +3.1 ps
ECO repair                                   262 s               201 s
after the ECO's balance                      -16.4, -27.1 ps     +15.4, -2.9 ps
ECO route                                    7,264 s             4,612 s
after the ECO route                          +28.8, +12.4 ps     +34.8, +14.6 ps
after the slew round                         +28.8, +12.4 ps     +34.8, +14.6 ps
===========================================  ==================  ==================

3.1 Base Outline
----------------

At the end of its global route one endpoint missed setup: ``scan_in[16]``,
a south pin at x = 14.9 um, to the head of chain 16,
``u_read.u_rotate.return_data[25]_reg``, through eleven buffers (668 ps of
data path, against a capture clock 89 ps earlier than the mean that the
port's budget counts from). The next endpoint had +16.5 ps. In
``signoff-full-4`` the same point read -94.6 ps.

After detailed routing eight endpoints missed setup, all of them from
``u_input.arranged_layers[0]_reg`` to dispatch FIFO slots of
``u_input.g_slice[2]``, the worst by 12.4 ps (``signoff-full-4``: the same
launch register, -47.8 ps). Their cause is still not traced.

The ECO's balance added five BUFx4 of 27.6 ps (target 828.8 ps at SS). Its
setup repair then ended on one endpoint, the scan path of chain 16 above,
at -42.3 ps: the first repair took that path from -16.4 to -130.2 ps in 60
iterations and back to -64.7 ps, and the second to -42.3 ps. Hold repair
added 286 buffers and ended at +15.0 ps. The ECO route stopped on a pin
without access point,

.. code-block:: text

   [ERROR DRT-1231] Pin u_input.g_slice\[4\].u_dispatch.u_fifo.g_bank\[2\].slots\[36\]_reg/SI does not have access point

after 40 minutes, and the flow went on to route every net again from its
guides at 07:04. It ended at 08:19 with 0 violations and left

.. code-block:: text

   slack ss setup    -12.4 ps before,    28.8 after
   slack ss hold       2.5 ps before,    21.9 after
   slack ff setup    212.6 ps before,   210.9 after
   slack ff hold      -1.2 ps before,    12.4 after

The slew round that follows (288 s) changed nothing and the GDS was
written at 08:26. The base outline's sign-off and the project's checks on
it ran on this build afterwards and are recorded in ``signoff-full-6``.

3.2 Reduced Outline
-------------------

The reduced outline's ECO route stopped on DRT-1231 as well (at
``u_input.g_slice[6].u_dispatch.out_data[0]_reg/SE``) and routed every net
again from its guides, with 0 violations at the end. The ECO route left

.. code-block:: text

   slack ss setup     19.3 ps before,    34.8 after
   slack ss hold      18.3 ps before,    18.4 after
   slack ff setup    223.2 ps before,   246.0 after
   slack ff hold       3.1 ps before,    14.6 after

and the slew round changed nothing. The GDS was written at 06:44, and the
sign-off (``signoff run signoff/prec_top.toml -D variant=reduced --record
-j 7``) gave

.. code-block:: text

   PASS  slack        36 of 36 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 602 s
   PASS  gatesim      24 of 24 items passed, 1164 s
   PASS  mutants      2 of 2 items passed, 2330 s
   PASS  drc          3 of 3 items passed, 3809 s
   SIGNOFF PASS prec_top-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +44.3 ps at SS, hold +12.4 ps, the port registers within
28.7 ps of the mean (``port_skew_ns``), static IR drop 1.14%, 0 DRC
violations and 254.16 mW at TT. The run's ``--record`` wrote the reduced
outline's rows of ``runs/signoff.csv``, which are committed from this run;
the base outline's rows are still those of ``signoff-full-3``.

The routed reduced outline is ``doc/images/prec_top_reduced_53_route.png``,
written by ``flow/py/top_picture.py`` from the run's ``7_final.odb``.

The project's checks ran on that sign-off's netlists and parasitics, with
the commands and arguments of ``make signoff``:

.. code-block:: text

   scan_shift_sim: prec_top-reduced, 20 chains at 10 ns, 0 items failed
   four_state_sim: prec_top-reduced, 5 control outputs, 0 failed
   PASS  func SS    setup +20.7 ps, hold +13.6 ps, 83917 endpoints in 8 slices and the top
   PASS  func FF    setup +266.4 ps, hold +6.4 ps, 83917 endpoints in 8 slices and the top
   PASS  func TT    setup +188.8 ps, hold +10.1 ps, 83917 endpoints in 8 slices and the top
   PASS  shift SS   setup +762.2 ps, hold +13.6 ps, 83917 endpoints in 8 slices and the top
   PASS  shift FF   setup +873.6 ps, hold +6.4 ps, 83917 endpoints in 8 slices and the top
   PASS  shift TT   setup +838.1 ps, hold +10.1 ps, 83917 endpoints in 8 slices and the top
   flat_timing: prec_top-reduced, 6 sessions, 0 failed
   boundary_compare: prec_top-reduced, func SS
   setup in   difference from -3.3 to -3.2 ps
   hold in    difference from +1.6 to +2.1 ps
   setup out  difference from +0.5 to +2.7 ps
   hold out   difference from -2.5 to -0.4 ps
   boundary_compare: PASS, 0 of 80 pins beyond 5 ps
   boundary_compare: prec_top-reduced, func FF
   setup in   difference from -2.0 to -1.9 ps
   hold in    difference from +1.2 to +1.6 ps
   setup out  difference from -2.2 to +1.3 ps
   hold out   difference from -1.2 to +0.8 ps
   boundary_compare: PASS, 0 of 80 pins beyond 5 ps

These checks ran while the sign-off's later checks (DRC among them) were
still running, on the netlists and parasitics that it had written first.

The view comparison at FF, which the same step had failed on other
machines at 0da1725, passed here: no pin beyond 5 ps, the widest
difference -2.2 ps (``u_slice_4/tbl_done``, setup out), against the 5 ps
tolerance. That run's log was not available, so what failed there is not
known.

4 Not Run
=========

In this run the base outline's sign-off, scan shift, four-state
simulation, flat timing and view comparisons did not run, nor did the
targets and the pin comparison of the revisions, which need both outlines;
they ran on this run's build in ``signoff-full-6``. The release bars and
the hand-off were not run. The cause of the early FIFO-slot clocks on the
base outline and of the ECO's repair on the chain-16 scan path were not
traced.
