.. ----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. ----------------------------------------------------------------------------

===============================================
PUSCH Layer Mapper and Precoder, Integration
===============================================

Integration Notes

1 Block
=======

The block (``prec_top``) is a hard macro in ASAP7 with an L-shaped outline. It
contains eight placed copies of the hardened slice ``prec_slice`` and 40
SRAMs (fakeram_256x128). It is delivered in two outlines, base and reduced,
built from one frozen netlist. The ports and their rules are given in the
Interface Specification, and the floorplan, power grid and budgets in the
Specification, sections 8 to 11.

2 Clocks
========

``core_clk`` serves the symbol input and the IFFT interface, and
``fabric_clk`` serves the AHB-Lite slave. The two clocks are asynchronous,
and the block synchronises every signal that passes between them, so the chip
needs no timing relation between them. In scan shift both clocks run at
100 MHz.

The block's port budgets count from the mean arrival of its clock at its port
registers, and the external delays that the chip must meet are those of the
Specification, section 11. They are short for the symbol input and the IFFT
interface, so the modulator and the IFFT engine must sit next to their edges,
while the AHB-Lite fabric can be remote.

3 Reset Sequencing
==================

At power-up both resets are asserted with both clocks running, each for at
least its minimum length (Interface Specification, section 7.3), and
``ahb_hresetn`` is released on a ``fabric_clk`` edge. The two resets can be
released in any order. The block then signals readiness itself.
``in_ready`` rises on the symbol input, and an AHB-Lite access ends with
ERROR for as long as the fabric side still sees the core in reset.

The SRAM contents are undefined after power-up, so every calibration row that
a symbol uses must be written before that symbol enters. The table survives
later core resets, except a row whose commit ended with ERROR.

Either reset can be asserted alone at any time, with the effects given in the
Interface Specification, section 7. A core reset discards the stored symbols
and cuts a running burst, so the IFFT engine must be able to drop a partial
burst.

4 Placement and Pins
====================

The notch at the north-east corner of the outline is meant for the IFFT
engine. The engine's interface pins stand on the notch's inner vertical edge,
so that the engine abuts that edge and its 273 interface wires stay a few
micrometres long. The symbol input with ``core_clk`` and ``core_rst_n`` stands
on the west edge, and the AHB-Lite, ``fabric_clk`` and scan pins on the south
edge under the block's west column. No signal pin stands on any other edge.
Layers, pitches and order are given in the Specification, section 8.4, and
the pin list is handed over with each outline.

The block routes on M1 to M7 over its whole outline, so chip routing can
cross it only above M7.

5 Power
=======

The supply pins are VDD and VSS on the block's M7 straps, which run over the
whole outline (Specification, section 9), and the chip's grid connects to
them from above. The block's static drop limit is measured from these pins
and is used up inside the block, shared between the slices and the top, so
the chip's own drop up to the pins comes on top of it.

6 Scan
======

The block has 20 scan chains with a port pair each, numbered as given in the
Specification, section 10. The slice chains and the top's core chains shift
on ``core_clk``, and chain 19 on ``fabric_clk``. In shift mode ``scan_en`` and
``scan_mode`` are high, and in functional mode both are low. ``scan_mode``
holds the core reset synchroniser released, and ``core_rst_n`` must stay high
while shifting, because the synchroniser's own flip-flops have an
asynchronous reset. ``scan_en`` also drives the SE input of every clock gate,
so every gated register shifts.

7 Outlines
==========

The base outline ships with the current stepping. The reduced outline gives
the next stepping of the IFFT engine a 10 um strip along the notch's inner
vertical edge (Specification, section 8.6). Only the top is placed and routed
again. The slice databases are the signed-off ones, the IFFT pins move with
their edge in the same order, pitch and layer, and every other pin keeps its
position, layer and order. Both outlines are signed off against the same
limits, and the pin comparison of the two databases shows no change on the
kept edges.

8 Hand-Off Views
================

The following views are handed over for each outline:

* GDS and the routed database,
* LEF of the L-shaped abstract with its pins and M7 supply straps,
* Liberty timing model at the sign-off corners,
* gate-level netlists of ``prec_top``, with the slices as cells, and of
  ``prec_slice``,
* SPEF of the routed top and of the slice,
* SDC of the block by mode (func and shift),
* the pin list, the sign-off configuration and the run records.

The SRAM has only a typical timing view, so timing figures that rest on it are
estimates. Any simulation of the netlist must use the project's model of the
SRAM (``tb/models/fakeram_256x128.sv``) in place of the kit's model, because
the kit's model ORs a write into the old word.
