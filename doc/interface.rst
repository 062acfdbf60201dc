Wickham-FSA interface
=====================

Wickham-FSA reads two packed, tiled eye surfaces back at full resolution.
A span request names one output row segment for both eyes, texels arrive on
the fill stream, and each accepted span returns one pixel beat of 16 pixels
for every eight columns.
This document gives what is seen at the ports and registers of the top
(``wfsa_top``) and of the hardened tile (``wfsa_tile``).
Everything a testbench needs to predict the ports is stated here.

Clocks and resets
-----------------

======================  =========  ==========================================
Signal                  Direction  Description
======================  =========  ==========================================
``core_clk``            in         core clock, 1.0 ns
``core_rst_n``          in         core reset, active low, asynchronous
``reg_clk``             in         register port clock, 4.0 ns, asynchronous
                                   to ``core_clk``
``reg_rst_n``           in         register port reset, active low,
                                   asynchronous
``test_mode``           in         0 in functional operation
``scan_en``             in         scan shift enable, 0 in functional
                                   operation
``scan_in[16:0]``       in         scan chain inputs
``scan_out[16:0]``      out        scan chain outputs
======================  =========  ==========================================

Either clock may run slower than its nominal period, as long as
``core_clk`` is not slower than ``reg_clk``.
The access latency formula (section Register port) holds at any such pair
for a request whose ``reg_req`` is still low at the first ``reg_clk`` edge
after ``reg_ack`` falls, and for every request while ``Tcore`` is at most
two thirds of ``Treg``.
Otherwise a request can take up to two ``reg_clk`` cycles more (its
request level rises on the third edge in place of the second), while the
core clears the previous acknowledge.
The clocks may also stop, ``reg_clk`` while the register port is idle
(``reg_req`` and ``reg_ack`` low) and ``core_clk`` while no transfer is in
flight.

Each reset is asserted asynchronously and released synchronously to its own
clock by one synchronizer at the top.
With ``test_mode`` high the synchronizer is bypassed and the reset port
drives the logic directly, and ``test_mode`` changes only while both resets
are asserted.

Minimum reset lengths:

* ``core_rst_n`` low for at least 32 ``core_clk`` cycles.
* ``reg_rst_n`` low for at least 8 ``reg_clk`` cycles.

Both clocks must run during a reset.
The core length covers the two-stage synchronizer, the four-stage reset
pipeline into the tiles and a flush of every pipeline register that has a
reset.
The register length covers the port registers and lets the core side see
the request fall, which takes at most four ``core_clk`` cycles.

Span stream
-----------

``span_valid``, ``span_ready`` and ``span_data[127:0]`` form a valid/ready
stream on ``core_clk``.
A span is accepted at a rising edge where both ``span_valid`` and
``span_ready`` are high.

=============  ============  =================================================
Bits           Field         Meaning
=============  ============  =================================================
``[11:0]``     ``y``         output row
``[23:12]``    ``x0``        first column, bits ``[14:12]`` are ignored (a
                             multiple of 8)
``[31:24]``    ``beats_m1``  number of beats minus one (1 to 256 beats)
``[34:32]``    ``grow0``     region-grid row of eye 0
``[35]``       ``blank0``    eye 0 is blank in this span
``[38:36]``    ``grow1``     region-grid row of eye 1
``[39]``       ``blank1``    eye 1 is blank in this span
``[127:40]``   reserved      not read, kept for later formats
=============  ============  =================================================

Beat ``m`` of a span covers columns ``x0 + 8m`` to ``x0 + 8m + 7`` of row
``y`` in both eyes.
Columns are 12-bit values and wrap modulo 4096.

Fill stream
-----------

``fill_valid``, ``fill_ready``, ``fill_addr[13:0]``, ``fill_keep[7:0]`` and
``fill_data[511:0]`` form a valid/ready stream on ``core_clk``.
A fill beat carries eight 64-bit words, word ``i`` in
``fill_data[64i+63:64i]``.

* Words 0 to 3 are written to banks 0 to 3 of tiles 0 to 3 (eye 0) at word
  address ``fill_addr[6:0]``.
