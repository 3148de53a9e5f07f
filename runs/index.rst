.. ----------------------------------------------------------------------------
.. index.rst    Implementation runs and their records
.. ----------------------------------------------------------------------------

====
Runs
====

1 Table of Runs
===============

Every implementation run that was read is listed below, newest last. Slack
is the worst setup slack at SS with 5% OCV and the SDC's uncertainty, with
ideal clocks before the clock tree. Hold is not reported before the clock
tree. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 8 10 8 14 12

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - slice-synth-1
     - synthesis
     -
     -
     -
     -
     -
     - 5,519
     - 43,364
   * - slice-place-1
     - placement
     - -1,066
     -
     -
     -
     -
     -
     -
   * - slice-place-2
     - placement
     - -18.7
     -
     -
     -
     -
     -
     -
   * - slice-synth-2
     - synthesis
     -
     -
     -
     -
     -
     -
     - 22,800
   * - slice-place-3
     - placement
     - +30.5
     - 0
     -
     - 0 (trial)
     -
     -
     - 22,635 placed
   * - top-place-1
     - placement
     - -846.3
     - -1,623.2
     -
     - 0 (trial)
     -
     -
     - 32,592 placed
   * - top-place-2
     - placement
     - -335.5
     - -335.5
     -
     -
     -
     - 4,774
     - 32,567 placed
   * - top-place-3
     - placement, scan stitched
     - 0
     - 0
     -
     -
     -
     -
     -
   * - slice-route-1
     - detailed route
     - +33.9
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 4,013
     - 27,551 placed
   * - slice-signoff-1
     - sign-off
     - +33.9
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 4,013
     - 21,577 logic
   * - slice-eco-1
     - final (ECO)
     - +33.9
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 4,013
     - 21,577 logic
   * - slice-signoff-2
     - sign-off
     - +33.9
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 4,013
     - 21,577 logic
   * - slice-signoff-3
     - sign-off, SIGNOFF PASS
     - +33.9
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 4,013
     - 21,577 logic
   * - slice-route-2
     - final (ECO)
     - +32.5
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 3,997
     - 27,459 placed
   * - slice-signoff-4
     - sign-off, SIGNOFF PASS
     - +32.5
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 3,997
     - 21,578 logic
   * - handoff-1
     - hand-off views, read back
     - +28.7
     - 0
     - +2.6 (FF)
     -
     -
     -
     -
   * - compare-top-1
     - pin comparison, final databases
     -
     -
     -
     -
     -
     -
     -
   * - mutants-3
     - mutants on RTL, both levels
     -
     -
     -
     -
     -
     -
     -

   * - signoff-full-1 (slice)
     - sign-off, SIGNOFF PASS
     - +29.3
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 3,952
     - 27,021 placed
   * - scan-order-2
     - GDS, route hold margin 10 ps
     - +28.8
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - 3,633
     - 23,897 placed
   * - scan-order-3
     - GDS, ECO hold round
     - +28.8
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 3,633
     - 23,902 placed
   * - eco-clock-1 (reduced, one count a group)
     - ECO route on signoff-full-1's database
     - -32.4
     -
     - -10.1 (SS)
     - 0
     - 0
     -
     -
   * - signoff-full-2 (slice)
     - sign-off, SIGNOFF PASS
     - +30.8
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 3,633
     - 23,903 placed
   * - signoff-full-2 (top, base)
     - sign-off, FAIL on function (scan reorder)
     - +13.1
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 5,556
     - 37,971 placed
   * - signoff-full-2 (top, reduced)
     - sign-off, SIGNOFF PASS (29 checks)
     - +44.3
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 5,559
     - 38,022 placed
   * - signoff-full-3 (slice)
     - sign-off, SIGNOFF PASS; release bars PASS
     - +30.8
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 3,633
     - 23,903 placed
   * - signoff-full-3 (top, base)
     - sign-off, SIGNOFF PASS; release bars PASS
     - +17.8
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 5,551
     - 37,907 placed
   * - signoff-full-3 (top, reduced)
     - sign-off, SIGNOFF PASS; release bars PASS
     - +44.3
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 5,559
     - 38,022 placed
   * - eco-clock-2 (reduced, hold round at 10 ps)
     - post-route round on signoff-full-3's 7_3_eco
     - +33.4
     - 0
     - +5.3 (FF)
     - 0
     - 0
     -
     -
   * - signoff-full-4 (slice)
     - sign-off, SIGNOFF PASS
     - +20.7
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 3,644
     - 24,017 placed
   * - signoff-full-4 (top, base)
     - ECO route, stopped before sign-off
     - -70.0 (flow, after the ECO's balance)
     -
     - -0.4 (FF, flow)
     -
     -
     -
     -
   * - signoff-full-4 (top, reduced)
     - slew round, stopped before sign-off
     - -6.3 (flow, after the ECO route)
     -
     - +8.6 (FF, flow)
     -
     - 0
     -
     -
   * - signoff-full-5 (slice)
     - sign-off, SIGNOFF PASS
     - +20.7
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 3,644
     - 24,017 placed
   * - signoff-full-5 (top, base)
     - GDS (sign-off in signoff-full-6)
     - +28.8 (flow, after the slew round)
     -
     - +12.4 (FF, flow, after the slew round)
     - 0 (2,310 at 0da1725)
     - 0 (detailed route)
     -
     -
   * - signoff-full-5 (top, reduced)
     - sign-off, SIGNOFF PASS
     - +44.3
     -
     - +12.4
     - 0
     - 0
     -
     -
   * - signoff-full-6 (slice)
     - sign-off, SIGNOFF PASS (make signoff)
     - +20.7
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 3,644
     - 24,017 placed
   * - signoff-full-6 (top, base)
     - sign-off, SIGNOFF PASS (make signoff)
     - +28.8
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 5,549
     - 37,991 placed
   * - signoff-full-6 (top, reduced)
     - sign-off, SIGNOFF PASS (make signoff)
     - +44.3
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 5,533
     - 37,929 placed

2 Records
=========

2.1 slice-synth-1: slice size at four multipliers
-------------------------------------------------

The first synthesis of the slice, with four calibration multipliers, gave
43,364 cells against about 24,000 planned. A quick mapping of the slice RTL
at each allowed multiplier count gave the following figures.

.. list-table::
   :header-rows: 1

   * - CAL_MULTIPLIERS
     - Cells (ASAP7, quick mapping)
     - Area (um2)
   * - 4
     - 33,252
     - 4,090
   * - 3
     - 27,556
     -
   * - 2
     - 20,707
     -

The calibration lanes (about 3,100 cells each), the normalisation (about
1,900) and the port sums (about 1,300) scale with the count. Two is the value
nearest the planned 24,000, so prec_pkg sets CAL_MULTIPLIERS to 2. One-layer
symbols are then written at half rate, and the read side still sets the rate
of four-layer symbols. The flow's synthesis of that RTL (slice-synth-2) gave
22,800 cells, 4,065 of them flops.

2.2 slice-place-1 and slice-place-2: scan enable and adders
-----------------------------------------------------------

At the first placement the worst path ran from the ``scan_en`` pin through a
chain of about 35 repair buffers to the 4,877 SE pins, 1,066 ps short. The
flow's SDC leaves ``scan_en`` free at 1 GHz, and the placer's repair buffered
the net as one long chain. Two fixes followed. Global placement now leaves the
``scan_en`` net alone, and the stitch step builds its tree from the placed
loads; the flow's SDC also bounds ``scan_en`` by one shift period, since it is
constant in both sign-off modes. Synthesis uses Kogge-Stone carry lookahead,
which gained about 150 ps on the longest sums. Together they took the slice
to -18.7 ps, and the RTL of slice-synth-2 placed at +30.5 ps (slice-place-3),
with the worst path in a calibration lane::

    Endpoint: u_datapath.g_lane[1].u_calibrate.partial_imaginary_sum[8]_reg
    911.5   data arrival time
    941.9   data required time
     30.5   slack (MET)

2.3 top-place-1 and top-place-2: crossing constraints
-----------------------------------------------------

The first top placement missed by 846 ps, on six endpoints that all came from
gaps in the constraints: the register port's crossing was timed as a
synchronous path, and ``scan_en`` was timed at 1 GHz into the slices. The SDC
then gained a one-cycle maximum delay on both directions of the crossing and
the flow-mode bound on ``scan_en``. The next run (top-place-2) left one
violation::

    Startpoint: ahb_hresetn (input port clocked by fabric_clk)
    Endpoint: u_regs.u_ahb_core.u_fabric_reset_sync.stage1_reg
    1319.8   data arrival time
     984.2   data required time
    -335.5   slack (VIOLATED)

The pin carries the AHB budget of 1.25 ns, so no bound of one core cycle from
it can be met, and its path reached the synchroniser through a gate. The RTL
now registers ``ahb_hresetn`` in the fabric domain and synchronises that
register into the core domain. The worst functional path of top-place-2 was
+16.2 ps, on ``u_input.arranged_data[32]_reg``.

2.4 slice-route-1: clock tree and hold
--------------------------------------

The stock tree put the SRAMs and the clock gates on one macro tree, with
latencies from 224 to 696 ps (``Total number of Buffers Inserted: 583``,
skew 472.61 ps). With the SRAM clock pins left off the tree, the gate enables
lost about 200 ps. The tree is now built in three parts. The SRAM clock pins
are taken off before the tree and driven afterwards by a BUFx12 each, four
levels above the nearest register leaf, so the SRAMs are clocked 72 to 83 ps
early at SS. Each clock gate drives its registers through one level of
BUFx12 leaves, and the gates are resized from ICGx4 after the tree to bring
their registers to the ungated mean. Balanced with the registers, the SRAMs'
50 ps input hold had needed 4 to 5 buffers on each of 641 input pins and
stopped hold repair (``[ERROR RSZ-0060] Max buffer count reached``). With
the early SRAM clock and the kit's delay cells allowed for hold, repair
inserted 1,932 cells at the tree and 2,470 at global route with a 20 ps
margin, which extraction needed (a 10 ps margin left -3.0 ps on a scan input).

The following table gives the figures before and after.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Utilisation
   * - clock tree
     - +37.4
     - +11.2
     - +10.0
     - 51.6%
   * - global route, before repair
     - +8.9
     - +9.5
     - -0.8
     - 51.6%
   * - final, extracted
     - +33.9
     - +17.8
     - +11.3
     - 52.8%

Detailed routing converged from 4,208 violations to 0 in five iterations.
Hold buffers are 4,446 cells, mostly on scan links that cross between clock
leaves; reordering the chains by leaf would cut them and is not done yet.

2.5 slice-signoff-1: first whole sign-off run of the slice
----------------------------------------------------------

The sign-off command ran every check on the routed slice. It passed 25,
among them timing in both modes at SS, TT and FF (setup +33.9 ps, hold
+11.3 ps), equivalence, crossings, DRC (0 markers beyond the stock ones),
LVS, IR drop (0.40%), coverage (100% of lines, 99.2% of branches) and
mutants. It failed three::

    FAIL  gatesim      0 of 24 items passed
          %Error: prec_top_input.sv:294: Assertion failed in prec_tb.dut.u_input.g_slice[3]
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 6 pins over; worst place1442/A 0.3216 ns (at most 0.32)
    ERROR record       runs/signoff.csv has no row for prec_slice

The gate-level runs start from random states, and the top's reset pipeline
held unknown values for its first edges, so an assertion fired and
``in_ready`` stayed high for five edges of the power-up reset. The core reset
now bypasses the pipeline on assertion, and assertions wait for the pin. A
second gate-level run then failed only ``test=vectors``, on a bench lookup
that Verilator evaluates before its ``exists()`` test; the bench was fixed,
and that run passes on both netlists from all four starts. The slew misses
and the record remain open.

2.6 slice-eco-1 to slice-signoff-3: slew ECO and a passing run
---------------------------------------------------------------

The six slew misses of slice-signoff-1 were the loads of one net,
``g_antenna[0].u_antenna.flush_word[106]``, driven by an LVT INVx1. The
scripted ECO stage on the filled and extracted database swaps such a driver
for the same drive in SLVT first, since that keeps every pin and wire, and
upsizes it only if the swap is not enough::

    resized _25726_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL (same footprint):
      net g_antenna[0].u_antenna.flush_word[106], worst load slew 321.55 to 278.90 ps
    slack ss setup     33.9 ps before,    33.9 after
    slack ff hold      11.3 ps before,    11.3 after

No routing was needed. An earlier version upsized the driver to INVx2 and
rerouted its nets, and its detailed route stopped with DRT-1231 on an SRAM
pin that it had not touched; that version was dropped. The LEF of the views
gained the SLVT implant layers, which rebuilt the top.

The whole run on the ECO'd slice (slice-signoff-2, ``--record``) passed 26
checks, among them gatesim (24 of 24) after the reset and bench fixes of
slice-signoff-1. It failed only on the pending rows for the slew and the
record, which then had nothing under them, and wrote runs/signoff.csv. With
the rows removed, slice-signoff-3 ended ``SIGNOFF PASS prec_slice: 28
passed``, in 34 minutes at ``-j 2``.

2.7 slice-route-2 and slice-signoff-4: port buffers and the assertion guard
----------------------------------------------------------------------------

Two findings at the top changed the slice. Flat timing (flat-timing-1, in
runs/top_backend.rst) missed setup by 163.5 ps on pin registers such as
``u_slice_4/u_table.word_data[4]``: a top BUFx4 drove 86.7 fF, and the delay
cell at the far end of the slice's input wire took 528 ps under that slew::

    place6700/Y (BUFx4_ASAP7_75t_L)       86.7 fF  171.7 ps   49.8   1235.5
    u_slice_4/hold3633/Y (HB4xp67_ASAP7_75t_L)        72.0 ps  528.3   1763.8

The slice's Liberty view has a pin capacitance of 1.09 fF for that input and
a scalar setup time, so the top saw neither the wire nor the slew. The
placement stage now puts a BUFx4 at every input (179) and output (37) before
repair, so that every slice wire is driven from inside the slice.

The gate-level run of the top had failed from one of its three random
starts on an assertion in ``prec_slice_input``, which was guarded only by
the slice's registered reset. The four slice modules with such assertions
now also wait for a flag that starts at 0 from its declaration and is set by
reset; synthesis drops it. The netlist's function is unchanged, but ABC's
mapping moved (22,780 cells against 22,800), so the slice was rebuilt from
floorplan at 8 threads in 17 minutes (detailed route 688 s)::

    slack ss: setup    32.5  tns      0.0  hold    29.9  hold tns      0.0
    slack ff: setup   270.6  tns      0.0  hold    13.1  hold tns      0.0
    utilisation: 11108 um2 of cells, taps and macros over a core of 21081 um2, 52.7%
    slew: 0 pins within 5% of their limit, 0 over it

The ECO stage found nothing to do. The whole sign-off run on it ended::

    SIGNOFF PASS prec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +32.5 ps, hold +13.1 ps, 21,578 logic cells, 27,459 placed cells,
29.4 mW and 0.43% IR drop. runs/signoff.csv keeps the figures of
slice-signoff-3, which lie within the record check's 2% of these.


2.8 Closure runs
----------------

The closure of the first full pass is recorded by class, each with the
tool's lines, the cause, the fix and the figures before and after:
``slice-boundary-1.rst`` (slice boundary timing and views),
``scan-order-1.rst`` (scan chains by clock leaf and the slice's hold
buffers, with scan-order-2 and scan-order-3), ``top-slew-1.rst`` (slew of
the top's spine nets), ``port-skew-1.rst`` (clock arrival at the top's port
registers) and ``signoff-full-1.rst`` (the first ``make signoff`` from a
clean checkout, with its results). The second round is recorded in
``boundary-2.rst`` (slice pin slew, the models' output delays for hold and
the flat port reference), ``eco-clock-1.rst`` (the top's clock after
routing, fitted wire capacitance and the slew round) and
``signoff-full-2.rst`` (the second ``make signoff``, with the base
outline's scan-reorder fault). ``boundary-3.rst`` measures the share of the
OCV derate in the gap between the slice's views and flat timing. ``signoff-full-3.rst`` holds the third ``make signoff``,
which signed off every level and revision, and the release bars on its
databases (``release-1``); ``handoff-2.rst`` the hand-off views built from
them. ``boundary-4.rst`` builds slice views that carry the slice's OCV and
compares them with flat timing at the slice's inputs and outputs.
``eco-clock-2.rst`` traces where the top's clock balance is lost between
the global route and extraction, and the reduced outline's last hold miss
at FF.
``handoff-3.rst`` builds the top's timing models with the block's OCV
and compares them with flat timing at every port. ``slice-outline-1.rst``
makes the utilisation check two-sided and sizes the slice for 53% from the
growth that release 1.0 measured, and ``signoff-full-4.rst`` holds the
fourth ``make signoff``, the first with the 53% slice. ``signoff-full-5.rst`` holds
the fifth full build, in which the base outline's first global route
overflowed at 0.15 of M3 to M7 kept back and cleared at 0.10. ``signoff-full-6.rst``
holds the base outline's sign-off on that build and a ``make signoff`` on
it, in which every step passed.
