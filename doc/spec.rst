.. ----------------------------------------------------------------------------
.. spec.rst    Layer mapper and precoder specification
.. ----------------------------------------------------------------------------

===============================
PUSCH Layer Mapper and Precoder
===============================

Specification

1 Design
========

The block maps modulated PUSCH symbols onto one to four layers, precodes
every subcarrier with the 4-port codebook matrix that the scheduled TPMI
selects, and applies antenna virtualisation. It is built in ASAP7 for a core
clock of 1.0 GHz.

Eight identical slices (``prec_slice``, instances ``u_slice_0`` to
``u_slice_7``) do the precoding and hold the symbol buffers. Slice s owns
every bin k with k mod 8 = s. The top level (``prec_top``) holds the layer
mapper, the dispatch crossbar, the read sequencer with its rotation crossbar,
and a 32-bit AHB-Lite register port, which also loads the calibration table.

Symbols enter as beats of eight 32-bit samples under valid/ready flow control.
The transmit IFFT engine pulls one antenna of a finished symbol at a time,
eight bins a cycle, with no backpressure inside a burst. Every antenna buffer
has two halves, so a 4,096-bin four-layer symbol is written in 2,048 cycles
while the previous one is read out in 2,048 cycles.

The planned sizes are given in the following table. Cell counts are estimates
until the first synthesis, and section 12 derives the outlines from them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 20 42

   * - Level
     - Instances
     - Cells each
     - SRAMs each
     - Contents
   * - prec_slice
     - 8
     - 24,000
     - 5 fakeram_256x128
     - precoder, calibration multipliers, four antenna buffers, calibration
       table
   * - prec_top
     - 1
     - 30,000
     - none
     - layer mapper, dispatch, read sequencer, rotation crossbar, register
       port
   * - Block
     -
     - 208,000
     - 40
     -

The ports, registers and every rule seen at them are specified in the
Interface Specification.

2 Function
==========

2.1 Layer Mapping
-----------------

A symbol carries N·L layer symbols, where L is the layer count (1 to 4) and N
the number of subcarriers, a multiple of 4 from 4 to 4,096. Layer symbol
d(L·i + l) is layer l of subcarrier i, as in 3GPP TS 38.211, clause 6.3.1.3,
and subcarrier i is placed at bin (first bin + i) mod 4096. Transform
precoding is disabled.

2.2 Codebook
------------

The precoding matrix W is the 4 × L matrix of 3GPP TS 38.211, clause 6.3.1.5,
for four antenna ports. Table 6.3.1.5-3 gives one layer (TPMI 0 to 27), Table
6.3.1.5-5 two layers (TPMI 0 to 21), Table 6.3.1.5-6 three layers (TPMI 0 to
6) and Table 6.3.1.5-7 four layers (TPMI 0 to 4). Row p of W belongs to
antenna port p and column l to layer l. Every entry is 0, +1, −1, +j or −j,
and every matrix has one normalisation factor.

The TPMI values allowed by each codebook subset follow 3GPP TS 38.214, clause
6.1.1.1, and are given in the following table. ``CTRL.SUBSET`` selects the
subset.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 14 14

   * - SUBSET
     - Coherence capability
     - 1 layer
     - 2 layers
     - 3 layers
     - 4 layers
   * - 0
     - full, partial and non-coherent
     - 0 to 27
     - 0 to 21
     - 0 to 6
     - 0 to 4
   * - 1
     - partial and non-coherent
     - 0 to 11
     - 0 to 13
     - 0 to 2
     - 0 to 2
   * - 2
     - non-coherent
     - 0 to 3
     - 0 to 5
     - 0
     - 0
   * - 3
     - reserved, decoded as 2
     - 0 to 3
     - 0 to 5
     - 0
     - 0

A TPMI outside the allowed range is an input error. The symbol is then
processed with an all-zero matrix, as given in the Interface Specification,
section 3.2.

The decoded matrix travels to the slices as sixteen 3-bit entries. Bit 2 marks
a nonzero entry, and bits 1:0 count quarter turns q, so that the entry is j^q
(q = 0 for +1, 1 for +j, 2 for −1 and 3 for −j). Entry (p, l) sits at
``desc_matrix[3*(4*p+l) +: 3]``, and entries with l ≥ L are zero. The
normalisation travels as a 2-bit code whose constant K is the factor times
2^15, rounded to the nearest integer, as given in the following table.

======  ==========  =====
Code    Factor      K
======  ==========  =====
0       1/2         16384
1       1/(2√2)     11585
2       1/(2√3)     9459
3       1/4         8192
======  ==========  =====

2.3 Antenna Virtualisation
--------------------------

Antenna a takes port ``PERM[2a+1:2a]`` after normalisation. Its sample is then
multiplied by the calibration weight c\ :sub:`a` of the row that holds the
subcarrier's bin, with row = bin div 16. The table has 256 rows of four
complex weights. Each weight has 12-bit two's-complement I and Q parts of
value w/1024, so 0x400 is unity. ``PERM`` and ``CTRL.SUBSET`` are sampled when
a symbol opens and hold for the whole symbol.

2.4 Arithmetic
--------------

The arithmetic is bit-exact, and the reference model follows it. A sample is
32 bits, with I in [31:16] and Q in [15:0], each 16-bit two's complement.
Every rounding adds half an LSB of the result and then shifts right
arithmetically (round half up). Every saturation clamps to [−32768, 32767].
For a subcarrier with layer symbols x\ :sub:`l`, l < L, each antenna sample is
formed in four steps:

1. Port sums s\ :sub:`p` = Σ W(p, l)·x\ :sub:`l` over l < L, exact.
   Multiplication by +j maps (I, Q) to (−Q, I), by −j to (Q, −I) and by −1 to
   (−I, −Q). The sums need 19 bits for I and for Q, because four terms of
   +32,768 reach +131,072.