* Words 4 to 7 are written to banks 0 to 3 of tiles 4 to 7 (eye 1) at word
  address ``fill_addr[13:7]``.
* ``fill_keep[i]`` high enables word ``i``.
  A word whose keep bit is low leaves the buffer word unchanged.

The four tiles of one eye therefore hold identical buffer contents.

Buffer word and texel mapping
-----------------------------

A texel is RGB10, ``{R[29:20], G[19:10], B[9:0]}``.
A buffer word holds a texel pair.

============  ============================================================
Bits          Contents
============  ============================================================
``[29:0]``    texel at the even column of the pair
``[59:30]``   texel at the odd column
``[63:60]``   stored as filled, read only by BIST
============  ============================================================

Texel ``(u, v)`` (12-bit integer coordinates, modulo 4096) of a region with
window offset ``w`` lies in:

* bank ``b = 2 * v[0] + u[1]``,
* word ``{t, v[2:1], u[2]}`` with ``t = (u[6:3] + w) mod 16``,
* slot ``u[0]`` of that word.

The surface is stored in 8 x 8 texel tiles whose tile index is
``v[11:3] * 512 + u[11:3]``, so ``u[6:3]`` is the low four bits of the tile
index.
The four banks of a tile hold a direct-mapped window of 16 surface tiles
(128 texel columns by 8 texel rows, offset by ``w`` tiles), and one fill
beat gives each eye a block of 4 x 2 texels.
The producer keeps the window.

Region descriptors
------------------

Each eye has 64 regions in an 8 x 8 grid.
Descriptor ``d = 8 * row + column`` is held in words ``2d`` and ``2d + 1`` of
its eye's descriptor SRAM.

Word ``2d``:

=============  ============  ===============================================
Bits           Field         Meaning
=============  ============  ===============================================
``[11:0]``     ``x_lo``      first column of the region
``[23:12]``    ``x_hi``      first column after the region
``[35:24]``    ``y0``        row origin
``[38:36]``    ``band_l``    blend band at the left edge, in columns
``[41:39]``    ``band_r``    blend band at the right edge, in columns
``[45:42]``    ``win``       window offset ``w``, in surface tiles
``[63:46]``    reserved      stored and returned, not used
=============  ============  ===============================================

Word ``2d + 1``:

=============  ============  ===============================================
Bits           Field         Meaning
=============  ============  ===============================================
``[19:0]``     ``u0``        texel column origin, unsigned, 8 fraction bits
``[39:20]``    ``v0``        texel row origin, unsigned, 8 fraction bits
``[51:40]``    ``su``        column scale, unsigned, 10 fraction bits
``[63:52]``    ``sv``        row scale, unsigned, 10 fraction bits
=============  ============  ===============================================

The SRAM and register reads keep the values as written.
When a row table is loaded into the tiles, the values are bounded so that
every pixel has a defined result:

* ``x_lo[2:0]`` and ``x_hi[2:0]`` are taken as zero,
* ``band_l`` and ``band_r`` above 4 are taken as 4,
* ``su`` and ``sv`` above ``0x400`` (1.0) are taken as ``0x400``,
* ``band_l`` of column 0 and ``band_r`` of column 7 are taken as zero.

Software must keep two rules that the hardware does not check:

* Margin. Texels are read up to ``4 * scale + 1`` texels outside a region's
  own texel range, because the neighbour of a blended pixel samples across
  the edge and the bilinear filter reads the next column and row.
  The renderer stores that margin around each region, and ``(u0, v0)``
  points inside it.
* Window. Two different texels read by one span never share a buffer word
  (a texel of zero weight counts as no read).
  The window offsets of the regions in one grid row are chosen to keep
  them apart.

Pixel result
------------

For each pixel ``(X, Y)`` of eye ``e`` in a span, with the eye's row table
for the span's grid row (columns ``c`` = 0 to 7, bounded as above):

1. If the eye is blank in the span, the pixel is 0.
2. The region is the lowest ``c`` with ``x_lo[c] <= X < x_hi[c]``
   (unsigned compares).
   With no such ``c`` the pixel is 0.
