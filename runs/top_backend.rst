.. ----------------------------------------------------------------------------
.. top_backend.rst    Top runs from scan to GDS
.. ----------------------------------------------------------------------------

==========================
Top Runs from Scan to GDS
==========================

1 Table of Runs
===============

The runs of prec_top from scan insertion to GDS are listed below, newest
last. Setup is the worst slack at SS and hold the worst slack at FF, both with
5% OCV and the SDC's uncertainty, with propagated clocks from the clock tree
on. Area is the top's own cell area, taps included, without the slices.
Figures before the clock tree are for ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 10 10 10 8 10

   * - Run
     - Stage reached
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - top-cts-1
     - global route
     - -173.9
     -
     - -196.2
     - 0
     -
     -
   * - top-grt-1
     - global route
     - -154.2
     - -1,089.6
     - +8.9
     - 0
     -
     - 5,433
   * - top-grt-2
     - global route
     -
     -
     -
     - 47 (stopped)
     -
     -
   * - top-grt-3
     - global route
     - +0.9
     - 0
     - +10.0
     - 0
     -
     - 5,443
   * - top-route-1
     - detailed route
     -
     -
     -
     - 0
     - pin access
     -
   * - top-route-2
     - detailed route
     - -0.4
     - -0.4
     - +10.0
     - 0
     -
     - 5,433
   * - top-grt-4
     - global route
     - -145.5
     - -333.7
     - +10.0
     - 0
     -
     -
   * - top-grt-5
     - global route
     - -118.6
     - -779.0
     - +8.8
     - 0
     -
     -
   * - top-grt-6
     - global route
     - -143.1
     - -1,506.7
     - -5.1
     - 0
     -
     -
   * - top-grt-7
     - global route
     - -18.8
     - -18.8
     - +1.7
     - 0
     -
     -
   * - top-eco-1, base
     - ECO, GDS
     - +5.9
     - 0
     - -0.3
     - 0
     - 0
     -
   * - top-eco-1, reduced
     - ECO, GDS
     - -20.7
     - -20.7
     - +3.4
     - 0
     - 0
     -
   * - top-signoff-1, base
     - sign-off
     - +5.9
     - 0
     - -1.4
     - 0
     - 0
     -
   * - top-signoff-1, reduced
     - sign-off
     - -20.7
     - -20.7
     - +3.4
     - 0
     - 0
     -
   * - top-grt-8, base
     - global route
     - +5.0
     - 0
     - -11.8
     - 0
     - 
     -
   * - top-grt-8, reduced
     - global route
     - -8.4
     - -8.4
     - -26.4
     - 0
     - 
     -
   * - top-eco-2, base
     - ECO routed
     - -23.9
     - -125.7
     - +8.3
     - 0
     - 0
     -
   * - top-eco-2, reduced
     - ECO routed
     - -12.0
     - -23.0
     - +5.9
     - 0
     - 0
     -
   * - top-eco-3, base
     - ECO routed
     - +28.7
     - 0
     - +9.7
     - 0
     - 0
     -
   * - top-eco-3, reduced
     - ECO routed
     - +1.9
     - 0
     - +6.0
     - 0
     - 0
     -
   * - top-eco-4, base
     - slew round (dropped)
     - -141.4
     - -384.3
     - +8.1
     - 0
     - 0
     -

2 Records
=========

2.1 top-cts-1: a trunk balanced on estimated wires
--------------------------------------------------

The first clock tree ran on the placed slice's views, with a stock tree
built on a copy of the slice for its pin load and insertion. The trunk runs
from the core_clk pin along the middle of the spine's narrow part and halves
down to eight taps 95.5 um apart. Taps 6 and 7, over the slices under the
notch, have no registers and carry only slice branches. On the placement
estimate the taps and slices were padded to one latency::

    corner registers     mean      min      max   port off  slice min  slice max
    ss          5647    695.6    460.1    717.2       22.8       -7.2      +15.1
    ff          5647    456.5    317.6    479.0       20.8       +3.3      +15.6

The minimum of 460 ps was the slices' own clock pins, which sign-off's mean
leaves out, and the report was changed to leave them out too. On the global
route the mean rose to 907 ps at SS and the spread to 165 ps, with 76 ps at
the port registers. Two trunk runs in the west third of the spine, where the
dispatch FIFOs sit, took 116 and 164 ps of wire against 18 and 0 ps
estimated, because the router took them round the crowded M4 in steps
between M4 and M5. Clock layers of M5 to M7 left the port registers 88 ps
off, and M6 to M7 did not route in 20 minutes. Hold repair on the global
route then stalled on 3,068 endpoints and was stopped.