2. Normalisation z\ :sub:`p` = sat16((s\ :sub:`p`·K + 2^14) >>> 15), for I and
   Q separately.
3. Permutation u\ :sub:`a` = z\ :sub:`perm[a]`, where perm[a] =
   ``PERM[2a+1:2a]``.
4. Calibration with c\ :sub:`a` = (cI, cQ), giving
   yI = sat16((uI·cI − uQ·cQ + 2^9) >>> 10) and
   yQ = sat16((uI·cQ + uQ·cI + 2^9) >>> 10). The products and their sums are
   exact.

The result y\ :sub:`a` is stored for antenna a at the subcarrier's bin. The
slice applies the permutation to the rows of W when it queues the descriptor,
not to the normalised samples. Both orders give the same result, because
normalisation acts on every port alone.

3 Data Path
===========

3.1 Symbol Input and Layer Mapper
---------------------------------

A beat carries eight layer symbols, and the first beat of a symbol carries
its descriptor fields (L, TPMI, first bin, N), as given in the Interface
Specification, section 3.

The layer mapper gathers whole subcarriers out of the beats. That is 8, 4 or 2
subcarriers a beat for L = 1, 2 or 4, and 8 subcarriers every 3 beats for
L = 3, where a subcarrier can straddle two beats. The dispatch crossbar sends
every subcarrier to slice (bin mod 8). Its selects depend on L, the first bin
mod 8 and the beat number mod L (design review R10). Each slice has a 32-bit
dispatch bus that carries one layer symbol a cycle, the L layers of a
subcarrier in layer order. A beat holds eight layer symbols spread over the
eight slices, so every slice receives one layer symbol a cycle on average for
every L.

The input pipeline is given in the following table, counted in clock edges
from the edge E that accepts a beat. The descriptor leaves one cycle after
the mapper opens the symbol, so it is queued in every slice at E + 5, two
edges before the symbol's first dispatch entry can pop it at E + 7.

============  ================================================  ==================
Edge          Dispatch path                                     Descriptor
============  ================================================  ==================
E             pin registers
E + 1         symbol tracking and classified beat               symbol opens
E + 2         crossbar selects and arranged beat                codebook register
E + 3         dispatch FIFO write                               spine repeater
E + 4         FIFO output register, at the earliest             slice pin register
E + 5         spine repeater (``disp_`` at the slice pins)      descriptor queue
E + 6         slice pin register
============  ================================================  ==================

3.2 Dispatch FIFOs and Flow Control
-----------------------------------

Each slice has an 8-entry dispatch FIFO at the top. An entry holds a layer
symbol and the flags sos, eos and empty. Every slice receives a start and an
end marker for every symbol (design review R2). A slice that owns no bin of a
symbol, which happens only for 4-bin symbols, receives one empty entry with
both markers set.

The depth follows from the flow control. A beat brings a slice at most L
entries, because eight consecutive bins give every slice at most one
subcarrier. ``in_ready`` is a register, and an admitted beat reaches the FIFO
three edges after its acceptance, so when ``in_ready`` is set, the entries of
the select register and of up to four further beats, the admitted one
included, are still to land. The FIFO is sure to pop three entries in that
time. ``in_ready`` is therefore set only if every FIFO can take its level less
three, plus the entries in the select register, plus the most that four
further beats can bring it, which is at most six in three-layer traffic and
four otherwise. In steady four-layer traffic a slice receives four entries every
fourth beat, so the select register holds four entries while the next four
are counted against the window, and 4 + 4 = 8 is the least depth at which
such traffic passes without a stall. At a possible symbol boundary
``in_ready`` also waits until no beat is in flight, the next buffer half is
free, and every slice's two-entry descriptor queue has room, so that a new
descriptor never overflows a queue.

With this rule the FIFOs never overflow. Steady traffic of two to four
layers passes without a stall inside a symbol, and one-layer traffic at half
rate when ``CAL_MULTIPLIERS`` is 2 or 3 (section 12). A four-layer symbol
followed at once by one with another first bin, and runs of 4-bin symbols,
only slow the input (design review R4).

3.3 Descriptor
--------------

The codebook is a constant table at the top. Once a symbol, it decodes L, the
TPMI and ``CTRL.SUBSET`` into the matrix and the normalisation code. With the
first bin, the buffer half and ``PERM`` this forms the descriptor, which is
broadcast to all slices over one spine repeater. Slices reach a new symbol up
to six cycles apart (design review R5), so every slice keeps a two-entry
descriptor queue that its start marker pops, and the fields travel with the
data down the slice pipeline. The top counts, for every slice, the
descriptors whose start entry has not yet left that slice's FIFO, with four
cycles allowed for the path to the slice, and holds back a new symbol while
any count stands at two.

3.4 Slice Pipeline
------------------

The slice pipeline is given in the following table for ``CAL_MULTIPLIERS``
= 4, where a subcarrier can enter in every cycle. Section 12 explains why the
design uses 2, where the calibration stages take two cycles a subcarrier.

========  ====================  ==============================================
Stage     Register              Content
========  ====================  ==============================================
1         pin registers         dispatch entry, descriptor, read command,
                                table word
2         subcarrier register   L layer symbols, matrix rows per antenna,
                                normalisation code, half, position, row
3 to 4    port sums             pair sums, then the 19-bit port sums
5 to 7    normalisation         two partial sums of shifted terms, product,
                                rounding and saturation
8 to 10   calibration           eight 16 × 6-bit partial products, complex
                                sums with rounding, saturation
11        write queue           write-combined word for every antenna
12        SRAM                  word written, at the earliest
========  ====================  ==============================================

Normalisation uses no multiplier. The constants are sums of signed powers of
two (11585 = 2^13 + 2^12 − 2^10 + 2^8 + 2^6 + 1 and 9459 = 2^13 + 2^10 + 2^8
− 2^4 + 2^2 − 1), and 16384 and 8192 are single shifts. Each calibration
multiplier splits the 12-bit weight into a signed upper and an unsigned lower
six bits, so that a complex product is eight 16 × 6-bit partial products.