3. Blend band.
   If ``c < 7`` and ``x_hi[c] - X <= band_r[c]``, the neighbour is ``c + 1``
   with ``k = x_hi[c] - X`` and ``b = band_r[c]``.
   Otherwise, if ``c > 0`` and ``X - x_lo[c] < band_l[c]``, the neighbour is
   ``c - 1`` with ``k = X - x_lo[c] + 1`` and ``b = band_l[c]``.
   Otherwise the pixel has no neighbour.
4. Each sample ``S(r)`` of region ``r`` is the bilinear filter below.
5. Without a neighbour the pixel is ``S(c)``.
   With neighbour ``n`` each channel is
   ``(S(c) * (16 - g) + S(n) * g + 8) >> 4``, where ``g`` is the
   neighbour weight from the table below.

Release 1.5 changes the weights of band 4 to fall in even steps, as bands 2
and 3 do.
Release 1.4's row is kept beside it for silicon of that release.

=================  =====  =====  =====  =====
Band ``b``         k = 1  k = 2  k = 3  k = 4
=================  =====  =====  =====  =====
1                  4
2                  5      3
3                  6      4      2
4                  7      5      3      1
4, release 1.4     6      5      3      2
=================  =====  =====  =====  =====

Sample ``S(r)``, with all fields from region ``r``:

* ``dx = X - x_lo`` and ``dy = Y - y0``, each as a signed 13-bit value,
* ``u = (u0 + ((dx * su) >>> 2)) mod 2^20`` and
  ``v = (v0 + ((dy * sv) >>> 2)) mod 2^20``, where ``>>>`` is an arithmetic
  shift,
* ``ui = u[19:8]``, ``fu = u[7:0]``, ``vi = v[19:8]``, ``fv = v[7:0]``,
* ``T(a, b)`` is the texel at column ``ui + a`` and row ``vi + b`` (modulo
  4096), read with region ``r``'s window offset,
* for each channel, ``h0 = 256 * T(0,0) + (T(1,0) - T(0,0)) * fu`` and
  ``h1 = 256 * T(0,1) + (T(1,1) - T(0,1)) * fu``,
* ``o = 256 * h0 + (h1 - h0) * fv`` and the channel is
  ``(o + 32768) >> 16``.

A texel with zero weight (``fu = 0`` for column ``ui + 1``, ``fv = 0`` for
row ``vi + 1``) does not change the result, so the producer need not fill
it.
With scales at most 1.0 the two pixels of a pair read at most three texel
columns and two rows for one region, which is one word in each bank.

Pixel stream
------------

``pix_valid``, ``pix_ready`` and ``pix_data[479:0]`` form a valid/ready
stream on ``core_clk``, and ``pix_valid`` stays high, with ``pix_data``
unchanged, until the beat is accepted.
Each accepted span gives ``beats_m1 + 1`` beats, in span order, and spans
leave in the order they were accepted.

=====================  =====================================================
Bits                   Pixel
=====================  =====================================================
``[30k+29:30k]``       eye 0, column ``x0 + 8m + k``, for ``k`` = 0 to 7
``[30k+29:30k]``       eye 1, column ``x0 + 8m + k - 8``, for ``k`` = 8 to 15
=====================  =====================================================

Away from blend bands, with ``pix_ready`` held high and fills streaming at
no more than one new texel per pixel, the block returns one beat every cycle
(16 pixels a cycle).
A tile spends two fetch cycles on a pair that lies in a band, so a span
that crosses bands returns its beats more slowly.

Composition bus
---------------

``comp_out[511:0]`` equals ``comp_in[511:0]`` exactly two ``core_clk``
cycles earlier.
There is no handshake and no reset, and the bus keeps moving through a
core reset.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake.

===================  =========  ==============================================
Signal               Direction  Description
===================  =========  ==============================================
``reg_req``          in         request, held until ``reg_ack`` rises
``reg_write``        in         1 for a write, held with ``reg_req``
``reg_addr[8:0]``    in         64-bit word address, held with ``reg_req``
``reg_wdata[63:0]``  in         write data, held with ``reg_req``
``reg_ack``          out        access done, held until ``reg_req`` falls
``reg_rdata[63:0]``  out        read data, valid while ``reg_ack`` is high
===================  =========  ==============================================

