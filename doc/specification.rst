Huacho-RIE specification
========================

Huacho-RIE is the raster rotation and imposition engine of a production
printer's image controller. It takes compressed halftone bands (2-bit pixels)
from an AXI4-Stream, turns every column of the band into a stream of run codes,
stores those streams in DRAM through an AXI4 master, and later reads the rotated
pages back, merges up to ``MERGE_SOURCES`` placed pages into the lines of a sheet
band, and sends the sheet PackBits-coded to the print engine's video interface.
It is one flat block, ``rie_top``, on IHP SG13G2 with ten SRAM macros.

This document is the plan of the block. The ports and every rule that a
testbench needs are in the interface description. The reference model follows
this text, and where the two disagree this text is right.

Rotation direction
------------------

We rotate counterclockwise. The pixel in page row ``r`` and column ``c`` of a
page ``W`` columns wide lands on sheet line ``W - 1 - c`` (counted from the
page's first sheet line) at position ``r`` (counted from the page's position
offset). For a page with rows ``a b`` and ``c d`` the sheet lines are ``b d``
then ``a c``. A sheet line is therefore one page column read top to bottom,
taken from the rightmost column first. Bands follow each other down the page,
so band ``b`` continues every column where band ``b - 1`` ended.

Jobs
----

Everything the engine does is a job, started by a configuration packet on the
band input. There are two kinds:

* a rotation job, which decodes one band of one page (up to 2,048 columns by
  4,096 rows) and leaves 256 column-group segments and a directory in DRAM;
* a merge pass, which reads the segments of up to ``MERGE_SOURCES`` pages and
  produces a sheet band, either PackBits-coded on the sheet output or as an
  intermediate in DRAM that a later pass reads as one source.

Jobs run one at a time in stream order. A job ends when all its DRAM writes have
their responses and its status record has been written and acknowledged. Only
then is the next configuration packet accepted. A merge pass therefore never
starts before the writes of any earlier job are complete, which AXI4 does not
guarantee by itself (a read may overtake a write to the same address).

Configuration packets
---------------------

A configuration packet is a sequence of beats with ``s_band_tuser`` high, the
last one with ``s_band_tlast`` high. Byte 0 of the first beat gives the packet
type. All fields are little-endian bit ranges of the 64-bit beat. Reserved bits
are written as zero and ignored. Configuration beats carry all eight bytes,
with ``s_band_tkeep`` all ones.

Rotation (tile) packet, type 1, four beats:

======  ========  =====================================================
beat    bits      field
======  ========  =====================================================
0       7:0       type, 1
0       15:8      job identifier, echoed in the status record
0       16        coding, 0 for PackBits, 1 for run-length tokens
0       42:32     tile width in columns, minus one (1 to 2,048 columns)
0       59:48     band height in rows, minus one (1 to 4,096 rows)
1       31:0      segment base address (multiple of 32)
1       63:32     segment stride in bytes (multiple of 32)
2       31:0      directory address (multiple of 32)
2       63:32     status record address (multiple of 8)
3       11:0      band index, echoed in the status record
======  ========  =====================================================

The band's data follows as beats with ``s_band_tuser`` low, the last one with
``s_band_tlast`` high.

Merge packet, type 2, three header beats and then three beats for each source
used:

======  ========  =====================================================
beat    bits      field
======  ========  =====================================================
0       7:0       type, 2
0       15:8      job identifier
0       18:16     sources used, 1 to ``MERGE_SOURCES``
0       20        destination, 0 for the sheet output, 1 for a DRAM
                  intermediate
0       43:32     sheet band lines, minus one (1 to 4,096 lines)
0       63:48     sheet line length in pixels, minus one
1       31:0      intermediate segment base (multiple of 32)
1       63:32     intermediate segment stride in bytes (multiple of 32)
2       31:0      intermediate directory address (multiple of 32)
2       63:32     status record address (multiple of 8)
3+3s    31:0      source s: segment base of band 0
3+3s    63:32     source s: directory address of band 0
4+3s    31:0      source s: segment stride (between groups) in bytes
4+3s    63:32     source s: band stride in bytes (segments and directory)
5+3s    15:0      source s: position offset on the line
5+3s    31:16     source s: first sheet line of the page
5+3s    42:32     source s: page width in columns (or lines), minus one
5+3s    55:48     source s: bands, minus one
5+3s    56        source s: the source is an intermediate
======  ========  =====================================================

A packet of another type, a packet whose length is not the one its type and
source count give, or a merge packet with zero sources or more than
``MERGE_SOURCES`` is discarded whole. No job runs and no status record is
written for it.

Band coding
-----------

A band is coded row by row, top row first, and no code crosses a row end. A
row of ``W`` pixels holds ``ceil(W / 4)`` pixel bytes. Pixel ``c`` of a row sits
in byte ``c / 4``, in bits ``7 - 2 (c mod 4)`` and ``6 - 2 (c mod 4)``, so the
first pixel is in the top bits. Pad pixels at the end of the last byte of a row
are ignored. Data bytes are taken from each beat in order from ``tdata[7:0]``,
and only bytes whose ``tkeep`` bit is set count. ``tkeep`` is contiguous from
bit 0.

PackBits (coding 0) codes the pixel bytes of each row. A header byte ``h`` from
0 to 127 is followed by ``h + 1`` literal bytes. A header from 129 to 255 is
followed by one byte that repeats ``257 - h`` times. A header of 128 is skipped.

A run-length token (coding 1) is one byte, ``{level[1:0], count minus one[5:0]}``,
and gives a run of 1 to 64 pixels of that level.

Errors in the band data are tolerated and reported in the status record:

* A packet or token that runs past the row end is cut at the row end, and the
  input error bit is set. The next byte starts the next row, and the bytes of
  a cut literal that lie past the row end start it.
* If ``s_band_tlast`` comes before the last row is complete, the rest of the
  band is taken as level 0 and the framing error bit is set.
* If the last row completes before ``s_band_tlast``, the remaining bytes up to
  and including the ``tlast`` beat are discarded and the framing error bit is
  set.
* A beat with ``s_band_tuser`` high in the middle of band data ends the band
  as an early ``tlast`` would, without being consumed. It is then taken as the
  next configuration packet.
* Data beats outside a rotation job are discarded.

Column codes
------------

Every column of the band becomes a stream of 16-bit codes, top to bottom:

=======  =========================================================
bits     field
=======  =========================================================
15:14    level (run) or first pixel (literal)
13:11    lane, the column number modulo 8
10       kind, 0 for a run, 1 for a literal
9:0      run length (1 to 1,023), or pixels 2 to 6 of a literal
=======  =========================================================