The fix was a second balance on the routed wires at the start of the global
route stage, before any repair there, which pads each tap and slice branch
again up to the latest group.

2.2 top-grt-1: the routed slice views and the far slices
--------------------------------------------------------

From this run on the top took the routed slice's views. The model's latest
clock tree path (238 ps at SS, 150 ps at FF) stands for the slice's register
latency, since its earliest path is the SRAMs' clock pins, which the slice
clocks about 80 ps ahead of its registers. After the second balance the
port registers were 28.8 ps (SS) and 39.0 ps (FF) from the mean, and the
slices' registers 3 to 27 ps after it.

Setup missed by 154 ps on 19 endpoints, every one a table or descriptor bus
bit into u_slice_3 or u_slice_4::

    Startpoint: tbl_data[12]_reg
    Endpoint: u_slice_4 (rising edge-triggered flip-flop clocked by core_clk)
       1719.9   data arrival time
       1565.4   data required time
       -154.5   slack (VIOLATED)

The register sat in the west column at (17, 122) and its bus bit crossed
750 um of spine through six buffers, 785 ps in all, on M2 to M4. The same
database routed again with resistance-aware layer assignment met setup at
+1.3 ps with no repair, so the next runs route that way.

2.3 top-grt-2: broadcast registers at mid-span
----------------------------------------------

This run moved the 124 registers that drive one bus bit into several slices
to the middle of the span of their source and slice pins after global
placement (+75.1 ps at placement, +0.8 ps after the clock tree) and routed
resistance-aware with the worst tenth of the nets first. The global router
did not clear its overflow in 50 rounds and stopped with 47 (28 on M4, 12 on
M6, 7 on M2). The move was taken out again at that point. The overflow
later proved to come from the router's settings (section 2.4), so the move
itself stays untried on the final settings.

2.4 top-grt-3: fewer tracks kept back
-------------------------------------

The spine's horizontal layers M2, M4 and M6 bound the route, while M5 and M7
stay below 5% used. With 0.4 of M2 and 0.15 of the other layers kept back,
in place of 0.5 and 0.25, the resistance-aware route cleared in 196 s at
-15.3 ps before repair, and after repair::

    worst slack max 0.9
    worst slack min 10.0
    tns max 0.0

Asking for the worst tenth of the nets first made no difference and was
dropped.

2.5 top-route-1: slice pins off the top's tracks
------------------------------------------------

Detailed routing stopped at pin access::

    [ERROR DRT-0073] No access point for u_slice_0/core_rst_n (prec_slice).

The slice's pins lie on its own M3 and M5 tracks, and the slices stood on
the site grid of 0.054 um only, so the pins of five slices fell between the
top's M5 tracks (0.048 um pitch). Slice origins now lie on a 0.432 um grid,
the least common multiple of the site width and the pitches of the pins'
layers, which the floorplan reads from the slice's LEF. The row-1 channels
became 11.664 um. The reduced outline was redefined on the same grid: the
notch edge and u_slice_7 move west by 10.368 um and u_slice_6 by 5.184 um,
so the strip is never short of 10 um and the read column keeps its 21.978 um.

2.6 top-route-2: base outline to GDS
------------------------------------

The table and descriptor paths and the core reset into the far slices were
short at the clock tree stage on estimated wires (-95.0 ps, from
u_core_reset.stage2_reg into u_slice_4/core_rst_n) and met on the global
route. After the second balance and repair on the global route::

    corner registers     mean      min      max   port off  slice min  slice max
    ss          5639    681.2    660.1    700.8       16.9      -10.2       +6.7
    ff          5639    435.0    422.4    458.3       19.2       +5.7      +12.9
    worst slack max -0.4
    worst slack min 10.0

Its extraction, read later, showed how little of this held: -26.6 ps of
setup and 187 slew misses up to 424 ps. The nets of the clock trunk had the
names of their buffers, so the SPEF reader dropped most of the clock wiring
(119,095 nodes) and the flow's own final report understated the clock
latency by about 300 ps. Trunk and scan-enable nets now carry a ``_net``
suffix.

2.7 top-grt-4 to top-grt-6: spine buses on M2
---------------------------------------------

