.. ----------------------------------------------------------------------------
.. eco-clock-1.rst    The top's clock, wires and slews after detailed routing
.. ----------------------------------------------------------------------------

=========================================================
Top After Detailed Routing: Clock, Wire Estimates, Slews
=========================================================

1 Question
==========

``signoff-full-1`` left the top with its clock 85 ps wide after routing
(51 ps on placement's estimates), 54.9 ps of port-register skew on the base
outline and 33 slew misses on the reduced one. ``port-skew-1`` put this
down to the repeated whole routes. The runs below were made on copies of
``signoff-full-1``'s databases (reduced outline, ``7_1_finish`` and
``7_3_eco``) in a scratch build folder, with the flow's own stage scripts
at 4 threads. They decided the changes of commits 688184f, 20f81cc,
4d88027 and a6346b6.

2 Where the Clock Moves
=======================

The flow's clock report (``report_clock_balance``) after each stage of
``signoff-full-1`` (reduced outline, SS):

==================================  ========  ===================  ==========
Stage                               mean      groups' means        port off
==================================  ========  ===================  ==========
tree, placement estimates           703.9 ps  not read             31.7 ps
global route, after its last round  728.0 ps  704.7 to 723.7 ps    18.3 ps
extracted after detailed routing    805.8 ps  775.8 to 841.7 ps    34.4 ps
==================================  ========  ===================  ==========

The whole routes of the global-route stage moved the mean by 23 ps; the
step from the global route's estimates to extraction moved it by 78 ps and
spread the six taps and eight slice branches from 19 ps to 66 ps. The
extraction itself agrees with the platform's wire table: on the clock nets
of the routed base outline the table's capacitance over the routed
lengths gives 2,125 fF against 2,076 fF extracted, and the routed
resistance is the table's plus 17 ohm a via. The difference lies in what
the global route's estimate sees of the routed clock nets (their lengths,
layers and via stacks to each sink), which was not measured further.

3 Changes
=========

3.1 Clock balance on the extracted wires (688184f, a6346b6)
------------------------------------------------------------

The ECO stage now pads the taps and slice branches again on the extracted
wires, before its repair, up to the latest group (``TOP_ECO_CLOCK_BALANCE``;
``balance_clock_rounds`` in ``flow/top/clock.tcl``). Padding nets are timed
on placement estimates and every other net on the SPEF, read again after
each round. The first form gave each group one count from the delay of one
buffer, and the taps came out up to 25 ps past the target, since buffers in
a chain did not each add that delay. The second adds, round by round, the
whole buffers that fit each gap:

==========================  ===================  ===============  ==========  ==============
Reduced outline, SS         groups' means        registers        port off    setup, hold
==========================  ===================  ===============  ==========  ==============
extracted, before           775.8 to 841.7 ps    771.4 to 838.4   34.4 ps     -12.1, +1.2 ps
one count a group (25)      840.4 to 866.4 ps    829.5 to 877.3   24.8 ps     -3.8, -3.1 ps
rounds (23 buffers)         840.4 to 856.5 ps    829.5 to 862.6   18.3 ps     +2.9, -12.2 ps
==========================  ===================  ===============  ==========  ==============

Setup and hold are before the ECO's repair, which follows. The first form
was carried through the ECO's repair and route: the clock held (groups
841.8 to 870.5 ps, port registers 23.1 ps off), but the routed result read
-32.4 ps of setup and -10.1 ps of hold at SS (-7.5 ps at FF), the hold
misses on ``return_data`` registers behind slice outputs, where the taps'
overshoot had put the capturing registers 20 to 28 ps after the slices.
Setup fell from -12.1 to -32.4 ps across the ECO's route, as it fell from
-12.1 to -34.9 ps in ``signoff-full-1`` without the balance; that loss is
open. The second form has not yet been carried through the route; the
full run ``signoff-full-2`` does so.

3.2 Wire capacitance for the global route's estimates (688184f)
---------------------------------------------------------------

``flow/py/fit_layer_rc.py`` fits each layer's capacitance per micron to a
routed top: routed lengths per layer from the database, total capacitance
per net from the extracted SPEF, least squares over 8,758 nets of the
routed base outline of ``signoff-full-1``:

=======  ==============  ============  ===========
Layer    routed length   fitted        table
=======  ==============  ============  ===========
M2       74,824 um       0.1647 fF/um  0.1845
M3       88,383 um       0.1563        0.1540
M4       133,527 um      0.2098        0.1894
M5       11,538 um       0.1674        0.1716
M6       160,825 um      0.2377        0.1761
M7       29,819 um       0.1472        0.1470
=======  ==============  ============  ===========

The spine's M6 wires run between neighbours on most tracks and carry a
third more capacitance than the table gives, which is why slews that the
global route's repair passed came out of detailed routing over the limit.
The fitted values (``flow/top/layer_rc.tcl``, generated) serve the
estimates from the global route on (``TOP_GRT_RC_TCL``); resistances and
vias stay as in the platform's table, which the fit put every layer within.
The generator fails on a SPEF without nets (seen once).

3.3 Post-route slew round on nets of several loads (20f81cc, 4d88027)
---------------------------------------------------------------------

The slew round split only nets with one load. ``net6000`` of the reduced
outline (a BUFx10 behind 46 loads) stayed over the limit, with most of the
33 failing pins. A buffer now goes halfway between the driver and the
centre of the loads over the margin and drives only those; where only the
driver's own pin is over, it takes every load. On ``signoff-full-1``'s
reduced ``7_3_eco`` the round resized 6 drivers and added 15 buffers
(``slew_buffer_1`` drives 33 of ``net6000``'s 46 loads), and routed them
without violations.

4 Not Done
==========

- The setup lost across the ECO's route (about 20 ps on the reduced
  outline in both forms) is not explained.
- The clock nets are still routed with the rest at every whole route; the
  balance on extracted wires stands in for holding their guides.