The host raises ``reg_req`` with the other inputs, waits for ``reg_ack``,
lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next access.
``reg_rdata`` is zero after a write.

Access latency
~~~~~~~~~~~~~~

``reg_ack`` rises on the ``L``-th rising edge of ``reg_clk`` after
``reg_req`` rises, with

``L = 5 + floor(((2 + S) * Tcore + phase) / Treg)``

where ``Tcore`` and ``Treg`` are the two clock periods, ``phase`` is the
time from the ``reg_clk`` edge that raises the request level to the next
``core_clk`` edge (above 0 and below ``Tcore``), and ``S`` is the core's
service time in ``core_clk`` cycles from accepting the request to raising
its acknowledge.
The port registers ``reg_req`` on the first edge and raises the request
level on the second. The level passes the core's two-stage synchronizer
in two ``core_clk`` edges, the core accepts it on the next and raises its
acknowledge ``S`` cycles later. The acknowledge then takes the first
``reg_clk`` edge after it and one more through its own two-stage
synchronizer, and ``reg_ack`` rises on the edge after those.

=====================================================  ==========  ==========
Access                                                 ``S``       ``L`` at
                                                                   1.0 and
                                                                   4.0 ns
=====================================================  ==========  ==========
``0x100`` to ``0x1FF``                                 1           5
Descriptor: even write, odd write without its staged   3           6
word, any access while BIST is busy
Descriptor: read, odd write that commits a pair        4           6
Descriptor access that needs its eye's SRAM while a    up to 16    up to 10
table load of that eye runs                            more
=====================================================  ==========  ==========

An access therefore takes 5 to 10 ``reg_clk`` cycles from ``reg_req``
rising to ``reg_ack`` rising, with ``S`` from 1 to 20.
``reg_ack`` falls on the second ``reg_clk`` edge after ``reg_req`` falls,
so a host that lowers ``reg_req`` in the cycle in which it sees ``reg_ack``
completes an access, up to ``reg_ack`` falling, in 7 to 12 cycles.
The range holds for a request raised after the second ``reg_clk`` edge
that follows the release of the register reset.
The reset synchronizer holds the port until that edge, so an earlier
request takes one or two cycles more.
A reset during an access voids the bound.

Register map
~~~~~~~~~~~~

===================  ===============  ===  ==========================================
Address              Name             Acc  Contents
===================  ===============  ===  ==========================================
``0x000``-``0x07F``  ``DESC0``        RW   eye 0 descriptor words
``0x080``-``0x0FF``  ``DESC1``        RW   eye 1 descriptor words
``0x100``            ``BIST_CTRL``    W    bit 0: 1 starts memory BIST; reads 0
``0x101``            ``BIST_STAT``    R    bit 0 busy, bit 1 done,
                                           bits ``[33:2]`` tile buffer fails
                                           (tile ``t`` bank ``b`` at bit
                                           ``2 + 4t + b``), bit 34 eye 0
                                           descriptor SRAM fail, bit 35 eye 1
                                           descriptor SRAM fail
other                none             -    reads 0, writes have no effect
===================  ===============  ===  ==========================================

Descriptor writes are committed as pairs, through one staged word shared by
both eyes:

* A write of word ``2d`` is staged and not written to the SRAM.
  A later write of an even word of either eye replaces the staged one.
* A write of word ``2d + 1`` writes the staged word ``2d`` (when the staged
  word is for the same eye and ``d``) and word ``2d + 1`` to the SRAM in two
  consecutive cycles, then acknowledges.
  Without a staged word for that eye and ``d`` it writes word ``2d + 1``
  alone.
  Either way the staged word is then cleared, and the eye's reload flag is
  set.
* A read returns the SRAM word, never a staged value.
* Only descriptor writes made while BIST is not busy, and a core reset,
  change the staged word.
  Reads, accesses to ``0x100`` to ``0x1FF`` and BIST keep it.

