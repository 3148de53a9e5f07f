.. ----------------------------------------------------------------------------
.. signoff-full-3.rst    Third make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=========================================
Third Full Sign-Off from a Clean Checkout
=========================================

1 Run
=====

``make signoff THREADS=8`` ran on a fresh clone of commit c8c62be with
``build/`` linked to an empty folder under ``/var/cache``, from 16:14 to
20:17 (4 hours 3 minutes). No stage was restarted and the clone was not
changed during the run.

Against ``signoff-full-2`` (commit a6346b6) the run carries the fixed scan
reorder of commit 2832f4a: a chain's tail is the port buffer only where the
port is the only load of its net, and otherwise the port is moved alone
(``signoff-full-2``, section 3). ``signoff/pending`` was emptied before the
run (commit c8c62be), so a miss in it fails rather than stays open.

The scan reorder is an input of the slice's tree stage as well, so the
slice was built again from that stage. Its final database and its views came
out byte for byte equal to those of ``signoff-full-2`` (``cmp``), and so did
the reduced outline's placed and tree databases. The base outline changed
from its tree stage on. The load that had moved in ``signoff-full-2`` now
stays on its register (trace of the input ``A1`` of ``_55427_``)::

    4_place.odb  net10231 <- load_slew10232 | scan_out[16] [port] <- wire10233 | net10232 <- wire10234 | _06008_ <- u_input.pin_data[255]_reg
    5_2_scan.odb net10231 <- load_slew10232 | scan_out[16]_function <- wire10233 | net10232 <- wire10234 | _06008_ <- u_input.pin_data[255]_reg

2 Build
=======

The base outline's stage times (seconds, 6 threads, beside the reduced
outline) were: global route and repair 4,542 (2,522 in ``signoff-full-2``),
detailed route 2,492, ECO repair 212, ECO route 1,547 and slew round 171.
The reduced outline's final database and netlist came out byte for byte
equal to those of ``signoff-full-2`` (``cmp``), so its figures are those of
that run.

The base outline's ECO on the extracted wires (SS setup and FF hold, the
flow's clock report at SS):

==============================  ======================
Point                           base
==============================  ======================
after detailed routing          +33.3, +3.6 ps
before balance: mean, spread    794.0 ps, 40.6 ps
before balance: port off        21.7 ps
balance                         13 buffers
after balance: spread, port off 31.5 ps, 16.4 ps
after the ECO route             +17.8, +7.0 ps
after the ECO route: port off   18.5 ps
slews over the limit            0
==============================  ======================

The ECO route reported that it left SS setup 15.5 ps worse than before the
ECO (33.3 to 17.8 ps), beyond its tolerance of 5 ps, and SS hold 22.5 to
14.6 ps; the stage reports this and leaves the judgement to sign-off. The
balance moved the mean arrival by 35 ps to close the spread, which is where
the setup went; FF hold, the binding one, rose from +3.6 to +7.0 ps. The
slew round found no pin to mend.

3 Sign-Off
==========

Each level was signed off with ``--record`` inside the run:

.. code-block:: text

   SIGNOFF PASS prec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prec_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS prec_top-reduced: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The base outline's equivalence, RTL comparison, gate-level simulation, power
and IR drop, which failed in ``signoff-full-2``, pass. The figures of the
sign-off runs:

==================================  ==========  ==========  ==========
Figure (sign-off)                   slice       base        reduced
==================================  ==========  ==========  ==========
setup, func SS                      +30.8 ps    +17.8 ps    +44.3 ps
hold, worst (FF)                    +6.7 ps     +7.0 ps     +3.8 ps
port registers from the mean (SS)   9.3 ps      18.5 ps     31.6 ps
worst slew (SS)                     279.2 ps    282.2 ps    287.4 ps
static IR drop                      0.44%       0.73%       0.78%
power (TT, workload)                29.4 mW     254.4 mW    254.4 mW
placed cells                        23,903      37,907      38,022
DRC violations, LVS                 0, clean    0, clean    0, clean
==================================  ==========  ==========  ==========

The worst setup path of the base outline runs from
``u_input.arranged_layers[0]_reg`` into a dispatch FIFO slot
(``u_input.g_slice[2].u_dispatch.u_fifo.g_bank[2].slots[43]_reg``), and its
worst hold path from ``u_slice_3/ret_data[15]`` into
``u_read.u_rotate.return_data[111]_reg`` at FF.

3.1 Release Bars (``release-1``)
--------------------------------

After the run, ``signoff run --release`` was applied to the same databases
in the run's clone, each level with its own ``--out``, without
``--record``. The record check, which the release bars add, compares each
level's figures with the rows that the run wrote to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS prec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prec_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS prec_top-reduced: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's and the reduced outline's release runs began while the base
outline was still being built, since their databases were final.


4 Own Scripts
=============

The run's own checks (``build/own_checks/signoff/summary.txt``) ended::

    signoff: every level passed sign-off and the project's checks

==========================  ===========================  ===========================
Script                      base                         reduced
==========================  ===========================  ===========================
scan shift                  pass (slice: pass)           pass
four-state simulation       pass                         pass
flat timing, 6 sessions     pass                         pass
targets                     pass (17 targets, both)      pass
pin comparison              pass                         pass
==========================  ===========================  ===========================

Flat timing at every mode and corner:

.. code-block:: text

   base     PASS  func SS    setup +17.8 ps, hold +16.8 ps, 83933 endpoints in 8 slices and the top
   base     PASS  func FF    setup +258.1 ps, hold +6.8 ps
   reduced  PASS  func SS    setup +30.8 ps, hold +9.8 ps, 83929 endpoints in 8 slices and the top
   reduced  PASS  func FF    setup +242.8 ps, hold +5.1 ps

The targets script reported, among its 17 targets (none failed):

.. code-block:: text

   PASS  base IR drop             1.18% (slice 0.44% and top 0.73%, at most 3.0%)
   PASS  reduced IR drop          1.22% (slice 0.44% and top 0.78%, at most 3.0%)
   PASS  base top SLVT share      0.01% (3 of 37,907 cells, at most 28.0%)
   INFO  base block cells         202,533 logic cells (0.97 of the 208,000 estimated), 229,131 placed (1.10)
   compare       434 kept pins unchanged, IFFT pins shifted by -10.368 um


5 Not Done
==========

- The slice's views still read its pins up to 26 ps more optimistic than
  flat timing; the slice is byte for byte that of ``signoff-full-2``, so
  ``boundary-3`` holds for it. Not rerun on this run.
- The slice's routed utilisation is 51.0% against the planned 53%; its
  outline was not resized.
- The reduced outline's hold at FF is +3.8 ps, under the flow's target of
  5 ps.
- The ECO route left the base outline's SS setup 15.5 ps under its value
  before the ECO, beyond the stage's own tolerance, which only reports.