The calibration row is read from the table SRAM three cycles after the
subcarrier register and is held in the row register from the following
cycle, in time for the partial products. Bins 8j + s and 8(j + 1) + s share a
row when j is even, so a row is read only for the first subcarrier of a
symbol and for every even local index j. Table reads therefore come at most
every other cycle, except at the start of a symbol.

At ``CAL_MULTIPLIERS`` = 2 a subcarrier is issued in two phases, antennas 0
and 1 and then 2 and 3, through a two-entry issue queue, and the dispatch
leaves at least two cycles between the first entries of two subcarriers for
one slice (``SUBCARRIER_INTERVAL``).

3.5 Slice Ports
---------------

Every slice input and output is registered inside the slice, next to its pin.
The slice's ports are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``slice_id``
     - in
     - 3
     - slice number s, tied at the top
   * - ``disp_valid``, ``disp_sos``, ``disp_eos``, ``disp_empty``
     - in
     - 1 each
     - one dispatch entry, its start and end markers, and an entry without a
       sample for a slice that owns no bin of the symbol
   * - ``disp_data``
     - in
     - 32
     - one layer symbol
   * - ``desc_valid``
     - in
     - 1
     - descriptor broadcast, once a symbol, at least four cycles after the
       previous one, at least two cycles before the symbol's start entry and
       not before the previous symbol's start entry
   * - ``desc_matrix``, ``desc_norm``, ``desc_layers``
     - in
     - 48, 2, 2
     - codebook entries, normalisation code, L − 1
   * - ``desc_start_bin``, ``desc_half``, ``desc_perm``
     - in
     - 12, 1, 8
     - first bin, buffer half, permutation sampled with the symbol
   * - ``rd_valid``, ``rd_antenna``, ``rd_half``
     - in
     - 1, 2, 1
     - start of a 512-sample burst, its antenna and half
   * - ``rd_start_bin``, ``rd_first_bin``
     - in
     - 12, 12
     - r0, and the first bin of the symbol stored in that half
   * - ``ret_data``
     - out
     - 32
     - one sample a cycle during a burst, zero otherwise
   * - ``ret_done``, ``ret_done_half``
     - out
     - 1, 1
     - pulse when every sample of a symbol is in the SRAMs, and its half
   * - ``tbl_valid``, ``tbl_row``, ``tbl_antenna``, ``tbl_data``
     - in
     - 1, 8, 2, 24
     - one table word (I in [23:12], Q in [11:0]). Antenna 3 commits the row.
   * - ``tbl_done``
     - out
     - 1
     - pulse when the committed row is in the table SRAM
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan enable (clock-gate SE) and the slice's two chains

4 Memories
==========

4.1 Symbol Buffers
------------------

Each antenna buffer is one single-port SRAM of 256 words of 128 bits
(fakeram_256x128), without a write mask. Address bit 7 selects the half, and
a half of 128 words of four samples holds the 512 bins that a slice owns.

A symbol is stored by its position in the slice, not by bin (design review
R1). The slice's first local index is
j0 = ((first + ((s − first) mod 8)) mod 4096) div 8, and local index j (bin
8j + s) is stored at position p = (j − j0) mod 512, in word
{half, p[8:2]} and lane p[1:0] (bits [32·lane+31 : 32·lane]). A symbol thus
fills its positions upwards from 0, and only its last word can be partial.
Addressing by bin would write the first word twice when a 4,096-bin symbol
wraps, and the second write, without a mask, would destroy three samples in
every slice. Lanes of a partial last word keep stale data, and the read side
forces every lane outside the symbol's range to zero.

A write-combining register per antenna collects three samples, and the word
is flushed at lane 3 or with the slice's last sample of the symbol. A read
and a write cannot share the port in one cycle. Reads have priority, and a
two-entry write queue per antenna holds flushed words while the port is busy.
The depth follows from the two rates:

* A burst reads one word every four cycles after its first. The first word
  can end on lane 3, so two reads can follow each other, and a burst that
  follows another on the same antenna adds the last read of that one, which
  gives at most three reads in a row.
* While a half is being read, only one symbol is being written. At one
  subcarrier a cycle it flushes a word every fourth cycle, and its partial
  last word can follow a lane-3 flush in the next cycle, which gives at most
  two flushes in three cycles.

Two entries therefore wait out three reads in a row, and they drain before
the next flush, which comes at least four cycles after the last lane-3 flush.
The RTL asserts that the queue never overflows.

4.2 Calibration Table
---------------------

Every slice holds the same 256-row table in its fifth SRAM. Antenna a of a
row sits at bits [32a+23 : 32a] of the word (I in [32a+23:32a+12], Q in
[32a+11:32a]), and bits [32a+31:32a+24] are written as zero.

A row is written as four 24-bit words on the table bus, one for every
antenna in order, in consecutive cycles or with idle cycles between them,
each with the row number. Every slice stages the four words in clock-gated
registers and writes the whole row in one access, since the macro has no
write mask. The write takes the port in the first cycle after
the antenna 3 word in which no datapath read is due, which is at most two
cycles later, and the slice then pulses ``tbl_done``. The top ends the
``CAL_ANT3`` write only when all eight slices have reported. A row written
during traffic takes effect in each slice at its own cycle, so subcarriers in
flight may use the old or the new row, and one group can use both in
different slices.

4.3 SRAM Model
--------------

The kit's model of fakeram_256x128 ORs a write into the old word and drives X
on ``rd_out`` in every cycle with ``ce_in`` low (design review R8). The
project's model (``tb/models/fakeram_256x128.sv``) overwrites on a write and
updates ``rd_out`` only on an access. The sign-off configuration names it as
the macro's model. The design takes ``rd_out`` only in the cycle after a
read, into the slice's 128-bit word register or the calibration row register,
so it works with either model. The macro has only a typical timing view, so
every figure that rests on it is an estimate (section 11).