With the ECO'd slice's views the top was built again. Before repair the
global route stood at -1.6 ps, and after repair at -145.5 ps::

    place6994/Y (BUFx4_ASAP7_75t_L)   72.6 fF  1087.8
    u_slice_4/desc_perm[7]            1501.4 ps slew  499.9 ps  1587.7
    -145.5   slack (VIOLATED)

The repaired net ran 370 um on M2 (guides of 369.9 um on M2, 19.4 um on M3).
The incremental route after repair is not resistance-aware, so the stage
then routed the whole design again in that mode (top-grt-5), which still
left a net into u_slice_4 on M2 for 343 um (-118.6 ps). The buses of
u_slice_3 and u_slice_4 pass the channel under the notch, which at 12 um
offered 66% of its M4 and M6 tracks to them before the keep-back and straps.
The channel was widened to 18 um (top-grt-6), and the same nets still took
M2 (-143.1 ps on the table bus into u_slice_4). The router's choice of
layer, not the channel's room, was the cause.

2.8 top-grt-7: long nets on the clock layers
--------------------------------------------

The global router has no layer range for one net. Signal nets whose pins
span more than 100 um (about 1,480) are typed CLOCK while the router runs,
so they take the clock layers M4 to M7, and are typed SIGNAL again
afterwards; the detailed router keeps to their guides. On the database of
top-grt-6 that put the worst net on M6 for 351 um. The following table gives
the global route before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Before repair (ps)
     - After repair (ps)
     - TNS after (ps)
     - Hold after (ps)
     - M6 usage
   * - top-grt-6, base
     - -2.5
     - -143.1
     - -1,506.7
     - -5.1
     -
   * - top-grt-7, base
     - -10.6
     - -18.8
     - -18.8
     - +1.7
     - 43.4%
   * - top-grt-7, reduced
     - -4.2
     - -11.9
     - -11.9
     - +0.9
     -

The one miss left in each outline is the core reset from
``u_core_reset.stage2_reg`` into ``u_slice_4``, which the ECO stage takes
on after extraction.

2.9 top-eco-1: detailed route and the ECO on extracted wires
-------------------------------------------------------------

Detailed routing of top-grt-7 converged to 0 violations in 25 minutes for
the base outline (8 threads) and 45 for the reduced (6 threads). With the
clock nets named apart from their buffers, extraction now carries the whole
clock wiring, and the latency at the registers rose from about 680 ps
estimated to about 800 ps at SS. The following lines are the base outline
after fill and extraction::

    corner registers     mean      min      max   port off  slice min  slice max
    ss          5639    810.3    760.5    839.9       49.7      -17.2      +32.0
    ff          5639    546.9    504.5    568.7       42.3      -11.9      +32.3
    worst slack max -25.8
    worst slack min -16.2

The ECO stage repairs this on the extracted database. Swaps of the same
footprint came first and took the slew misses from 129 to 9 and setup to
met, but repair_design also inserts repeaters under that option (53 in the
base outline). Hold repair then added 155 buffers (752 in the reduced
outline). The first version locked the repeaters of the first step in
place as if unchanged, and legalisation failed on 59 overlaps; the stage
now hands every new cell or cell of another width to legalisation and
routing. Filling then stopped on rows that hold SLVT cells (DPL-0050), which
now take SLVT fill. The incremental detailed route of the base outline
stopped in its third iteration on a pin of an untouched scan-enable net::

    [ERROR DRT-1231] Pin u_input.g_slice\[1\].u_dispatch.u_fifo.g_bank\[1\].slots\[59\]_reg/SE
      does not have access point

and the stage's second attempt routed every net again from its guides, clean
in 23 minutes. The reduced outline routed incrementally. The following table
gives the figures before and after the ECO.

.. list-table::
   :header-rows: 1

   * - Outline
     - Setup SS before (ps)
     - after
     - Hold FF before (ps)
     - after
     - Slew misses after
   * - base
     - -25.8
     - +5.9
     - -16.2
     - -0.3
     - 42
   * - reduced
     - -12.3
     - -20.7
     - -32.2
     - +3.4
     - 29

Every slew miss left lies on a net of the repeaters that the ECO added, up
to 577 ps, far above what the repair estimated for them; their routes have
not yet been read. In the reduced outline the core reset into u_slice_4
lost 8.4 ps through the ECO's repeaters. A second round that only swaps
cells, and a route of the repeaters' nets on the upper layers, are the next
steps and are not yet written.

2.10 top-signoff-1: whole sign-off of both outlines
---------------------------------------------------

