.. ----------------------------------------------------------------------------
.. slice-outline-1.rst    Slice outline resized to 53% utilisation
.. ----------------------------------------------------------------------------

=============================================
slice-outline-1: The Slice at 53% Utilisation
=============================================

1 Check
=======

The floorplan check now holds the slice's utilisation to a band of
53.0 ± 0.5%. A routed slice is judged as it stands. A placed slice is judged
with its cells grown by 4.6%, the growth from placement to routing that the
Specification, section 12, gives. The targets script relays the check on the
routed slice. Both fail on the slice of release 1.0 (``signoff-full-3``):

.. code-block:: text

   check_floorplan: prec_slice from .../slice/4_place.odb
   FAIL  utilization        50.96% placed with 4.6% growth of the cells to routing (band 53.0 +/- 0.5%), cells 3472, taps 89, macros 7022 um2 over a core of 21081 um2
   check_floorplan: prec_slice from .../slice/7_final.odb
   FAIL  utilization        50.97% routed (band 53.0 +/- 0.5%), cells 3633, taps 89, macros 7022 um2 over a core of 21081 um2
   check_targets: ...
   FAIL  slice utilisation        50.97% routed (band 53.0 +/- 0.5%), cells 3633, taps 89, macros 7022 um2 over a core of 21081 um2

The check's tests build a slice case at 53% that passes, and a crowded
(55.2%) and a widened (37.9%) case that fail.

2 Growth
========

The cell area of the release 1.0 slice at each stage, taps and SRAMs
excluded, was read from the stage databases:

=========================  ===========  =============  =====================
Stage                      Cells (um²)  Hold buffers   Growth to routing
=========================  ===========  =============  =====================
Scan netlist (floorplan)   3,427.9      0              6.0%
Placed                     3,472.4      0              4.6%
Tree and repair            3,628.9      597
Routed, after the ECO      3,633.4      641
=========================  ===========  =============  =====================

The floorplan stage allowed 15%, a figure set before the scan reorder took
out about 3,500 hold buffers. It now allows the measured 6.0%
(``SLICE_FP_ROUTE_GROWTH = 0.06``). With ceilings on both edges the outline
would have come out at 52.7%, and one step of 2.16 um in height moves the
utilisation by 0.8%, so the height is now rounded to the nearest step and
the width sized to the core area at that height. The outline is
151.20 × 138.24 um (154.656 × 140.40 um before).

3 Build
=======

The first build of the new outline (a work folder, 8 threads) stopped in
the ECO on the port net of ``scan_en``:

.. code-block:: text

   scan_en_tree_2_2/A                            333.73 ps of  320.00
   Error: eco.tcl, 49 net scan_en has 0 driver pins, none to resize

The scan-enable tree ended in five trunk buffers on the port's own net, and
in the smaller core the farthest of them was over the slew limit, with no
driver that the ECO could size. The tree now ends in one root buffer
(``flow/py/scan_stitch.py``). The second build then stopped twice in the
ECO's detailed route on pins of one SRAM without an access point
(DRT-1231), first on ``wd_in[92]``, ``wd_in[119]`` and ``ce_in`` of
``g_antenna[1]``, and in the rerun on ``wd_in[88]`` of the same macro. A
rerun now routes every signal net of an SRAM that DRT-1231 names. In
``signoff-full-4`` the ECO stopped once on that macro and the rerun routed
clean.

4 Results
=========

The figures before and after are given in the following table. Release 1.0
is ``signoff-full-3`` (commit c8c62be), release 1.1 is ``signoff-full-4``.
Areas are in um², slacks the worst over modes at SS (setup) and FF (hold),
power the TT workload.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (1.0 to 1.1)
     - Slice
     - Top, base
     - Top, reduced
   * - Die area (um²)
     - 21,714 to 20,902
     - 260,987 to 252,063
     - 260,987 to 252,063
   * - Utilisation
     - 51.0% to 53.0%
     - 68.9% to not signed off
     - 68.9% to not signed off
   * - Cell area (um²)
     - 3,633 to 3,644
     - 5,551 to not signed off
     - 5,559 to not signed off
   * - Hold buffers
     - 641 to 740
     - 1,401 to not signed off
     - 1,486 to not signed off
   * - Setup, SS
     - +30.8 to +20.7 ps
     - +17.8 ps to not signed off
     - +44.3 ps to not signed off
   * - Hold, FF
     - +6.7 to +1.8 ps
     - +7.0 ps to not signed off
     - +3.8 ps to not signed off
   * - Power, TT workload
     - 29.36 to 29.34 mW
     - 254.4 mW to not signed off
     - 254.4 mW to not signed off

The slice lands on 53.01% routed, within 0.01% of its goal, and its die of
20,902 um² is under the goal of 21,200 um². Its cells grew 6.3% from the
scan netlist to routing, against the 6.0% measured on release 1.0, mostly
in hold buffers (740 against 641). The slice's setup fell from +30.8 to
+20.7 ps and its hold at FF from +6.7 to +1.8 ps. The hold is met but lies
under the flow's target of 5 ps (``signoff-full-4``, section 2). The SRAM
pins and the 218 north-edge pins fitted, and the floorplan check passed
every item on the placed and the routed slice.

The top's bounding rectangle is 822.528 × 306.450 um for both revisions,
under the goal of 256,000 um², and the notch is 18.1% (base) and 18.7%
(reduced) of it. The top was not signed off in ``signoff-full-4``, so its
figures after the resize are open (``signoff-full-4``, section 3), as is
the pin comparison of the revisions.

The routed slice of ``signoff-full-4`` is shown in
``doc/images/prec_slice_53_route.png`` (written by
``flow/py/routed_image.py``): the five SRAMs along the south edge, the
logic above and between them, and the pins on the north edge.
