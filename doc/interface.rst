.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and rules seen at the pins
.. ----------------------------------------------------------------------------

================================================
PUSCH Layer Mapper and Precoder, Interface
================================================

Interface Specification

1 Interfaces
============

``prec_top`` has three functional interfaces. Symbols enter on the symbol
input, precoded antenna samples leave on the IFFT interface, and an AHB-Lite
slave gives access to the registers and loads the calibration table. The
symbol input and the IFFT interface run on ``core_clk`` at 1.0 GHz, the
AHB-Lite slave on ``fabric_clk`` at 400 MHz, asynchronous to ``core_clk``.
``fabric_clk`` can be stopped while no register access is in flight.
The two resets are active low and every other signal is active high. Every
input is sampled on the rising edge of its clock.

The function, the bit-exact arithmetic and the codebook are given in the
Specification, section 2. This document gives every rule that is seen at the
ports.

2 Ports
=======

The ports are given in the following table. Every output is driven from a
register. The reset column gives the value while the reset of the port's
domain is in effect.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, asserted asynchronously, released through a synchroniser
   * - ``in_valid``
     - in
     - 1
     - core_clk
     -
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - core_clk
     - 0
     - the block takes a beat at this edge if ``in_valid`` is high
   * - ``in_sop``
     - in
     - 1
     - core_clk
     -
     - first beat of a symbol, with the descriptor fields
   * - ``in_data``
     - in
     - 256
     - core_clk
     -
     - lane k = ``in_data[32k+31:32k]`` holds layer symbol 8·beat + k
   * - ``in_layers``
     - in
     - 2
     - core_clk
     -
     - L − 1, read with ``in_sop``
   * - ``in_tpmi``
     - in
     - 5
     - core_clk
     -
     - TPMI, read with ``in_sop``
   * - ``in_start_bin``
     - in
     - 12
     - core_clk
     -
     - first bin of the symbol, read with ``in_sop``
   * - ``in_bins``
     - in
     - 13
     - core_clk
     -
     - bin count N, read with ``in_sop``
   * - ``ifft_req_valid``
     - in
     - 1
     - core_clk
     -
     - a burst is requested
   * - ``ifft_req_ready``
     - out
     - 1
     - core_clk
     - 0
     - the block takes a request at this edge if ``ifft_req_valid`` is high
   * - ``ifft_req_antenna``
     - in
     - 2
     - core_clk
     -
     - antenna of the request
   * - ``ifft_req_start_bin``
     - in
     - 12
     - core_clk
     -
     - start bin r0 of the request
   * - ``ifft_valid``
     - out
     - 1
     - core_clk
     - 0
     - a beat of a burst is on ``ifft_data``
   * - ``ifft_data``
     - out
     - 256
     - core_clk
     - 0, from the second edge
     - lane l = ``ifft_data[32l+31:32l]`` of beat b holds bin
       (r0 + 8b + l) mod 4096
   * - ``fabric_clk``
     - in
     - 1
     -
     -
     - AHB-Lite clock, 400 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric_clk
     -
     - synchronous reset of the fabric domain
   * - ``ahb_hsel``
     - in
     - 1
     - fabric_clk
     -
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - fabric_clk
     -
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric_clk
     -
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric_clk
     -
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - fabric_clk
     -
     - transfer size, only 2 (word) is supported
   * - ``ahb_hburst``, ``ahb_hprot``
     - in
     - 3, 4
     - fabric_clk
     -
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric_clk
     -
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric_clk
     -
     - previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric_clk
     - 1
     - the slave's transfer ends in this cycle
   * - ``ahb_hresp``
     - out
     - 1
     - fabric_clk
     - 0
     - 0 for OKAY, 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric_clk
     - held
     - read data, valid in the last cycle of a read
   * - ``scan_en``
     - in
     - 1
     - both
     -
     - scan shift enable, also the clock gates' SE
   * - ``scan_mode``
     - in
     - 1
     - both
     -
     - scan mode, holds the core reset synchroniser released
   * - ``scan_in``
     - in
     - 20
     - both
     -
     - chain inputs, chains 2s and 2s + 1 in ``u_slice_s``, 16 to 18 top core,
       19 top fabric
   * - ``scan_out``
     - out
     - 20
     - both
     - 0
     - chain outputs, numbered as ``scan_in``