A table load therefore never sees half a descriptor.

Descriptor accesses made while BIST is busy are acknowledged without effect,
and their reads return 0.

Row tables
----------

Each eye has a loaded row table (the eight descriptors of one grid row),
held in that eye's four tiles, a valid flag and a reload flag.
Before the dispatcher deals the first beat of a span, it loads an eye's
table from that eye's SRAM when the table is not valid, when the span names
another grid row than the loaded one, or when the reload flag is set.
The first SRAM read of a load clears the reload flag, so a commit during a
load causes one more load at the next span.
A load waits until every job of that eye has passed region select in its
tile, so jobs dealt earlier keep the table they were dealt with.
No other event starts a load, so register reads, staged writes and spans of
the loaded rows cause none.
With ``pix_ready`` held high, spans of the loaded rows offered back to back
and no pair in a blend band, beats leave on consecutive cycles.

Order where requests meet
-------------------------

========================================  ====================================
Requests                                  Outcome
========================================  ====================================
Fill accepted before a span or at the     visible to every pixel of the span
same edge
Fill accepted after a span, same word     free: the span may see the old or
as a word the span reads                  the new word, so the producer must
                                          not overwrite a word that an
                                          unfinished span reads (a texel of
                                          zero weight counts as no read)
Read and fill on one word in one cycle    the read returns the old word
Descriptor commit acknowledged before a   the span uses the new descriptor
span is accepted
Descriptor commit acknowledged after a    free: old or new descriptor, never
span is accepted                          half of each
Register read of a staged word            the SRAM word
BIST start during traffic                 ``span_ready`` and ``fill_ready``
                                          fall; spans and fills already
                                          accepted finish in full and their
                                          beats are delivered; BIST runs once
                                          the fill path and the tiles are
                                          empty
Span or fill after BIST                   both row tables are invalid, and
                                          buffer and descriptor contents are
                                          undefined until written again
========================================  ====================================

A span is unfinished until its last beat has been accepted on the pixel
port.

Memory BIST
-----------

A write of 1 to ``BIST_CTRL`` bit 0 is acknowledged at once and starts
BIST, unless BIST is busy, in which case the write has no effect.
``BIST_STAT`` reads busy until the test ends, then done with the fail
bits, which stay until the next start or a core reset.
Each of the 34 macros gets March C-, ``up(w0) up(r0,w1) up(r1,w0)
down(r0,w1) down(r1,w0) up(r0)``, with all-zero and all-one 64-bit words.
Tile buffer writes go through the fill path and reads through the tiles'
bank ports, and each tile compares its own four banks.
A fail bit is set by any read that differs from the expected word.
``span_ready`` and ``fill_ready`` fall at the same edge for BIST and rise at
the same edge after it.
If no span is unfinished and no fill has been accepted in the four cycles
before ``fill_ready`` falls for BIST, they stay low for exactly 1,356
``core_clk`` cycles, and never for fewer when traffic must drain first.

Resets
------

No port accepts a transfer while the logic behind it is in reset.
``span_ready``, ``fill_ready`` and ``pix_valid`` are low while the core
reset is asserted, and ``reg_ack`` is low while the register reset is
asserted.
After the core reset ends, ``span_ready`` and ``fill_ready`` rise once the
tiles have left reset, after the seventh ``core_clk`` edge that follows the
release (the fifth with ``test_mode`` high).

=====================  =====================================================
Reset                  Discards
=====================  =====================================================
``core_rst_n``         the span input register and every job and pixel in
                       flight, fills in the fill path, the buffer window
                       (the producer refills it before the next span), the
                       staged descriptor word, both row tables and reload
                       flags, BIST state and status, and the core side of a
                       register access
``reg_rst_n``          the register port's ``reg_clk`` registers and an
                       access in progress
=====================  =====================================================

Descriptor SRAM contents are kept over a core reset, except a descriptor
whose commit the reset cut.
An access in progress when ``reg_rst_n`` falls is abandoned: its write is
done in full or not at all, and no acknowledge is given for it.
An access in progress when ``core_rst_n`` falls is acknowledged either with
its result from before the reset, possibly while the reset is still
asserted, or after the reset ends, in which case it is done again and a
write may be done twice.
An access offered while the core is in reset is acknowledged only after the
core reset ends.