In a literal, pixel ``k`` (``k`` from 2 to 6) sits in bits ``2k - 3`` and
``2k - 4``, so pixel 2 is in bits 1:0. A code with kind 0 and length 0 is an
empty slot and is skipped by every reader. A literal is always valid, whatever
its payload.

Each column is coded by this state machine, which the lanes and the model both
follow exactly. The state is either *collect* with a list of up to five pixels,
or *run* with a level and a length.

#. At the band's first row the state is collect with an empty list.
#. In collect, a new pixel is appended. When the list holds six pixels, a run
   of length 6 starts if they are all equal (no code), and otherwise a literal
   of the six is emitted and the list is emptied.
#. In run, a pixel of the run's level extends the run. If the run already has
   1,023 pixels, a run code of 1,023 is emitted instead and the state becomes
   collect with the new pixel. A pixel of another level emits the run code and
   starts collect with the new pixel.
#. After the last row, five close steps are applied. A close step in run emits
   the run code and empties the state. A close step in collect with a
   non-empty list emits a run code for the leading pixels that equal the first
   one, and removes them from the list.

Every code therefore covers at least six pixels, except the last codes of a
column, which may be runs of 1 to 5 pixels. A band of height ``H`` gives at most
``ceil(H / 6) + 5`` codes a column.

Group segments
--------------

Columns ``8g`` to ``8g + 7`` form group ``g``. The codes of a group go into one
segment in the order they are produced: row by row, and within a row from
lane 0 to lane 7. The close steps follow the last row, step by step. Codes are
packed four to a 64-bit word, the first in bits 15:0, and the last word of a
segment is filled with empty slots. Word ``n`` of group ``g`` lies at
``segment base + g x segment stride + 8n``. Groups beyond the tile width have
empty segments. Only the words of a segment are written, in bursts of up to
four beats at 32-byte boundaries, and a last chunk of fewer than four words
is a shorter burst.

The directory is 256 16-bit entries at the directory address, entry ``g`` in
bits ``16 (g mod 4) + 15 : 16 (g mod 4)`` of the word at
``directory address + 8 (g / 4)``. Entry ``g`` is the length of segment ``g`` in
words. A 4,096-row band needs at most 1,376 words a segment, so software must
give a segment stride of at least 11,008 bytes for such a band.

Merge pass
----------

A merge pass builds ``lines`` sheet lines of ``length`` pixels each. Source ``s``
covers sheet lines ``first`` to ``first + width - 1``. On sheet line ``L`` it
reads

* for a page, column ``c = width - 1 - (L - first)``, which is lane ``c mod 8`` of
  group ``c / 8``;
* for an intermediate, segment ``L - first`` with lane 0.

For each band ``b`` from 0 to ``bands - 1`` the source reads the directory entry
of its group at ``directory address + b x band stride`` and then the whole
segment at ``segment base + b x band stride + group x segment stride``, in
bursts of up to four beats at 32-byte boundaries. It keeps the non-empty codes
of its lane, in order, and lays them along the line from its position offset
on. Positions at or beyond the line length are dropped.

Each sheet position takes the level of the lowest-numbered source that covers
it, and level 0 where none does. Software gives the pages in priority order,
first page first. A sheet with more pages than sources is merged in several
passes, from the lowest-priority pages up: each pass but the last writes an
intermediate, and the next pass reads it as its highest-numbered source. White
in an intermediate then never hides a page of higher priority. An intermediate
of more than 2,048 lines is read back as the two highest-numbered sources, the
second with its segment base, directory address and first line moved by 2,048
lines.

An intermediate line is coded as runs of maximal length (adjacent runs of one
level joined), each split into run codes of at most 1,023 pixels, all with
lane 0. Line ``L`` of the pass goes to ``intermediate base + L x stride`` and its
length in words to 16-bit entry ``L`` of the intermediate directory. A 4,096-line
pass has an 8 KiB directory. As for segments, only the words of a line are
written, and a last chunk of fewer than four words is a shorter burst. Entries
of the last directory word past the pass's last line are written as 0.

Sheet output
------------

Each sheet line is sent as pixel bytes, four pixels to a byte with the first
pixel in the top bits, and ``ceil(length / 4)`` bytes a line, the pad pixels 0.
The bytes of one line are PackBits-coded as follows, starting at the line's
first byte:

* where the next byte repeats at least once, a repeat packet of the run,
  at most 128 bytes;
* otherwise a literal packet that takes bytes until it holds eight, or the
  line ends, or the next two bytes are equal.

The coded bytes of a line are packed eight to a beat from ``tdata[7:0]`` up,
``tkeep`` marks the bytes of the last beat, and ``m_sheet_tlast`` is high on
the last beat of every line. Lines never share a beat.

A job abort closes the sheet line in progress with the bytes already coded,
so that line also ends with ``m_sheet_tlast``, on a beat with ``tkeep`` 0 if
none of its bytes is left. The cut line may end inside a packet, for example
a header without its data byte. A line none of whose bytes has reached the
sheet output is not sent.

Status record
-------------

Every job that runs ends with one 64-bit word written at its status address
(burst of one, all strobes set):

======  ==============================================================
bits    field
======  ==============================================================
7:0     job type, 1 or 2
15:8    job identifier
16      done, always 1
17      input error (a code that ran past a row end)
18      framing error (``tlast`` early or late, or a configuration beat
        inside band data)
19      an AXI4 write or read response other than OKAY
20      failed, because the fabric side was reset during the job
26:24   longest staging read seen in the job, in core cycles from read
        request to drain register (rotation only)
39:28   band index (rotation), 0 in a merge record
63:40   rotation: total words of the 256 segments; merge: lines produced
======  ==============================================================

Memory map of the staging store
-------------------------------

The staging store holds 2,048 words of 64 bits in four RM_IHPSG13_1P_512x64
macros, two banks of two. Each group owns one chunk of four words in each bank.
Word ``n`` of group ``g`` goes to

* bank ``n[2]``, so chunks alternate between banks,
* macro ``n[0]`` of that bank,
* row ``{g[7:0], n[1]}``.

======  ======  ======  ===================
macro   bank    n[0]    words of a chunk
======  ======  ======  ===================
S0      0       0       n mod 8 = 0, 2
S1      0       1       n mod 8 = 1, 3
S2      1       0       n mod 8 = 4, 6
S3      1       1       n mod 8 = 5, 7
======  ======  ======  ===================

The two words that one cycle can produce (``n`` and ``n + 1``) never meet in one
macro. Every group uses all four macros, so even a one-group tile spreads its
writes and reads evenly.

A read for the drain takes a fixed path of four core cycles, from the drain's
read request register through the macro and the capture register beside its
pins to the bank multiplexer and the drain register. Drain reads win at the
macro over writes.

