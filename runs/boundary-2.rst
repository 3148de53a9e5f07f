.. ----------------------------------------------------------------------------
.. boundary-2.rst    Slice views against flat timing, second round
.. ----------------------------------------------------------------------------

=============================================
Slice Boundary: Views Against Flat (Round 2)
=============================================

1 Question
==========

``slice-boundary-1`` left the 20 worst slice pins 27 to 33 ps worse flat
than on the views, and flat timing of ``signoff-full-1`` missed hold at FF
by 10.8 ps at 98 endpoints (base outline). Both were read again on the
sign-off outputs of ``signoff-full-1`` (base outline): the netlists,
parasitics and views of that run, in OpenSTA, one path at a time in both
forms (``scripts/boundary.tcl`` with a report of the single path added,
in a scratch copy that is not committed).

2 Findings
==========

2.1 Setup at slice inputs: slew beyond the views' tables
---------------------------------------------------------

The worst pin, ``u_slice_5/tbl_data[7]``, reads +38.6 ps on the views and
+7.2 ps flat. On the views the top drives it through 291 ps of wire:

.. code-block:: text

   86.0  169.4   77.4 1077.8 v place6739/Y (BUFx4_ASAP7_75t_L)
        869.6  291.3 1369.1 v u_slice_5/tbl_data[7] (prec_slice)
                     ...
              -139.8 1407.8   library setup time

The pin sees 870 ps of slew. The views tabulate their setup and hold
values from 10 to 480 ps, so the model reads the value at 480 ps. Flat, the
slice's input buffer behind the pin takes 156 ps at that slew and the path
through the slice needs 31 ps more than the model gives. The top's repair
never saw the slew: ``write_timing_model`` gives a model's pins no
``max_transition``, so neither repair nor sign-off's electrical check had
a limit at a slice pin.

Fix (commit 29f554f): ``flow/py/merge_views.py`` gives every input pin of
the views the 320 ps limit of the kit's cells behind it
(``SLICE_VIEWS_MAX_TRANSITION``), and refuses a limit beyond the tables'
last transition. The top's repair and sign-off's electrical check now hold
the slice pins to it, which also keeps every slew at a pin inside the
tables.

2.2 Hold at slice outputs: one delay for both checks
----------------------------------------------------

Flat hold at FF missed at ten ``return_data`` registers behind slice
outputs. The worst, ``u_slice_2/ret_data[21]`` to
``u_read.u_rotate.return_data[85]_reg``, reads +15.2 ps on the views and
-3.2 ps flat. The model's arc from ``core_clk`` to ``ret_data[21]`` is
188 ps at FF (178.5 ps with the top's early derate), while flat the path
from the slice pin to the output takes 160 ps.

A run of the slice's own database at FF (``7_final.odb`` with its SPEF and
the view's SDC, 30 ps at the clock pin) gave the path's three readings:

=====================================  ==========
Path to ``ret_data[21]`` at FF         arrival
=====================================  ==========
earliest, early derate (0.95)          168.1 ps
latest, no derate                      186.1 ps
latest, late derate (1.05)             195.5 ps
model's ``cell_rise`` at 2.88 fF       187.7 ps
=====================================  ==========

``write_timing_model`` writes the latest path without derate, and a
Liberty arc has one delay, which the top takes for hold as well. A second
model written with the late derate set to the early one came out with the
same values, so derates do not reach the model at all; that attempt was
not committed.

Fix (commit 1bc828a): the top's SDC gives the slice models' cells an early
derate of 0.85 (``set_timing_derate -early 0.85 -cell_delay`` on the
instances of the Liberty cell ``prec_slice``; flat, the slices are
netlists and match no such cell). On the views the same path then reads
-3.6 ps, against -3.2 ps flat. The top's hold repair and sign-off now see
it.

2.3 Hold at the top's input ports: the reference register
---------------------------------------------------------

The other 88 flat hold misses were top input-port registers
(``pin_data``, ``pin_bins``, ``pin_start_bin``, ``pin_sop``). The port
budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` in the SDC). Flat, that mean takes in the slices'
32,520 registers, and the register it chose was clocked 98 ps before the
top's port registers at FF; the top's sign-off chooses among the
registers it sees, 56 ps later on the mean.

Fix (commit e248e47): the budgets are the top's contract, so flat timing
names the reference registers that the top's sign-off chose at the same
mode and corner, read from that run's effective SDC
(``scripts/flat_timing.py --reference``; the SDC takes them when
``::prec_port_reference`` is set). A missing or ambiguous reference fails
the session (two new tests). Run again on the outputs of
``signoff-full-1`` (base outline), flat timing then read:

=============  ==============================  ==============================
Mode, corner   mean of all registers           top's sign-off reference
=============  ==============================  ==============================
func FF        hold -10.8 ps at 98 endpoints   hold -3.2 ps at 10 endpoints
func SS        setup -1.0 ps, hold not read    setup -1.0 ps, hold -0.8 ps
=============  ==============================  ==============================

The remaining ten are the ``return_data`` registers of section 2.2, and the
setup miss is the top's own (``signoff-full-1``).

3 Not Done
==========

- The 20-pin comparison (``scripts/boundary_compare.py``) was not run
  again on ``signoff-full-1`` after these fixes; its views and netlists
  predate them. On ``signoff-full-2`` it put the 20 worst pins 21 to 26 ps
  worse flat, a gap that no longer comes from slew (``signoff-full-2``,
  section 4).
- The model's output delays at SS are still those of the latest path; at
  SS, hold on the views had 32.8 ps to spare on the same path.
