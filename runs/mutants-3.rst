.. ----------------------------------------------------------------------------
.. mutants-3.rst    Mutants after the finish-latency checks
.. ----------------------------------------------------------------------------

=========================================
mutants-3: Mutants and the Finish Latency
=========================================

1 Cause
=======

Before this run, the specification gave no time from a symbol's last beat to
the edge at which it can be requested, and the testbench only required
``ifft_req_ready`` within 128 cycles. Mutants that moved a slice's done by a
cycle or two therefore survived. In the mutant runs of slice-signoff-4 and
top-signoff-2 these were slice 6 and 102 and top 26 and 96, all in
``prec_slice_done``::

    note: survivor 6 (all): rtl/slice/prec_slice_done.sv:77: bit 0 of a constant inverted in 'written[a]', in the logic of u_done.antenna_ready
    note: survivor 96 (control): rtl/slice/prec_slice_done.sv:88: u_slice_5.u_done.head_empty stuck at 1 in 'head_empty | (&antenna_ready)', in the logic of u_slice_5.u_done.release_head

2 Fix
=====

The finish latency was measured first, with a copy of the testbench that read
the internal finish flags, over the twelve runs and 450 random symbols. A
symbol of L layers is finished 24 + L cycles after its last beat, plus a wait
W of up to 13 cycles in that measurement, and W was 0 for every quiet symbol.
The Interface Specification, section 4.3, now gives F = E + 24 + L + W with W
from 0 to 17 and exactly 0 for a quiet symbol, and the reference model holds
the same figures (``finish_window``). The testbench checks the rule on every
symbol whose finish the ports show and adds three sequences (Verification,
section 1.1).

A first pass with the quiet symbols alone left the same survivors at both
levels. Slice 6 and 102 and top 26 act on the done counter of one antenna,
and a quiet symbol meets no read, so all its antennas finish on time. Top 96
acts on one slice, and the last beat of a quiet symbol always ends in at
least two slices at once. The antenna sweep and the rotation sweep were
written for these two cases. The sweeps need the last
beat at an exact offset from a burst, and ``in_ready`` toggles while the
input is idle, so the testbench holds the second burst back by one edge when
the beat would otherwise land an edge late.

3 Results
=========

Both levels ran ``signoff run CONFIG --only mutants -j 3`` on commit ed2013f.
The results before and after are given in the following table. The bars are
26 of 30 over all modules and 14 of 20 in control logic.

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

Slice 6 now fails ``test=wrap``, where no read of antenna 2 delays the finish
any more::

    ERROR cycle 47836 (47836.500 ns): bench: no offset of the rotation sweep met a read

Top 96, the early done of ``u_slice_5``, now fails ``test=wrap`` in the
rotation sweep::

    ERROR cycle 78606 (78606.500 ns): last beat 488 edges after a fourth burst: readable at +514 from slice 3, +513 from slice 5

Top 26 and slice 91 survive and are argued equivalent at the ports. The
survivors that remain are listed with their reasons in the Verification
record, section 3. The same commit passed the design, bench and coverage
checks of the top (100% of 1,053 lines and of 530 branches after the
exclusions) and the coverage check of the slice (100% of 348 lines and of
135 branches).

4 Not Checked
=============

Slice 102 is a lost reset of antenna 2's done counter. The mutant runs start
that counter at 0, its reset value, and it leaves 0 again only when a core
reset falls in the one cycle between that antenna's last write and done,
which no run aims at.

The second descriptor queue entry of a slice has no simulation check. A
``bind`` of an assertion into ``prec_slice_input`` from the testbench failed
the design check::

    FAIL  design       13 of 14 items passed, 18 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/prec_tb.sv:184 bind prec_slice_input

The assertion was taken out again, and the coverage exclusion rests on its
written argument (Verification, section 2).

Measured side by side on this machine, the twelve bench runs take 20.7 s of
CPU time together against 18.7 s before, and the mutant and gate-level checks
grow with them. The slice's gate-level check passed with the new testbench
on the netlists of slice-signoff-4 (24 of 24, 482 s at ``-j 3``). The top's
gate-level check was not run with it.