Units and data flow
-------------------

========================  ============================================
unit                      function
========================  ============================================
``rie_band_in``           registers the band input, splits configuration
                          beats from data beats
``rie_config``            parses configuration, sequences jobs, writes
                          status records
``rie_band_decoder``      PackBits or run-length to one word of eight
                          pixels a cycle, then the close steps and the
                          tail flush
``rie_lane_array``        eight ``rie_column_lane`` and the accumulators
``rie_compactor``         packs codes into group tail words and full words
``rie_staging``           write buffer, staging macros, chunk table
``rie_drain``             chunk reads, directory, write arbiter, response
                          count
``rie_axi_master``        core and fabric halves of the AW, W, B, AR and R
                          FIFOs, and the AXI4 channel registers
``rie_merge``             ``MERGE_SOURCES`` copies of ``rie_merge_source``,
                          the advance step and the intermediate writer
``rie_packbits_encoder``  runs to pixel bytes to PackBits packets
``rie_sheet_out``         packets to 64-bit beats and the sheet output
========================  ============================================

``MERGE_SOURCES`` is a parameter of ``rie_top`` and is built as 3. The plan
allowed 3 to 6 and asked for the value that comes nearest 32,000 placed cells.
The first synthesis at 4 sources gave 170,871 cells before buffer removal
(about 103,000 instances once placed), far above that estimate, so the smallest
value was taken (runs r01 and r02 in the run table).

The unit interfaces are in the section "Unit interfaces" below.

Column update pipeline
----------------------

A pixel word takes five cycles from the decoder's output register to the
accumulator write-back:

#. transport to the lane channel,
#. accumulator read address register at the macro pins,
#. macro read (port A), data into a register beside the pins,
#. lane update, code and new accumulator into the write register,
#. write on port B.

A read is written back three edges after the macro samples it. The three
youngest updates are therefore forwarded into the update stage, youngest
first, and the port-A read is not issued when its address equals the port-B
write address of the same edge, because the macro has no conflict handling.
A tile of one group, whose words all hit one address, is correct at full rate.

The accumulator of a column is 16 bits:

=======  =========================================================
bits     field
=======  =========================================================
15       mode, 0 collect, 1 run
14:13    run: level
9:0      run: length
14:12    collect: number of pixels held (0 to 5)
9:0      collect: pixel ``k`` of the list in bits ``2k + 1 : 2k``
=======  =========================================================

On the band's first row the accumulator read is ignored and taken as collect
with an empty list. Lanes ``2k`` and ``2k + 1`` share accumulator macro ``Ak``,
lane ``2k`` in the low half.

Tail words
----------

The tail word of group ``g`` is 64 bits in T0 (low half) and T1 (high half) at
address ``g``:

=======  =========================================================
bits     field
=======  =========================================================
47:0     up to three pending codes, the oldest in bits 15:0
49:48    number of pending codes
63:50    word count of the segment so far
=======  =========================================================

Each cycle's codes are appended behind the pending ones, in lane order. Each
complete four-code word leaves with its word number, at most two a cycle. A
tail that has not been written in this band reads as empty: the compactor
keeps one valid bit a group, cleared at the band's first pixel word. The tail
read-modify-write spans five edges from the read to the write, with register
stages between the compactor and each of T0 and T1, and every update still in
flight is forwarded.

Flow control and throughput
---------------------------

The pipeline from the decoder to the staging write buffer never stalls. The
decoder issues a word only when the write buffer has room for two words for
every word in flight, which is the most that one pixel word can produce
(three pending codes and eight new ones). The buffer holds 40 words.

A word whose chunk slot still holds an undrained chunk waits at the head of the
buffer, and the words behind it wait too. The drain never waits on a write, so
this never deadlocks. To keep rotation at full rate when every column emits in
the same row (two-row horizontal stripes), the drain starts no new chunk in a
bank while a writable word at the head of the buffer is for that bank. A word
blocked by an undrained chunk is not writable and does not hold the drain
back.

Because every code but a column's last covers six pixels, one pixel word makes
at most 8/6 codes on average, a third of a word a cycle. The drain moves one
word a cycle on the core side and the fabric side 150/118 = 1.27 words a core
cycle, so the store drains faster than any band fills it, whatever its content.
The run-length coding needs one byte for a run of one pixel, so one input beat
serves one pixel word even for single-pixel runs, and PackBits needs at most
four bytes a word.

The chunk table holds one full bit for each of the 512 chunk slots and, for
each group, the index of the last chunk completed. A group has at most two
complete undrained chunks, the last one and the one before it, one in each
bank, so the slot's bank gives which of the two it holds.

Clocks, resets and modes
------------------------

==============  =========  ============================================
clock           period     domain
==============  =========  ============================================
``clk_core``    8.474 ns   everything except the AXI4 channel logic
``clk_fabric``  6.666 ns   fabric halves of the FIFOs and the AXI4 port
==============  =========  ============================================

The clocks are asynchronous. Every signal between them goes through a
``rie_sync`` two-flop synchronizer or a ``rie_async_fifo`` (Gray-coded
pointers). In scan shift both clocks run at 40 ns.

Each reset is asserted asynchronously in its own domain and released through
a ``rie_reset_sync``. The reset of the other domain also enters each domain
through a synchronizer, both at assertion and at release, so that it never
clears live logic at a random moment. In test mode the synchronizers are
bypassed and the reset pins reach every flop.

A core reset alone clears the core logic and holds ``s_band_tready`` and
``m_sheet_tvalid`` low. The fabric side, on seeing it, finishes every write
burst whose address is already in its AW output register or accepted. Every
beat of those bursts that enters its W output register after it has seen the
reset is sent with ``WSTRB`` zero, including the beats it already holds. It
collects every outstanding write and read response, clears its FIFO halves,
and then waits for the core side to be released. A burst's first W beat is
sent only once its address is in the AW output register, so no data can be
accepted without its address.

A fabric reset alone clears the fabric logic and holds every AXI4 valid and
ready low. The core side, on seeing it, clears its FIFO halves and its count
of outstanding responses, aborts the job in flight, and, once the fabric side
is back, writes that job's status record with the failed bit set. A rotation
job so aborted discards the rest of its band data up to ``tlast``. A sheet
beat already offered stays until ``m_sheet_tready`` takes it, and no further
sheet beat is offered until the FIFOs are usable again.

Either way the FIFOs are usable again only once both halves have been released
and each has seen the other's release, and until then no port accepts a
transfer.

Scan uses eight chains, each in one clock domain. The clock gates
(``rie_clock_gate`` on sg13g2_slgcp_1) open in shift through their test enable,
which is ``scan_en``. The SRAMs are outside the chains.

Clock trees
-----------

