Huacho-RIE staging memory map
=============================

The staging store in ``rie_staging`` holds the full chunks of the group
segments until the drain writes them to DRAM: 2,048 words of 64 bits, two
chunk slots of four words for each of the 256 column groups, one slot in each
bank. Planned on two RM_IHPSG13_1P_1024x64 macros, which the memory release
withdrew, it is four RM_IHPSG13_1P_512x64_c2_bm_bist macros (S0 to S3), each
behind the wrapper ``rie_sram_1p_512x64``, in two banks of two.

Map
---

Word ``n`` of the segment of group ``g``:

=========  ==================  ==============================================
item       taken from          meaning
=========  ==================  ==============================================
bank       ``n[2]``            successive chunks of a group alternate banks
macro      ``{n[2], n[0]}``    even and odd words of a chunk in two macros
row        ``{g[7:0], n[1]}``  two rows for each group in every macro
chunk      ``n[10:2]``         burst number within the segment
slot       ``{g[7:0], n[2]}``  one of 512 slots, one full bit each
=========  ==================  ==============================================

=====  ====  ========  =========  ========================  ============================
macro  bank  ``n[0]``  words      instance                  place, orientation
=====  ====  ========  =========  ========================  ============================
S0     0     0         0, 2       ``u_staging.u_stage0``    north row, west, R0
S1     0     1         1, 3       ``u_staging.u_stage1``    north row, east, R0
S2     1     0         4, 6       ``u_staging.u_stage2``    above the middle band, west, MX
S3     1     1         5, 7       ``u_staging.u_stage3``    above the middle band, east, MX
=====  ====  ========  =========  ========================  ============================

(Words are ``n mod 8``; each instance is the wrapper, whose macro is
``u_ram``.) All four face their pins to the staging channel between them. The
two words that the compactor can hand over in one cycle, ``n`` and ``n + 1``,
differ in bit 0 and are written at once to two macros. Every group uses all
four macros, and while the drain reads one chunk of a group from one bank,
the next chunk fills in the other.

Worked example: word 13 of group 5 (binary 1101). Bit 2 is set, so bank 1;
bit 0 is set, so S3, at row ``{5, 0}`` = 10. It belongs to chunk 3 (words 12
to 15) in slot ``{5, 1}`` = 11: words 12 and 14 are in S2 at rows 10 and 11,
words 13 and 15 in S3 at the same rows. The drain sends the chunk as one
burst of four beats at segment base + 5 x segment stride + 32 x 3.

Read path
---------

Four core cycles from the cycle in which ``rd_req`` is high with
``rd_group``, ``rd_bank`` and ``rd_word`` (cycle 0): at edge 1 the pin
registers of macro ``{rd_bank, rd_word[0]}`` take ``A_MEN`` and ``A_ADDR`` =
``{rd_group, rd_word[1]}``; at edge 2 the macro samples the read; at edge 3
the capture register beside the macro pins and the one-hot bank select
register take the data and the macro number; at edge 4 the bank select, an
AND-OR of the four capture registers, loads the drain register, an entry of
the drain's W queue. No stage can be added. The macro needs about 6.8 ns
from its clock to valid data at the slow corner with the 5% derate (an
estimate from its Liberty at a sharp edge and light load) of the 8.22 ns
left after the setup uncertainty, so the select has a cycle of its own. A
drain read wins at the macro over a write from the buffer, and the drain
starts no new chunk in a bank while a writable word at the head of the
buffer is for that bank.

Measured read bound
-------------------

The drain keeps, for each rotation job, the longest read time in core cycles
(the age of the oldest waiting request plus one at each arrival, at most 7)
and reports it in bits 26:24 of the job's status record. The testbench reads
the field in every rotation status record, fails a run where it is 0 or above
4 (a record with the failed bit carries 0 and is accepted), and prints the
longest as ``FIGURE staging_read_cycles``; on the RTL the figure is
``bench_staging_read_cycles``.

Release 1.5, run r35 (``signoff run --release`` at commit 07bbc3c): the
sign-off run's gatesim check passes 24 of 24 items, and its logs hold 96
lines ``FIGURE staging_read_cycles 4``, one from each of the 48 bench runs
on the final netlist and 48 on the synthesis netlist, and no other value
(read with ``grep``). ``bench_staging_read_cycles`` on the RTL is 4. The
read bound of four core cycles is met at the ports on the final netlist of
release 1.5.
