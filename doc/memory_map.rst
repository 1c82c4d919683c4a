Huacho-RIE staging memory map
=============================

The staging store holds the full chunks of the run segments until the drain
writes them to DRAM. It is 2,048 words of 64 bits, and each of the 256 groups
owns two chunk slots of four words. The store was planned as two
RM_IHPSG13_1P_1024x64 instances. That macro was withdrawn from the SRAM
release, so the store is now four RM_IHPSG13_1P_512x64_c2_bm_bist macros in
two banks of two.

Mapping
-------

Word ``n`` of group ``g`` (``n`` counted from the start of the segment) goes
to

* bank ``n[2]``, so successive chunks of a group alternate between the banks,
* macro ``n[0]`` within that bank,
* row ``{g[7:0], n[1]}`` of that macro.

The chunk is ``n[10:2]`` and its slot is ``{g, n[2]}``.

=====  ====  ====  ================  =====================  =====
macro  bank  n[0]  words of a chunk  floorplan row          side
=====  ====  ====  ================  =====================  =====
S0     0     0     n mod 8 = 0, 2    north                  west
S1     0     1     n mod 8 = 1, 3    north                  east
S2     1     0     n mod 8 = 4, 6    above the middle band  west
S3     1     1     n mod 8 = 5, 7    above the middle band  east
=====  ====  ====  ================  =====================  =====

Macro ``Sk`` is the instance ``u_staging/u_stagek/u_ram`` (``k`` from 0 to
3), inside the wrapper ``rie_sram_1p_512x64``.

The compactor can hand over two words in one cycle, ``n`` and ``n + 1``. They
differ in bit 0, so they never meet in one macro and the write buffer can
write both at once. Every group uses all four macros, so even a tile of one
group spreads its writes and reads evenly. While the drain reads one chunk of
a group from one bank, the group's next chunk fills in the other.

For example, word 13 of group 5 (binary 1101) has bit 2 set and bit 0 set, so
it lies in bank 1, macro S3, at row ``{5, 0}`` = 10. Its chunk is 3 (words 12
to 15) in slot ``{5, 1}`` = 11. Words 12 and 14 sit in S2 at rows 10 and 11,
and words 13 and 15 in S3 at rows 10 and 11.

Read path
---------

A drain read takes a fixed path of four core cycles from the drain's read
request register to the drain register.

====  ===================================================================
edge  step
====  ===================================================================
0     drain read request register (``rd_req``, ``rd_group``, ``rd_bank``,
      ``rd_word``)
1     pin registers of macro ``{rd_bank, rd_word[0]}``, row
      ``{rd_group, rd_word[1]}``
2     the macro samples the read
3     capture register beside the macro pins
4     bank multiplexer into the drain register (an entry of the W queue)
====  ===================================================================

The single-port macro needs about 6.8 ns from clock to output at the slow
corner with the 5% derate, out of 8.22 ns. That leaves no room for logic in
front of the capture registers, so the multiplexer comes after them. It
selects by the macro number, which travels with the request for three
stages. A drain read wins at the macro over a write from the buffer, and the
write waits.

Read bound at the ports
-----------------------

The drain ages every read request by one step a cycle, and data always answer
the oldest request still waiting. When data arrive it takes the age plus one
as the read time, in core cycles from request to drain register, and keeps the
longest of the job, starting from zero at each rotation job. A request that
waits more than seven cycles gives 7. The longest read time is reported in
bits 26:24 of the rotation job's status record, and with the fixed path it is
4.

The testbench reads this field from DRAM in every rotation job. It masks the
field in the comparison with the reference model and fails the run when the
value is 0 or above 4 (a record with the failed bit set carries 0 and is
accepted). The bound of four core cycles is therefore shown at the ports,
on the RTL and on a netlist alike.