The core tree starts at the ``clk_core`` pin on the south edge. The tree
builder gives the clock gates a tree of their own and the registers another,
and it balances the two, so that a register behind a gate and an ungated one
see about the same latency. Both trees are built from sg13g2_buf_16, with a
repeater every 200 um of wire and at most eight sinks on a leaf, because the
cells' fanout limit of 8 holds on clock nets too.

The insertion delay follows from the number of stages. At the slow corner a
buf_16 driving 40 to 70 fF of wire and pins takes 0.11 to 0.14 ns, about
0.125 ns a stage. The pin itself, driven by the buf_4 of the port budget into
about 0.4 pF, takes 0.5 ns. From the south pin to the far corner of the
staging channel is about 2.8 mm of wire, so the gate tree has about ten
stages, then the clock gate (0.21 ns), then two to eight stages behind the
gate for the 12 to 198 registers that a gate serves. The deepest gated
register is therefore about 0.5 + 10 x 0.125 + 0.21 + 8 x 0.125 = 2.96 ns
behind the pin, plus wire, and the ungated registers are delayed to match.
The spread comes from the gates with short subtrees and from the stage delay
varying by 0.03 ns over 20 stages.

=============================  ==========  ==========  ======================
tree (slow corner)             mean        spread      built in this pass
=============================  ==========  ==========  ======================
``clk_core`` registers         3.6 ns      0.9 ns      3.41 ns, 0.83 ns
``clk_fabric`` registers       2.2 ns      0.25 ns     1.95 ns, 0.14 ns
=============================  ==========  ==========  ======================

The targets are the derivation above with 20% for wire. ``make clock-report``
holds the built tree to them and to the macro table below. Port registers
must lie within 0.5 ns of the mean, and clock pins must stay under 150 ps of
slew at the typical corner (both judged by sign-off).

The sixteen SRAM clock pins hang on a branch of their own, timed from their
read and write paths:

========  ===================  ===============  =================================
macros    clock from           lead on mean     reason
========  ===================  ===============  =================================
S0 to S3  the pin, one buf_8   1.2 to 2.6 ns    the read takes 6.9 ns at slow
          per spine, one                        into a register of the next
          buf_4 a macro                         cycle, so the macro is clocked
                                                early by design
A0 to A3  the nearest ungated  0.05 to 0.8 ns   written by the lanes in the
T0, T1    buffer of the                         same cycle as their registers,
          register tree, one                    so the lead covers the input
          buf_4 a macro                         hold and leaves setup to the
                                                write path
========  ===================  ===============  =================================

The fabric tree is a trunk up the central spine to the north edge, where the
AXI4 logic sits.

``scan_en``, ``test_mode`` and the output of each reset synchronizer's
bypass multiplexer reach thousands of registers, and their bounds of 8.0 ns
count from the mean register arrival, which leaves about 4.5 ns. Each gets a
buffer tree of its own before the clock tree is built: the loads are split in
halves along the longer side until a buffer drives at most eight of them,
with buf_4 at the leaves, buf_8 up to 512 loads and buf_16 above, and the
first buffer beside the driver.

Floorplan
---------

The core of the first trial is about 2,000 x 1,540 um. Macros sit flush against
the west and east core edges, leaving a vertical spine through every macro row.
From north to south:

==================  ==========================  ============================
row                 macros (orientation)        logic in the channel
==================  ==========================  ============================
north               S0, S1 (R0, pins down)      AXI4 master and FIFOs
staging channel                                 write buffer, capture, drain
                    S2, S3 (MX, pins up)
middle band                                     band input, decoder,
                                                compactor, merge, sheet out
                    T0, T1 (MX, pins up)
                    A0, A1 (R0, pins down)
lane channel                                    lanes 0 to 3 under A0 and A1,
                                                lanes 4 to 7 over A2 and A3
south               A2, A3 (MX, pins up)        clocks, resets and scan pins
==================  ==========================  ============================

The AXI4 pins are on the north edge inside the spine, the band input on the west
edge and the sheet output on the east edge within the middle band, and clocks,
resets and scan on the south edge. Signals route on Metal2 to TopMetal1. The
grid uses Metal1 followpins, Metal5 straps over the macros and TopMetal1 straps,
which are the block's supply pins. TopMetal2 is left to the chip.

Unit interfaces
---------------

All signals are in ``clk_core`` unless stated. A "valid/ready" pair transfers
when both are high at a rising edge. Every unit has ``clk`` and an active-low
``rst_n`` (the synchronized reset of its domain), and ``scan_en`` for its clock
gates. ``job_abort`` is a one-cycle pulse from ``rie_config`` after which every
unit drops the state of the current job within 16 cycles and ignores its
remaining traffic. The sheet output instead closes the line in progress, and
the merge offers no run to the encoder from the cycle after the pulse.

Band input to decoder and configuration (``rie_band_in``)

=====================  ===  ==========================================
signal                 dir  meaning
=====================  ===  ==========================================
``data_valid``         out  a data beat (tuser low) is presented
``data_ready``         in   the decoder takes it
``data_bytes[63:0]``   out  beat data
``data_keep[7:0]``     out  beat tkeep
``data_last``          out  beat tlast
``cfg_head``           out  the beat at the head has tuser high (the
                            decoder ends a band early on it)
``cfg_valid``          out  a configuration beat is presented
``cfg_ready``          in   ``rie_config`` takes it
``cfg_data[63:0]``     out  beat data
``cfg_last``           out  beat tlast
``port_enable``        in   the FIFOs are usable (``s_band_tready`` is
                            low without it)
=====================  ===  ==========================================

Configuration to the rotation units (``rie_config``): ``rot_start`` (pulse),
``rot_active`` (level, until the job ends), ``tile_width_m1[10:0]``,
``band_height_m1[11:0]``, ``coding``, ``seg_base[31:0]``, ``seg_stride[31:0]``,
``dir_addr[31:0]``, all held for the job. The decoder returns ``rot_input_error``
and ``rot_framing_error`` (sticky for the job). The drain returns
``rot_drained`` (all chunks and the directory of the band have been issued),
``seg_words_total[23:0]`` and ``read_latency_max[2:0]``.

Configuration to merge: ``mcfg_valid``, ``mcfg_index[4:0]`` (beat number in the
packet), ``mcfg_data[63:0]``, ``merge_start`` (pulse after the last beat),
``merge_done`` (pulse from merge, all lines out, or for an intermediate all
its words and its directory issued), ``merge_lines[23:0]``.

Configuration to drain, status records: ``st_valid``, ``st_ready``,
``st_addr[31:0]``, ``st_data[63:0]``. The drain returns ``writes_idle`` (no
write queued and no write response owed) and ``axi_error`` (a response other
than OKAY since the last ``rot_start`` or ``merge_start``).

