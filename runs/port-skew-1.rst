.. ----------------------------------------------------------------------------
.. port-skew-1.rst    Clock arrival at the top's port registers
.. ----------------------------------------------------------------------------

=====================================
Port Register Skew at the Top (Run 1)
=====================================

1 Cause
=======

top-signoff-2 failed the clocks check on the reduced outline: port registers
at SS came up to 54.4 ps from the mean arrival against 50 ps, 12 of 569
(``u_read.u_request.request_start_bin[7]_reg`` at 756.6 ps against a mean
of 811.0 ps). top-signoff-1, before the ECO's reroute, had 44.3 ps. That ECO
route had stopped on a pin without access point (``DRT-1231``), and its
second run destroyed the wires of every net, the clock nets among them, and
routed them again from new guides.

2 Fix
=====

The ECO route's second run now keeps the wires of every clock net
(``flow/top/eco_route.tcl``). The port registers' leaf branches are not yet
balanced in the tree, and the clock nets are not yet routed ahead of the
signal nets.

3 Results
=========

The flow's own reports give the spread of the registers' clock arrival and
the worst port register's distance from the mean (``port off``).

========================================  ==========  ==========  ==========
Stage (base outline, SS)                  mean        spread      port off
========================================  ==========  ==========  ==========
top-eco-3, after the ECO route            811.0 ps    not read    37.8 ps
signoff-full-1, tree on placement         703.4 ps    51.0 ps     22.5 ps
signoff-full-1, after the ECO route       782.6 ps    84.6 ps     54.2 ps
========================================  ==========  ==========  ==========

The tree left the port registers 22.5 ps from the mean on placement's
estimates, and routing took them to 54.2 ps. The global-route stage of
``signoff-full-1`` routes the whole design up to four times, clock nets
included, and the lifted long nets compete with the clock trunk for M4 to
M7 each time. Keeping the clock's wires through the ECO is therefore not
enough. The next run routes the clock nets first, holds their guides through
every later whole route, and pads the port registers' leaf branches on the
routed tree toward the mean, aiming at 40 ps.
