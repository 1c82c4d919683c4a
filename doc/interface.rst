Huacho-RIE interface
====================

``rie_top`` has three data interfaces, two clocks with their resets, and the
scan pins. There is no register port. Jobs are configured in-band on the band
input, and every job reports through a status record that the engine writes
to DRAM. The packet, code, segment, directory and status formats are given in
the specification (sections "Configuration packets", "Band coding",
"Column codes", "Group segments", "Merge pass", "Sheet output" and "Status
record"). This page gives what is seen at the pins and the outcome wherever
two requests can meet.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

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
     - scan shift enable, also the test enable of every clock gate; 0 in
       functional mode
   * - ``test_mode``
     - in
     - static
     - bypasses the reset synchronizers; 0 in functional mode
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
     - PackBits-coded sheet bytes
   * - ``m_sheet_tlast``, ``m_sheet_tvalid``
     - out
     - core
     - last beat of a sheet line, beat valid
   * - ``m_sheet_tready``
     - in
     - core
     - the video interface takes the beat
   * - ``m_axi_aw*``: ``awid[3:0]``, ``awaddr[31:0]``, ``awlen[7:0]``,
       ``awsize[2:0]``, ``awburst[1:0]``, ``awvalid`` / ``awready``
     - out / in
     - fabric
     - write address
   * - ``m_axi_w*``: ``wdata[63:0]``, ``wstrb[7:0]``, ``wlast``, ``wvalid`` /
       ``wready``
     - out / in
     - fabric
     - write data
   * - ``m_axi_b*``: ``bid[3:0]``, ``bresp[1:0]``, ``bvalid`` / ``bready``
     - in / out
     - fabric
     - write response
   * - ``m_axi_ar*``: ``arid[3:0]``, ``araddr[31:0]``, ``arlen[7:0]``,
       ``arsize[2:0]``, ``arburst[1:0]``, ``arvalid`` / ``arready``
     - out / in
     - fabric
     - read address
   * - ``m_axi_r*``: ``rid[3:0]``, ``rdata[63:0]``, ``rresp[1:0]``,
       ``rlast``, ``rvalid`` / ``rready``
     - in / out
     - fabric
     - read data

Every port of the three data interfaces is registered next to its pin. An
output comes straight from a flop, and an input goes straight into a flop,
with at most a handshake gate between.

Band input
----------

A beat transfers when ``s_band_tvalid`` and ``s_band_tready`` are both high at
a rising edge of ``clk_core``. The block takes one beat a cycle while the
decoder keeps up. A band coded with run-length tokens of one pixel needs a
beat a cycle, so a source that keeps ``s_band_tvalid`` high sees
``s_band_tready`` high on every cycle of the band's rows.

Beats are taken in stream order. A configuration packet that arrives while a
job runs waits at the head of the input, and ``s_band_tready`` falls once the
two beats behind it are held. It is read when the job has ended, that is when
every write of the job has its response and the status record has been
written and answered. So jobs never overlap, and a merge pass always reads
what earlier jobs wrote.

Data beats outside a rotation job are taken and dropped. A malformed band or
a misplaced ``s_band_tlast`` never stops the stream: the specification's
section "Band coding" gives the outcome of each case, and the status record
shows it in its input error and framing error bits.

Sheet output
------------

The sheet lines of a merge pass with destination 0 leave in line order, each
line a whole number of beats with ``m_sheet_tlast`` on its last beat.
``m_sheet_tvalid`` stays high and the payload stays stable until
``m_sheet_tready`` takes the beat. The video interface may hold
``m_sheet_tready`` low for any time, and the merge waits. The status record of
a pass to the sheet output is written once the merge has handed its last run
to the encoder, so it may reach DRAM while the last beats of the sheet are
still leaving.

AXI4 master
-----------

All bursts are INCR with 8-byte beats (``AWSIZE`` and ``ARSIZE`` 3) and at
most four beats, and none crosses a 4 KB boundary because every burst starts
on a 32-byte boundary. ``AWID`` is always 0. ``ARID`` is the merge source
number. The block keeps several write and read bursts outstanding and needs
the slave to return read data in order for each ID. Write responses may come
in any order.

A burst's first W beat is never sent before its address is in the AW output
register, so ``m_axi_wvalid`` rises at the earliest in the cycle in which
``m_axi_awvalid`` of that burst is high. The slave may take W beats before it
takes the address.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - Accumulator of one column, read and written in one cycle
     - The update still in flight is forwarded, and the read of the macro is
       not issued when its address equals the write of that edge. The result
       equals that of applying the pixel words one after another, for a tile
       of any width from one group up.
   * - Tail word of one group, read and written in one cycle
     - Every tail update in flight is forwarded, with the same result as
       sequential updates.
   * - Staging macro, drain read against buffer write
     - The drain read wins. The write waits in the buffer, and the drain
       starts no new chunk in a bank while a writable word waits for it. The
       order of words in DRAM is fixed by their addresses, so the timing is
       free.
   * - Chunk slot still undrained when the next chunk of its group arrives
     - The word waits at the head of the write buffer, and the decoder stops
       issuing pixel words when the buffer cannot take what is in flight.
       Nothing is lost.
   * - AW and W, shared by segment chunks, directories, status records and
       merge intermediates
     - Arbitrated at burst boundaries. The order between bursts is free. The
       beats of one burst are contiguous on W.
   * - AR and R, shared by the merge sources
     - Round robin between sources at burst boundaries, order free. Read data
       of each source arrive in the order of its requests. A source asks only
       when it has room for the whole burst, so read data never wait on
       another source. ``m_axi_rready`` falls while the R FIFO has fewer than
       two free entries, which happens when the slave streams at the full
       fabric rate, since the core side takes one beat a core cycle.
   * - A configuration packet during a job
     - Held at the head of the band input until the job ends.
   * - A write and a later read of one DRAM address in different jobs
     - Ordered: the later job starts only after the write's response.

Errors
------

A write response or read response other than OKAY sets bit 19 of the job's
status record. The job goes on and its data are used as the slave returned
them. A configuration packet of unknown type, of the wrong length, or a merge
packet with zero or too many sources is dropped with no status record.

Resets
------

Each reset is asserted asynchronously and released through two flops of its
own clock. Either reset also reaches the other domain through a synchronizer,
at assertion and at release.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - What the ports show
   * - ``rst_core_n`` low
     - ``s_band_tready`` and ``m_sheet_tvalid`` are low from the first core
       edge. The job in flight is lost and writes no status record. The
       fabric side finishes every write burst whose address it has issued,
       sending the beats it does not hold with ``WSTRB`` zero, takes every
       outstanding write and read response, and then issues nothing more.
   * - ``rst_core_n`` released
     - ``s_band_tready`` rises once both sides have seen the release, a few
       cycles of each clock later. A beat held valid from the first cycle
       after the release is taken then, and starts the next packet.
   * - ``rst_fabric_n`` low
     - Every AXI4 valid and ready output is low from the first fabric edge.
       Outstanding transactions are abandoned, and the slave is expected to
       be reset with the fabric. The core side aborts the job in flight. A
       rotation job so aborted takes and drops the rest of its band up to
       ``tlast``. ``s_band_tready`` may fall while the fabric is in reset.
   * - ``rst_fabric_n`` released
     - The AXI4 outputs start again once both sides have seen the release.
       The aborted job's status record is then written with the failed bit,
       and the next packet is read. A transfer offered by the slave in the
       first cycle after the release (``m_axi_awready`` or ``m_axi_wready``
       high) is not taken before the block drives a valid.
   * - ``test_mode`` high
     - The reset synchronizers are bypassed, so the reset pins act on every
       flop directly. For scan only.

Staging read bound
------------------

A drain read of the staging store takes a fixed path from the drain's read
request register through the macro and its capture register and the bank
multiplexer into the drain register. The drain counts the cycles of every read
from request to registered data and reports the longest of the job in bits
26:24 of the rotation job's status record. The testbench reads this field from
DRAM in every rotation job and fails a run where it is 0 or over 4, so the bound
of four core cycles is confirmed at the ports, on RTL and on netlists alike.
