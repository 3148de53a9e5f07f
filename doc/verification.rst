.. ----------------------------------------------------------------------------
.. verification.rst    Testbench, coverage, mutants and known survivors
.. ----------------------------------------------------------------------------

============
Verification
============

1 Testbench
===========

The top-level testbench (``tb/prec_tb.sv``) drives ``prec_top`` at its ports
only and checks every lane of every IFFT beat, every register read and every
AHB response against a bit-exact scoreboard written from the specification.
The slices are tested where they stand, all eight of them. The reference
model in ``model/`` is checked against the scoreboard through the vector
files that ``model/gen_cases.py`` writes to ``tests/cases/``.

The runs are given in the following table. Each is selected by its plusargs,
and each has a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - six 4,096-bin four-layer symbols with the IFFT requesting as early as
       allowed; prints ``FIGURE cycles_per_symbol`` and
       ``FIGURE read_latency_cycles``, and gives the activity for power
   * - ``test=codebook``
     - every layer count and TPMI under subset 0, the boundary TPMIs under
       subsets 1 to 3, disallowed TPMIs, a non-identity permutation and
       non-unity weights
   * - ``test=wrap``
     - R1, R8 and R12, and the rotation sweep (section 1.1)
   * - ``test=dispatch``
     - R2, R4, R5 and R10, and eleven quiet symbols (section 1.1)
   * - ``test=release``
     - R3, an antenna requested twice, a request with no finished symbol,
       write-queue flushes landing on three reads in a row in every slice,
       and the antenna sweep (section 1.1)
   * - ``test=tables``
     - calibration rows, ``PERM`` and ``CTRL`` written during traffic (R16)
   * - ``test=registers``
     - reset values, RW1C, read-only writes, refused accesses, IDLE and BUSY,
       and the input error rules
   * - ``test=reset_core``
     - core reset in mid-traffic, transfers in the first cycle after it, R14,
       and a core reset during a row commit (R17)
   * - ``test=reset_fabric``
     - fabric reset in mid-traffic and in each cycle of an access, R6
   * - ``test=reset_random``
     - both resets at their minimum lengths, alone and together, from random
       traffic (seeds 1 and 2)
   * - ``test=vectors``
     - the reference model's three vector cases

1.1 Finish Latency
------------------

The finish latency of the Interface Specification, section 4.3, is checked
at every core edge at which the oldest symbol is complete, no request waits
and no running burst holds ``ifft_req_ready`` low. For a symbol of L layers
whose last beat was accepted at edge E, ``ifft_req_ready`` must be low before
E + 24 + L and high from E + 41 + L on, and for a quiet symbol high from
E + 24 + L on. The symbols that the ports show are often few, because the
engine usually waits for a running burst, so three sequences place symbols
where their finish can be seen. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Sequence
     - Run
     - Content and check
   * - quiet symbols
     - ``test=dispatch``
     - one symbol each of one, two and four layers, and a three-layer 4-bin
       symbol ending in each slice, each timed exactly
   * - antenna sweep
     - ``test=release``
     - a one-beat symbol whose last buffer writes meet the reads near the end
       of the fourth burst of the symbol before it, at four offsets of its
       last beat, with that burst on antenna 2 and then on antenna 3. The
       ready must rise at the same edge for both.
   * - rotation sweep
     - ``test=wrap``
     - the same with antenna 2, the symbol read starting on slice k and the
       bursts on slice k + 1, so that slice k alone meets a read at one
       offset, repeated for every k. The ready must rise at the same edge for
       all eight slices.

Each sweep fails when none of its offsets met a read, and each quiet symbol
fails when it was not timed exactly, so that neither check can pass without
having run. Each run prints the range of finish latencies that it saw
exactly. In the bench runs of mutants-3 the ports showed 96 finishes
exactly, 35 of them of quiet symbols, from 25 to 34 cycles after the last
beat.

The fixed part of 24 + L cycles and the quiet conditions were set from a
measurement, and the bound of 17 cycles on W from the FIFO depth and the
read pattern. A copy of the testbench that read the internal finish flags
ran the twelve runs and 450 further random symbols. W reached 13 cycles for
L = 1, 2 for L = 4 and 1 for L = 2 and 3, and it was 0 for each of the 107
quiet symbols. That copy is not kept, because the testbench may not reach
inside the design.

Each check was seen to fail on a copy of the RTL with a planted fault, kept
outside the repository. The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Planted fault
     - Run
     - First failure
   * - every slice reports done without waiting for its buffer writes
     - ``test=dispatch``
     - symbol 0 (L 1) readable 20 edges after its last beat, expected at
       least 25
   * - one more register on the done returns at the top
     - ``test=dispatch``
     - symbol 12 (L 4, quiet) not readable 28 edges after its last beat,
       expected at most 28
   * - done in every slice reads antenna 3's counter for antenna 2
     - ``test=release``
     - last beat 488 edges after a fourth burst: readable at +513 on antenna
       2, +514 on antenna 3

The rotation sweep was seen to fail on mutant 96 of the top in mutants-3
(section 3).

2 Coverage
==========

The sign-off command builds the testbench with line coverage and adds up
all twelve runs. Each module is counted once, however many instances it
has, and every arm of an ``if``, a ``?:`` and a ``case`` is a branch. Lines
and branches must each reach 90% at both levels. The prec_slice figures
come from the same testbench, counted over the slice's RTL alone. CI runs
the check at both levels on every landing.

