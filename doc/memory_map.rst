Huacho-RIE staging memory map
=============================

The staging store in ``rie_staging`` holds the full chunks of the group
segments until the drain writes them to DRAM. It is 2,048 words of 64 bits,
and each of the 256 column groups owns two chunk slots of four words, one in
each bank. The store was planned on two RM_IHPSG13_1P_1024x64 macros. The
memory release withdrew that macro, so the store is now four
RM_IHPSG13_1P_512x64_c2_bm_bist macros (S0 to S3) in two banks of two.

Address mapping
---------------

Word ``n`` of the segment of group ``g`` is placed by three bits of ``n``:

==============  ==================  =============================================
item            taken from          meaning
==============  ==================  =============================================
bank            ``n[2]``            successive chunks of a group alternate banks
macro           ``{n[2], n[0]}``    even and odd words of a chunk in different
                                    macros of the bank
row             ``{g[7:0], n[1]}``  two rows for each group in every macro
chunk           ``n[10:2]``         burst number within the segment
chunk slot      ``{g[7:0], n[2]}``  one of 512 slots, one full bit each
==============  ==================  =============================================

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 16 30 26

   * - Macro
     - Bank
     - ``n[0]``
     - Words ``n mod 8``
     - Instance
     - Row of the floorplan
   * - S0
     - 0
     - 0
     - 0, 2
     - ``u_staging.u_stage0.u_ram``
     - north, west edge, R0
   * - S1
     - 0
     - 1
     - 1, 3
     - ``u_staging.u_stage1.u_ram``
     - north, east edge, R0
   * - S2
     - 1
     - 0
     - 4, 6
     - ``u_staging.u_stage2.u_ram``
     - above the middle band, west edge, MX
   * - S3
     - 1
     - 1
     - 5, 7
     - ``u_staging.u_stage3.u_ram``
     - above the middle band, east edge, MX

Each macro sits behind the wrapper ``rie_sram_1p_512x64``. S0 and S1 face
their pins down and S2 and S3 face theirs up, so all four face the staging
channel between them, where the write buffer, the capture registers and the
drain are placed.

The compactor can hand over two words in one cycle, ``n`` and ``n + 1``.
They differ in bit 0, so they never meet in one macro and both can be written
at once. Every group uses all four macros, so even a tile of a single group
spreads its writes and reads over the whole store. While the drain reads one
chunk of a group from one bank, the next chunk of the group fills in the
other.

As an example, take word 13 of group 5 (binary 1101). Bit 2 is set, so the
word is in bank 1, and bit 0 is set, so it is in S3, at row ``{5, 0}`` = 10.
It belongs to chunk 3 (words 12 to 15) in slot ``{5, 1}`` = 11. Words 12 and
14 are in S2 at rows 10 and 11, and words 13 and 15 in S3 at the same rows.
The drain sends the chunk as one burst of four beats at segment base + 5 x
segment stride + 32 x 3.

Read path
---------

A drain read has a fixed path of four core cycles, from the drain's read
request register to the drain register, with the bank select included.
Cycle 0 is the cycle in which ``rd_req`` is high with ``rd_group``,
``rd_bank`` and ``rd_word``.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Edge
     - Register or macro edge
     - Cycles from the request
   * - 1
     - pin registers of macro ``{rd_bank, rd_word[0]}``: ``A_MEN`` and
       ``A_ADDR`` = ``{rd_group, rd_word[1]}``
     - 1
   * - 2
     - the macro samples the read
     - 2
   * - 3
     - capture register beside the macro pins, and the one-hot bank select
       register
     - 3
   * - 4
     - bank select (an AND-OR of the four capture registers) into the drain
       register, an entry of the drain's W queue
     - 4

The path meets the bound of four cycles with no slack in cycles, and no
stage can be added. The single-port macro needs about 6.8 ns from its clock
to valid data at the slow corner with the 5% derate (an estimate from the
macro's Liberty at a sharp clock edge and light load), out of the 8.22 ns
left of the period after the setup uncertainty. That leaves no time for logic
before the capture registers, so the bank select comes after them and takes
a cycle of its own. The macro number travels with the request through the
three stages, and its one-hot select is registered beside the capture
registers, so each select bit drives one gate level.

A drain read wins at the macro over a write from the buffer, and the write
waits. The drain starts no new chunk in a bank while a writable word at the
head of the buffer is for that bank, so rotation keeps its rate.

Measured read bound
-------------------

The drain ages every read request by one step a cycle, and the data that
arrive always answer the oldest request still waiting. At each arrival it
takes the age plus one as the read time in core cycles and keeps the longest
of the job, from zero at each rotation job. A request that waits more than
seven cycles counts as 7. The longest read time is reported in bits 26:24 of
the rotation job's status record.

The testbench reads this field from DRAM in every rotation status record. It
masks the field in the comparison with the reference model, fails the run
when the value is 0 or above 4 (a record with the failed bit set carries 0
and is accepted), and prints the longest value of the run as the figure
``staging_read_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Simulation
     - Longest read
     - Source
   * - Gatesim check of the sign-off run of r20 on its final netlist,
       12 bench runs from three random starts and from all ones (48 runs)
     - 4 in all 48 runs
     - ``FIGURE staging_read_cycles 4``, 98 rotation status records without
       the failed bit in each set of 12 runs
   * - The same check on the synthesis netlist (48 runs, 24 of 24
       items with the final netlist)
     - 4 in all 48 runs
     - the same figure and record count
   * - Bench check of the same run on the RTL, 12 runs
     - 4 in all 12 runs
     - ``bench_staging_read_cycles`` 4 (4 at least, 4 at most)

The sign-off run of r20 read the released databases, and the hashes of the
synthesis netlist and the final database are recorded among its inputs. The
read bound of four core cycles is therefore met at the ports on the final
netlist of release 1.0 (96 gatesim runs in all print
``FIGURE staging_read_cycles 4``).

On r28's ECO database (``make signoff`` from an empty folder, flow of
6c8b5a8), the recorded sign-off run (commit 55ab772) passes gatesim 24 of 24
items: all twelve tests on the synthesis and on the final netlist, each from
three random starts and from all ones. Its bench figure on the RTL is
``bench_staging_read_cycles`` 4 (4 at least, 4 at most). The
``FIGURE staging_read_cycles`` lines of r28's gatesim logs were not read for
this note.

On r30's ECO database (release 1.2, ``make signoff`` from an empty folder,
ECO stage of 36a5177), the recorded sign-off run (commit 8ec34fb) passes
gatesim 24 of 24 items, and its logs hold 96 lines
``FIGURE staging_read_cycles 4`` and no other value of that figure (read with
``grep`` in the run's gatesim folder, synthesis and final netlists). The
read bound of four core cycles is therefore met at the ports on the final
netlist of release 1.2.