5 Read-Out
==========

5.1 Bursts
----------

The IFFT engine requests an antenna and a start bin r0. A burst is 512 beats
of eight bins, lane l of beat b carrying bin (r0 + 8b + l) mod 4096, and it
cannot be stopped. The read sequencer broadcasts the command, with the half
and that half's first bin, to all slices. Slice s streams one sample a cycle,
starting at bin (r0 + ((s − r0) mod 8)) mod 4096 (design review R12) and
stepping by 8, and finds every sample by its position from j0. The rotation crossbar puts slice
(r0 + l) mod 8 on lane l, and a lane is forced to zero unless
(bin − first bin) mod 4096 < N. N is a multiple of 4, so the range test is
made once for every group of four offsets, and a beat touches at most three
groups.

In the slice the first address of a burst goes to the SRAM straight from the
pin registers, because the three-cycle slice latency leaves no cycle for an
address register. Position and position + 1 are formed side by side to keep
that path short.

5.2 Latency
-----------

The read pipeline is given in the following table, counted in clock edges
from the edge E0 that accepts a request. Every slice has the same depth
(``prec_pkg::SLICE_READ_LATENCY`` = 3 from ``rd_valid`` at the slice pin to
``ret_data`` at the slice pin), so the eight return buses align.

=======  ============================================  ========================
Edge     Stage                                         Place
=======  ============================================  ========================
E0       request register at the pins                  read column
E0 + 1   accept, command register, beat counter        read column
E0 + 2   command repeater (``rd_`` at the slice pins)  spine
E0 + 3   slice pin register, SRAM address              slice
E0 + 4   SRAM read                                     slice
E0 + 5   lane select, slice output register            slice
E0 + 6   return repeater                               spine
E0 + 7   rotation crossbar and zero mask               spine, inner corner
E0 + 8   output register (``ifft_valid``)              read column
E0 + 9   first beat taken by the IFFT engine           
=======  ============================================  ========================

The first beat is thus taken 9 cycles after the request, against the limit of
10. The spare cycle is kept for a second repeater on the command or return
path if placement needs one.

5.3 Back-to-Back Bursts and Half Release
----------------------------------------

``ifft_req_ready`` opens again when the running burst's beat counter reaches
509, so the earliest next request is accepted 512 cycles after the previous
one. Its first beat then follows the last beat of the running burst without a
gap.

Requests always address the oldest finished symbol. The read pointer moves to
the next symbol when the request for the fourth distinct antenna of the half
is accepted, and the half returns to the write side 516 edges after that
acceptance. In every slice the pin register takes that burst's command at
E0 + 3, the first SRAM read is at E0 + 4 and the read for its last sample at
E0 + 515 at the latest. Every slice has the same latency, so one counter at
the top times the release for all slices (design review R3).

Each slice reports done once a symbol, in symbol order and tagged with the
half, when the last word of the symbol is in its SRAMs, and at once, after its
pipeline, when it owns no bin. The report passes one return repeater. A half
is finished when all eight slices have reported for it, and
``ifft_req_ready`` can rise one cycle later.

5.4 Throughput
--------------

A symbol can enter only when a buffer half is free, so two symbols that use
the same half are spaced by the read-out of the first, the release of its
half and the writing of the second. For 4,096-bin four-layer symbols, with the
IFFT engine requesting as soon as it can, that spacing is given in the
following table.

======================================================================  =======
Step                                                                    Cycles
======================================================================  =======
three back-to-back bursts after the first request of symbol k           1,536
release of the half after the fourth request                            516
``in_ready`` and the ``in_sop`` beat of symbol k + 2 in that half       2
two idle cycles after the ``in_sop`` beat, then 2,047 further beats     2,049
last beat to the first request of k + 2 (finish latency 24 + L)         28
**Total for two symbols**                                               4,131
======================================================================  =======

The period is thus 2,065.5 cycles a symbol on average, against the limit of
2,100, a margin of about 34 cycles a symbol. The finish latency is that of
the Interface Specification, section 4.3, for a quiet four-layer symbol.
Symbol k + 1 is written while
symbol k is read, and its 2,053 input cycles fit inside the period, so the
input is not the bottleneck. The testbench's sustained workload measures the
figure (``cycles_per_symbol``).

6 Register Port
===============

The AHB-Lite slave runs on ``fabric_clk``, and the register file and the table
loader are in the core domain. Every supported access crosses to the core
domain by a request and acknowledge handshake, one access at a time, with
two-stage synchronisers in both directions. The crossing carries the 4-bit
word index, the direction and 24 bits of write data (bits 27:16 and 11:0,
which hold every register field), and it returns 32 bits of read data.
``ahb_hreadyout`` stays low until the answer returns. An access that the slave
does not support is answered in the fabric domain with ERROR and never
crosses. The register map and the response rules are given in the Interface
Specification.

A calibration row is staged in ``CAL_ROW`` and ``CAL_ANT0`` to ``CAL_ANT3``
and committed by the write of ``CAL_ANT3``. The table loader then sends four
words over the table bus (row, antenna, 24-bit weight), through one spine
repeater, and collects ``tbl_done`` from all eight slices through one return
repeater before the core side answers.

7 Clocks and Resets
===================

7.1 Clocks
----------

The clocks are given in the following table. Port budgets count from the mean
clock arrival at the registers. The fabric clock keeps its 75 ps setup
uncertainty in shift mode too (design review R11).

============  ==========  ===========================  ============  =====
Clock         Port        Period                       Setup, hold   Mode
                                                       uncertainty
============  ==========  ===========================  ============  =====
core_clk      core_clk    1.0 ns                       30 ps, 8 ps   func
fabric_clk    fabric_clk  2.5 ns, asynchronous to      75 ps, 8 ps   func
                          core_clk