The measured figures are given in the following table. They come from
``signoff run --only coverage`` on commit 17937e5, plus the working tree.
The last two columns count every point, before the exclusions listed below.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Lines, all points
     - Branches, all points
   * - prec_slice
     - 100% (336 of 336)
     - 100% (127 of 127)
     - 100% (336 of 336)
     - 99.2% (128 of 129)
   * - prec_top
     - 100% (1,041 of 1,041)
     - 100% (522 of 522)
     - 99.7% (1,044 of 1,047)
     - 99.4% (525 of 528)

The command does not count the four points in the constant functions of
``prec_slice_compress``, which run only during elaboration. The check ran
again on commit ed2013f as part of mutants-3 and gave 100% of 348 lines and
135 branches for prec_slice and 100% of 1,053 lines and 530 branches for
prec_top, after the exclusions.

An exclusion stands in ``[[coverage.exclude]]`` of the configuration with
its reason, and it matches points by module and line text. An exclusion
that matches nothing fails the check. The exclusions are given in the
following table. Each was read in the RTL, and none can be reached from the
ports in simulation.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 46

   * - Module
     - Line
     - Levels
     - Reason
   * - ``prec_slice_input``
     - ``queue_head <= head_shift ? queue_tail : push_entry;``
     - both
     - The head never shifts from the tail, because the second descriptor
       queue entry is never used. A new symbol needs a free buffer half, and by
       the time one is free the start entry of the symbol before it has
       left every dispatch FIFO and popped the queue. The mutants that
       this leaves alive are listed in section 3.
   * - ``prec_top_ahb_core``
     - ``if (!req_seen) begin`` in state ``TABLE``
     - top
     - ``req`` and the fabric reset towards the core change on the same
       fabric edge and pass synchronisers of equal depth. In simulation the
       fabric reset term therefore always returns the state to ``IDLE``
       first. The early exit is
       for silicon, where the two can resolve a cycle apart. The same line
       in state ``ANSWER`` is covered, but it is left out too because the
       text matches both.
   * - ``prec_top_regfile``
     - ``default: access_rdata = 32'd0;``
     - top
     - ``access_index`` never holds 11 to 15, because the fabric side
       launches only the mapped word indices 0 to 10.

The exclusion in ``prec_slice_input`` rests on a check as well as on the
argument. An assertion in the queue module states that the queue count never
reaches 2, and it is active in every run at both levels, since the slice runs
inside the top's testbench. The testbench itself may not reach inside the
design (the sign-off design check fails a ``bind`` into ``prec_slice_input``
as ``bench/inside``), so the assertion sits in the RTL, as an assertion-only
change after freeze (specification, section 13). Planted as ``queue_count !=
2'd1``, it failed the bench runs ``test=vectors`` and ``test=reset_random``.

3 Mutants
=========

The sign-off command draws mutants in the RTL and reruns the bench on each.
Its results before and after the finish-latency checks of section 1.1 are
given in the following table. The bars are 26 of 30 over all modules and 14
of 20 in control logic, and a mutant that a proof shows to change no output
is replaced and not counted.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - All drawn
     - Control logic
   * - prec_slice
     - before, commit 6ed033c
     - 27 of 30
     - 15 of 20
   * - prec_slice
     - mutants-3
     - 28 of 30
     - 15 of 20
   * - prec_top
     - top-signoff-2
     - 28 of 30
     - 15 of 20
   * - prec_top
     - mutants-3
     - 28 of 30
     - 16 of 20

The finish-latency checks caught slice 6 and top 96. The survivors that
remain were each read in the RTL. They are listed below with the reason.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Survivor
     - Reason
   * - top 17
     - The release counter's reload of 514 is even, so a flipped bit 7
       reaches zero on the same edge. Equivalent.
   * - top 94, slice 98
     - Extra tail loads of the done queue happen only while the tail holds
       nothing live. Equivalent.
   * - top 101, 103
     - A clock gate not forced on during reset leaves a register that is
       loaded again before every use (the row register and a layer hold
       register). Equivalent at the ports.
   * - slice 5
     - A write-combining register takes the same sample half a cycle early,
       and nothing reads it in between. Equivalent.
   * - slice 9
     - Differs only at a write-queue count of three, which the RTL asserts
       never happens. Unreachable.
   * - slice 94, 108, top 99
     - Need a second entry in the slice's descriptor queue. A new symbol
       needs a free half, and by then the start entry of the symbol before it
       has left every dispatch FIFO, so the second entry is never used.
       Unreachable, by the argument of section 2 alone.
   * - slice 91
     - Antenna 2's buffer is also read whenever a burst of another antenna
       fetches a word. Its write queue then waits in exactly the cycles in
       which the queue of the antenna being read waits, and both take the
       same flushes, so antenna 2 is never written later than that antenna
       and done does not move. The extra read data is not selected.
       Equivalent at the ports.
   * - top 26
     - Slice 3's done stops waiting for antenna 0. A slice writes antennas 0
       and 1 a cycle before antennas 2 and 3, and a read delays a write by
       more than one cycle only at a burst start. ``ifft_req_ready`` is low
       for 511 edges after every accepted request, so a finish that the
       ports can show meets only the reads near the end of a burst, one in
       four cycles. Antenna 0 is then never written after antennas 2 and 3,
       and the finish edge does not move. Equivalent at the ports.
   * - slice 102
     - A lost reset of antenna 2's done counter. The mutant runs start that
       counter at 0, its reset value, and it leaves 0 only if a core reset
       falls in the one cycle between that antenna's last write and done,
       which no run aims at. From any other start value it acts as slice 6,
       which the sweeps catch. Not caught.

The unreachable second descriptor entry means that the two-entry queue of the
plan (design review R5) is larger than the design needs. It is kept, because
the bound rests on the buffer halves and on the dispatch latency together.