The scan ports stand in the RTL, where ``scan_out`` is tied low and
``scan_in`` is left unread. The chains are inserted in the layout. In
functional mode ``scan_en`` and ``scan_mode`` are held low. ``ahb_hrdata``
has no reset. It changes at the end of a read that ends OKAY, and at the first
edge of a fabric reset that meets the answer of a read in flight, to that
read's data. ``ifft_data`` is zero from the second ``core_clk`` edge after the
core reset takes effect in the top.

3 Symbol Input
==============

3.1 Beats and Symbols
---------------------

A beat is accepted at a rising edge of ``core_clk`` at which ``in_valid`` and
``in_ready`` are both high. The block places no other rule on ``in_valid``.
Lane k of beat n of a symbol holds layer symbol 8n + k, and every layer
symbol is a sample with I in [31:16] and Q in [15:0].

A symbol of N bins and L layers occupies ceil(N·L/8) beats. Its last beat is
half full when N·L mod 8 = 4, and lanes 4 to 7 of that beat are ignored. Every
symbol starts on a new beat. Layer symbol d(L·i + l) is layer l of subcarrier
i, which is placed at bin (``in_start_bin`` + i) mod 4096. N must be a
multiple of 4 from 4 to 4,096. The allowed TPMI values for L and
``CTRL.SUBSET`` are given in the Specification, section 2.2.

The beat with ``in_sop`` high opens a symbol when no symbol is open, using
``in_layers``, ``in_tpmi``, ``in_start_bin`` and ``in_bins`` of that beat, and
its lanes are the symbol's first eight layer symbols. These four inputs are
ignored on every other beat. ``PERM`` and ``CTRL.SUBSET`` are sampled when a
symbol opens and hold for the whole symbol. The symbol closes with its last
beat.

3.2 Input Errors
----------------

The input errors and their outcomes are given in the following table. An
error never stalls the input. Beats that are dropped are taken at one in every
three cycles once a buffer half is free and the previous symbol has left the
dispatch FIFOs.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - Case
     - Outcome
     - STATUS bit set
   * - ``in_sop`` high while a symbol is open
     - The beat is data of the open symbol, and its descriptor fields are
       ignored.
     - ``SOP_ERR``
   * - beat with ``in_sop`` low while no symbol is open
     - The beat is dropped.
     - ``ORPHAN_ERR``
   * - ``in_sop`` high while no symbol is open, with ``in_bins`` 0, not a
       multiple of 4, or above 4,096
     - The beat and every beat up to the next ``in_sop`` are dropped, as if
       no symbol were open. The next ``in_sop`` beat is judged afresh.
     - ``BINS_ERR`` (no ``ORPHAN_ERR`` for the dropped beats)
   * - TPMI not allowed for L and ``CTRL.SUBSET``, a value above the table
       included
     - The symbol is processed, stored and counted with an all-zero matrix,
       so every sample of it reads as zero, and it must be read out like any
       other.
     - ``TPMI_ERR``

3.3 Flow Control
----------------

``in_ready`` is a register and does not depend on ``in_valid`` in the same
cycle. It is low while the core reset is in effect and first rises after the
eighth ``core_clk`` edge that follows the release of ``core_rst_n`` (the
ninth if the synchroniser resolves late). It falls whenever some dispatch
FIFO could not take a whole further beat, when a new symbol would find no
free buffer half, and when a new symbol would overflow a slice's descriptor
queue. The rule is derived in the Specification, section 3.2.

Two symbols can be held at once, one in each buffer half. A new symbol is
admitted only when a half is free, which happens 516 cycles after the request
for the fourth distinct antenna of the older symbol is accepted. A symbol
that waits only for that half is opened (its ``in_sop`` beat accepted) at
most two edges after the half becomes free, that is at the latest 518 edges
after the accepting edge of that request. In steady
traffic ``in_ready`` is low for the two cycles after an ``in_sop`` beat is
accepted and for at least two cycles between the last beat of a symbol and
the next ``in_sop`` beat, and it can toggle in every cycle while no symbol is
open.

4 IFFT Interface
================

4.1 Requests
------------

A request is accepted at a rising edge of ``core_clk`` at which
``ifft_req_valid`` and ``ifft_req_ready`` are both high, and it starts a burst
of antenna ``ifft_req_antenna`` from start bin r0 = ``ifft_req_start_bin``.
A request that is not accepted may be held, changed or withdrawn.
``ifft_req_ready`` is a register and does not depend on ``ifft_req_valid`` in
the same cycle. It is high when a finished symbol is waiting and no burst
runs, or when the running burst can be followed directly. After a request
accepted at edge E0 it is low at edges E0 + 1 to E0 + 511, so the next request
can be accepted at E0 + 512 at the earliest.

