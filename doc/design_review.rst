.. ----------------------------------------------------------------------------
.. design_review.rst    Review findings and their coverage
.. ----------------------------------------------------------------------------

=============
Design Review
=============

1 Findings
==========

The plan was reviewed against the requirements before design work began, and
again for two cases that concern register writes during traffic. Every finding
is listed below with its failing case, its severity, the fix that the design
carries and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4,096-bin symbol from bin 8 reaches slice 0 as local indices 1 to
       511, then 0. Word 0 is written twice and the second write, without a
       mask, destroys bins 8, 16 and 24 in every slice.
     - serious
     - Samples are stored by position from the slice's first local index, so
       only the last word of a symbol can be partial.
     - ``test=wrap``: 4,096 and 4,092-bin symbols from bins 1, 8, 31 and 4095
   * - R2
     - A 4-bin symbol at bin 0 gives slices 4 to 7 nothing. They never report
       done, the half never finishes and the input stalls for good.
     - serious
     - Every slice gets a start and an end marker for every symbol, and
       reports done in symbol order, tagged with the half, at once when it
       owns no bin.
     - ``test=dispatch``: 4-bin symbols at every first bin mod 8 among
       full-band symbols
   * - R3
     - A request accepted about ten cycles before the fourth burst ends either
       reads the old symbol again or lets the writer overwrite words the
       running burst has not read.
     - serious
     - The read pointer moves when the fourth distinct antenna is accepted,
       the half returns to the writer after that burst's last SRAM read, and
       ``ifft_req_ready`` stays low until the next symbol is finished.
     - ``test=release``: requests in each of the last ten cycles of a fourth
       burst, next symbol finished and not
   * - R4
     - A four-layer symbol followed by one from bin 5 or 6 queues six symbols
       for one slice, random mixes reach nine, and runs of 4-bin symbols grow
       without bound.
     - serious
     - An 8-entry dispatch FIFO per slice and a registered ``in_ready`` that
       falls when some FIFO could not take a whole beat.
     - ``test=dispatch``: back-to-back symbols of mixed L and random first
       bins, runs of 4-bin symbols of every L
   * - R5
     - A four-layer symbol followed by a one-layer symbol reaches slices 0 to
       5 three cycles before slices 6 and 7, so a descriptor that lands
       everywhere at once misleads some slices.
     - serious
     - A two-entry descriptor queue per slice, popped by the start marker,
       with the fields carried down the slice pipeline.
     - ``test=dispatch``: the same pair, and L changing on every symbol
   * - R6
     - With a synchroniser on ``ahb_hresetn``, a NONSEQ write in the first
       cycle after release is taken while the slave is still in reset and
       ends OKAY without effect.
     - serious
     - The fabric domain takes ``ahb_hresetn`` directly as a synchronous
       reset and synchronises it only into the core domain.
     - ``test=reset_fabric``: NONSEQ reads and writes in the first and second
       cycles after fabric reset
   * - R7
     - Row 1 is 818 um wide and row 2 519 um, so the notch is only 16.5% of
       the bounding rectangle, not a fifth.
     - serious
     - The spine narrows to an 18 um channel under the notch, which brings
       the notch to 302 x 148 um, or 18.1%. It was widened from 12 um to
       give the buses of ``u_slice_3`` and ``u_slice_4`` more room (44% of
       its M4 and M6 tracks).
     - The top floorplan script reports the notch share from the database;
       runs top-grt-6 and top-grt-7.
   * - R8
     - The kit model of the SRAM ORs each write into the old word and drives
       X whenever ``ce_in`` is low, so a reused half reads old OR new data.
     - serious
     - The project's own model overwrites and is named as the macro's model;
       ``rd_out`` is taken only in the cycle after a read, into a word or row
       register.
     - ``test=wrap`` and ``test=workload`` reuse each half at least twice
       with different data
   * - R9
     - A slice sized at 53% from synthesis ends near 57 to 60% after scan,
       hold buffers and routing, and five SRAMs with 15 um channels need
       159 um.
     - minor
     - The 53% holds for the routed slice, the outline is sized from the
       placed scan netlist, and SRAM channels are at most 13 um or shared.
     - The floorplan check reports the slice utilisation from the database.
   * - R10
     - For L = 2 from bin 0, beat 0 goes to slices 0 to 3 and beat 1 to
       slices 4 to 7, so selects set from L and the first bin alone misroute
       every second beat.
     - minor
     - The crossbar selects also use the beat number mod L.
     - ``test=dispatch``
   * - R11
     - The shift clock on ``fabric_clk`` had 30 ps of setup uncertainty,
       against 75 ps required on that clock.
     - minor
     - 75 ps in shift mode too, in the plan and in the limits.
     - Sign-off ``sdc`` check in shift mode
   * - R12
     - For r0 = 4095, slice 0 starts at bin 4096, which reads word 128 of the
       other half.
     - minor
     - The slice's start bin is taken modulo 4096.
     - ``test=wrap``: requests with r0 from 4089 to 4095
   * - R13
     - A register behind a clock gate whose enable is low in reset is never
       reset by a synchronous reset.
     - minor
     - Every clock gate's enable is ORed with the inverted reset of its
       domain, so gated registers see clock edges while reset is asserted.
     - ``test=reset_core``, and the four-state simulation after reset
   * - R14
     - A read answered by the core just before a core reset reaches the
       crossing would end OKAY with reset data, against the ERROR rule.
     - minor
     - An access answered before the reset is seen ends OKAY with its data;
       the crossing's address and data registers have no reset.
     - ``test=reset_core``: core reset in each cycle of an AHB read and write
   * - R15
     - With ``scan_en`` fixed in the flow's shift constraints, no edge passes
       the clock gates in the timer, and hold on gated registers is left
       unrepaired.
     - minor
     - The flow's constraints leave ``scan_en`` free; only the sign-off modes
       hold it by case analysis.
     - Sign-off hold in shift mode at the fast corner
   * - R16
     - The permutation was a live register while the matrix was sampled per
       symbol. A write about 1,000 cycles into a symbol sends port 0 on
       antenna 0 in one part of the band and port 1 in the rest.
     - serious
     - ``PERM`` (and ``CTRL``) are sampled with each symbol's descriptor and
       travel with the data, so a write takes effect from the next symbol.
     - ``test=tables``: ``PERM`` written in mid-symbol during traffic
   * - R17
     - A row commit ends OKAY, then a core reset reaches four slices between
       their table writes. Those four keep the old row, SRAM contents survive
       reset, and one group uses two sets of weights.
     - serious
     - The ``CAL_ANT3`` write ends only after all eight slices report the row
       in their table SRAM. A core reset before that ends it with ERROR, and
       the whole row must be written again.
     - ``test=reset_core``: core reset during a ``CAL_ANT3`` commit
