.. ----------------------------------------------------------------------------
.. slice-boundary-1.rst    Slice pins on the views against flat timing
.. ----------------------------------------------------------------------------

=======================================
Slice Boundary Timing (Run 1)
=======================================

1 Cause
=======

flat-timing-2 missed setup by 155.3 ps (base) and 197.4 ps (reduced), and
hold at FF by 12.1 ps and 8.1 ps, on pin registers of ``u_slice_4``, while
top-signoff-2 passed on the slice's views. ``scripts/boundary_compare.py``
times every slice input twice on the same netlists and SPEF, once on the
views and once flat, and lists the worst pins of the views. On top-signoff-2
with the slice views of slice-signoff-4 (func, SS):

.. code-block:: text

   pin                                       views (ps)  flat (ps)  difference
   u_slice_4/core_rst_n                         28.9    -21.2    -50.1
   u_slice_4/tbl_data[14]                       41.0   -151.1   -192.1
   u_slice_4/desc_matrix[35]                    50.1   -155.3   -205.5
   u_slice_4/tbl_data[21]                       52.8   -139.4   -192.3
   u_slice_4/desc_half                          62.7   -115.8   -178.5

Two faults combined. The slice's hold repair had put an HB4xp67 delay cell
between each such pin and its input buffer, where it took 538 ps under the
top's slew. The slice's views, written by ``write_timing_model`` at one
input transition, give each pin one scalar setup and hold value, so the top
saw neither the delay cell slowing nor the input buffer. The table of one
``tbl_data`` pin of the new views shows the size of the effect: its setup
grows from 5 ps at 10 ps of input slew to 79 ps at 320 ps.

2 Fix
=====

The minimum input delay of the slice was derived from the top. Flat timing
at FF of top-eco-3 with slice-signoff-4 gives the earliest arrival at each
slice pin against the mean clock arrival of that slice's registers. The
shortest is +4.3 ps (``u_slice_1/disp_eos``), only ``disp_`` pins come
within 10 ps, and every other bus arrives 18 ps or more after the mean. The
slice therefore keeps 0 ps, now derived in the specification, section 11.

The wire from each slice input pin to its input buffer is marked
dont-touch after the port buffers go in (``flow/slice/place.tcl``), so hold
repair can only work behind the buffer.

The views are written at six input transitions, 10 to 480 ps, in one
session a corner, and ``flow/py/merge_views.py`` turns each pin's setup and
hold values into a table over ``constrained_pin_transition``. It fails
unless every other line of the six models matches. The clock pin takes
30 ps, the worst slew of the top's tree at SS (32.8 ps in top-eco-3).

3 Results
=========

On the base outline of ``signoff-full-1`` (func, SS) the same comparison
gives:

.. code-block:: text

   pin                                       views (ps)  flat (ps)  difference
   u_slice_5/tbl_data[7]                           38.6        7.2       -31.5  over
   u_slice_4/tbl_antenna[1]                        39.5       12.4       -27.1  over
   u_slice_4/tbl_data[19]                          45.1       14.5       -30.6  over
   u_slice_4/tbl_row[7]                            47.1       19.8       -27.3  over
   u_slice_4/desc_perm[2]                          48.7       18.4       -30.3  over
   boundary_compare: FAIL, 20 of 20 pins beyond 5 ps

The following table summarises the 20 worst pins.

============================  ==============  ================
Figure                        top-signoff-2   signoff-full-1
============================  ==============  ================
Worst slack on the views      +28.9 ps        +38.6 ps
Worst slack flat              -155.3 ps       +7.2 ps
Difference, flat less views   -50 to -208 ps  -27 to -33 ps
============================  ==============  ================

The pins now meet setup flat, and the difference has fallen by a factor of
six, but it still misses the 5 ps that the views must match. It is nearly
the same at every pin, in every slice and on every bus, so it comes from the
clock side of the model rather than from the data path behind a pin. The
views take the slice's clock insertion at one clock slew and without the
top's derate on the slice's tree; the next step is to compare the slice's
register clock arrival in flat timing with the insertion that the views give
and that the top balances to.
