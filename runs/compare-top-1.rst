.. ----------------------------------------------------------------------------
.. compare-top-1.rst    Kept-edge pin comparison against a moved pin
.. ----------------------------------------------------------------------------

=============================================
compare-top-1: Kept-Edge Pins and a Moved Pin
=============================================

1 Run
=====

``make compare-top`` runs ``flow/py/top_measure.py`` on the reduced outline's
final database with ``--compare`` on the base outline's. Every signal pin on
the west and south edges must keep its layer and shape exactly, and the IFFT
pins must keep layer, height and length and move by one common distance.
The run used copies of the final databases that top-signoff-2 judged (their
SHA-256 sums equal the inputs of that run's reports), read by
``make compare-top TOP_DIR=<copies>``.

The bad inputs were made by ``tests/cases/moved_pin_case.py``, which reads a
final database, moves one pin along its edge by a number of tracks of its
layer and writes the copy. The base database was changed in two ways, and
the reduced one was left as built.

2 Results
=========

The comparison gave the following results. The base outline was read with
one pin moved in the second and third rows.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Base database
     - Exit
     - Result
   * - as built
     - 0
     - 434 kept pins unchanged, IFFT pins shifted by -10.368 um, clean
   * - ``in_data[17]`` (west, M4) 3 tracks (0.144 um) north
     - 1
     - FAIL on ``in_data[17]``, 433 kept pins unchanged
   * - ``ahb_hwdata[5]`` (south, M3) 2 tracks (0.072 um) east
     - 1
     - FAIL on ``ahb_hwdata[5]``, 433 kept pins unchanged

The unmodified pair ends with::

    pins           273 on the notch edge, M4
    pins           141 on the south edge, M3
    pins           293 on the west edge, M4
    ifft pitch    0.480 um, ifft_req_antenna[0] lowest, ifft_data[255] highest
    compare       434 kept pins unchanged, IFFT pins shifted by -10.368 um
    top_measure: clean

and the pair with the moved west pin, read through make, with::

    FAIL  pin in_data[17] moved on a kept edge: ('M4', 0, 84960, 500, 84984) to ('M4', 0, 84816, 500, 84840)
    compare       433 kept pins unchanged, IFFT pins shifted by -10.368 um
    SystemExit: top_measure: 1 failures
    make: *** [flow/top/top.mk:228: compare-top] Error 1

The message names the pin and gives its shape in the base database and then
in the reduced one, as layer and corners in database units (1,000 per um).
The comparison fails on a moved kept-edge pin, so ``top_measure.py`` was
left unchanged.

3 Not Checked
=============

The comparison walks the pins of the reduced database. A pin that is in
the base database and missing from the reduced one is not reported by it,
and the frozen netlist and the LVS check of sign-off are what hold the port
list of both outlines. The comparison also does not bound the IFFT shift
itself, which the specification gives as 10 um and which these databases
show as 10.368 um. A changed layer or length of an IFFT pin was not planted in this
run.