Decoder to lanes (the pixel word), registered at the decoder:

=====================  ==============================================
signal                 meaning
=====================  ==============================================
``pw_valid``           a word is issued
``pw_kind[1:0]``       0 pixels, 1 close step, 2 tail flush
``pw_group[7:0]``      group
``pw_pixels[15:0]``    pixel of lane ``i`` in bits ``2i + 1 : 2i``
``pw_mask[7:0]``       lanes whose column lies inside the tile
``pw_first``           the word belongs to the band's first row
``pw_last``            the last word of the band (last tail flush)
=====================  ==============================================

Outside a job the decoder takes and drops data beats, but never in a cycle in
which ``rot_start`` or ``rot_active`` is high, so the first data beat of a band
is not lost while the job starts. The decoder issues the rows, then five close
steps for every group (group by group, the five steps of a group back to
back), then one tail flush for every group in order, the last with
``pw_last``. A word is issued only in a cycle in which the staging unit's
``issue_ok`` is high.

Lanes to compactor, registered at the lanes: ``lc_valid``, ``lc_kind[1:0]``,
``lc_group[7:0]``, ``lc_first``, ``lc_last``, ``lc_codes[127:0]`` (lane ``i`` in
bits ``16i + 15 : 16i``), ``lc_code_valid[7:0]``. Exactly one ``lc_valid`` follows
every ``pw_valid``, in order.

Compactor to staging, registered at the compactor: ``cs_valid`` (one for every
``lc_valid``, in order), ``cs_group[7:0]``, ``cs_count[1:0]`` (0 to 2 words),
``cs_word0[63:0]``, ``cs_word1[63:0]``, ``cs_wc0[13:0]`` (word number of
``cs_word0``, with ``cs_word1`` the next), ``cs_end`` (tail flush of this
group, its last words included), ``cs_length[13:0]`` (final segment length,
with ``cs_end``), ``cs_last`` (with the last tail flush of the band).

Staging: ``issue_ok`` to the decoder, computed from ``pw_valid`` and
``cs_valid`` and the free entries of the write buffer. The slot state (a
``slot_full[511:0]`` vector) stays inside the staging unit. The drain asks with
``rd_req``, ``rd_group[7:0]``, ``rd_bank``, ``rd_word[1:0]`` (word within the
chunk), and receives ``rd_data_valid`` and ``rd_data[63:0]`` exactly four
cycles later. The staging unit offers the next complete chunk with
``chunk_valid``, ``chunk_group[7:0]``, ``chunk_bank``, ``chunk_index[11:0]``,
``chunk_beats[2:0]`` (1 to 4), ``chunk_ready`` from the drain, and receives
``chunk_drained`` with the group and bank when the last read of the chunk has
been issued. It also passes ``dir_valid``, ``dir_length[13:0]``, ``dir_last``
(in group order, one for each tail flush) to the drain, and tells the drain
through ``bank_hold[1:0]`` which banks have a writable word waiting.

Drain to the AXI4 master core side (write side of the FIFOs): the address
``aw_valid``, ``aw_ready``, ``aw_addr[31:0]``, ``aw_len[7:0]``, the data
``w_valid``, ``w_ready``, ``w_data[63:0]``, ``w_strb[7:0]``, ``w_last``, and
the response ``b_valid``, ``b_resp[1:0]`` (always taken). AWID is 0 for every
write. A burst's address is pushed before or with its first beat, and a burst
starts only when the W FIFO has room for all its beats.

Merge to the AXI4 master: the request ``ar_valid``, ``ar_ready``,
``ar_addr[31:0]``, ``ar_len[7:0]``, ``ar_id[3:0]`` (the source number), and the
data ``r_valid``, ``r_data[63:0]``, ``r_resp[1:0]``, ``r_last``, ``r_id[3:0]``.
Read data are always taken, because a source reads only when its buffer has
room for the whole burst. Merge to the drain, intermediate writes:
``mw_valid``, ``mw_ready``, ``mw_addr[31:0]``, ``mw_beats[2:0]``,
``mw_data[255:0]`` (beat ``k`` in bits ``64k + 63 : 64k``), one burst a
transfer. The drain raises ``mw_ready`` from a register in the cycle after the
burst's last beat has entered its W queue.

AXI4 master to everyone: ``fifo_enable`` (both halves released),
``fabric_lost`` (pulse, the fabric side was reset).

Merge to PackBits encoder: ``run_valid``, ``run_ready``, ``run_level[1:0]``,
``run_length[15:0]``, ``run_line_end`` (the run ends its line). Encoder to
sheet output: ``pk_valid``, ``pk_ready``, ``pk_byte[7:0]``, ``pk_line_end``.

Timing points
-------------

* The merge advance step finishes in one cycle: the position compare across
  the sources, the select of the lowest covering source and the 16-bit length
  subtract.
* Column update takes five cycles from the decoded pixel word to the
  accumulator write-back.
* Every port of the three interfaces is registered next to its pin, with at
  most a handshake gate between.
* SRAM read data goes straight into a register beside the macro.

Sizes and margins
-----------------

This section works out the main sizes of the block from the RTL as it stands,
the macro views of the PDK and the settings of the flow. Every figure here is
a plan figure. No implementation run has been recorded yet, so nothing below
is a run result, and a figure that rests on an estimate says so. Run results
go into the run records, each with the name of the run that made it.

Pipeline depths
~~~~~~~~~~~~~~~

We follow one pixel word from the cycle in which ``pw_valid`` is high (cycle
0). Edge ``k`` is the rising edge that starts cycle ``k``.

====  ===========================================  ==========================
edge  register or macro edge                       unit
====  ===========================================  ==========================
1     transport register, read address at the      ``rie_lane_array``
      A pins of A0 to A3
2     A0 to A3 sample the read (port A)            ``rie_lane_array``
3     capture registers beside the A pins          ``rie_lane_array``
4     write register, new state and codes          ``rie_column_lane``
5     A0 to A3 write (port B), ``lc`` register     ``rie_lane_array``
6     request register at the T0 and T1 pins       ``rie_compactor``
7     T0 and T1 sample the read                    ``rie_compactor``
8     capture registers beside the T pins          ``rie_compactor``
9     return register, start of the merge          ``rie_compactor``
10    ``cs`` output register, youngest tail        ``rie_compactor``
11    T write register, word enters the buffer     ``rie_compactor``,
                                                   ``rie_staging``
12    T0 and T1 write, earliest head register      ``rie_compactor``,
                                                   ``rie_staging``
13    staging macro pin registers                  ``rie_staging``
14    staging macro write                          ``rie_staging``
====  ===========================================  ==========================