Requests always address the oldest finished symbol. A symbol is finished when
every slice has written all its samples to the buffers, at the time given in
section 4.3. An antenna can be
requested any number of times and in any order, and every request returns the
same stored data. ``r0`` can take any value and can differ between requests.
The block moves to the next symbol when it accepts the request for the fourth
distinct antenna of the current one, so every symbol needs at least four
requests, one for each antenna. Until the next symbol is finished,
``ifft_req_ready`` stays low. A symbol whose four antennas are not all
requested is never released, and once both halves hold symbols the input
stalls.

4.2 Bursts
----------

A burst is 512 beats. For a request accepted at edge E0, ``ifft_valid`` rises
at edge E0 + 8 and stays high for 512 cycles, so the IFFT engine takes beat b
at edge E0 + 9 + b. Beat 0 is thus taken 9 cycles after the request, within
the limit of 10. Lane l of beat b holds the sample of bin
(r0 + 8b + l) mod 4096 for the requested antenna. A lane is zero unless
(bin − ``in_start_bin``) mod 4096 < N for the symbol read. A burst cannot be
stopped or stalled.

A request accepted at E0 + 512 starts its first beat right after the last
beat of the running burst, so ``ifft_valid`` stays high across back-to-back
bursts. A request accepted later starts 9 cycles after its own acceptance.
``ifft_data`` is zero in every cycle with ``ifft_valid`` low, except in the
two cycles after a core reset takes effect (section 2).

4.3 Finish Latency
------------------

A symbol of L layers whose last beat is accepted at edge E is finished at
edge F = E + 24 + L + W. The fixed part covers the input and dispatch
pipeline, the L cycles that the last subcarrier takes on its slice's dispatch
bus, the slice datapath, the buffer write and the return of done to the read
sequencer. From F on the symbol can be requested. If it is the oldest
symbol and nothing else holds ``ifft_req_ready`` low (section 4.1),
``ifft_req_ready`` is high at F and a request can be accepted there, and it
is low at every edge before F.

W is the time that the symbol's last layer symbols wait in the dispatch FIFOs
and its last buffer words wait behind SRAM reads. It lies between 0 and 17
cycles, because a dispatch FIFO holds at most seven entries ahead of the last
one, which leave one every two cycles for L = 1, and reads hold a buffer for
at most three cycles in a row.

W is exactly 0 for a quiet symbol, which meets all of the following
conditions:

* no beat was accepted in the 16 edges before its ``in_sop`` beat,
* L is 2 to 4, or L is 1 and the symbol has at most two beats,
* every burst accepted before F had its last beat taken more than 16 edges
  before E.

A read delays only the writes of the antenna that it reads. Each slice writes
the two antennas of a pair (0 and 1, 2 and 3) in the same cycle, so W does
not change when the antennas of the running bursts are exchanged within a
pair. All slices have the same pipeline, so W also does not change when the
first bins of all symbols and the start bins of all requests are moved by
the same number of bins.

5 Register Port
===============

5.1 Transfers
-------------

The slave is an AHB-Lite slave on ``fabric_clk``. An address phase is taken
at an edge at which ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and
``ahb_hready`` are high. NONSEQ and SEQ are treated alike. ``ahb_hburst`` and
``ahb_hprot`` are ignored, so a burst is served as a sequence of single
accesses, each with its own wait states.

A supported access is a word access (``ahb_hsize`` = 2) to a word-aligned
address from 0x00 to 0x28. It crosses to the core domain, and the data phase
holds ``ahb_hreadyout`` low until the core side has answered. With the core
side idle, a read ends after about five wait states and a write after about
six, and a ``CAL_ANT3`` write takes about eleven. The count depends on the
phase of the two clocks and on traffic, so a testbench must wait for
``ahb_hreadyout`` and never count cycles. Only one access is in flight at a
time.

5.2 Responses
-------------