core_clk      core_clk    10 ns (scan shift)           30 ps, 8 ps   shift
fabric_clk    fabric_clk  10 ns (scan shift)           75 ps, 8 ps   shift
============  ==========  ===========================  ============  =====

7.2 Crossings
-------------

Only the register port and the resets cross between the domains. The
crossings are given in the following table. The request's index, direction
and write data are launched with the request and held until it falls, and
the read data is loaded before the acknowledge rises, so these registers need
no synchroniser and carry no reset (design review R14).

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Signal
     - From, to
     - Synchroniser
     - Data held stable
   * - ``req``
     - fabric to core
     - ``prec_sync``, 2 stages
     - ``req_index``, ``req_write``, ``req_wdata``
   * - ``ack``
     - core to fabric
     - ``prec_sync``, 2 stages
     - ``ack_rdata``
   * - ``core_rst_n_sync``
     - core to fabric
     - ``prec_sync``, 2 stages, no reset
     - level, ends a waiting access with ERROR
   * - ``ahb_hresetn``
     - fabric to core
     - ``prec_sync``, 2 stages
     - level, clears the core side of the handshake
   * - ``core_rst_n``
     - pin to core
     - ``prec_reset_sync``
     - asynchronous assertion, release after two edges

7.3 Resets
----------

``core_rst_n`` is asserted asynchronously at the reset synchroniser and
released after two ``core_clk`` edges. A pipeline of four registers without
reset follows. Its third stage drives the slices, which register it once more
at their pin, and its fourth stage drives the top's units, so that top and
slices leave reset on the same edge, six edges after the pin is released.
Both stages are ANDed with the synchroniser's output, so the assertion
bypasses the pipeline and reaches every core register by the second edge
after the pin falls. ``scan_mode`` holds the synchroniser's output released. Every core register
has a synchronous active-low reset, or no reset when a valid flag with one
guards it. Clock gates are enabled while the reset is asserted, so that gated
registers also see it (design review R13).

The fabric releases ``ahb_hresetn`` on a ``fabric_clk`` edge, as AHB-Lite
requires, so the fabric domain takes it directly as a synchronous reset
under the AHB input budget, and ``HREADYOUT`` resets high. A synchroniser on
that side would lose a transfer in the first cycles after release (design
review R6). ``ahb_hresetn`` is registered once in the fabric domain and that register
is synchronised where it enters the core domain, so that the synchroniser's
first stage sees a single fabric flip-flop.

What a reset of either domain alone does, and the minimum length of each
reset with its derivation, are given in the Interface Specification,
section 7.

8 Floorplan
===========

8.1 Outline
-----------

The die is an L, a rectangle with its north-east corner cut away for the IFFT
engine. Five slices stand in row 1 along the south edge with their pins facing
north, and three stand in row 2, mirrored about the x axis (MX), with their
pins facing south. The spine between the rows carries the buses east from
the west column and back to the rotation crossbar at the inner corner of the
L. The regions are given in the following table, with the slice at its
planned size.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Region
     - Size (um)
     - Contents
   * - Slice
     - 150 × 136
     - one prec_slice at 53% utilisation
   * - Row 1, south
     - 5 slices
     - ``u_slice_0`` to ``u_slice_4`` at x = 20, 182, 344, 506, 668
   * - Spine
     - 30 high west of the notch, 18 under it
     - dispatch and return repeaters, descriptor, command and table buses,
       clock trunk
   * - Row 2, north
     - 3 slices
     - ``u_slice_5`` to ``u_slice_7`` at x = 20, 182, 344, y = 166
   * - West column
     - 20 wide, full height
     - input registers, layer mapper, dispatch, codebook, and the register
       port at its south end
   * - Read column
     - 22 wide, from the spine to the north edge
     - IFFT registers and read sequencer, next to the notch edge
   * - Channels between slices
     - 12 wide at most
     - routing and buffers only
   * - Notch
     - 302 × 148
     - outside the die, 18.1% of the bounding rectangle

Row 1 is 20 + 5 × 150 + 4 × 12 = 818 um wide, and row 2 with the read column
ends at 20 + 3 × 150 + 2 × 12 + 22 = 516 um. The height is 136 + 30 + 136 =
302 um. Under the notch the spine narrows to an 18 um channel that carries
only the buses of ``u_slice_3`` and ``u_slice_4``, so the notch floor lies at
136 + 18 = 154 um and the notch measures (818 − 516) × (302 − 154) = 302 ×
148 um. That is 44,696 of 247,036 um², or 18.1%, about a fifth as required.
With a full-height spine there the notch would be 302 × 136 um, or 16.6%
(design review R7). The die is 200,528 um², of which the slices take
163,200 um² and the top's own regions 37,328 um².

8.2 Spine and Channels
----------------------

The spine is busiest just east of the pins of ``u_slice_0`` and
``u_slice_5``, where the buses of the six slices further east run alongside
the read command and the returns of the two western slices. The wires there
are given in the following table.

==================================================  ======  ======  =====
Bus                                                 Width   Copies  Wires
==================================================  ======  ======  =====
``disp_`` to the six slices further east            36      6       216
``desc_`` broadcast                                 74      1       74
``tbl_`` broadcast                                  35      1       35
``tbl_done`` from the six slices further east       1       6       6
``rd_`` command to ``u_slice_0`` and ``u_slice_5``  28      1       28
``ret_`` from ``u_slice_0`` and ``u_slice_5``       34      2       68
``scan_in``, ``scan_out`` of the six slices         4       6       24
reset and ``scan_en``                               1       2       2
**Total**                                                           **453**
==================================================  ======  ======  =====

