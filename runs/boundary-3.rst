.. ----------------------------------------------------------------------------
.. boundary-3.rst    The slice-pin gap between views and flat timing, measured
.. ----------------------------------------------------------------------------

=================================================
boundary-3: The OCV Derate in the Slice-Pin Gap
=================================================

1 Question
==========

In ``signoff-full-2`` the 20 worst slice pins of the base outline read 21.0
to 25.9 ps worse in flat timing than on the slice's views, all on
``u_slice_4``, against a bar of 5 ps. ``boundary-2`` and ``signoff-full-2``
put the gap down to the OCV derate, which ``write_timing_model`` leaves out
of the views' setup checks, but that was reasoned from the figures and not
measured. This run measures it.

2 Run
=====

``scripts/boundary_compare.py`` has a diagnostic option, ``--no-derate``,
that takes every timing derate off (``unset_timing_derate``) in both its
sessions after the top's SDC, on the views and flat. It was run on the
sign-off outputs of ``signoff-full-2``, base outline, func SS, 2 threads::

    python3 scripts/boundary_compare.py --variant base --threads 2 --no-derate

.. code-block:: text

   pin                                       views (ps)  flat (ps)  difference
   u_slice_4/core_rst_n                           125.2      119.6        -5.6  over
   u_slice_4/desc_matrix[18]                      125.4      119.8        -5.6  over
   u_slice_4/desc_perm[4]                         129.0      123.4        -5.6  over
   u_slice_4/tbl_data[2]                          139.0      133.5        -5.6  over
   ...
   u_slice_4/tbl_valid                            166.9      161.3        -5.6  over
   boundary_compare: FAIL, 20 of 20 pins beyond 5 ps

With the derates, the same script gave (``signoff-full-2``):

.. code-block:: text

   u_slice_4/core_rst_n                            48.5       27.5       -21.0  over
   u_slice_4/desc_perm[4]                          56.1       30.8       -25.3  over
   u_slice_4/tbl_data[1]                           99.8       74.5       -25.3  over
   boundary_compare: FAIL, 20 of 20 pins beyond 5 ps

The option is checked: each session must print that it took the derates
off. With that line changed in a scratch copy of ``scripts/boundary.tcl``
the script stopped::

    boundary_compare: FAIL, the views session did not take the derates off

3 Finding
=========

Without derates the gap is 5.6 ps on every one of the 20 pins, against 21.0
to 25.9 ps with them. So 15 to 20 ps of the gap is the OCV derate: flat, the
path behind a slice pin takes the late derate and the slice's clock
insertion the early one, while the views' setup values are written without
either. The 5.6 ps that remain are the same on every pin. The path reports of
``u_slice_4/desc_perm[4]`` without derates (one ``sta`` session each way,
``report_checks -format full_clock_expanded``) split them as follows:

.. code-block:: text

   views: u_slice_4/core_clk (prec_slice)       clock at the pin   1582.7
          library setup time                    -23.5              required 1537.0
   flat:  u_slice_4/clkbuf_regs_0_core_clk/A    clock              1587.6
          pin to D 201.3, buffer to CLK 187.0, library setup 19.6  required 1531.5

Flat, the capture clock reaches the slice's first clock buffer 4.9 ps later
than it reaches the pin on the views, but the check behind the pin (data
path from the pin, less the clock path from that buffer, plus the flop's
setup) comes to 33.9 ps against the model's 23.5 ps. Which part of the
slice-alone session (the clock port's assumed slew, its ideal driver on
the pin's wire, or the input tables) makes up those 10.4 ps was not traced.

Flat timing, which the project runs for this reason, passes at every mode
and corner on both outlines (``signoff-full-2``). The views still read the
slice pins up to 26 ps too optimistic, so the bar of 5 ps is not met.

4 Fix Not Made
==============

The fix is to write the views' checks with the derates applied: in each
view session, time every input pin once with and once without the derates
and add the difference to that pin's setup and hold values in
``flow/py/merge_views.py``. It changes the slice's views and therefore every
stage of the top, so it could not go into the closure run
(``signoff-full-3``, commit c8c62be), which was already under way, and it
was not made. It stays open.
