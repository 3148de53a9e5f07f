.. ----------------------------------------------------------------------------
.. boundary-4.rst    Slice views with the block's OCV, against flat timing
.. ----------------------------------------------------------------------------

===============================================
boundary-4: Slice Views with the Block's OCV
===============================================

1 Question
==========

The top is timed on the slice's views, one Liberty model for each corner written by
``write_timing_model`` and merged into slew-indexed checks by
``flow/py/merge_views.py``. ``boundary-3`` measured the views 21 to 26 ps
more optimistic than flat timing at the slice pins, of which 15 to 20 ps was
the slice's 5% OCV derate and 5.6 ps lay between the clock at the pin on the
views and the slice's first clock buffer flat. The top's SDC covered part of
this with an early derate of 0.85 on the model instances. This run builds
views that carry the derates, removes the 0.85, traces the 5.6 ps and
compares setup and hold at SS, TT and FF.

2 Method
========

2.1 Checks
----------

In a ``sta`` session on the slice, models written with and without
``unset_timing_derate`` were identical, and so were models written with and
without the SDC's input delays. The model's setup value equals the period
less the setup uncertainty less the pin's slack without derates, from an
input delay of zero on ``core_clk`` (``desc_half`` falling at 80 ps:
-44.72 ps in both). ``write_timing_model`` therefore leaves every derate
out.

``flow/slice/views.tcl`` now times every input pin, after the models are
written, at each transition of ``SLICE_VIEWS_SLEWS`` with the SDC's derates
and again without them, from input delays of zero and with no clock
uncertainty. The slack difference of each pin, edge and transition is added
to the setup and hold values in ``merge_views.py``. At SS it adds 12.4 to
22.9 ps to the setup values and 12.9 to 23.3 ps to the hold values.

2.2 Output Arcs
---------------

``write_timing_model`` writes one arc for each output, from its latest path. A
small test (a cell with two ``rising_edge`` groups on one related pin, 100
and 60 ps) showed that OpenSTA keeps only the first of two such groups: it
read 101 and 100 ps for max and min, and 61 and 60 ps with the groups
swapped. With different ``sdf_cond`` labels it keeps both and read 101 ps
for max and 60 ps for min. ``merge_views.py`` therefore writes two arcs for each
output, ``sdf_cond : "late"`` and ``"early"``. Each is the model's table
scaled by the derated latest or earliest arrival in the session over the
plain latest one. On the top with the new FF view, ``u_slice_2/ret_data[21]``
reads 191.0 ps on max paths and 165.0 ps on min paths.

The model also counted the slice SDC's output load of 10 fF into every
output arc, as it does a driving cell on the inputs. At FF the arc of
``ret_data[21]`` read 188.9 ps at 2.88 fF with the load and 181.2 ps
without it, and a later ``set_load 0`` left the session's arrivals where
they were. Under ``prec_views`` the slice SDC now sets no output load.

The top's SDC no longer derates the model instances early by 0.85. They take
1.0 on both sides, because the views carry the slice's derates and the
top's own 5% would otherwise count a second time.

2.3 Clock at the Slice Pin
--------------------------

The clock path of ``u_slice_4/desc_perm[4]`` at SS, with the derates, was
taken from one session each way:

.. code-block:: text

   views: clock_u_slice_4/Y    13.03 fF (lumped pin)   21.29 ps   1552.37
          u_slice_4/core_clk   slew 20.6 ps             1.58 ps   1553.95
   flat:  clock_u_slice_4/Y    11.80 fF (effective)    18.13 ps   1549.21
          clkbuf_regs_0/A      slew 36.2 ps             9.40 ps   1558.61
          clkbuf_regs_0/Y                              24.10 ps   1582.71

In the slice session, without derates, the ideal ramp of 30 ps at the port
reached the first buffer through 8.3 ps of wire at a slew of 56.4 ps, and
the buffer's output 35.6 ps after the port. With the early derate the views'
clock thus reached ``clkbuf_regs_0/Y`` about 5 ps later than flat. Two
causes were found:

- The session drove the clock port at 30 ps, while the top's tree brings 17
  to 21 ps at SS, 13 to 15 ps at TT and 11 to 13 ps at FF. Every 10 ps at the
  port moves the checks by about 2 ps, because the slice's clock net reaches
  its first buffer through about 9 ps of wire. The settings now give the
  slew by corner (``SLICE_VIEWS_CLOCK_SLEW_SS``, ``_TT``, ``_FF`` = 19, 15,
  12 ps). This recovered 1.8 ps at SS and 1.6 ps at FF.
- The top's slice clock buffer drives the model's pin as a lumped 12.84 fF,
  where flat it sees the resistive net behind the pin (at FF a pi model of
  12.17 and 1.73 fF across 1.17 kohm, effective 4.0 fF). It is 3.2 ps slower
  on the views at SS and 1.9 ps at FF. A Liberty pin capacitance cannot
  describe that net, so this part stays. It is what remains in Table 1.

3 Results
=========

Views were built from the slice database of ``signoff-full-3`` into a work
folder, one corner a session, and compared on the sign-off outputs of
``signoff-full-3`` (2 threads)::

    SLICE_DIR=<signoff-full-3 slice> SLICE_VIEWS_DIR=<work> SLICE_VIEW_CORNER=ss \
      openroad -no_splash -no_init -exit -threads 2 flow/slice/views.tcl
    python3 flow/py/merge_views.py <work>/prec_slice_ss.lib --max-transition 320 \
      --ocv <work>/transitions/prec_slice_ss_ocv.txt --models 10=... 480=...
    python3 scripts/boundary_compare.py --variant base --corner SS --threads 2 \
      --views <work> --signoff <signoff-full-3 signoff> --out <work>