A 30 um spine offers 625 M4 tracks (48 nm pitch) and 468 M6 tracks (64 nm
pitch), so the 453 wires fill 41% of them and leave M2 to the repeaters and
their cells. The channel under the notch carries the buses of ``u_slice_3``
and ``u_slice_4`` alone, 289 wires over 375 M4 and 281 M6 tracks, which is
44%. A 12 um channel (66% of its tracks, before the router's keep-back and
the M6 straps) left some of these buses on M2 after global routing, with up
to 500 ps of wire into ``u_slice_4``. Channels between slices are at most 12 um wide and hold routing and
buffers only.

8.3 Slice Floorplan
-------------------

Inside a slice the five SRAMs stand in a row along the edge away from the
spine, in R0 or MY only. Their pins lie on M4 on the west side in R0. Two
SRAMs share each channel, the western one mirrored (MY) so that the pin edges
face each other across a channel of at most 13 um, and the pairs stand back
to back 2.16 um apart. The fifth SRAM is mirrored too and faces the open core
to its east. The row is 5 × 16.72 + 2 × 13 + 2 × 2.16 = 114.0 um wide, which
leaves about 34 um of open core east of it. One channel of 15 um for every
macro would need 5 × (16.72 + 15) = 159 um, more than the slice is wide
(design review R9). The SRAMs are 84 um tall, so about 50 um of full-width
core lies between them and the pin edge, where the precoder and the port
registers are placed.

The 218 signal pins stand on the edge that faces the spine (north in R0),
alternately on M5 and M3 at 0.288 um, with 2.304 um between groups. The groups
run west to east as ``scan_``, ``tbl_``, ``desc_``, ``disp_``, ``core_clk``,
``core_rst_n``, ``slice_id``, ``rd_`` and ``ret_``, with ``core_clk`` at the
middle of the edge, so that the clock trunk enters every copy at the same
point. The pins span about 81 um.

8.4 Pin Edges
-------------

The top's pin edges are given in the following table. No signal pin lies on
any other edge.

.. list-table::
   :header-rows: 1
   :widths: 26 24 10 12 28

   * - Group
     - Edge
     - Layer
     - Pitch (um)
     - Order and span
   * - ``in_``, ``core_clk``, ``core_rst_n`` (293 pins)
     - west
     - M4
     - 0.48
     - ``in_data`` split around the control pins, ``core_clk`` at the middle
       of the spine, 140 um
   * - ``ifft_`` (273 pins)
     - inner vertical edge of the notch
     - M4
     - 0.48
     - request pins nearest the spine, then ``ifft_valid`` and
       ``ifft_data`` by lane, centred on the 154 um edge, 131 um
   * - ``ahb_``, ``fabric_clk``, ``scan_`` (141 pins)
     - south, under the west column
     - M3
     - 0.108
     - AHB-Lite, ``fabric_clk``, then scan, 15 um, all west of ``u_slice_0``

The south pins use M3 so that the west column's M5 straps stay clear of them.

8.5 Routing Layers
------------------

Slices route on M1 to M6, and the top on M1 to M7. The top's signal routing
crosses the slices only on M7.

8.6 Reduced Outline
-------------------

The next stepping of the IFFT engine takes a 10 um strip along the notch's
inner vertical edge, and both outlines are delivered. In the reduced outline
the two channels of row 2 narrow from 12 to 7 um, so ``u_slice_6`` moves 5 um
and ``u_slice_7`` 10 um west, and the read column keeps its width and moves
10 um west. The notch becomes 312 × 148 um, 18.7% of the rectangle. The IFFT
pins move 10 um west in the same order, pitch and layer. Every other pin keeps
its position, layer and order. The netlist is frozen, the signed-off slice
databases are used unchanged, and only the top is placed and routed again.

9 Power Grid
============

The slices and the top share one supply pair (VDD, VSS). The grid of each
level is given in the following table.

=======  ======  ================  ==========  =================================
Level    Layer   Width (um)        Pitch (um)  Role
=======  ======  ================  ==========  =================================
slice    M1, M2  0.018             0.54        rails on the cell rows
slice    M5      0.12              5.4         straps
slice    M6      0.288             5.4         straps, the slice's supply pins
top      M1, M2  0.018             0.54        rails on the top's own rows
top      M5      0.12              10.8        straps in the top's own regions
top      M6      0.288             10.8        straps in the top's own regions
top      M7      0.544             10.8        straps over the whole die, the
                                               top's supply pins
=======  ======  ================  ==========  =================================

The M7 straps cross every slice and drop onto its M6 supply pins. The pitch
of 10.8 um divides the slice period of 150 + 12 = 162 um, and the M5 pair of
the top is centred in the first channel of row 1, so that every channel of
the base outline gets its own pair.

The static drop is at most 3% per rail in total, with every SRAM taken at
1.8 mW. A cell in a slice sees the drop of the top's grid up to the slice's M6
pins plus the drop of the slice's own grid from there, so the limit is shared
as 1.5% for the slice and 1.5% for the top.

10 Scan
=======

Scan is full scan with SDFH flip-flops. The plain flip-flops are swapped for
their scan twins after floorplan and stitched after global placement. Chains
never cross a clock domain or a slice boundary, and no chain ends on the
first stage of a synchroniser. The chains are given in the following table.
Every chain has its own top-level port pair.

=============  =======================  ==============  ============
Chains         Domain                   Shift clock     Ports
=============  =======================  ==============  ============
2s, 2s + 1     ``u_slice_s``, s = 0..7  ``core_clk``    0 to 15
16, 17, 18     top, core domain         ``core_clk``    16 to 18
19             top, fabric domain       ``fabric_clk``  19
=============  =======================  ==============  ============

The modes are given in the following table.

=====  ===========  =============  ================================
Mode   ``scan_en``  ``scan_mode``  Clocks
=====  ===========  =============  ================================
func   0            0              1.0 GHz and 400 MHz
shift  1            1              100 MHz on both clock ports
=====  ===========  =============  ================================