So the decoder reaches the lanes in one edge, and the column update takes
five, from the pixel word register to the port-B write at edge 5. On that
edge the codes move from the write register into the ``lc`` register on their
way to the compactor, and the compactor adds five more edges, so ``cs_valid``
follows ``pw_valid`` by ten cycles. At most ten
pixel words are therefore in flight between the decoder and the write buffer.
From the ``cs`` register a word needs one edge into the buffer ring, one into
the head registers, one into the pin registers and one more for the macro
write.

A drain read takes four edges from the drain's read request register to the
drain register: the staging pin registers, the macro edge, the capture
register and then the bank multiplexer into the drain register. The memory
map note gives the path in detail.

Forwarding distances
~~~~~~~~~~~~~~~~~~~~

An accumulator is read at edge 2 and written back at edge 5, three edges
later. A word issued ``k`` cycles earlier writes at edge ``5 - k``. For
``k = 1`` and ``k = 2`` that write comes after our read, and for ``k = 3`` it
falls on the very edge of our read, which the macro does not resolve. So the
three youngest updates are forwarded, and the port-A read is not issued when its address equals the
port-B write of the same edge. The update of ``k = 4`` was written at edge 1
and is in the macro. To keep the update stage short, each lane compares the
groups a stage early, registers its own one-hot selects, and computes the next
state from each of the three possible sources (the macro read, the write
register and an early register that holds the two older write-backs), picking
one result at the end.

A tail word is read at edge 7 and written at edge 12, five edges later, so by
the same count the five youngest updates are forwarded. The hits are compared
at the fetch stage against the registers that will hold each update one edge
later, so the capture stage picks the tail from the macro read or one of the
older updates with registered selects, and the loop itself keeps only a 2:1
select between the ``cs`` register and that result. The read is again dropped
when it meets the write of its own edge. The loop that remains within one
cycle is the merge of the pending codes with the new ones, because the lane
codes are compacted while the tail read is in flight.

Write buffer and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One pixel word can leave three pending codes and bring eight new ones. Eleven
codes make two complete words with three left over, so the decoder reserves
two buffer words for every pixel word in flight. ``rie_staging`` raises
``issue_ok`` for the next cycle when

   occupancy + 2 x (in_flight + ``pw_valid`` + ``issue_ok``) <= 40 - 2

where ``occupancy`` counts the words in the buffer and ``in_flight`` the pixel
words issued but not yet out of the compactor. The term ``- 2`` keeps room for
the word that the new ``issue_ok`` will admit. Because ``pw_valid`` is the
pending word gated by ``issue_ok`` in the same cycle, a word issued in this
cycle is counted in both terms, which keeps one pixel word of extra margin.
When nothing leaves the buffer, ``in_flight`` falls to 0 between words and
the decoder still issues one word at a time while the buffer holds at most
38 words, so it stops only once the buffer holds 39 or 40.

At full rate ``in_flight`` is 10 and both ``pw_valid`` and ``issue_ok`` are
high, so 26 words are reserved and the decoder keeps issuing while the buffer
holds at most 14 words. Those 14 words ride out the cycles in which a drain
read takes the macro that a head word needs, or a head word waits for its
chunk slot to drain. The buffer is two head registers and a ring of 38
entries, kept as even and odd halves so that the two words written or read in
one cycle never share a half.

The drain's W queue holds ten beats. A chunk reserves its beats when its reads
start and gets them back as they leave, nine cycles later at the soonest, so
ten entries keep back-to-back chunks at one beat a cycle.

AXI4 FIFOs
~~~~~~~~~~

=====  =====  =====  ================  ========================================
FIFO   width  depth  direction         reason for the depth
=====  =====  =====  ================  ========================================
AW     40     4      core to fabric    one address for every burst of W
W      72     8      core to fabric    two bursts of four beats
AR     44     4      core to fabric    one address for every burst of R
B      2      4      fabric to core    smallest depth of ``rie_async_fifo``
R      71     8      fabric to core    two bursts of four beats
=====  =====  =====  ================  ========================================

A pointer crosses in two synchronizer flops and one more register (the empty
compare on the read side, the full flag on the write side), so each way takes
three edges of the receiving clock after the pointer register. The round trip
is about seven core cycles (estimate), so a FIFO of 8 entries streams at one
beat a cycle. The drain holds its own ten-beat W queue in front of the W FIFO,
and every merge source reserves room for its whole burst, so neither FIFO
needs more. On the fabric side a W beat passes a two-entry stage between the
FIFO and the W output register. The stage is filled whenever it holds at most
one beat, so WREADY steers only the output register, and a beat takes one
fabric cycle more to the pins. The fabric side in turn lets at most four
bursts run ahead with their addresses issued and their beats not all loaded.
AW and AR hold four addresses to match. BREADY and RREADY are registers, so
each response FIFO keeps two entries free (the beat in the pin register and
one more). Responses come one a burst and the core takes one a
cycle, so the B FIFO stays near empty at its smallest depth. The fabric side
issues a new address only while fewer than 30 bursts of that direction are
unanswered, so at most 31 can be outstanding.

Chunk and segment addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word ``n`` of group ``g`` lies in chunk ``n[10:2]``, and the chunk slot is
``{g, n[2]}``. The store puts the word in macro ``{n[2], n[0]}`` at row
``{g, n[1]}``, as the section "Memory map of the staging store" gives. The
drain writes a chunk as one burst at

   segment base + g x segment stride + 32 x n[10:2]

and forms it in two register steps while the offer waits: first the base plus
the chunk offset and the two 4-bit partial products of the stride and the
group, then their sum.

For example, take group 5, word 13 (binary 1101), in a band with segment base
0x0010_0000 and stride 11,008 bytes (0x2B00). Bit 2 is 1, so the word is in
bank 1, and bit 0 is 1, so it is in macro S3, at row ``{5, 0}`` = 10. It
belongs to chunk 3 (words 12 to 15), which sits in slot ``{5, 1}`` = 11 and
spreads over S2 and S3 at rows 10 and 11. The chunk burst starts at
0x0010_0000 + 5 x 0x2B00 + 32 x 3 = 0x0010_D760, and word 13 is its second
beat, at 0x0010_D768.

Segment length and stride
~~~~~~~~~~~~~~~~~~~~~~~~~

A band of 4,096 rows gives at most ``ceil(4096 / 6) + 5 = 683 + 5 = 688``
codes a column. Eight columns make 5,504 codes, which at four codes a word is
1,376 words, or 11,008 bytes. That is the smallest stride for such a band, and
it is a multiple of 32 (344 chunk bursts). Word numbers up to 1,375 fit the 11
bits that the staging unit keeps, and 256 full segments total 352,256 words,
within the 24 bits of the status record.

