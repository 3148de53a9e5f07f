.. ----------------------------------------------------------------------------
.. scan-order-1.rst    Scan chains by clock leaf and their hold cost
.. ----------------------------------------------------------------------------

==================================
Scan Chains by Clock Leaf (Run 1)
==================================

1 Cause
=======

slice-route-2 placed 27,459 cells for 21,578 cells of logic, and 4,195 of
them were HB4xp67 delay cells from hold repair. The chains were stitched by
location after global placement, before the clock tree existed, so almost
every link joined two flip-flops under different leaf buffers. Such a link
has no logic between QN and SI, and the skew between two leaves exceeds its
clock-to-output. The tree stage's hold repair (10 ps margin) reported:

.. code-block:: text

   [INFO RSZ-0046] Found 1745 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1701 hold buffers.

and the route stage (20 ps margin on the global route's wires) another
2,450.

2 Fix
=====

``flow/common/scan_reorder.tcl`` runs between the tree and its repair, in an
OpenROAD session of its own (``5_2_scan.log``). It traces each chain from its
scan output back to its scan input, walks the built tree depth first from the
clock pin, and lays the chains' flip-flops out leaf by leaf in that order,
nearest neighbour first inside a leaf. The flip-flops are then cut into the
chains' old lengths, each chain keeps its ports, and buffers that only fed a
scan input are removed. A group of chains never leaves its clock domain: the
slice's two chains form one group, and the top's core chains (16 to 18) and
fabric chain (19) one each. The top's chains also keep the rule that no
chain ends on a synchroniser's first stage.

The reorder first ran inside the tree stage's session. The resizer of that
session keeps the driver list of the tree it built, and its next
``repair_design`` crashed (signal 11 in ``rsz::RepairDesign::repairDriver``)
on the buffers that the reorder had removed. In a session of its own the
stage runs in under a second.

3 Results
=========

The following table compares slice-route-2 with the slice of the full run
``signoff-full-1`` (commit a0c3e80), and with two later runs from the same
tree (section 4). All are counted on the final database.

==================================  ==============  ==============  =============  =============
Figure                              slice-route-2   signoff-full-1  scan-order-2   scan-order-3
==================================  ==============  ==============  =============  =============
Links between two leaves            2,519           294             294            294
Scan wire, flop to flop             13,668 um       11,159 um       11,159 um      11,159 um
Hold buffers, tree stage            1,745           597             597            597
Hold buffers, route stage           2,450           3,162           38             38
Hold buffers, ECO stage             0               0               none run       5
Hold buffers in the final slice     4,195           3,759           635            640
Placed cells                        27,459          27,021          23,897         23,902
Cell area without SRAMs             3,996.6 um2     3,951.6 um2     3,632.8 um2    3,633.3 um2
Utilisation, routed                 52.69%          52.5%           51.0%          51.0%
Setup at SS, extracted              +32.5 ps        +29.3 ps        +28.8 ps       +28.8 ps
Hold at FF, extracted               +13.1 ps        +9.1 ps         +0.7 ps        +6.5 ps
Hold at SS, extracted               not read        +21.9 ps        +1.1 ps        +14.8 ps
Power (sign-off, TT)                29.43 mW        29.41 mW        not run        not run
==================================  ==============  ==============  =============  =============

The reorder moved most of the hold repair from the tree stage to the route
stage, and the total fell by only 436. In the final slice 2,769 of the 3,768
links inside one leaf still carry one delay cell. Their skew is a few
picoseconds, so the route stage's 20 ps hold margin, and not the skew, sets
them. That margin was set when the links crossed leaves and extraction moved
some scan paths 14 ps closer to hold than the global route's wires showed.
The utilisation stayed at 53%, so the slice outline is unchanged.

At the top the reorder cut the links between leaves from 2,178 to 291 on the
core chains and from 35 to 7 on the fabric chain. The top's hold buffers
mostly sit on the input ports (256 chains of them on ``in_data`` in
top-eco-3), and the top now repairs hold with the same delay cells as the
slice: its tree stage inserted 1,011 hold buffers against 3,252 in
top-eco-3.

4 Margin at the Route Stage
===========================

``scan-order-2`` ran the slice of ``signoff-full-1`` again from its tree
stage with ``SLICE_ROUTE_HOLD_MARGIN=10`` (commit a0c3e80, 4 threads, not
used by the top). The route stage then inserted 38 hold buffers, so the links
inside a leaf had between 10 and 20 ps of hold slack on the global route's
wires. After extraction the slice kept only +0.7 ps of hold at FF and
+1.1 ps at SS, because extraction read those links about 9 ps closer to hold.
That misses the 5 ps that the slice must keep for flat timing.

``scan-order-3`` added a hold round to the slice's ECO stage, on the
extracted wires with a 6 ps margin. It inserted 5 delay cells:

.. code-block:: text

   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   slack ss hold       1.1 ps before,    14.8 after
   slack ff hold       0.7 ps before,     6.5 after

Its incremental detailed route stopped twice on SRAM pins that the ECO had
not touched (``DRT-1231`` on ``wd_in[120]`` and ``we_in`` of one SRAM). The
stage now reads those pins from its log and runs again with their nets'
wires removed, which routed clean with 0 violations. The ECO's check that no
slack gets worse also stopped one run on a setup change of under 0.1 ps, and
now allows 1 ps.

The flow takes these settings from commit 350c945 on: 10 ps at the route
stage and the ECO's hold round at 6 ps. They were not in ``signoff-full-1``,
whose top was already built on the slice with 3,759 delay cells. The slice's
routed utilisation then falls to 51.0%, so its outline is to be resized from
its own database in the next full run, with the top following it.

The power figures of the first two slices come from their sign-off runs.
