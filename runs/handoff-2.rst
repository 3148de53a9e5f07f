.. ----------------------------------------------------------------------------
.. handoff-2.rst    Hand-off views of release 1.0, read back
.. ----------------------------------------------------------------------------

===================================================
handoff-2: Hand-Off Views of Release 1.0, Read Back
===================================================

1 Run
=====

``make handoff`` ran in the clone of ``signoff-full-3`` on that run's final
databases, once for each revision (base at 3 threads, reduced at 4, side by
side with the base outline's release run). Each took about 6 minutes. The
target wrote the GDS, abstract, timing models, netlists, SPEF, SDC and pin
list of each revision and read every view back in OpenROAD.

The first run of the base revision stopped in the read-back, in the session
that links the top's model in a one-instance chip::

    Error: read_back.tcl, 214 8 warnings from read_sdc $reports/prec_chip.sdc, first: [WARNING STA-0349] instance 'u_slice_0' not found.
    build/handoff/base/read_back/model_func_ss.log: failed

Since ``boundary-2`` the top's SDC gives the slice instances an early
cell-delay derate, which the flat SDC of the hand-off carries
(``set_timing_derate -cell_delay -early 0.8500 [get_cells {u_slice_0}]``).
In the chip those instances lie inside the model. The read-back now leaves
derates on named cells out of the chip's SDC (``flow/handoff/read_back.tcl``,
the only flow file changed after commit c8c62be; it is no input of a build
or sign-off stage). Both revisions then passed, and the stop shows that the
read-back fails on a constraint it cannot apply.

The pin lists came out equal to the committed ``doc/pins_base.csv`` and
``doc/pins_reduced.csv`` (``cmp``), and the pin comparison of the run gave::

    compare       434 kept pins unchanged, IFFT pins shifted by -10.368 um
    top_measure: clean

2 Read-Back
===========

Every netlist session had parasitics on every loaded driver and no
unconstrained endpoint; every model session found the 709 pins of the
abstract in the model. The worst figures, in ps:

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
   * - Netlist, every path
     - +17.8
     - +14.6
     - +7.0
     - +44.3
     - +5.6
     - +3.8
   * - Netlist, port paths
     - +64.1
     - +56.2
     - +11.7
     - +49.3
     - +53.6
     - +10.5
   * - Model, port paths
     - +120.1
     - +69.9
     - +31.8
     - +103.7
     - +68.2
     - +28.7
   * - Flat, both netlists and SPEFs
     - +17.8
     - +16.8
     - not run
     - +30.8
     - +9.8
     - not run

The netlist sessions give the sign-off figures of ``signoff-full-3`` to the
tenth of a ps (setup +17.8 and +44.3 ps, hold at FF +7.0 and +3.8 ps). The
models read the worst port setup 56.0 ps (base) and 54.4 ps (reduced) better
than the netlist, and the worst port hold at FF 20.1 and 18.2 ps better,
since they are written without the OCV derate of the paths inside the block
and with one clock insertion. These are differences of the worst figures;
single paths were not compared this time. The integration notes give the
margin that follows from them. Writing the models with the derate kept was
not tried.

3 Not Checked
=============

* No chip-level placement or routing has read the abstract.
* DRC and LVS of the handed-off GDS, which is the sign-off run's GDS copied
  unchanged, were not run again.
* Flat timing in the read-back ran at func SS only; the run's own flat
  timing covered every mode and corner.
* A shift model at TT was not built.