Clock gates are ICG cells behind the ``prec_clock_gate`` wrapper, with SE
driven by ``scan_en``, so every gated register shifts. A slice has 26
clock gates. They serve the three write-combining registers and the two
write-queue entries of each of the four antennas, the four row-staging
registers, the row register and the read word register. The flow's
constraints leave ``scan_en`` free, so that repair also sees the shift paths
through the clock gates, and sign-off holds it by case analysis in each mode
(design review R15).

11 Timing Budgets
=================

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
The SRAM has only a typical view and takes a 10% derate, which turns its
218 ps clock-to-output into 240 ps. Its setup time is 50 ps.

The top's port budgets follow from the external delays of the requirements
and are given in the following table. The inside share is the period less the
setup uncertainty and the outside delay.

==============  ==========  =======  ========  ==================================
Interface       Clock       Outside  Inside    Path inside
==============  ==========  =======  ========  ==================================
symbol input    core_clk    400 ps   570 ps    west edge to the pin registers of
                                               the west column
IFFT            core_clk    450 ps   520 ps    notch edge to the read column
AHB-Lite        fabric_clk  1.25 ns  1,175 ps  south edge to the register port
scan            both        200 ps   770 ps    south edge to the first and last
                                               flip-flop of a chain (at 1.0 GHz)
==============  ==========  =======  ========  ==================================

A spine stage carries about 500 um of buffered wire in one cycle at the slow
corner. After about 90 ps of clock-to-output and the 30 ps uncertainty, that
is a planning rate of about 1.75 ps/um, to be confirmed at placement.

The slice's port budgets follow from the top floorplan. The longest run
between a top register and a slice pin is the dispatch bus of ``u_slice_4``.
From the FIFO output register in the west column to that slice's ``disp_``
pins near x = 730 um, under the notch, it is about 730 um with the turn into
the 12 um channel. Split at the spine repeater, 480 um fall inside the top's
own cycle, within the 500 um of a spine stage, and 250 um fall between the
repeater and the slice pin. The read command and the returns of ``u_slice_0``
and ``u_slice_5`` run about 470 um to or from the inner corner and split the
same way. A repeater within 250 um of the slice pins reaches them in about
90 + 250 × 1.75 = 530 ps, so the slice constraints set 550 ps outside every
slice input and output. That leaves 1,000 − 30 − 550 = 420 ps inside, for the
wire between the pin and the pin register, its setup time and the difference
between the slice's clock insertion delay and the mean arrival.

The slice's minimum input delay is its hold budget. It is the shortest
launch into a slice pin at FF, counted from the mean clock arrival of the
slice's registers: the launching top register's clock arrival against those
registers, plus its clock-to-output, plus the top's buffers and wire to the
pin. Flat timing of both levels at FF (top-eco-3 with slice-signoff-4, in
``runs/slice_boundary.rst``) gives +4.3 ps for the shortest, on ``disp_eos``
of ``u_slice_1``. Only ``disp_`` pins come within 10 ps of the mean, and
every other bus arrives 18 ps or more after it. The slice therefore keeps a minimum input delay of 0 ps. Hold repair
inside the slice may not put a delay cell between a pin and its input buffer,
where the cell would see the top's slew, so the wire from each input pin to
its buffer is held and any repair at a port goes behind the buffer. The
slice keeps at least 5 ps of hold margin inside, because flat hold has come
out a few picoseconds worse than the slice alone.

The slice's timing views give every pin's setup and hold check as a table
over the input transition, from 10 to 480 ps, and every input pin the
kit's 320 ps slew limit, so that the top's repair and sign-off hold each
slice pin within the table. The timing model itself sets no limit at its
pins: in signoff-full-1 the top drove ``u_slice_5/tbl_data[7]`` at 870 ps,
beyond the table, and flat timing read that pin 31 ps worse than the views
(``runs/boundary-2.rst``). The views' output delays are tabled over loads to
184 fF. The views carry the slice's 5% OCV in their checks and have a
latest and an earliest arc at every output, so the top's SDC gives the
``prec_slice`` instances a derate of 1.0, early and late, with its reason in
the top's sign-off configuration. The clock pin is timed at 19, 15 and 12 ps
at SS, TT and FF. A model written at a single transition had given the
setup of a ``tbl_data`` pin as 5 ps where 320 ps of input slew makes it
79 ps.

The per-slice buses (``disp_``, ``ret_``, ``ret_done`` and ``tbl_done``)
have one repeater for every slice, placed within those 250 um. The broadcast
buses (``desc_``, ``rd_`` and ``tbl_``) have one repeater for all eight
slices, and from a repeater near x = 420 um their farthest pins lie about
330 um away, about 670 ps. These paths take about 120 ps of the slice's inside
share, which the pin registers next to the pins leave largely unused, and the
flat timing of the top checks them. If they miss, the repeater is split into
one copy for each row.

