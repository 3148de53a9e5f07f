.. ----------------------------------------------------------------------------
.. signoff-full-4.rst    Fourth make signoff, the 53% slice
.. ----------------------------------------------------------------------------

================================================
Fourth Full Sign-Off from a Clean Checkout
================================================

1 Run
=====

``make signoff THREADS=8`` was started at 03:45 on a fresh clone of commit
a22aa7d with ``build/`` linked to an empty folder under ``/var/cache``. It
carries the slice at 53% (``slice-outline-1``), the slice views with the
slice's OCV and the top's SDC without the 0.85 early derate
(``boundary-4``), and the top's clock padding, rounds balance at the global
route, ECO targets and post-route hold round (``eco-clock-2``).

At 04:45, before any sign-off of the top, the clone was moved on to commit
932905d. That commit adds ``[timing] depth_derates`` to the top's sign-off
configuration, since CI's early run of the top on the previous commit had
failed the sdc check on the new derate of 1.0 on the slice instances:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 40 s
         fail derate/func: u_slice_0 -early, u_slice_0 -late, u_slice_1 -early and 13 more: under 5% (depth-based derates need timing.depth_derates)

With the reason given, the same early run passes (``PASS  sdc  21 of 21
items passed``). The commit also brings the hand-off flow of ``handoff-3``,
tests and records, and changes no input of a build stage.

The session that started the run had to end before it did. The slice was
built and signed off, and the reduced outline was built to GDS at 07:38.
The base outline was rerouting its ECO from the guides after DRT-1231 when
the run was stopped at 08:16. Since the run waits for both outlines, its
own sign-off of the top and the project's checks did not run, and it gives
no verdict for ``prec_top``. The reduced outline was signed off beside it
(section 3.1).

The slice's sign-off ran with ``--record``, and its rows of
``runs/signoff.csv`` are committed from this run. The top's rows are still
those of ``signoff-full-3``.

2 Slice
=======

The slice was built in 40 minutes and signed off in the run:

.. code-block:: text

   SIGNOFF PASS prec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ECO stopped once on SRAM pins without an access point and routed clean
on the rerun that routes the macro's nets again (``slice-outline-1``):

.. code-block:: text

   slack ss setup     21.1 ps before,    20.7 after
   slack ff hold       4.5 ps before,     6.4 after

The figures of the sign-off run are given in the following table, against
``signoff-full-3``.

===============================  ==============  ==============
Figure                           signoff-full-3  signoff-full-4
===============================  ==============  ==============
Die (um)                         154.656×140.40  151.20×138.24
Die area (um²)                   21,713.7        20,901.9
Utilisation                      51.0%           53.0%
Cell area (um²)                  3,633.4         3,644.4
Hold buffers                     641             740
Setup, SS                        +30.8 ps        +20.7 ps
Hold, FF                         +6.7 ps         +1.8 ps
Port registers (port_skew_ns)    10.8 ps         14.1 ps
Worst slew                       279.2 ps        252.8 ps
Static IR drop                   0.44%           0.41%
Power, TT workload               29.36 mW        29.34 mW
Placed cells                     23,903          24,017
DRC, LVS                         0, clean        0, clean
===============================  ==============  ==============

The worst hold is an input port, ``rd_valid`` to
``u_read.request_valid_reg`` at FF, whose budget counts from the mean
register ``u_datapath.g_lane[0].normal_q[12]_reg`` clocked 24.9 ps before
the capture register. The ECO read the slice's hold at FF as +6.4 ps and
sign-off reads +1.8 ps. The bar is met; the flow's target of 5 ps is not,
and the 4.6 ps between the ECO's reading and sign-off's was not traced.

3 Top
=====

Both outlines take the new slice from its database. Both outlines are
822.528 × 306.450 um (252,063 um², against the goal of 256,000), with the
notch from (518.778, 156.330) on the base and (508.410, 156.330) on the
reduced outline, 18.1% and 18.7% of the rectangle, and row 2 at
y = 168.210 um.

The stage times (seconds, 6 threads each, beside each other) were:

==================================  ========  ========
Stage                               base      reduced
==================================  ========  ========
global route, balance and repair    4,197     2,304
detailed route                      3,771     3,445
==================================  ========  ========

The flow's own timing after detailed routing (extracted, SS setup and FF
hold) was far below that of ``signoff-full-3``:

===========================================  ================  ================
Point                                        base              reduced
===========================================  ================  ================
end of global route, ``signoff-full-4``      -94.6, +3.4 ps    -42.6, -2.5 ps
end of global route, ``signoff-full-3``      -12.2, +3.9 ps    -7.3, +2.1 ps
after detailed routing, ``signoff-full-4``   -65.9, +2.9 ps    -50.6, +4.6 ps
after detailed routing, ``signoff-full-3``   +33.3, +3.6 ps    +46.4, +3.2 ps
===========================================  ================  ================

Two kinds of path are behind it:

