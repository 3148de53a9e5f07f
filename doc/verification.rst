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
     - R1, R8 and R12
   * - ``test=dispatch``
     - R2, R4, R5 and R10
   * - ``test=release``
     - R3, an antenna requested twice, a request with no finished symbol, and
       write-queue flushes landing on three reads in a row in every slice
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
``prec_slice_compress``, which run only during elaboration.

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

3 Mutants
=========

The sign-off command draws mutants in the RTL and reruns the bench on each.
Its results for the commit that added the write-queue sweep are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Configuration
     - All drawn
     - Control logic
     - Bar
   * - prec_slice
     - 27 of 30
     - 14 of 20
     - 26 of 30, 14 of 20
   * - prec_top
     - 28 of 30
     - 15 of 20
     - 26 of 30, 14 of 20

The slice meets its control bar with no margin. The survivors that remain
were each read in the RTL, and none is shown at the ports by any sequence the
bench could find. They are listed below with the reason.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Survivor
     - Reason
   * - top 17
     - The release counter's reload of 514 is even, so a flipped bit 7
       reaches zero on the same edge. Equivalent.
   * - top 93, slice 98
     - Extra tail loads of the done queue happen only while the tail holds
       nothing live. Equivalent.
   * - top 99, 101
     - A clock gate not forced on during reset leaves a register that is
       loaded again before every use (the row register and a layer hold
       register). Equivalent at the ports.
   * - slice 5
     - A write-combining register takes the same sample half a cycle early,
       and nothing reads it in between. Equivalent.
   * - slice 9
     - Differs only at a write-queue count of three, which the RTL asserts
       never happens. Unreachable.
   * - slice 94, 108, top 98
     - Need a second entry in the slice's descriptor queue. A new symbol
       needs a free half, and by then the start entry of the symbol before it
       has left every dispatch FIFO, so the second entry is never used.
       Unreachable.
   * - top 26, 95, slice 6, 91, 102, 106
     - Change when a slice reports done by one to three cycles, which moves
       ``ifft_req_ready`` by as much. The first read follows done by at least
       nine cycles, so no stale data can reach the output, and the
       specification gives no cycle-exact finish time to test against.
       Timing only.

The unreachable second descriptor entry means that the two-entry queue of the
plan (design review R5) is larger than the design needs. It is kept, because
the bound rests on the buffer halves and on the dispatch latency together.
