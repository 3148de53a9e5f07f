.. ----------------------------------------------------------------------------
.. signoff-full-2.rst    Second make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==========================================
Second Full Sign-Off from a Clean Checkout
==========================================

1 Run
=====

``make signoff THREADS=8`` ran on a fresh clone with ``build/`` linked to an
empty folder under ``/var/cache``. It was started at commit 1bc828a at
11:13. At 11:18, while the slice was still being built and before any stage
of the top had started, the clone was fast-forwarded to commit a6346b6,
which changes only ``flow/top/clock.tcl`` and ``flow/top/eco.tcl`` (the
ECO's clock balance in rounds, ``eco-clock-1``). No makefile changed, the
top's stages first read those files after 11:49, and every stage is redone
when its inputs' content changes, so the run is that of a6346b6. No stage
was restarted.

Against ``signoff-full-1`` the run carries:

- the slice flow of ``scan-order-3`` (route hold margin 10 ps, a hold round
  on the extracted wires);
- slice views whose input pins carry the 320 ps slew limit, and an early
  derate of 0.85 on the slice models at the top (``boundary-2``);
- the global route's estimates with each layer's capacitance fitted to a
  routed top, the ECO's clock balance on the extracted wires, and the slew
  round on nets of several loads (``eco-clock-1``);
- flat timing with the port budgets' reference registers of the top's own
  sign-off (``boundary-2``).

2 Build
=======

Both revisions of the top built to GDS without a stop. Times of the longest
stages (seconds, the tops at 6 threads each, side by side):

==========================  ======  =======
Stage                       base    reduced
==========================  ======  =======
global route and repair     2,522   1,843
detailed route              2,982   2,843
ECO repair                  371     228
ECO route                   1,618   1,730
slew round                  170     191
==========================  ======  =======

The slice took 35 minutes at 8 threads. Its ECO hold round left 641 HB
delay cells (3,759 in ``signoff-full-1``), 23,903 placed cells and a routed
utilisation of 51.0%.

The slice pins' slew limit made placement's repair of the top find 543
slew violations where ``signoff-full-1`` found 141 (1,334 buffers against
375), mostly on the broadcast buses into eight slices. With the fitted wire
capacitance the global route's estimate of the clock came within 20 ps of
extraction (base mean 793.2 ps after the global route's rounds, 793.9 ps
extracted), against 78 ps before (``eco-clock-1``).

The flow's clock report at SS, on the extracted wires before and after the
ECO's balance (padding buffers added), and after the ECO's route:

==============================  ======================  ======================
Figure                          base                    reduced
==============================  ======================  ======================
before balance: mean, spread    793.9 ps, 57.4 ps       808.6 ps, 50.4 ps
before balance: port off        22.8 ps                 24.1 ps
balance                         14 buffers              13 buffers
after balance: spread, port off 34.9 ps, 14.4 ps        43.5 ps, 27.6 ps
after the ECO route: port off   18.9 ps                 31.6 ps
==============================  ======================  ======================

The ECO stages' own figures (extracted wires, SS setup and FF hold):

==========================  ==================  ==================
Point                       base                reduced
==========================  ==================  ==================
after detailed routing      +0.8, +4.0 ps       +46.4, +3.2 ps
after the ECO route         +13.1, +7.0 ps      +33.5, +3.8 ps
slews over the limit        0                   0
==========================  ==================  ==================

3 Sign-Off
==========

Each level was signed off with ``--record``:

.. code-block:: text

   SIGNOFF PASS prec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL prec_top-base (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL prec_top-reduced (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The checks slack, clocks (base) and slack, electrical (reduced) failed only
because their rows in ``signoff/pending`` no longer had a miss to cover:

.. code-block:: text

   fail pending/*: nothing fails under the pending row prec_top-reduced:slack: remove the row

Every timing, clock and slew figure of both outlines met its bar:

==================================  ==================  ==================
Figure (sign-off)                   base                reduced
==================================  ==================  ==================
setup, func SS                      +13.1 ps            +44.3 ps
hold, worst (FF)                    +7.0 ps             +3.8 ps
port registers from the mean (SS)   18.9 ps             31.6 ps
worst slew (SS)                     290.7 ps            287.4 ps
static IR drop                      no figure           0.78%
power (TT, workload)                no figure           254.4 mW
placed cells                        37,971              38,022
==================================  ==================  ==================

The base outline failed on function. Equivalence found one register whose
next state differs from the synthesised netlist:

.. code-block:: text

   fail registers: 1 of 5738 registers' next states differ from the synthesised netlist: u_input.track_data[255]_reg

and every gate-level test of the final netlist failed, which also left
power and IR drop without their workload. The cause lies in the top's scan
reorder (``flow/common/scan_reorder.tcl``). Tracing the input ``A1`` of
``_55427_``, the gate in front of ``track_data[255]_reg``, through each
saved database:

.. code-block:: text

   4_1_global.odb  _06008_ <- u_input.pin_data[255]_reg
   4_2_stitch.odb  _06008_ [port scan_out[16]] <- u_input.pin_data[255]_reg
   4_place.odb     net10231 <- load_slew10232 | scan_out[16] [port] <- wire10233 | net10232 <- wire10234 | _06008_ <- u_input.pin_data[255]_reg
   5_2_scan.odb    net10231 <- load_slew10232 | scan_out[16] [port] <- wire10233 | _01771_ <- ...g_bank[0].slots[17]_reg

Scan stitching ended chain 16 on ``pin_data[255]_reg``, whose output also
feeds logic. Placement's repair buffered that net and hung the functional
load (``load_slew10232``) on the port's side of the buffer ``wire10233``.
The reorder then took ``wire10233``'s input as the chain's tail and moved it,
with the functional load behind it, to the new last flop.
``signoff-full-1`` passed equivalence with the same stage, so no load stood
there in that run. Commit
2832f4a takes a port buffer as the tail only where the port is the only
load of its net, and otherwise moves the port alone. The fixed stage, run on
the base outline's ``5_1_clock.odb``, leaves ``_55427_`` on
``pin_data[255]_reg``:

.. code-block:: text

   scanfix.odb     net10231 <- load_slew10232 | scan_out[16]_function <- wire10233 | net10232 <- wire10234 | _06008_ <- u_input.pin_data[255]_reg

The base outline has to be rebuilt from the tree stage with it; that did
not fit into this session. The reduced outline and the slice passed
equivalence, RTL comparison and gate-level simulation.

3.1 The Reduced Outline Signed Off Again
----------------------------------------

The reduced outline's databases were signed off again in the run's clone,
fast-forwarded to commit 29ffeab (the pending rows of ``signoff-full-1``
removed, the scan-reorder fix, which touches no sign-off input), with
``signoff run signoff/prec_top.toml -D variant=reduced --record -j 14``:

.. code-block:: text

   SIGNOFF PASS prec_top-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of ``signoff-full-2`` for the slice
and the base outline and those of this run for the reduced outline.

4 Own Scripts
=============

==========================  ===========================  ===========================
Script                      base                         reduced
==========================  ===========================  ===========================
scan shift                  pass (slice: pass)           pass
four-state simulation       pass                         pass
flat timing, 6 sessions     pass                         pass
targets                     fail: no IR figure           pass
pin comparison              pass                         pass
==========================  ===========================  ===========================

Flat timing passed every mode and corner on both outlines: worst setup
+13.1 ps (base) and +30.8 ps (reduced) at func SS, worst hold +6.8 ps and
+5.1 ps at FF. The targets script failed on the base outline only for the
missing IR figure. The four-state simulation and scan shift do not exercise
the rewired load.

``scripts/boundary_compare.py`` on the base outline's sign-off outputs
(func SS, one thread) put the 20 worst slice pins 21.0 to 25.9 ps worse flat
than on the views, all on ``u_slice_4``:

.. code-block:: text

   u_slice_4/core_rst_n                            48.5       27.5       -21.0  over
   u_slice_4/desc_perm[4]                          56.1       30.8       -25.3  over
   u_slice_4/tbl_data[1]                           99.8       74.5       -25.3  over
   boundary_compare: FAIL, 20 of 20 pins beyond 5 ps

The pin slews now lie inside the views' tables, and the gap no longer comes
from them. It is as constant as before, and its size fits the OCV derate
that ``write_timing_model`` leaves out (``boundary-2``, section 2.2, found
its delays written without derate): flat, the path behind a pin takes the
late derate of 1.05 and the slice's clock insertion the early derate of
0.95; 5% of the path behind the pin and of the insertion together, some
500 ps, is the size of the gap. This was reasoned from the figures and not
measured pin by pin. Flat timing, which the project
runs for that reason, passes. Writing the views' checks with the derates
applied is open.

5 Not Done
==========

- The base outline was not rebuilt with the fixed scan reorder.
- The slice's routed utilisation is 51.0% against the planned 53%; its
  outline was not resized in this run.
- The hand-off views were not rebuilt from these databases.
