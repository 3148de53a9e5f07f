.. ----------------------------------------------------------------------------
.. handoff-3.rst    Top timing models with the block's OCV, read back by port
.. ----------------------------------------------------------------------------

====================================================================
handoff-3: Top Timing Models with the Block's OCV, Read Back by Port
====================================================================

1 Run
=====

``make handoff`` ran from commit 3197f02 on the final databases of
``signoff-full-3`` (release 1.0), once for each revision, side by side at 2
threads each. Each took
about 33 minutes, of which the six flat sessions take 20. The run wrote
every view again and read it back. Abstract and pin lists came out equal to
those of ``handoff-2`` and to the committed ``doc/pins_base.csv`` and
``doc/pins_reduced.csv`` (``cmp``). The read-back now compares the models
with flat timing at every port, in func and shift mode at SS, TT and FF,
and fails beyond 5 ps.

2 Cause
=======

``handoff-2`` found the release 1.0 models up to 56.0 ps (setup) and 20.1 ps
(hold at FF) more optimistic than the netlist, from the worst figures. The
same models, read back in the new comparison against flat timing, give the
following lines (base, chip derates applied to the model as in
``handoff-2``):

.. code-block:: text

   func_ss      setup    687    +806.90  core_rst_n          982.3   1789.2
   func_ss      hold     686     +70.92  ifft_data[209]      198.9    269.8
   FAIL  func_ss: 660 ports differ by more than 5.0 ps in setup, worst core_rst_n by +806.9 ps
   FAIL  func_ss: 686 ports differ by more than 5.0 ps in hold, worst ifft_data[209] by +70.9 ps
   FAIL  shift_tt: [Errno 2] No such file or directory: '.../model_shift_tt/ports.txt'
   compare_ports: FAIL, 6 sessions, limit 5.0 ps

``write_timing_model`` has five shortcomings here:

* It sets the derates aside, so every check and every clock-to-output delay
  is nominal. The setup gaps reach 69 ps (``scan_in[16]``).
* Each output has one arc, from its latest path, which the chip then takes
  for hold as well (up to 71 ps at ``ifft_data[209]``).
* ``core_rst_n`` is bounded by a maximum delay that ignores clock latency,
  but its check counts the clock tree (807 ps).
* An output gets the capacitance of its net inside the block, which OpenSTA
  adds to the chip's load although the delay tables already count that net.
  A first build of the new models missed by 45 ps at ``in_ready``, whose
  net holds 6.9 fF.
* An input gets the whole capacitance of its net, which the chip's driver
  sees lumped, while flat timing puts the driver before the net's
  resistance. The same build missed by 11 ps at ``scan_in[8]`` (16.4 fF).

No shift model at TT was built.

3 Fix
=====

Each model is now built in three steps (``flow/handoff/handoff.mk``):

1. ``flow/handoff/port_timing.tcl`` times the block flat in OpenSTA, with the
   handed-off netlists, SPEF and SDC of the mode. It records every port's
   worst setup and hold slack, the reference arrivals and the transition
   that the SDC's driving cell gives each input. It then reads the design
   again without driving cells and with those transitions, and records
   every input's derated check for each transition (from the required time
   at the pin), every output's latest and earliest derated arrival, and the
   driving cell's delay into each input as flat timing sees it.
2. ``flow/handoff/model.tcl`` writes the nominal model over the slice views
   as before, which gives the pins, arcs and load tables.
3. ``flow/py/derate_model.py`` puts the flat figures into it. Checks take
   the derated values. Each output's table moves so that it gives the
   derated latest arrival at the SDC's load, and a second group with
   ``sdf_cond : "early"`` gives the earliest. Outputs take no capacitance.
   Inputs take a capacitance range that gives the SDC's ``BUFx2`` driver its
   flat delay. The script stops on a figure without an arc or an arc without
   a figure.

A small case showed that OpenSTA 3.1 maps a second clock-to-output group
with the same pins, type and condition onto the first one, so the second
group alone changes nothing. With its own ``sdf_cond`` it is kept, and
OpenSTA takes the later of the two arcs for max and the earlier for min
(``tests/test_top_model.py``). The chip must not derate the model again.
The read-back sets ``set_timing_derate -cell_delay 1.0`` on the model
instance, and the shift model at TT is built as well.

4 Read-Back
===========

Every session of both revisions passed, with no unconstrained endpoint and
709 pins in abstract and model. The comparison gave (base)::

   func_ss      setup    687     -0.73  ahb_hrdata[15]     1027.4   1026.6
   func_ss      hold     686     +0.74  ahb_hrdata[15]      107.4    108.1
   shift_tt     hold     686     +0.50  ahb_hrdata[15]       74.1     74.6
   compare_ports: PASS, 6 sessions, limit 5.0 ps

The worst difference at any port, model less flat slack, is given in the
following table in ps. Release 1.0 is read with the chip's derates on the
model, as in ``handoff-2``, and its ``core_rst_n`` is left out of the setup
figures.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode and corner
     - Base 1.0 setup
     - Base 1.0 hold
     - Base setup
     - Base hold
     - Reduced setup
     - Reduced hold
   * - func SS
     - +68.9
     - +70.9
     - -0.73
     - +0.74
     - -0.77
     - +0.72
   * - func TT
     - +55.0
     - +53.4
     - -0.64
     - +0.50
     - -0.60
     - +0.52
   * - func FF
     - +46.2
     - +45.5
     - -0.52
     - +0.41
     - -0.46
     - +0.51
   * - shift SS
     - +68.9
     - +70.9
     - -0.73
     - +0.74
     - -0.78
     - +0.72
   * - shift TT
     - no model
     - no model
     - -0.64
     - +0.50
     - -0.60
     - +0.52
   * - shift FF
     - +46.2
     - +45.5
     - -0.52
     - +0.41
     - -0.46
     - +0.51

Reduced release 1.0 gave +70.2 and +71.7 ps at func SS. With the chip's
derates stopped at the model, as the read-back now does, release 1.0
reads up to +126.3 ps (base) and +128.4 ps (reduced) of hold at SS. The
worst port figures of the read-back sessions are given in the following
table in ps, beside those of ``handoff-2``. The netlist sessions time the
block over the slice views, so they differ from flat timing where a port
path enters a slice (scan ports).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Session
     - Base setup SS
     - Base hold SS
     - Base hold FF
     - Reduced setup SS
     - Reduced hold SS
     - Reduced hold FF
   * - Netlist, port paths
     - +64.1
     - +56.2
     - +11.7
     - +49.3
     - +53.6
     - +10.5
   * - Model, port paths (handoff-2)
     - +120.1
     - +69.9
     - +31.8
     - +103.7
     - +68.2
     - +28.7
   * - Model, port paths
     - +64.0
     - +56.2
     - +11.7
     - +49.2
     - +50.6
     - +10.5

Derates on the slice instances in the top's SDC do not reach the flat
sessions, since OpenSTA applies no derate set on a hierarchical instance to
the cells inside it (checked on a two-level case).

5 Not Checked
=============

* The runs used release 1.0 databases and slice views. The models depend on
  the slice views only for their load tables, and on flat timing for every
  figure.
* The figures hold for a chip that drives the inputs as the SDC does
  (``BUFx2_ASAP7_75t_L``). Another driver sees the same capacitance, which
  matches flat timing less closely on long port nets.
* Only OpenSTA (in OpenROAD and alone) read the models. How another timer
  treats the ``sdf_cond`` group and the capacitance ranges was not tried.
* Flat timing in the read-back itself still ran at func SS only; the port
  comparison covers every mode and corner.