The responses are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response
   * - ``ahb_hsel`` low, IDLE or BUSY, or ``ahb_hready`` low
     - Nothing is taken. A selected IDLE or BUSY transfer gets a zero-wait
       OKAY.
   * - supported access, core out of reset
     - Wait states, then OKAY. A read returns the register value on
       ``ahb_hrdata`` in the last cycle.
   * - write to a read-only register (``ID``, ``SYMBOLS``, ``BURSTS``)
     - OKAY, nothing changes.
   * - ``ahb_hsize`` other than 2, address not word-aligned, or address above
       0x28
     - One wait state with OKAY, then ERROR for two cycles (``ahb_hresp``
       high with ``ahb_hreadyout`` low, then both high). The access never
       crosses and has no effect.
   * - supported access while the fabric side sees the core in reset
     - The same three-cycle ERROR response, without effect.
   * - supported access waiting for the core side when a core reset reaches
       the crossing
     - ERROR, as above, unless the core side had already answered, in which
       case OKAY with the answered data.

A new address phase can be taken in the second ERROR cycle. ``ahb_hrdata``
changes only at the end of a read that ends OKAY, and at the first edge of a
fabric reset that meets the answer of a read in flight, to that read's data.

6 Registers
===========

The registers are given in the following table. All are 32 bits wide and lie
in the core domain. Bits not listed read as zero and are ignored on write.
Every register returns to its reset value on a core reset, and none changes on
a fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5052_0100
     - block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [1:0] ``SUBSET``, the codebook subset (Specification, section 2.2)
   * - 0x08
     - ``PERM``
     - RW
     - 0xE4
     - [7:0], antenna a takes port ``PERM[2a+1:2a]``. The reset value maps
       antenna a to port a.
   * - 0x0C
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``TPMI_ERR``, [1] ``BINS_ERR``, [2] ``SOP_ERR``, [3] ``ORPHAN_ERR``
   * - 0x10
     - ``CAL_ROW``
     - RW
     - 0
     - [7:0] row of the next commit
   * - 0x14, 0x18, 0x1C, 0x20
     - ``CAL_ANT0`` to ``CAL_ANT3``
     - RW
     - 0
     - [27:16] I and [11:0] Q of the staged weight of antenna 0 to 3
   * - 0x24
     - ``SYMBOLS``
     - RO
     - 0
     - [15:0] symbols opened, wrapping
   * - 0x28
     - ``BURSTS``
     - RO
     - 0
     - [15:0] requests accepted, wrapping

A ``STATUS`` bit is set by its error and cleared by writing 1 to it. An error
in the same cycle as the clear leaves the bit set.

``CAL_ANT0`` to ``CAL_ANT3`` read back the staged weights, not the table,
which cannot be read. Writing ``CAL_ANT3`` stores its weight and commits
``CAL_ROW`` and the four staged weights to all eight slices. That write ends
OKAY only when every slice has written the row to its table SRAM.

``SYMBOLS`` counts every symbol that opens, symbols with a TPMI error
included. Symbols dropped for their bin count are not counted. ``BURSTS``
counts every accepted IFFT request.

7 Resets
========

7.1 Core Reset
--------------

