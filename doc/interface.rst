Huacho-RIE interface
====================

``rie_top`` has three data interfaces, two clocks with their resets, and the
scan pins. There is no register port. Every job is configured in-band by a
packet on the band input, and every job that runs reports through a status
record that the block writes to DRAM. The packet, code, segment, directory
and status formats are given in the specification (sections "Configuration
packets", "Band coding", "Column codes", "Group segments", "Merge pass",
"Sheet output" and "Status record"). This description gives what is seen at
the pins, and the outcome wherever two requests can meet on one address or
resource.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     -
     - core clock, 118 MHz (8.474 ns)
   * - ``clk_fabric``
     - in
     -
     - DRAM fabric clock, 150 MHz (6.666 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - async
     - fabric reset, active low
   * - ``scan_en``
     - in
     - both
     - scan shift enable and the test enable of every clock gate, 0 in
       functional mode
   * - ``test_mode``
     - in
     - static
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - both
     - eight scan chains, each in one clock domain
   * - ``s_band_tdata[63:0]``, ``s_band_tkeep[7:0]``
     - in
     - core
     - band input beat and its byte enables (contiguous from bit 0)
   * - ``s_band_tuser``
     - in
     - core
     - the beat belongs to a configuration packet
   * - ``s_band_tlast``, ``s_band_tvalid``
     - in
     - core
     - last beat of a packet or band, beat valid
   * - ``s_band_tready``
     - out
     - core
     - the block takes the beat
   * - ``m_sheet_tdata[63:0]``, ``m_sheet_tkeep[7:0]``
     - out
     - core
     - PackBits-coded sheet bytes and their byte enables
   * - ``m_sheet_tlast``, ``m_sheet_tvalid``
     - out
     - core
     - last beat of a sheet line, beat valid
   * - ``m_sheet_tready``
     - in
     - core
     - the video interface takes the beat
   * - ``m_axi_awid[3:0]``, ``m_axi_awaddr[31:0]``, ``m_axi_awlen[7:0]``,
       ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``, ``m_axi_awvalid``
     - out
     - fabric
     - write address
   * - ``m_axi_awready``
     - in
     - fabric
     - write address taken
   * - ``m_axi_wdata[63:0]``, ``m_axi_wstrb[7:0]``, ``m_axi_wlast``,
       ``m_axi_wvalid``
     - out
     - fabric
     - write data
   * - ``m_axi_wready``
     - in
     - fabric
     - write data taken
   * - ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``
     - in
     - fabric
     - write response (``m_axi_bid`` is not used)
   * - ``m_axi_bready``
     - out
     - fabric
     - write response taken
   * - ``m_axi_arid[3:0]``, ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``,
       ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``, ``m_axi_arvalid``
     - out
     - fabric
     - read address
   * - ``m_axi_arready``
     - in
     - fabric
     - read address taken
   * - ``m_axi_rid[3:0]``, ``m_axi_rdata[63:0]``, ``m_axi_rresp[1:0]``,
       ``m_axi_rlast``, ``m_axi_rvalid``
     - in
     - fabric
     - read data (``m_axi_rlast`` is not used)
   * - ``m_axi_rready``
     - out
     - fabric
     - read data taken

Every port of the three data interfaces is registered next to its pin. An
output comes straight from a flop, and an input goes straight into a flop,
with at most a handshake gate between.

The handshake outputs (``s_band_tready``, ``m_sheet_tvalid`` and every AXI4
valid and ready output) are 0 from the assertion of the reset of their
domain. ``m_axi_awid`` is always 0, ``m_axi_awsize`` and ``m_axi_arsize`` are
always 3, and ``m_axi_awburst`` and ``m_axi_arburst`` are always 1 (INCR).
The payload outputs are not reset and have a defined value only while their
valid is high. ``scan_out`` carries the last register of each chain and has
no meaning in functional mode.

Band input
----------

A beat transfers when ``s_band_tvalid`` and ``s_band_tready`` are both high
at a rising edge of ``clk_core``. ``s_band_tready`` comes from a register, and
a three-beat buffer behind the pins lets the block take one beat a cycle
while the decoder keeps up. A band coded with run-length tokens of one pixel
needs a beat a cycle, so a source that keeps ``s_band_tvalid`` high sees
``s_band_tready`` high on every cycle of the band's rows.

Beats are taken in stream order. A configuration packet that arrives while a
job runs waits at the head of the input, and ``s_band_tready`` falls once the
two beats behind it are held. The packet is read when the job has ended, that
is when every write of the job has its response and the status record has
been written and answered.

Data beats outside a rotation job are taken and dropped. A malformed band or
a misplaced ``s_band_tlast`` never stops the stream, and the status record
shows it in its input error and framing error bits (specification, section
"Band coding"). A band beat with ``s_band_tlast`` high and no byte enabled
(``s_band_tkeep`` 0) always sets the framing error bit, because the band was
either complete before it or is still short.

Sheet output
------------

The sheet lines of a merge pass with destination 0 leave in line order, each
line a whole number of beats with ``m_sheet_tlast`` on its last beat.
``m_sheet_tkeep`` is all ones on every other beat, and the bytes above
``m_sheet_tkeep`` on a last beat are 0. ``m_sheet_tvalid`` stays high and the
payload stays stable until ``m_sheet_tready`` takes the beat, except in a
core reset (see Resets). The video interface may hold ``m_sheet_tready`` low
for any time, and the merge waits.

A line that a fabric reset cuts short is closed with the bytes already
coded, so it also ends with ``m_sheet_tlast``. That last beat has
``m_sheet_tkeep`` 0 and data 0 when every byte of the line has already left.
The cut line may end inside a packet, for example a header without its data
byte. A line none of whose bytes has reached the sheet output is not sent.

The status record of a pass to the sheet output is written once the merge has
handed its last run to the encoder, so it may reach DRAM while the last beats
of the sheet are still leaving. The next job may then start, and the lines of
a following pass come after the last beat of this one.

AXI4 master
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Property
     - Value
   * - Data and address
     - 64-bit data, 32-bit address
   * - Bursts
     - INCR with 8-byte beats and one to four beats. Segment, directory and
       intermediate bursts lie in one aligned 32-byte block, and status
       records and directory reads are single beats at a multiple of 8, so no
       burst crosses a 4 KB boundary.
   * - IDs
     - ``AWID`` is always 0. ``ARID`` is the merge source number, 0 to
       ``MERGE_SOURCES`` - 1 (0 to 2 as built).
   * - Write strobes
     - All set, except the beats sent with ``WSTRB`` zero after a core reset.
   * - Write data and address
     - The first W beat of a burst is never sent before its address is in the
       AW output register, so ``m_axi_wvalid`` rises at the earliest in the
       cycle in which ``m_axi_awvalid`` of that burst is high. The slave may
       take W beats before it takes the address.
   * - Outstanding bursts
     - A new address is issued only while fewer than 30 bursts of that
       direction are unanswered, so at most 31 writes and 31 reads are
       outstanding.
   * - Read data
     - In order within one ID. The block steers R beats by ``RID`` and counts
       them, and does not use ``RLAST``. Beats of different IDs may
       interleave.
   * - Write responses
     - Only counted, so their order does not matter. ``BID`` is not used.
   * - Ready outputs
     - ``BREADY`` and ``RREADY`` come from registers. ``RREADY`` falls while
       the R FIFO has fewer than two free entries, which happens when the
       slave streams at the full fabric rate, since the core side takes one
       beat a core cycle.
   * - Absent signals
     - ``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS``, ``AxREGION`` and user
       signals. The interconnect must supply its own values for them.

The testbench's slave returns every read burst whole and in request order, so
the interleaving of read data between IDs is not simulated.

Jobs and status records
-----------------------

Instead of registers, the block has job parameters and status records. The
parameters of a job are taken from its configuration packet and held from the
packet's last beat until the job ends. Because the next packet is read only
after that, a running job's parameters never change, and there is no
configuration read. Jobs run one at a time in stream order.

The status record is the last write of its job. It is issued only after every
other write of the job has its response, and the next packet is read only
after the record's own response. A record carries the flags of its own job
only (the error flags are cleared when a job starts).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Status record
   * - Job completed
     - As the specification gives it. Bits 26:24 of a rotation record hold
       the longest staging read (1 to 4), and 0 in a merge record.
   * - A write or read response other than OKAY during the job
     - Bit 19 set. The job goes on and uses the data as the slave returned
       them.
   * - A response other than OKAY to the status record itself
     - Not reported. The flag is cleared at the next job's start.
   * - Job aborted by a fabric reset
     - Written once the fabric side is back, with bit 20 (failed) set. Type,
       job identifier, done and band index are filled in, and bits 17 to 19,
       26:24 and 63:40 are 0.
   * - Job lost by a core reset
     - No record is written.
   * - Packet of unknown type, of the wrong length, or a merge packet with
       zero or too many sources
     - The packet is dropped whole. No job runs and no record is written.

Software must keep the address alignments that the specification gives. The
block does not check them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Resource or address
     - Outcome
   * - Job parameters, a new packet against the running job
     - The packet waits at the head of the band input until the job ends. The
       running job keeps its parameters.
   * - A configuration beat inside band data
     - The band ends there as an early ``s_band_tlast`` would, with the
       framing error bit set, and the beat starts the next packet.
   * - A write and a later read or write of one DRAM address in different
       jobs
     - Ordered. The later job starts only after every write of the earlier
       one has its response.
   * - Two writes of one job to one address (segments, directory,
       intermediate lines and directory overlapping, or a segment stride
       shorter than a segment)
     - Order free. Bursts of one job leave in an order that depends on the
       traffic, and AXI4 does not order writes to one address across
       bursts, so the content there is undefined. Software must keep the
       regions of a job apart.
   * - The status record against any other write of its job
     - The status record wins, because it is issued only after every other
       write of the job has its response.
   * - A status record rewritten after a fabric reset
     - A fabric reset that comes after a record was issued but before its
       response has crossed to the core side aborts the job again, and a
       second record with the failed bit is written to the same address once
       the fabric is back. It is the last write there. The crossing takes up
       to one fabric cycle and three core cycles after the B handshake at the
       pins (32.1 ns at 118 and 150 MHz). A reset asserted up to one fabric
       cycle and two core cycles after the handshake (23.6 ns) always
       rewrites the record, and one asserted more than one fabric cycle and
       three core cycles after it (32.1 ns) never does. In between, either
       can happen: the outcome depends on the phase of the core edge that
       first samples the response's write pointer.
   * - A merge pass reading an address that it also writes (an
       intermediate that overlaps one of its sources)
     - Order free. AXI4 does not order the reads of the sources against the
       writes of the intermediate, so the merged data are undefined.
       Software must place the intermediate apart from every source of the
       same pass.
   * - Two sources reading the same segments (one page given twice)
     - Allowed. Reads do not change DRAM, and each source gets its own copy
       of the data.
   * - Two placed pages overlapping on the sheet
     - At every position the level of the lowest-numbered source that covers
       it is taken, and level 0 where none does. Positions at or beyond the
       line length are dropped. An intermediate is the highest-numbered
       source of its pass, so it never hides a page merged with it.
   * - AW and W, shared by segment chunks, directories, status records and
       intermediates
     - Arbitrated at burst boundaries, with a status record first, then an
       intermediate burst, then a directory burst, then a chunk. The beats
       of one burst are contiguous on W.
   * - AR and R, shared by the merge sources
     - Round robin between sources at burst boundaries, order free. Read data
       of each source arrive in the order of its requests. A source asks only
       when it has room for the whole burst, so read data never wait on
       another source.
   * - Accumulator of one column, read and written in one cycle
     - The update in flight is forwarded, and the macro read is not issued
       when its address equals the write of that edge. The result equals that
       of applying the pixel words one after another, for a tile of any width
       from one group up.
   * - Tail word of one group, read and written in one cycle
     - Every tail update in flight is forwarded, with the same result as
       sequential updates.
   * - Staging macro, drain read against buffer write
     - The drain read wins and the write waits in the buffer. The drain
       starts no new chunk in a bank while a writable word waits for it. The
       order of words in DRAM is fixed by their addresses, so the timing is
       free.
   * - Chunk slot still undrained when the next chunk of its group arrives
     - The word waits at the head of the write buffer, and the decoder stops
       issuing pixel words when the buffer cannot take what is in flight.
       Nothing is lost.

Resets
------

Each reset is asserted asynchronously and released through two flops of its
own clock. Either reset also reaches the other domain through a
synchronizer, at assertion and at release. No port accepts a transfer while
the logic behind it is in reset, and the ports open again only once both
sides have seen every release.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - What the ports show
   * - ``rst_core_n`` low
     - ``s_band_tready`` and ``m_sheet_tvalid`` are low from the assertion.
       The job in flight is lost and writes no status record, and the beats
       held in the band input and the sheet output are lost. This includes
       the last beats of a pass whose record is already written, so the
       video interface must be reset with ``rst_core_n`` and drop its open
       line. The fabric side finishes every write burst whose address it has
       issued, sending the beats it no longer holds with ``WSTRB`` zero (at
       most the beat already at the pins keeps its data), completes every
       read it has issued and drops the data, accepts every outstanding
       response, and then issues nothing more. An ``m_axi_awvalid`` or
       ``m_axi_arvalid`` already high stays high until it is taken.
   * - ``rst_core_n`` released
     - ``s_band_tready`` rises once the fabric side has collected every
       response and both sides have seen the release, a few cycles of each
       clock later. ``m_sheet_tvalid`` stays low until then. A beat offered
       from the first cycle after the release is taken when
       ``s_band_tready`` rises. The block expects a configuration packet
       first, and data beats ahead of it are dropped.
   * - ``rst_fabric_n`` low
     - Every AXI4 valid and ready output is low from the assertion.
       Outstanding transactions are abandoned, and the slave is expected to
       be reset with the fabric. The core side aborts the job in flight. A
       job is in flight from the last beat of its packet until its status
       record is answered, and a packet not yet wholly taken runs once the
       fabric is back. A rotation job so aborted takes and drops the rest of
       its band up to ``s_band_tlast`` or the next configuration beat.
       ``s_band_tready`` falls within a few core cycles and stays low until
       the fabric is back. A sheet beat already offered stays until
       ``m_sheet_tready`` takes it, no further sheet beat is offered until
       the fabric is back, and a merge pass so aborted closes its current
       line (see Sheet output).
   * - ``rst_fabric_n`` released
     - The AXI4 outputs stay low for at least three fabric edges and start
       again once both sides have seen the release. The aborted job's status
       record is then written with the failed bit, and the next packet is
       read. A transfer offered by the slave in the first cycle after the
       release (``m_axi_awready``, ``m_axi_wready`` or ``m_axi_arready``
       high) is not taken before the block drives a valid.
   * - ``test_mode`` high
     - The reset synchronizers are bypassed, so the reset pins act on every
       flop directly. For scan only.

Note that the sheet of a merge pass aborted by a fabric reset has fewer
lines than its packet gives, and its last line is cut short. The next pass
to the sheet output starts on a new line. The receiver should discard the
sheet of a pass whose status record has the failed bit.

Staging read bound
------------------

A drain read of the staging store takes four core cycles from the drain's
read request register to the drain register, bank select included. The
longest read of each rotation job is reported in bits 26:24 of its status
record, and a value above 4 breaks the bound. The note "Huacho-RIE staging
memory map" gives the path and the figures measured on the final netlist.