The sign-off command ran every check on both outlines (``--record``, 8 and
6 cores), after the slice's passing run, in 33 and 43 minutes. DRC took most
of it (2,549 s on the reduced outline). The verdicts::

    SIGNOFF FAIL prec_top-base (not signed off): 25 passed; failed: gatesim, rtl, slack, electrical
    SIGNOFF FAIL prec_top-reduced (not signed off): 24 passed; failed: gatesim, rtl, ir, slack, electrical

The main figures are given in the following table, at SS unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - Setup, func (ps)
     - +5.9
     - -20.7
   * - Hold, func FF (ps)
     - -1.4
     - +3.4
   * - Clock latency, skew, port registers from the mean (ps)
     - 802, 74.7, 46.6
     - 782, 79.7, 44.3
   * - Static IR drop of the top
     - 1.37%
     - 1.88%
   * - Power of the block (mW, estimate)
     - 255.6
     - 255.8
   * - Logic cells, top / both levels
     - 29,187 / 201,803
     - 29,187 / 201,803

The electrical misses are the ECO's repeater nets (section 2.9) and five
ports that meet logic with no buffer (``ahb_hready``, ``ahb_hsel``,
``ahb_htrans[1]``, ``core_rst_n``, ``scan_out[19]``); why the flow left
these five without one has not yet been read. The gate-level runs pass from two
random starts and from all ones; from the third start an assertion of the
slice RTL fires at the first edge::

    [1000] %Error: prec_slice_input.sv:163: Assertion failed in prec_tb.dut.u_u_slice_1.u_input

The slice's assertions are guarded by its registered reset, which is random
until the first reset edge; the top's units were given a guard on the pin
reset too, and the slice's need the same, which means a rebuilt slice.
The rtl check proves the outputs and registers by name and compares the rest
over random runs. It finds 1,655 registers and ``ahb_hrdata[30]`` different,
all downstream of the codebook, where Yosys maps the case table to a ROM and
the netlist holds 40 registers (``u_input.u_codebook.decoded``) with no RTL
partner. A trial that listed the descriptor registers under ``[[retimed]]``
left more registers without a partner and was dropped. Since equiv against
the synthesised netlist passes, and that netlist passes the bench from two
random starts, the unmatched start states are the likely cause, but this is
not yet shown.

2.11 flat-timing-1 and targets-1: the project's own scripts
-----------------------------------------------------------

The own scripts read the netlists and SPEF that the sign-off runs wrote.
Scan shift flushed 64 bits through all 20 chains of each outline (38,248
scan flops) and both chains of the slice, and the four-state simulation
found all five control outputs known for 200 cycles after reset, in both
outlines. Flat timing failed::

    FAIL  func SS    setup -163.5 ps at 130 endpoints, hold -7.7 ps at 13 endpoints (base)
    FAIL  func FF    setup +197.7 ps, hold -13.4 ps at 98 endpoints (base)
    FAIL  func SS    setup -210.5 ps at 132 endpoints, hold -2.9 ps at 6 endpoints (reduced)

The setup misses end at pin registers of the slices, for example
``u_slice_4/u_table.word_data[4]_reg/D`` at -163.5 ps, on the table and
descriptor buses that the slice's Liberty view times as met. The view
therefore misses part of the slice's input paths (the dry run on an earlier
routing found hold buffers in them that slow with the top's input slew);
the views or the slice's input paths need another look. The hold misses are
input pins, measured here from the mean of all 83,826 registers rather than
the top's own, and return registers of ``u_read.u_rotate``. The targets
script passed 20 of 22 targets and failed the top's cell count in both
outlines (38,276 and 38,941 placed cells against the 32,000 ceiling).

2.12 rtl-trial-1 to rtl-trial-4: the rtl check's mismatches
-----------------------------------------------------------

The rtl check was run alone (``--only rtl``) on placed databases of new
netlists, about a minute a run. On the top-signoff-1 netlist the 40
registers without an RTL partner, ``u_input.u_codebook.decoded`` and
``tpmi_limit``, came from Yosys's ``memory_dff``: the case table is inferred
as a ROM, and the registers ahead of it were copied past it into its read
port. With ``-nordff`` (rtl-trial-1) the netlist holds 5,690 registers, 40
fewer, and none of those, but the check still failed::

    fail registers: 1618 of 5713 registers' next states differ from the RTL
    fail macros: 32 of 1464 macro inputs differ from the RTL: u_slice_7/desc_matrix[22], ...
    note: 23 registers of the RTL have no partner: u_input.g_slice[7].u_dispatch.entry_group[1], ...