Tile interface
--------------

The tile is hardened once and placed eight times.
Every tile input is registered at the tile's edge, and every output comes
from a register, except ``bank_rdata``, which is captured by the tile's
read-data register with no logic in front of it.

========================  =========  ========================================
Port                      Direction  Description
========================  =========  ========================================
``core_clk``              in         core clock
``tile_rst_n``            in         synchronous reset, active low, held
                                     low for at least 32 ``core_clk``
                                     cycles
``job_valid``             in         a job this cycle
``job_data[24:0]``        in         ``{blank, y[11:0], x[11:0]}``, ``x``
                                     even
``job_credit``            out        one pulse for each job that leaves the
                                     input queue
``rgn_valid``             in         a region table write this cycle
``rgn_addr[3:0]``         in         table word ``2c + i`` (column ``c``,
                                     word ``i``)
``rgn_data[63:0]``        in         bounded descriptor word
``bank_ren[3:0]``         out        read enable of each bank
``bank_raddr[27:0]``      out        bank ``b``'s word address in
                                     ``[7b+6:7b]``
``bank_rdata[255:0]``     in         bank ``b``'s read word in
                                     ``[64b+63:64b]``
``pair_valid``            out        a pixel pair this cycle
``pair_data[59:0]``       out        ``{pixel x+1, pixel x}``
``pair_pop``              in         one pulse for each pair that the top
                                     has passed on (a returned credit)
``bist_en``               in         BIST owns the bank read ports
``bist_clear``            in         clears ``bist_fail``
``bist_rd``               in         a BIST read of all four banks
``bist_addr[6:0]``        in         word address of the BIST read
``bist_expect``           in         expected word is all ones (1) or all
                                     zeros (0)
``bist_fail[3:0]``        out        sticky fail bit of each bank
``scan_en``               in         scan shift enable
``scan_in[3:0]``          in         scan chain inputs
``scan_out[3:0]``         out        scan chain outputs
========================  =========  ========================================

Jobs.
The top may have at most 8 jobs outstanding in a tile, counting a job from
``job_valid`` until its ``job_credit``.
A job leaves the input queue only once the tile has reserved a place for its
pair in the output queue, so nothing after the input queue waits.

Region table.
The top writes the table only while no job that it dealt to the tile has
yet to return its credit, and no earlier than 4 cycles after it saw the last
credit, so that the last job has passed region select.

Bank reads.
``bank_ren``, ``bank_raddr`` at the tile's pins in cycle ``t`` are sampled
by the buffers at the end of cycle ``t``, and the top returns the words on
``bank_rdata`` in cycle ``t + 1``.
A tile reads each bank at most once a cycle.
``bank_raddr`` is significant only in a cycle where ``bank_ren`` is high,
and a bank's ``bank_rdata`` only in a cycle that follows a read of that
bank.

Pixel pairs.
The tile starts with 8 pair credits after reset, sends a pair only with a
credit, and gets one back for each ``pair_pop`` pulse.
Pairs leave in job order whenever the credits allow, with ``pair_valid``
rising 14 cycles after the job enters stage 0 (the register that takes it
from the input queue) for a pair without a second fetch and 15 with one.
A job that finds the input queue empty enters stage 0 three cycles after its
``job_valid`` at the pins (two after the input port register), so its
``pair_valid`` rises 17 or 18 cycles after ``job_valid``.

BIST.
``bist_en`` is raised only when the tile holds no job.
A ``bist_rd`` at the tile's pins in cycle ``t`` reads all four banks at
``bist_addr`` with ``bank_ren`` high at the pins in cycle ``t + 2``, and
its result is in ``bist_fail`` by cycle ``t + 6``.
With no read in flight, a ``bist_clear`` at the pins in cycle ``t`` gives
``bist_fail`` 0 from cycle ``t + 2``, and a tile reset clears ``bist_fail``.
