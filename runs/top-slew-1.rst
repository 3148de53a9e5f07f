.. ----------------------------------------------------------------------------
.. top-slew-1.rst    Slew of the top's spine nets after whole routes
.. ----------------------------------------------------------------------------

===================================
Top Slew after Whole Routes (Run 1)
===================================

1 Cause
=======

top-signoff-2 failed electrical with 10 pins over the 320 ps slew limit at
SS on the base outline (up to 389 ps) and 24 on the reduced (up to 430 ps):

.. code-block:: text

   _58419_/Y                               0.320000    0.389030   -0.069030 (VIOLATED)
   _58434_/Y                               0.320000    0.374464   -0.054464 (VIOLATED)
   place6558/Y                             0.320000    0.373247   -0.053247 (VIOLATED)

Each is a weak driver of a spine net behind a long wire, for example an INVx2
behind 215 um of M6 on ``disp_data[113]``. The global-route stage repaired
slews before its second whole route and the ECO before its own, so neither
saw the wires that the whole route finally gave those nets.

2 Fix
=====

The specification, section 11, now derives the spine's repeater pitch at SS
from the kit's layer RC and the SS Liberty (``scripts/repeater_pitch.py``):
a BUFx4 drives 215 um of M4 or 280 um of M6 to 240 ps, 25% under the limit,
and larger repeaters gain little. In the flow:

- After every whole route, the global-route stage repairs slew and load on
  the route's own wires with a 25% margin (``repair_routed_slews`` in
  ``flow/top/long_nets.tcl``) and routes again, for at most two rounds.
  ``repair_design`` resizes a net's driver before it adds repeaters.
- The ECO repeats that round after its own whole route.
- The post-route slew round (``flow/top/eco_slew.tcl``) is on. It resizes
  drivers and splits only nets with one load, since a halfway buffer ahead of
  three loads cost 170 ps of setup in top-eco-4.

3 Results
=========

In ``signoff-full-1`` the global-route stage's rounds found and repaired the
following on the route's wires (``RSZ-0034`` counts pins over the limit less
the 25% margin).

==================  ================================  ================================
Round               base                              reduced
==================  ================================  ================================
first               38 pins, 7 resized, 9 added       124 pins, 58 resized, 13 added
second              35 pins, 2 resized, 11 added      75 pins, 5 resized, 13 added
==================  ================================  ================================

Each whole route gives new wires to other nets, so the rounds do not reach
zero at the margin. After detailed routing and the ECO, the base outline's
extracted wires had no pin over the limit:

.. code-block:: text

   slew: 0 pins within 0% of their limit, 0 over it

against 10 in top-eco-3. The post-route round then resized one driver and
split one net with one load (``disp_data[126]``) to bring all pins 3% under
the limit, and left two nets with four loads each between 310 and 320 ps.
The reduced outline's ECO found 59 pins over the limit on its extracted
wires before repair, and its figures follow in ``signoff-full-1.rst``.

The ECO's own round after its whole reroute could not run on either outline:
the resizer stopped on a net whose route tree missed a pin, and the round now
ends there instead of the stage (``RSZ-0074``, commit 0499c1c).