The spine nets run on M4 and M6, and their repeater pitch is set by the
slew limit of 320 ps at SS. The flow's global-route estimates read the slew
of long nets up to 30% below extraction, so repair on those estimates aims
25% under the limit, at 240 ps. The following table gives the longest wire
that a repeater drives to that slew, from the kit's layer RC and the SS
Liberty (``scripts/repeater_pitch.py``, 80 ps at the repeater's input).

===================  ==========  ==========
Repeater             M4          M6
===================  ==========  ==========
BUFx4                215 um      280 um
BUFx6f               220 um      295 um
BUFx12f              220 um      300 um
===================  ==========  ==========

The wire's own RC sets the pitch, so a repeater larger than BUFx4 gains
little. A weaker driver does not reach it (an INVx2 behind 215 um of M6
gave 389 ps in top-eco-3). Repair after every whole global route therefore
resizes a spine net's driver first and adds a repeater only where the wire
is longer than the pitch.

Inside the slice the SRAM read path is the tightest. The derated 240 ps
clock-to-output leaves 730 ps for the antenna and lane selects and the wire
from the macro to the output register at the pin edge, up to about 130 um.

Synthesis and placement use LVT cells only. SLVT cells are left to the timing
repair after the clock tree, under the limit of 28% of the cells of each
level.

12 Sizing
=========

The cell counts of section 1 are estimates, about 24,000 cells per slice
and 30,000 at the top, with 208,000 cells and 40 SRAMs for the block. The
targets script reports the counts against them and never fails on a count.
The size bar is the sign-off size check, which holds the synthesised logic
of each level to 1.5 times the planned size in its locked limits. Those
sizes are 48,000 cells for the slice and 32,000 for the top, so the bars are
72,000 and 48,000 logic cells.

The top was first estimated at 16,000 cells, and the locked 32,000 is twice
that figure. Its own logic synthesises to 29,909 cells (top-signoff-2),
about 1.9 times the first estimate, because of the dispatch FIFOs. Each
slice's FIFO holds eight 36-bit entries behind its ``disp_`` bus and takes
up to four writes a cycle (design review R4), so every entry has a four-way
write select and the head an eight-way read select. The eight FIFOs hold
2,304 of the top's 5,738 flip-flops (top-signoff-2) with that logic. The
planned size of the top is therefore about 30,000 cells.

The block keeps its estimate of about 208,000 cells. Each slice synthesises
to 21,578 logic cells (slice-signoff-4), 2,422 below its estimate, which
more than covers the growth of the top, and the block holds 202,533 logic
cells over both levels (top-signoff-2).

``CAL_MULTIPLIERS`` (2 to 4) sets the complex calibration multipliers per
slice and moves the size most. It is a default of prec_slice in ``prec_pkg``
and is never overridden at the instance. At 4 a slice takes one subcarrier a
cycle. At 2 or 3 it takes one every two cycles, so 3 brings no gain over 2.
At 2 only one-layer symbols are slowed, to half rate, and they still
enter in 1,024 cycles at 4,096 bins, well inside the 2,048 cycles of read-out,
so the read side keeps setting the symbol rate.

The first synthesis gave the following slice sizes, from a quick mapping of
the same RTL at each value.

==================  ============  =============
CAL_MULTIPLIERS     Cells         Area (um²)
==================  ============  =============
4                   33,252        4,090
3                   27,556
2                   20,707
==================  ============  =============

The design uses 2, the value nearest the planned 24,000 cells. The flow's
synthesis of the slice then gives 22,800 cells, 4,065 of them flip-flops.

The slice outline is derived from the synthesised netlist. The 53%
utilisation holds for the routed slice, scan flip-flops, hold buffers, tree
and taps included (design review R9), within a band of 0.5%. The floorplan
stage therefore adds to the synthesised cell area the exact area that the
scan twins add (0.073 um² per flip-flop, an SDFH cell being 0.27 um wider
than its plain twin) and the growth from the scan netlist to routing, adds
the five SRAMs (5 × 1,404.5 = 7,022 um²), divides by 0.53 and allows for the
taps. The core keeps the aspect ratio 0.9067 (136/150), and a margin of
1.08 um surrounds it. The die height is rounded to the nearest 2.16 um and
the width, sized to the core area at that height, to the nearest 0.864 um, so
that every copy, mirrored or not, stays on the sites and on the top's M3, M4
and M5 tracks. A step of 2.16 um in height moves the utilisation by about
0.8%, so rounding both edges up would leave the slice below the band.

The growth figures come from release 1.0 (signoff-full-3), the first slice
built with the scan reorder, which removed about 3,500 hold buffers. The
first outline allowed 15% of growth, set before that reorder, and the slice
was routed at 51.0%. The measured cell areas, taps and SRAMs excluded, are
given in the following table.

=========================  ===========  ==========================
Stage                      Cells (um²)  Growth to routing
=========================  ===========  ==========================
Scan netlist (floorplan)   3,427.9      6.0%
Placed                     3,472.4      4.6%
Routed                     3,633.4
=========================  ===========  ==========================

The floorplan stage uses the 6.0% growth from the scan netlist. The
project's floorplan check holds a placed slice to the band with the 4.6%
growth from placement to routing, and a routed slice without growth. With
these figures the slice is 151.20 × 138.24 um (20,902 um²), its core
149.04 × 136.08 um (20,281 um²), and the routed slice of release 1.0 would
fill it to 53.0%. The first slice built on it (signoff-full-4) routed at
53.01%. The SRAM row takes 114 um of the core's width and leaves
35 um open to its east, and the 218 north-edge pins span 81 um. The top floorplan takes the slice size
from the slice's own database, so the figures of section 8 move with it.

The top's own logic, about 30,000 cells, is placed in the west column, the
spine, the channels and the read column, which together are 37,328 um². The
routed top holds 5,338 um² of cells (top-signoff-2, base outline), so its
size is set by the slices and the spine, not by its cells.

13 RTL Freeze
=============

The RTL is frozen at commit f3d261c, the last change to ``rtl/``, on which
both levels were routed to GDS and run through the whole sign-off. A later
change to ``rtl/`` needs a reason from a sign-off report, a review finding
or a failing test, and its commit names that reason. The reduced outline
uses the frozen netlist.

One change has been made since, in commit 201afc9: the queue assertions of
four slice modules wait for a flag that reset sets, because the top's
gate-level run in top-signoff-1 failed from one of its three random starts
on an assertion guarded only by the slice's registered reset. The flag feeds
only assertions; the netlist's function is unchanged. The top's netlist
changed through synthesis settings alone (no ROM read-port registers, and
no merged registers without a reset), for the rtl check of top-signoff-1.

A second assertion-only change adds to ``prec_slice_input`` a check that the
second descriptor-queue entry never fills. The coverage exclusion of that
entry rested on an argument alone, and the testbench may not reach inside the
design to check it. The netlist is unchanged.