Matrix bits 22, 34 and 35 equal bit 11 in every codebook entry, and bit 31
equals bit 8, so ``opt_merge`` had joined their registers; so too the
descriptor and symbol strobes, and slice groups that repeat every four
slices. These registers have no reset, and from power-up a joined register
differs from one of its RTL pair. Listing the 13 under ``[[retimed]]``
(rtl-trial-2 and -3, a trial configuration only) brought the register count
to 82 and left the slice inputs different, since the random runs start them
apart. Synthesis of the top now runs Yosys's script step by step with
``-keepdc`` on every opt pass, which keeps registers with don't-care start
states apart (rtl-trial-4, on the floorplan database)::

    FAIL  rtl          6 of 7 items passed, 26 s
            fail pending/*: nothing fails under the pending row prec_top-base:rtl: remove the row

The top grew from 32,002 to 33,112 cells after synthesis. The slice keeps
the plain script; its netlist is byte-identical.

2.13 ir-trial-1: a second M5 pair in each pitch
-----------------------------------------------

The reduced outline's peak drop sat at the clock buffers of the west column
(``clkbuf_3_4_0_clock_tap_0_net`` at 32.1, 169.0), with an average drop of
1.34 mV against a peak of 13.2 mV: the M2 rails between M5 pairs 10.8 um
apart. The grid of the routed reduced outline of top-signoff-1 was laid again
with two M5 pairs in each pitch and the sign-off ir check run on it alone::

    before  Worstcase IR drop: 1.32e-02 V   (1.88%)
    after   Worstcase IR drop: 6.41e-03 V   (0.92%)

The top's grid now has two M5 pairs a pitch on both outlines.

2.14 top-eco-2: the ECO's parasitics and ports
----------------------------------------------

The ECO of top-eco-1 read the SPEF and repaired without estimated
parasitics, so repair timed the nets it made on wire-load models
(``EST-0027``), with no wire at all; its repeaters came out of routing at up
to 577 ps of slew. Estimating placement parasitics before reading the SPEF
keeps the extracted wires for every other net and times new nets on
estimates, but repair then stopped with ``EST-0104`` until the incremental
routing was started ahead of both. On the base outline the footprint round
of setup repair then stopped with ``GRT-0703`` on a rewired pin, and buffer
removal and pin swaps are now left out of the ECO's setup repair. The port
test follows sign-off's judgement in top-signoff-1 (an inverter driving an
output passes, an input that feeds a gate beside a buffer fails) and finds
the same five ports on both outlines, which now get a BUFx4 each.

2.15 top-grt-8 to top-eco-4: the rebuilt top on the new slice views
--------------------------------------------------------------------

Both outlines were built again from synthesis (base at 8 threads, reduced at
6) on the -keepdc netlist, the slice views of slice-signoff-4 and the grid
with two M5 pairs a pitch. Global routing took 31 minutes on the base outline
and 16 on the reduced; detailed routing 31 minutes (base). After the global
route's repair the base outline stood at +5.0 ps setup and -11.8 ps hold,
the reduced at -8.4 and -26.4 ps.

In top-eco-2 the ECO ran with estimated parasitics under the SPEF, and its
incremental route gave the nets it touched guides on M2 and M3. A
descriptor bus into ``u_slice_0`` and ``u_slice_5`` took 135 um of M2 and
81 um of M3, 573 ps of wire::

    wire12889/Y (BUFx24_ASAP7_75t_L)   85.8 fF   18.9 ps    34.8    990.7
    u_slice_5/desc_matrix[45] (prec_slice)     1724.9 ps   572.9   1563.6   -22.6 ps

so setup fell from +15.7 ps before the ECO to -23.9 ps after it. In
top-eco-3 the ECO takes its guides from a whole resistance-aware route with
the long nets lifted, as at the global-route stage. The ECO's detailed route
took 24 minutes on the base outline; on the reduced outline it stopped with
``DRT-1231`` and routed every net again from the guides (65 minutes). The
results::

    base     slack ss setup  15.7 ps before,  28.7 after;  ff hold  -2.7 before,  9.7 after
             slew: 10 pins within 0% of their limit, 10 over it (_58419_/Y 389.03 ps)
    reduced  slack ss setup -19.1 ps before,   1.9 after;  ff hold -30.1 before,  6.0 after
             slew: 24 pins within 0% of their limit, 24 over it (_58425_/Y 429.67 ps)

The slew misses are weak drivers of spine nets that the whole route moved,
for example an INVx2 behind 215 um of M6. No size of the driver's family
brings such a net under the limit, since the wire sets the slew. A
post-route slew round (top-eco-4, base) resized the drivers where a size
served and split the other nets with a BUFx4 halfway to the farthest load.
It left three pins over the limit, but one halfway buffer sat on a net with
three loads, the descriptor bus into ``u_slice_4``, and setup fell to
-141.4 ps::

    slew_buffer_1213105/Y (BUFx4_ASAP7_75t_L)  83.7 fF  214.0 ps  165.6   1131.8
    u_slice_4/desc_matrix[0] (prec_slice)             586.0 ps  195.0   1689.1   -141.4 ps

The round is therefore off (``TOP_ECO_SLEW_ROUND = 0``), and the final
databases are those of top-eco-3, with the port buffers renamed. A round
that splits only two-pin nets, and buffers a multi-load net at its own
branch point, is the next step.

2.16 top-signoff-2, flat-timing-2: whole sign-off of the rebuilt top
--------------------------------------------------------------------

Both outlines ran the whole sign-off (``--record``, 8 and 6 cores) on the
final databases of top-eco-3. The base outline::

    SIGNOFF FAIL prec_top-base (not signed off): 27 passed; failed: structure; open: electrical

Setup is +28.7 ps and hold +2.9 ps over every mode and corner; rtl, equiv
and gatesim (24 of 24 runs) pass, so do IR drop (0.70%), DRC (0), LVS,
crossings, clocks (latency 811 ps, skew 65.4 ps, port registers 37.8 ps from
the mean), coverage, mutants and levels. The block holds 202,533 logic
cells over both levels, the top 29,909 of them and 38,707 placed cells.
The structure check failed only on two ``[[allow]]`` names that no longer
match a finding: with ``-keepdc`` the registers behind ``ahb_hrdata[29]``
and ``[31]`` stay, and those outputs are no longer tied. With the entry
removed the check passes alone on both outlines::

    PASS  structure    7 of 7 items passed, 28 s

The electrical misses are the ten slew pins of top-eco-3.

On the reduced outline setup, hold, rtl, gatesim and IR drop pass as well;
the clocks check fails on the port registers::

    fail port_skew/func/SS/core_clk: 0.054399 ns (at most 0.05), u_read.u_request.request_start_bin[7]_reg/CLK at 0.7566, mean 0.811; 12 of 569 port registers over

where top-signoff-1 read 44.3 ps on the same outline. The reduced outline's
figures: setup +1.9 ps, hold +5.7 ps, IR drop 1.29% (the trial of section
2.13 read 0.92% on the older placement), DRC 0, clock skew 91.9 ps, 38,948
placed cells. Its verdict::

    SIGNOFF FAIL prec_top-reduced (not signed off): 26 passed; failed: structure, clocks; open: electrical

The targets script (targets-2) passes 20 of 22 targets and fails the top's
placed cells in both outlines (38,707 and 38,948 against 32,000).

The own scripts ran on the netlists and SPEF that these runs wrote. Scan
shift passes on all 20 chains of each outline (38,256 scan flops) and on
the slice's two, and the four-state simulation on both outlines. Flat
timing still fails::

    FAIL  func SS    setup -155.3 ps at 130 endpoints, hold -8.9 ps at 7 endpoints (base)
    FAIL  func FF    setup +227.8 ps, hold -12.1 ps at 311 endpoints (base)
    FAIL  func SS    setup -197.4 ps at 126 endpoints, hold +4.0 ps (reduced)

The worst path shows why the slice's port buffers did not close it: the
slice's hold repair inserted its delay cell between the pin and the new
input buffer, so the pin again drives an HB4xp67, which takes 538 ps under
the top's slew::

    place6334/Y (BUFx4_ASAP7_75t_L)                78.8 fF  116.0 ps   50.5   1214.2
    u_slice_4/hold2449/Y (HB4xp67_ASAP7_75t_L)               68.2 ps  537.9   1752.1
    u_slice_4/input1939/Y (BUFx4_ASAP7_75t_L)                16.1 ps   47.2   1799.3

Keeping the slice's hold repair off the nets between a port and its buffer
(dont_touch on those nets), then rebuilding the slice and the top, is the
next step.