- ``scan_in[18]`` to the head of chain 18, a dispatch FIFO slot
  (-65.9 ps base, -50.6 ps reduced). Sign-off times the scan input paths in
  func mode at 1 GHz with their 200 ps budget. The scan reorder after the
  tree had moved the chain's head from the read column to
  ``u_input.g_slice[7]...slots[24]`` at (272, 158) um, while the port's
  buffers still led to the old head: 560 um east and 180 um back, 654 ps of
  data path against 311 ps in ``signoff-full-3``. The reorder now feeds a
  moved head from the port's net where the old buffers run more than 1.3
  times the direct way (commit a9a3774). Rebuilt to the tree at 6 threads
  in a work folder, chains 17 and 18 were fed from their ports and the path
  read +269.2 ps at func SS, against -8.4 ps in this run at the same
  stage.
- ``u_input.arranged_layers[0]_reg`` to dispatch FIFO slots (base,
  -47.8 ps). The capture slots are clocked 102 ps before the launch
  register (838.7 against 736.4 ps at SS) and the data path takes 945 ps.
  The same paths had +33 ps in ``signoff-full-3``. The cause was not found
  in this run.

The ECO's balance added four padding buffers of 27.6 ps on the reduced
outline, where the groups lay 16.5 ps apart, and the spread rose to 30.8 ps
and the port registers' offset from 29.7 to 38.2 ps at SS. One BUFx4 is
coarser than the spread it is to close.

The ECO on the extracted wires gave the following figures (flow mode, SS
setup and FF hold):

==================================  ================  ================
Point                               base              reduced
==================================  ================  ================
before the ECO                      -65.9, +2.9 ps    -50.6, +4.6 ps
after the balance                   -70.0, -0.4 ps    -80.2, -6.6 ps
after the ECO route                 not reached       -6.3, +8.6 ps
after the slew round                not reached       +25.4, +8.6 ps
port registers off the mean, SS     23.4 ps           37.5 ps
==================================  ================  ================

On the reduced outline only ``scan_in[18]`` was left under zero after the ECO
route (-6.3 ps); the next path, ``u_input.arranged_layers[1]_reg`` to a
dispatch FIFO slot, had +25.6 ps. The base outline's repair ended with
-122 ps against its 30 ps margin on the same scan path and two endpoints
over. Its ECO route stopped on DRT-1231 and was rerouting from the guides.

3.1 Reduced Outline, Signed Off beside the Run
----------------------------------------------

The reduced outline's build ended at 07:38 with the flow's SS setup at
+25.4 ps and FF hold at +8.6 ps: the slew round's buffer on the long net of
``scan_in[18]`` also took that path from -6.3 ps to above zero. Since the
run could not reach the top's sign-off in the session, the reduced outline
was signed off on the run's database by a separate command, from the run's
checkout (commit 932905d) and with 9 threads, into a folder of its own:

.. code-block:: text

   signoff run signoff/prec_top.toml -D variant=reduced -j 9 --out <work>/signoff_reduced
   PASS  slack        36 of 36 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 575 s
   PASS  gatesim      24 of 24 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 1475 s

Twenty-nine checks passed, among them slack, clocks, electrical, equiv,
power and IR. DRC was still running when the session ended, so the run has
no verdict.

The slice views of this run were compared with flat timing on that
sign-off's netlist and SPEF (``scripts/boundary_compare.py --signoff``),
and flat timing ran on both netlists (``scripts/flat_timing.py``):

.. code-block:: text

   boundary_compare: prec_top-reduced, func SS
   setup in   difference from -3.3 to -3.2 ps
   hold in    difference from +1.6 to +2.1 ps
   setup out  difference from +0.4 to +2.8 ps
   hold out   difference from -2.7 to -0.2 ps
   boundary_compare: PASS, 0 of 80 pins beyond 5 ps
   boundary_compare: prec_top-reduced, func FF
   setup in   difference from -2.0 to -1.9 ps
   hold in    difference from +1.2 to +1.8 ps
   setup out  difference from -2.3 to +1.2 ps
   hold out   difference from -1.7 to +1.0 ps
   boundary_compare: PASS, 0 of 80 pins beyond 5 ps

.. code-block:: text

   PASS  func SS    setup +20.7 ps, hold +8.7 ps, 83917 endpoints in 8 slices and the top
   PASS  func FF    setup +198.6 ps, hold +6.4 ps, 83917 endpoints in 8 slices and the top
   PASS  func TT    setup +137.8 ps, hold +9.0 ps, 83917 endpoints in 8 slices and the top
   PASS  shift SS   setup +761.2 ps, hold +8.7 ps, 83917 endpoints in 8 slices and the top
   PASS  shift FF   setup +873.2 ps, hold +6.4 ps, 83917 endpoints in 8 slices and the top
   PASS  shift TT   setup +837.4 ps, hold +9.0 ps, 83917 endpoints in 8 slices and the top
   flat_timing: prec_top-reduced, 6 sessions, 0 failed

The views agree with flat timing within 3.3 ps on the build they were made
for, and flat timing passes every mode and corner with at least 20.7 ps of
setup and 6.4 ps of hold, above the flow's targets of 10 and 5 ps.

4 Not Run
=========

The base outline was not finished, so neither its sign-off nor any check
on it ran. On the reduced outline the sign-off, flat timing and the view
comparison ran beside the run (section 3.1); scan shift, the four-state
simulation, the targets, the pin comparison of the revisions, the release
bars and the hand-off did not run. The cause of the early FIFO-slot clocks on the base
outline was not traced, and the scan-reorder fix was shown only to the
tree stage of the reduced outline.