SRAM timing budget
~~~~~~~~~~~~~~~~~~

The setup budget of a core cycle is 8.474 - 0.25 = 8.22 ns. In the
slow-corner Liberty (1.08 V, 125 C) the clock-to-output of the two-port macro
is about 5.3 ns and that of the single-port macro about 6.4 ns at a sharp
clock edge and light load. With the 5% late derate that is about 5.6 ns and
6.8 ns, which leaves about 2.6 ns and 1.4 ns for the wire to the capture
register and its setup. So every macro output goes straight into a capture
register beside its pins with no logic before it, and the staging bank
multiplexer comes after the capture registers.

Hold is the harder side. At the slow corner the macros need 0.85 ns of hold
on address and 1.05 ns on data. A pin register beside the macro on a balanced
tree misses that by about 0.8 ns (estimate), and this affects about 580 pins:
the data inputs of S0 to S3 (4 x 64) and of the six two-port macros
(6 x 32), and their addresses (4 x 9 and 6 x 16). The mask inputs are tied
off in the wrappers and need no hold. Instead of that many hold buffers, the
sixteen macro clock pins (A_CLK of the four single-port macros, A_CLK and
B_CLK of the six two-port macros) are planned on an early branch of the tree,
about 0.8 ns ahead of the registers. The early branch also gives the read
paths up to 0.8 ns more, and it takes that time from the paths into the
macros, which start at pin registers and whose setup times are negative
(about -0.74 ns on address and -0.94 ns on data). Hold cells that are still
needed are counted in the area. The branch is a plan figure until clock tree
synthesis has been run.

Drain bandwidth
~~~~~~~~~~~~~~~

===============================================  =======================
traffic                                          words a core cycle
===============================================  =======================
rotation, sustained, any band content            at most 1/3
drain, core side (one staging read a cycle)      1
fabric side, one beat a fabric cycle             150/118 = 1.27
===============================================  =======================

Every code but a column's last covers at least six pixels, so eight lanes
make at most 8/6 codes a cycle, a third of a word. The directory adds 64 words
a band and the status record one. The drain therefore empties the store about
three times as fast as rotation fills it, and the fabric side is faster
still. Peaks of two words a cycle, as in a row where every column emits, are
held in the store.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - Figure
     - Value
     - Source
   * - Macro area, six RM_IHPSG13_2P_256x32 (702.83 x 136.97 um) and four
       RM_IHPSG13_1P_512x64 (784.48 x 191.34 um)
     - 6 x 96,267 + 4 x 150,102 = 1,178,010 um2
     - macro LEF
   * - Placed cells
     - about 32,000
     - plan
   * - Rows the cells need with tree and repairs, at 56%
     - about 1.36 mm2
     - plan, estimate
   * - First-trial core
     - about 2,000 x 1,540 um (about 1.3:1), 3.08 mm2
     - plan
   * - Free rows in the first-trial core after macros and halos
     - about 1.77 mm2
     - plan, estimate
   * - Cell area behind the flow's channel heights, from a hierarchical
       synthesis scaled by 1.29 for scan flops and tie cells
     - about 2.0 mm2
     - estimate, no recorded run
   * - Core in the flow
     - 2,000.16 x 2,695.14 um (4,167 sites of 0.48 um, 713 rows of 3.78 um)
     - flow setting
   * - Die in the flow
     - 2,040.48 x 2,740.50 um
     - flow setting
   * - Placement density in the flow
     - 0.65
     - flow setting

The flow stacks the macro rows from the south edge with the channel heights
below. The lane channel is sized for the roughly 240 nets from A0 and A2 that
run to the spine side by side, and the middle band for its cells at 50% row
fill. The staging channel takes whatever the core height leaves.

==================  =======================  ==========================
row or channel      height (um)              bottom edge above the core
==================  =======================  ==========================
A2, A3              136.97                   0
lane channel        102.06 (27 rows)         136.97
A0, A1              136.97                   239.03
T0, T1              136.97                   376.00
middle band         816.48 (216 rows)        512.97
S2, S3              191.34                   1,329.45
staging channel     983.01 (what is left)    1,520.79
S0, S1              191.34                   2,503.80
==================  =======================  ==========================

Every macro has a 10 um halo. The rows up to the top of S2 and S3 already take
1,520.79 + 191.34 = 1,712.13 um, so these channel heights do not fit the
first-trial height of 1,540 um, and the core of the flow is a working outline.
Note that the cell area behind it, about 2.0 mm2, is well above the plan's
0.76 mm2 (1.36 mm2 of rows at 56%). The outline
is fixed at RTL freeze from the first full pass, at 56% utilization of the
routed design and an aspect ratio of about 1.3:1.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a7b6065. That is the RTL of run r08, the first
pass through routing, GDS and the whole sign-off run, and its last change
came from that pass (the four-state check found the compactor taking a
stale tail word into the merge). From here on an RTL change must name its
reason in the commit message: a report, a row of the design review or a
failing test.

The outline follows from the routed design of r08 (``make area-report`` on
its final database). The routed design has
2,414,957 um2 of placed standard cells (tree, repair, hold and antenna cells
included, fill out), and the macros with their halos take 1,312,833 um2. At
56% the rows must hold 4.31 mm2, so the core is 5.63 mm2: about 2,080 x
2,704 um at 1.3:1, and the die about 2,120 x 2,750 um with the present
margins. The trial core of the flow (2,000.16 x 2,695.14 um) leaves 4.09 mm2
of rows, which the cells fill to 59.0%. The flow takes the new outline in the
next pass. The rows of A0/A1 and T0/T1 abut in r08. The kit's deck marks
their Metal2 and NWell shapes at the shared edge (2,072 M2.b and 8 NW.b1
markers), which sign-off does not count because they lie inside the
black-boxed macros, so a gap between the two rows in the new outline is the
safer choice.

Verification plan
-----------------

