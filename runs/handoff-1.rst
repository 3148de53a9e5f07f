.. ----------------------------------------------------------------------------
.. handoff-1.rst    Hand-off views of both revisions, read back
.. ----------------------------------------------------------------------------

=====================================
handoff-1: Hand-Off Views, Read Back
=====================================

1 Run
=====

``make handoff`` ran once for each revision on 4 threads, on the final
databases of top-eco-3 and the slice of slice-signoff-4. These precede the
closure run, so the views and figures below will be made again from its
databases. Each revision took about 8 minutes, of which the read-back took 4.
The target wrote the GDS, abstract, timing models, netlists, SPEF, SDC and pin
list of each revision, and then read every view back in OpenROAD. The two
final databases were also compared with ``flow/py/top_measure.py --compare``::

    compare       434 kept pins unchanged, IFFT pins shifted by -10.368 um
    top_measure: clean

2 Abstract
==========

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` covered the whole
bounding rectangle on every layer, M8, M9 and the notch included, because
the floorplan obstructs the notch on every layer for the global router::

    LAYER M4 ;
     RECT  0 0 839.808 310.793 ;

An integrator could then neither place the IFFT engine in the notch nor
route over the block. The abstract is therefore written from the database by
``flow/handoff/abstract.tcl``: the signal pins, the M7 straps of VDD and VSS
as supply pins, and two obstruction rectangles on each of M1 to M7 that
cover the L and leave the notch free.

The L cannot be given as the footprint itself. The kit's technology LEF has
its OVERLAP layer commented out, and a trial abstract with an OVERLAP
obstruction could not be read with it::

    [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

In the same trial, ``cut_rows`` removed the rows under the block's whole
rectangle, notch included. The integration notes (section 8) say how the
notch is to be used under these limits.

3 Timing Models
===============

The top's SDC set a BUFx2 driving cell on every input and on both clock
ports, which the timing model would count into every arc. It now leaves
them out under ``::prec_views``, as the slice's SDC does, and the models are
written with it set. Each model is written in its own session with one
corner loaded. The func models are written at SS, TT and FF and the shift
models at SS and FF. A shift model at TT was not built.

4 Read-Back
===========

Each netlist session linked ``prec_top.v`` over the slice's abstract and
model, read the SPEF and the SDC of its mode, and reported the worst paths.
Each model session linked a one-instance wrapper through ``prec_top.lef``
and the model of its mode and corner, compared their pins, and applied the
SDC with every port budget moved from the reference register to the port by
the arrival that the netlist session measured there. The project's flat
timing read both netlists and both SPEFs at SS.

The first sessions failed on two faults of the read-back itself, which shows
that it stops on a bad input. The SRAM's Liberty was read without its LEF::

    [WARNING ORD-2056] The following 1 liberty cell(s) do not have LEF masters and will be marked as dont-use:

and the model lists VDD and VSS as plain inputs, which the first pin
comparison did not expect::

    abstract and model differ: 0 pins only in the LEF (), 2 only in the model (VSS VDD)

The SRAM's LEF is now read, and the comparison takes the LEF's supply pins
too. A missing final file stops the target before anything is written::

    handoff: /var/cache/prec_handoff/none/7_final.odb is missing; build the revision to GDS first

The results are given in the following table, in ps. Port paths start at an
input or end at an output.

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
     - +28.7
     - +18.3
     - +2.6
     - +1.9
     - +18.6
     - +6.8
   * - Netlist, port paths
     - +95.6
     - +18.3
     - +2.6
     - +145.9
     - +29.2
     - +7.7
   * - Model, port paths
     - +149.3
     - +39.6
     - +14.4
     - +192.7
     - +39.3
     - +15.1
   * - Flat, both netlists and SPEFs
     - −155.3
     - −3.4
     - not run
     - −197.4
     - +18.3
     - not run

The netlist sessions give the setup of top-signoff-2 to the tenth of a ps.
Hold at FF reads 2.6 ps against 2.9 ps on the base revision and 6.8 against
5.7 ps on the reduced, since the SDC here fixes the reference register once
for SS and FF together. Every driver with a load has parasitics, and no
endpoint is unconstrained in either mode.

The models time the ports optimistically. The worst input path of the base
revision, ``ifft_req_valid`` into ``ifft_req_ready_reg``, has +95.6 ps in the
netlist and +149.3 ps through the model::

    Startpoint: ifft_req_valid (input port clocked by core_clk)
    Endpoint: ifft_req_ready_reg
             95.6   slack (MET)

    Startpoint: ifft_req_valid (input port clocked by core_clk)
    Endpoint: u_block (rising edge-triggered flip-flop clocked by core_clk)
            149.3   slack (MET)

On the reduced revision the same holds for ``ifft_req_start_bin[5]``, at
+145.9 ps against +192.7 ps. The base netlist's worst hold path,
``ifft_req_start_bin[8]``, has +18.3 ps against +68.1 ps through the model. The model is written without the OCV
derate of the paths inside the block, and its clock is a single insertion
delay, so it reads up to about 54 ps more slack at the ports. The integration notes
give that margin. Writing the models with the derate kept is not yet tried.

The flat figures repeat flat-timing-2 for setup (the slices' pin registers)
and are open.

5 Not Checked
=============

The following were not run:

* a chip-level placement and routing with the abstract, so no placer or
  router other than OpenROAD's readers has seen it;
* an abstract with an OVERLAP layer in a tool whose technology defines one;
* DRC and LVS of the handed-off GDS, which is the sign-off run's GDS copied
  unchanged;
* flat timing at FF and in shift mode, and a shift model at TT.