``core_rst_n`` is asserted asynchronously. The assertion bypasses the top's
reset pipeline, so the reset takes effect at every core register by the
second ``core_clk`` edge after the fall (the first edge in the top, the
second behind each slice's pin register), and no port accepts a transfer
after that. A beat accepted or a burst sent before it is lost. The release
passes the two-stage synchroniser and four pipeline stages, so the core logic
runs again from the seventh edge after ``core_rst_n`` rises.

A core reset alone has the following effects:

* Every core-domain register of the top and the slices returns to its reset
  value, the register file included.
* Both buffer halves are free, the dispatch FIFOs and descriptor queues are
  empty, and any stored symbol is lost.
* A running burst is cut, and ``ifft_valid`` is low from the reset on.
* ``in_ready`` and ``ifft_req_ready`` are low, as given in sections 3.3 and
  4.1.
* The SRAM contents are kept, so the calibration table stays valid, except for
  a row whose commit ended with ERROR. After power-up they are undefined.
* The fabric side ends an access waiting for the core with ERROR once it sees
  the reset, and answers every access with ERROR while it sees the core in
  reset. An access that the core side answered before the reset reached the
  crossing ends OKAY, with its data for a read. An address phase taken while
  ``core_rst_n`` is low ends with ERROR, and one taken less than five
  ``fabric_clk`` cycles after it rises may end either way. One taken later is
  answered normally.
* A ``CAL_ANT3`` write that the reset meets before all slices have reported
  ends with ERROR (design review R17). The whole row must then be written
  again, all four ``CAL_ANT`` words followed by the commit, because the staged
  weights are reset too.

7.2 Fabric Reset
----------------

``ahb_hresetn`` is a synchronous reset of the fabric domain and is released
on a ``fabric_clk`` edge. A fabric reset alone has the following effects:

* The fabric side returns to idle with ``ahb_hreadyout`` high and
  ``ahb_hresp`` OKAY, and takes no address phase while the reset is asserted.
* An access in flight is abandoned without a response. An access whose last
  cycle, with ``ahb_hreadyout`` high, comes before the first edge of the reset
  has ended normally. A write that the core side had already taken is
  performed, and a ``CAL_ANT3`` commit then completes in every slice. A write
  not yet taken is lost. Software must write again what it cannot be sure of.
* The core side of the handshake returns to idle. The core registers, the
  tables and the traffic on the symbol input and the IFFT interface are not
  affected.
* A NONSEQ transfer in the first cycle after the release is taken and
  answered normally (design review R6).

7.3 Minimum Lengths
-------------------

``core_rst_n`` must be asserted for at least 32 ``core_clk`` cycles, and
``ahb_hresetn`` for at least 4 ``fabric_clk`` cycles, with both clocks
running at the frequencies of section 1. Both resets can be asserted and
released in any order and at any time relative to each other.

The core reset must last until every core register has been reset and the
fabric side has ended any access that waits for the core, since the core side
must not take that request again when it leaves reset. The steps are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 74 26

   * - Step
     - Time
   * - The assertion passes three pipeline stages and the slice pin register
       and clears every register at the next edge.
     - 5 core cycles
   * - In parallel, the fabric side sees the reset through two synchroniser
       stages with one cycle of phase, and its state register ends the
       waiting access and drops the request.
     - 4 fabric cycles, 10 core cycles
   * - The dropped request passes the core side's two-stage request
       synchroniser, which is held in reset meanwhile.
     - 2 core cycles
   * - **Required**
     - **12 core cycles**

The specified 32 cycles leave 20 cycles of margin. The six cycles of the
release pipeline add further margin, which is not counted.

The fabric reset must last until the core side has cleared a pending
acknowledge, because the fabric's acknowledge synchroniser starts from zero at
the release and would take a stale acknowledge as the answer to the first new
access. The steps are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 74 26

   * - Step
     - Time
   * - The fabric side takes the synchronous reset at its first edge.
     - 1 fabric cycle
   * - The core side sees ``ahb_hresetn`` through two synchroniser stages with
       one cycle of phase, and clears the acknowledge at the next edge.
     - 4 core cycles, 2 fabric cycles
   * - **Required**
     - **3 fabric cycles**

The specified 4 cycles leave one cycle of margin. If the core domain is in
reset at the same time, the acknowledge is cleared by that reset.

8 Concurrent Requests
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - ``CTRL`` or ``PERM`` written during a symbol
     - The open symbol keeps the values it was opened with (design review
       R16). A write that ends before the ``in_sop`` beat of a symbol is
       accepted applies to that symbol. For a write whose data phase overlaps that acceptance, the
       order is free, and the write applies from that symbol or from the
       next.
   * - ``CAL_ANT3`` commit during traffic
     - Each slice writes the row at its own cycle. A subcarrier of that row
       in flight may use the old or the new weights, and one group can use
       both in different slices. The order is free. Rows are written between
       the symbols whose weights matter.
   * - ``CAL_ROW`` or ``CAL_ANT`` written while a commit runs
     - Cannot occur, since the commit holds the bus until every slice has
       reported.
   * - ``STATUS`` clear in the cycle of a new error of the same bit
     - The bit stays set.
   * - ``SYMBOLS`` or ``BURSTS`` read while it counts
     - The value before or after the event. The order is free.
   * - two symbols waiting for one buffer half
     - The second waits with ``in_ready`` low until the half is released.
   * - antenna requested twice for one symbol
     - The same data again. Only the fourth distinct antenna moves the block
       to the next symbol.
   * - request with no finished symbol
     - Not accepted, since ``ifft_req_ready`` is low.
   * - request while a burst runs
     - Accepted at the earliest 512 cycles after the running burst's request,
       then sent back to back.
   * - ``in_sop`` in mid-symbol, beats with no symbol open, invalid bin count
       or TPMI
     - As given in section 3.2.
   * - AHB access meeting a core reset
     - As given in section 7.1.
   * - AHB access meeting a fabric reset
     - As given in section 7.2.
   * - core reset during a burst or a symbol
     - The burst is cut and every stored or incoming symbol is lost. The IFFT
       engine discards the partial burst.
   * - core and fabric reset together
     - Both sets of effects. Their order is free.