The testbench ``rie_tb`` drives ``rie_top`` from case files that the reference
model writes (``make cases``, checked by ``make cases-check``), and ``make
function`` runs it on the RTL. Each run is selected with ``+test=NAME``.
Sign-off allows the testbench at most 12 runs, so a case may carry several
tests one after another. The write buffer fill test is the first band of
``tall``, whose narrow single-band traffic it shares. Its fill bound in
``meta.hex`` makes the slave hold ``m_axi_wready`` low from the start, and
the 4,096-row band follows once the bound has been checked.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Content
     - What it checks
   * - ``workload``
     - Four 36-row bands of a 2,048-column page in run-length tokens (two-pixel
       diagonal runs, single-pixel vertical runs ending in solid rows, constant
       columns, two-row horizontal stripes) and one merge pass. No stalls on
       any port.
     - The figure rotate_pixels_per_clock, at least 8.0 over the row data of
       the rotation jobs, besides every word and beat.
   * - ``narrow``
     - Tiles of 1, 3, 8, 16, 21, 32 and 37 columns (one to five groups), in
       both codings and in one to three bands, and three merge passes of three
       sources. The slave raises ``m_axi_wready`` only after it has seen
       ``m_axi_wvalid``.
     - Accumulator and tail forwarding, every code and word number against the
       model, literals whose pixels 2 to 6 are all 0.
   * - ``wstall``
     - A 512-column page of two 40-row bands and a 64-column PackBits page,
       with ``m_axi_wready`` held low for 200 to 700 fabric cycles at a time
       and ``m_sheet_tready`` for 200 to 700 core cycles at a time.
     - That the write buffer and the store stall without loss, that the
       sheet output holds a full beat behind its two waiting beats, and that
       the run ends.
   * - ``multipass``
     - Five pages merged in two passes through a DRAM intermediate (the three
       lowest-priority pages, then pages 1 and 2 with the intermediate). The DRAM
       model applies a write only at its response, 8 to 55 fabric cycles after
       its last beat, and answers reads at once.
     - Job order (a pass reads only answered writes) and the priority of an
       intermediate as the highest-numbered source.
   * - ``reset_core``
     - A core reset of 40 core cycles a quarter into a 512 x 96 band, taken
       while the slave holds ``m_axi_wready`` low with beats owed, then a
       PackBits page and a merge. A second core reset falls in a merge pass
       while a sheet beat waits and reads are outstanding, and a last pass
       follows. The DRAM model takes W ahead of AW.
     - ``s_band_tready`` and ``m_sheet_tvalid`` low until the block is ready,
       owed bursts completed with the owed beats at ``WSTRB`` zero, every
       response collected before new work, no new AXI4 address from the
       fifth fabric edge after the assertion, a beat taken in the first
       cycle after the release, and exact results of the later jobs.
   * - ``reset_fabric``
     - A fabric reset of 40 core cycles at the same point, then one a
       quarter into a 256 x 48 band with W beats owed, and both resets
       together in a second such band, each with the slave model reset
       alongside.
     - AXI4 valid and ready outputs low in reset, ``s_band_tready`` low from
       the eighth core edge of a fabric reset, the failed bit in the
       aborted job's status record, no record for a job lost to both
       resets, and exact results of the later jobs.
   * - ``reset_sheet``
     - Two fabric resets during merge passes to the sheet output, with reads
       outstanding, one while a sheet beat waits for ``m_sheet_tready`` and
       one just after a beat is taken, each followed by a pass. Then six
       three-source passes of 40 lines of 200 pixels, each cut by a fabric
       reset of four core cycles after its first to sixth read address and
       followed by an 8-line pass of the same sources, whose reads the slave
       answers 200 to 400 fabric cycles late.
     - The sheet handshake through the reset, the cut line closed by
       ``m_sheet_tlast`` before the next pass, the failed bit, no read
       address between a release and the aborted pass's failed status
       record, and the next pass exact from its first beat.
   * - ``errors``
     - Packets and tokens past a row end, early and late ``tlast``, a
       configuration beat inside band data, discarded packets, data beats
       outside a job, SLVERR on the writes of one band and on the reads of a
       hidden source.
     - The input error, framing error and response error bits, no status
       record for a discarded packet, and the decoded pixels of every band.
   * - ``tall``
     - First an 8-column band of 1,920 rows in run-length tokens, one token a
       pixel, in which every column changes level every 48 rows.
       ``m_axi_wready`` is held low from the start until the band input has
       refused a beat for 1,000 core cycles running. Then a 4,096-row band of
       16 columns in run-length tokens, with runs longer than 1,023 pixels
       and a column of single-pixel runs, merged into 16 lines of 4,096
       pixels.
     - That the decoder keeps issuing until the write buffer holds 39 words.
       The W path then holds five chunks and the two slots two more, so the
       band input must have taken the beat of row 1,632, the 34th code row
       (beat 1,636 counted from 0). Run codes split at 1,023 pixels, and
       segments near the bound of 1,376 words at the stride of 11,008 bytes.
   * - ``packbits``
     - PackBits bands 13 to 600 columns wide with unusual but valid packets
       and beats of fewer bytes, and two merges with narrowed sources.
     - PackBits decoding, including rows whose repeats need more than one
       packet.
   * - ``random``
     - Five rounds of two to six small pages (1 to 120 columns, one to three
       bands, either coding, some bands cut short, stray packets), each round
       merged through as many intermediates as three sources need. The slave
       raises ``m_axi_wready`` only after ``m_axi_wvalid``.
     - Everything above on mixed small jobs.
   * - ``positions``
     - Four merge passes of 16 lines of 305 pixels (0x131) over three
       sources: a 305-row page with short runs as each source in turn, and
       small pages placed inside the line, past it below 4,096 and at
       0x1010 and 0x1100.
     - The position compares of the advance step where run ends, starts and
       the line end first differ in the lowest bit of a 4-bit group, or in
       group 3 against the opposite order in a lower group.

Every run compares each DRAM word that the model writes (segments,
directories, status records and intermediates) and each sheet beat with its
``tkeep`` and ``tlast``. A write to any other address fails the run, except in
``reset_core`` and ``reset_fabric``. The sheet payload must stay stable while
``m_sheet_tready`` is low, the number of status records must match, and an
AXI4 monitor checks burst size, type, length, alignment, 4 KB boundaries,
AWID, payload stability and that no W beat comes ahead of its AWVALID. A
status record must not be written while an earlier write still waits for its
response. Bits
26:24 of every rotation status record are masked in the comparison and must
lie between 1 and 4 (0 is accepted in a record with the failed bit set). Each
run prints the longest of them as the figure staging_read_cycles. The
slave and the sheet sink are ready on a random six cycles in eight (except
in ``workload`` and, for W and the sheet sink, in ``wstall``), and a run
fails after 20,000 core cycles without a transfer on any port. The model
checks its own sheet output against a rotation of every page in the pixel
domain.

``make xcheck`` runs a four-state simulation of the synthesis netlist in
Icarus Verilog with the kit's cell and SRAM models, because Icarus cannot
read the RTL. Its testbench ``rie_xcheck_tb`` feeds the ``narrow`` stream to
a simple DRAM model and sheet sink, and from the fourth core cycle of reset
to 6,000 core cycles after the release it fails on any X or Z on a valid,
ready, size or burst output or ``scan_out``, and, while its valid is high,
on an ID, length, last, strobe or keep output. ``make xcheck-selftest``
passes only if the check rejects a netlist copy whose ``m_axi_awvalid`` flop
has lost its reset.