``boundary_compare.py`` now compares hold (``slack_min``) as well as setup,
on the 20 worst slice inputs and the 20 worst slice outputs by each check,
and fails on any gap over 5 ps. An output is read through the model's pin on
the views and through the slice's buffer that drives it flat. The script
prints the top's slew at each slice's clock pin, and takes the sign-off
folder with ``--signoff``.

.. code-block:: text

   boundary_compare: prec_top-base, func SS, 20 worst slice inputs and outputs on the views against flat timing
   setup in   u_slice_4/desc_perm[4]                          31.4       27.9        -3.5
   setup in   difference from -3.6 to -3.5 ps
   hold in    u_slice_1/disp_data[26]                        152.5      154.2        +1.6
   hold in    difference from +1.5 to +2.3 ps
   setup out  u_slice_4/ret_done_half                        367.5      370.0        +2.5
   setup out  difference from +0.4 to +2.7 ps
   hold out   u_slice_3/ret_data[17]                          18.6       16.9        -1.7
   hold out   difference from -3.1 to -0.8 ps
   clock  u_slice_4/core_clk                       slew 20.6 ps late, 17.9 ps early
   boundary_compare: PASS, 0 of 80 pins beyond 5 ps

Table 1 gives the difference, flat less views, over the 20 worst pins of
each check in func mode. A negative figure means the views are optimistic.
The release 1.0 views were compared once with the release 1.0 top SDC
(early derate of 0.85 on the models) and once with the new one, which puts
no derate on them. The rows marked "inputs only" were run before the script
compared outputs and before the output load was taken out of the view
sessions.

.. list-table:: Table 1. Slack at the slice pins, flat less views (ps)
   :header-rows: 1
   :widths: 24 9 7 13 13 13 13 12

   * - Views
     - Outline
     - Corner
     - Setup in
     - Hold in
     - Setup out
     - Hold out
     - Verdict
   * - release 1.0, release 1.0 SDC (0.85)
     - base
     - SS
     - -25.8 to -21.2
     - -11.0 to -10.0
     - +19.0 to +21.1
     - +0.5 to +4.5
     - FAIL, 60 of 80
   * - release 1.0, release 1.0 SDC (0.85)
     - base
     - FF
     - -15.7 to -12.5
     - -6.6 to -5.9
     - +8.4 to +10.9
     - +2.2 to +3.7
     - FAIL, 60 of 80
   * - release 1.0, new SDC
     - base
     - SS
     - -25.8 to -21.2
     - -11.0 to -10.0
     - -0.5 to +4.9
     - -50.1 to -47.1
     - FAIL, 60 of 80
   * - OCV, clock port at 30 ps, inputs only
     - base
     - SS
     - -5.3
     - +3.5 to +4.3
     - not run
     - not run
     - FAIL, 20 of 40
   * - OCV, clock port at 30 ps, inputs only
     - base
     - FF
     - -3.6 to -3.5
     - +2.8 to +3.3
     - not run
     - not run
     - PASS
   * - OCV, clock port by corner
     - base
     - SS
     - -3.6 to -3.5
     - +1.5 to +2.3
     - +0.4 to +2.7
     - -3.1 to -0.8
     - PASS
   * - OCV, clock port by corner
     - base
     - TT
     - -2.7
     - +1.6 to +2.1
     - +0.2 to +2.1
     - -2.1 to +0.1
     - PASS
   * - OCV, clock port by corner
     - base
     - FF
     - -2.0 to -1.9
     - +1.1 to +1.6
     - -0.7 to +1.3
     - -1.6 to +0.6
     - PASS
   * - OCV, clock port by corner
     - reduced
     - SS
     - -3.6 to -3.5
     - +1.5 to +2.3
     - +2.2 to +2.7
     - -3.2 to -0.1
     - PASS
   * - OCV, clock port by corner
     - reduced
     - TT
     - -2.7
     - +1.6 to +2.4
     - +1.2 to +2.1
     - -2.5 to +0.0
     - PASS
   * - OCV, clock port by corner
     - reduced
     - FF
     - -1.9
     - +1.1 to +1.8
     - +0.4 to +1.4
     - -2.0 to +0.6
     - PASS

The release 1.0 views fail the script, as they should. The views with the
slice's OCV pass at every corner that was run, on both outlines. The largest
gap left is 3.6 ps (setup at the inputs, SS), most of which is the lumped
clock pin of section 2.3.

4 Effect on the Top
===================

On the release 1.0 views the top read the slice inputs up to 26 ps too
optimistic at setup and 11 ps at hold, and the slice outputs 19 to 21 ps
too pessimistic at setup at SS, mostly the slice SDC's 10 fF that the model
had counted into every arc. With the new views every one of these
gaps is within 3.6 ps. The top's sign-off on the views will therefore read
less setup and hold slack at the slice inputs and more setup slack behind
the slice outputs. Hold behind the outputs gains about 4 ps. The worst, on
the release 1.0 netlist at FF, reads 7.0 ps on the release 1.0 views, 11.1
ps on the new ones and 9.9 ps flat (``u_slice_3/ret_data[15]``). There the
new views are up to 3.2 ps optimistic, which was not traced.

5 Not Run
=========

- The top was not rebuilt, and ``signoff`` was not run, on the new views.
  The views were read by ``sta`` with the top's netlists of both outlines,
  with no warning beyond the kit's.
- Shift mode was not compared.
- The views of the placed slice (``flow/top/slice_views.tcl``), which the
  top uses before the slice is routed, still have no derates, and the top
  now puts none on them.
- The slew of 15 ps at the clock port at TT was taken between the other two
  corners. The top's tree brings 13 to 15 ps at TT.
- The flat session reports 1601 drivers without parasitics
  (``report_parasitic_annotation``). Which nets they are was not listed.
