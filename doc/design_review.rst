Design review
=============

The plan was read against the requirements case by case, and each case below
was worked through step by step. The table
keeps the failing case, how serious it is, the fix in the plan, and the test or
run that covers it. A later change of the architecture gets the same review
and new rows.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 24-column tile (three groups) reads group 0 again on the edge on
       which its previous update is written, and only two updates were
       forwarded, so a lane extends a stale run.
     - serious
     - The three youngest updates are forwarded, and the port-A read is
       dropped when its address equals the port-B write address of that edge.
     - Bench run ``narrow`` (tiles of 1 to 5 groups against the model) and the
       assertion in ``rie_lane_array`` that no macro is read and written at one
       address in one cycle. In the sign-off release run of r18 both pass on
       the RTL (bench, 16 of 16 items), and ``narrow`` passes on r18's
       synthesis and final netlists (gatesim, 24 of 24 items, every run from
       three random starts and from all ones).
   * - R2
     - With transport stages to T0 and T1 the tail read-modify-write spans
       five edges, so in a 32-column tile the next row of group 0 reads a tail
       without its last three codes and reuses a word number.
     - serious
     - Every tail update still in flight is forwarded.
     - Bench run ``narrow``, every code and word number checked against the
       model. Passes on the RTL and on the final netlist in r18's release
       run.
   * - R3
     - Runs of exactly two pixels make one word a cycle, and with directories,
       padding and status records on the same drain a 64-row band falls below
       8 pixels a clock.
     - serious
     - Every code except a column's last covers at least six pixels (runs of 6
       to 1,023, literals of six), so rotation writes at most a third of a
       word a cycle.
     - Bench run ``workload`` (uniform 2-pixel runs). The figure
       rotate_pixels_per_clock is 8.0 in r18's release run, on the RTL and on
       the final netlist, and the goal passes.
   * - R4
     - A band of single-pixel vertical runs followed by solid rows averages
       two pixels a run but makes two words a cycle for a million cycles.
     - serious
     - Literal codes as in R3, and one-byte run-length tokens, so input and
       output both carry 8 pixels a clock for any band.
     - Bench run ``workload`` (skewed band and 1-pixel vertical stripes).
       Passes in r18's release run at 8.0 pixels a clock.
   * - R5
     - The chunk stall rule at the decoder stalled a group while its last
       chunk was undrained, and two-row horizontal stripes fell to about 5.3
       pixels a clock.
     - serious
     - Flow control by the write buffer. A word whose chunk slot is undrained
       holds the head of the buffer, and the decoder issues only while the
       buffer has room for everything in flight.
     - Bench runs ``workload`` (2-row stripes) and ``wstall`` (long W stalls,
       every DRAM word checked, the run must end). Both pass on the RTL and
       on the final netlist in r18's release run. The first band of ``tall``
       fills the write buffer with ``m_axi_wready`` held low and checks that
       the decoder issues until the buffer holds 39 words. In the same run it
       passes on the RTL and on r18's synthesis and final netlists.
   * - R6
     - With five pages and four sources, pass 2 may read the intermediate of
       pass 1 before its writes are answered, and AXI4 does not order them.
     - serious
     - A job starts only after every write of every earlier job has its
       response.
     - Bench run ``multipass`` with a DRAM model that applies writes at their
       response and answers reads at once. Passes on the RTL and on the
       final netlist in r18's release run.
   * - R7
     - A core reset alone clears the write pointer of a FIFO while the fabric
       read pointer stays, giving phantom entries, and a fabric reset alone
       gives phantom responses.
     - serious
     - Each FIFO is reset as a whole. The fabric side finishes owed bursts
       with WSTRB low and collects responses after a core reset, a fabric
       reset fails the job in flight, and the ports stay not ready until both
       halves are released.
     - Bench runs ``reset_core`` and ``reset_fabric``, each with an access in
       the first cycle after the reset ends. Both pass on the RTL and on the
       final netlist in r18's release run, with every reset of each run
       applied. The table under "Reset tests" below lists what each run
       covers and which case no run covers yet.
   * - R8
     - With the macro chosen by group bit 0, an 8-column tile loads two
       staging macros at 100%.
     - moderate
     - The macro in a bank is word-number bit 0 and the row is
       ``{group, word number bit 1}``, so every group uses all four macros.
     - Bench run ``narrow`` (one-group tile at full rate). Passes on the RTL
       and on the final netlist in r18's release run.
   * - R9
     - A core of 1,920 x 1,480 um leaves about 1.1 mm2 after halos, while the
       cells with tree and repairs need about 1.36 mm2 at 56%.
     - moderate
     - First trial at about 2,000 x 1,540 um, utilization defined on the
       routed design, outline fixed from the first full pass.
     - The outline of 2,120.64 x 2,751.84 um was derived from the
       2,414,957 um2 of cells that filled 59.0% of r08's trial core. On it,
       run r18 places 2,418,679 um2 of cells in a die of 5,835,662 um2
       (sign-off's release run, goal 5,840,000 um2), and they fill 56.3% of
       the free rows of the final database (``make check-floorplan-final``
       passes). Met.
   * - R10
     - Data and mask need 1.05 ns of hold at the slow corner, so a register
       beside the pin misses by about 0.8 ns on 580 pins, and the tree has
       sixteen macro clock pins.
     - moderate
     - The macro clock pins hang on their own branch about 0.8 ns ahead of
       the registers, and the remaining hold cells are counted in the budget.
     - Sign-off timing of r18's release run with extracted parasitics gives
       hold of +0.087 ns at slow, -0.055 ns at typ (1 endpoint) and
       -0.130 ns at fast (5 endpoints). The worst slow path ends at a
       two-port macro data pin (``u_compactor.u_tail1.u_ram``). At fast one
       of the misses is a two-port macro pin (``u_lanes.u_acc3.u_ram``) and
       the others are register inputs (row F4). The ECO stage on r18's
       database (run r20) repaired hold on extracted parasitics, and r20's
       sign-off gives +0.136 ns at slow, +0.090 ns at typ and +0.029 ns at
       fast, in both modes. Met.
   * - R11
     - The grid was sized to the full 2% drop, while the chip's own drop
       adds to the block's.
     - moderate
     - The limit stays 2% per rail, measured from the block's own supply pins,
       and the integration notes state the feed points and that the chip's
       drop comes on top.
     - The release run of r18 could not run the drop check, because the
       feed points in the sign-off power settings were still those of r08's
       trial outline (``lies on no wire of VDD``). ``make power-sources``
       wrote them again from r18's floorplan, and sign-off's drop check run
       alone on r18 (``signoff run --only ir``) passes with VDD at 0.182%
       and VSS at 0.242%. No release run has used the new feed points
       yet.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A literal whose pixels 2 to 6 are all 0 (for example 3, 0, 0, 0, 0, 0)
       had payload zero, which also marked an empty slot, so the merge
       dropped six pixels and shifted the rest of the line.
     - serious
     - An empty slot is a run code of length zero. A literal is always valid.
     - Bench runs ``narrow`` and ``random``, which contain such literals.
   * - S2
     - A reset of one domain cleared FIFO flops that feed live logic of the
       other domain at a random moment, so a valid flag could fall inside
       the setup window of a register that is not in reset.
     - serious
     - The other domain's reset enters each domain through a synchronizer at
       assertion too, so the surviving side clears its halves on its own
       clock.
     - Bench runs ``reset_core`` and ``reset_fabric``.
   * - S3
     - A slave that takes W ahead of AW could hold the data of a burst whose
       address a core reset then lost, so every later burst got the data of
       the one before.
     - serious
     - A burst's first W beat is sent only once its address is in the AW
       output register, which a core reset does not clear.
     - Bench run ``reset_core`` with a DRAM model that takes W ahead of AW.
   * - S4
     - In a multi-pass merge the intermediate covers the whole line, so with
       the intermediate at source 0 its white gaps hid a page merged later.
     - serious
     - Passes merge the lowest-priority pages first, and the intermediate is
       the highest-numbered source of the next pass.
     - Bench run ``multipass``.
   * - S5
     - When every column emits in one row (two-row stripes), the drain reads
       the bank that the buffer is writing, so writes wait and rotation drops
       to about 7.4 pixels a clock.
     - serious
     - The drain starts no new chunk in a bank while a writable word at the
       head of the buffer is for that bank. A word held by an undrained chunk
       does not hold the drain back.
     - Bench run ``workload`` (2-row stripes).
   * - S6
     - The rotation direction was not stated, and a transpose passes every
       test against a model written the same way while printing a mirrored
       page.
     - serious
     - Counterclockwise rotation. Sheet line ``n`` of a page is column
       ``W - 1 - n``, read top to bottom.
     - The model checks its sheet output against a pixel-domain rotation of
       every page.

Reset tests
-----------

Every reset below is asserted for 40 core cycles in mid-traffic by a bench
run, and the same run offers an access in the first cycle after the reset
ends: the next band beat is driven valid from the first core cycle after the
release, the sheet sink keeps drawing ``m_sheet_tready``, and the DRAM slave
drives its ready outputs from the first fabric edge after it. A run may hold
several resets, each armed at a beat of its stream and asserted once the
traffic named in the table is in flight. Every run then checks the later jobs
word for word and beat for beat against the model.

The results are those of the sign-off release run of r18. Its bench check
ran the 12 runs on the RTL (14.0 s of simulation), and its gatesim check ran
them on r18's synthesis and final netlists, each from three random starts and
from all ones. Each of the 96 netlist runs applied every reset of its run
(two in ``reset_core``, three in ``reset_fabric`` and two in
``reset_sheet``) with the checks of the table, and every one passed. Run r08
had run only the first reset of ``reset_core`` and of ``reset_fabric``,
without the checks added since. The write buffer fill test came in later as a
13th run, one more than sign-off allows, and it now runs as the first band of
``tall``. In the same release run lines are 99.5% and branches 98.4%
covered, and 30 of 30 mutants are caught over all modules and 19 of 20 in
control logic. The survivor is the ``writes_idle`` mutant of run record m02.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - Reset
     - Asserted in mid-traffic
     - Checked from the assertion to the first access after it
     - Result
   * - ``rst_core_n`` alone in a rotation band
     - ``reset_core``, first reset: a quarter into a 512 x 96 band, once the
       slave has held ``m_axi_wready`` low long enough that a W beat waits
       at the pins and more are owed (4 beats of one burst). The DRAM model
       takes W ahead of AW.
     - ``s_band_tready`` and ``m_sheet_tvalid`` low until the block is
       ready, the owed beats with ``WSTRB`` zero, every response collected
       first, no new AXI4 address from the fifth fabric edge after the
       assertion, and the next packet taken when ``s_band_tready`` rises.
     - passes
   * - ``rst_core_n`` alone during a merge pass
     - ``reset_core``, second reset: a third into the sheet of a two-source
       pass of 64 lines of 160 pixels, at an edge where a newly loaded
       sheet beat waits for ``m_sheet_tready`` and read bursts are
       outstanding (6 read beats owed). The sink holds ``m_sheet_tready``
       low in the reset, and the slave holds ``m_axi_rvalid`` low for its
       first 20 fabric cycles.
     - As above, with every read answered before ``s_band_tready`` rises,
       no status record for the lost pass, and the next pass exact from its
       first sheet beat.
     - passes
   * - ``rst_fabric_n`` alone in a rotation band
     - ``reset_fabric``, first reset: at the same point of the 512 x 96 band
       with no W beat owed, and the slave reset alongside.
     - The AXI4 monitor checks every valid and ready output low in reset and
       for three fabric edges after it. ``s_band_tready`` must be low from
       the eighth core edge after the assertion until the release (it was
       low from the first). The aborted job's record has the failed bit.
     - passes
   * - ``rst_fabric_n`` alone with W beats owed
     - ``reset_fabric``, second reset: a quarter into a 256 x 48 band, with
       ``m_axi_wready`` held low until a W beat waits at the pins and more
       are owed (8 beats of two bursts), and the slave reset alongside.
     - As above, and no W beat of an abandoned burst after the release
       (``s_band_tready`` was low from the fifth core edge).
     - passes
   * - Both resets together
     - ``reset_fabric``, third reset: both pins fall and rise at the same
       instants, a quarter into another 256 x 48 band with W beats owed
       (4 beats of one burst).
     - ``s_band_tready`` and ``m_sheet_tvalid`` low until the block is
       ready, the AXI4 monitor's checks, and no status record for the lost
       job.
     - passes
   * - ``rst_fabric_n`` alone during a merge pass, sheet beat waiting
     - ``reset_sheet``, first reset: a third into the sheet of a two-source
       pass, at an edge where a newly loaded sheet beat waits and read
       bursts are outstanding (6 read beats owed). The sink holds
       ``m_sheet_tready`` low until the release.
     - ``m_sheet_tvalid`` must stay high until ``m_sheet_tready`` takes the
       beat, as AXI4-Stream requires. The cut line must end with
       ``m_sheet_tlast`` before the next pass, the failed bit is set and the
       next pass must be exact.
     - passes since the sheet output fix below (failed before on ``sheet:
       m_sheet_tvalid dropped before m_sheet_tready``)
   * - ``rst_fabric_n`` alone during a merge pass, sheet beat just taken
     - ``reset_sheet``, second reset: a third into the sheet of the next
       such pass, at an edge where the sink takes a beat and read bursts are
       outstanding (3 read beats owed). The sink keeps its random
       ``m_sheet_tready``.
     - As above.
     - passes since the sheet output fix below (failed before on ``sheet
       beat 591 of 710: expected data 00000000000000e3 keep 03 last 1, seen
       data ff00f85455050254 keep ff last 0``, beat 591 being the first of
       the next pass)
   * - Reset pins in test mode (synchronizers bypassed)
     - No run. The scan shift simulation (``make scan-shift``) holds both
       resets high during shift.
     - No run.
     - open

Both resets of ``reset_sheet`` first failed. A fabric reset aborted the
merge and the PackBits encoder but left the sheet output as it was. Its port
enable took ``m_sheet_tvalid`` low under a waiting beat, although the video
interface is not reset with the fabric and AXI4-Stream does not let a valid
fall before its ready. In the second reset, seven bytes of the cut line that
waited in a partial beat left in front of the first line of the next pass,
followed by four bytes of one more run. The merge clears its run register a
cycle after the encoder clears, so the encoder had taken that run after the
abort. Every later beat of the pass came one beat late. Both faults were
serious, because a receiver could not tell where the failed sheet ended.

The sheet output now registers ``job_abort`` itself. A beat already offered
stays until ``m_sheet_tready`` takes it, and only new beats wait for the port
enable. A line in progress is closed with the bytes already packed and
``m_sheet_tlast``, on a beat with ``m_sheet_tkeep`` 0 when none of its bytes
is left. The merge withholds ``run_valid`` while its own abort register is
high. The bench now also checks that the cut line ends with ``m_sheet_tlast``
before the next pass. In ``reset_sheet`` the first cut falls on a line end,
and the second closes a partial beat of seven bytes. No run cuts a line
whose bytes have all left, so the empty closing beat is read from the RTL
only.

Closure review
--------------

The first routed pass (run r08) was read against the targets class by class.
Each row gives r08's failing case, the fix, and the run or check that covers
it. Run r18 is the first routed pass on the fixed outline, and its sign-off
release run (``signoff run --release``) ended in SIGNOFF FAIL on slack,
clocks, electrical and record, with an error in the drop check. Where a fix
is judged by that run, the row names it and says what r18 still misses. Run
r20, the ECO stage on r18's database, is release 1.0, and its sign-off figures
close each timing row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The trial core held the cells at 59% against 56%, and A0/A1 abutted
       T0/T1, where the kit's deck marked 2,072 M2.b and 8 NW.b1 on the
       shared edge.
     - serious
     - Die of 2,120.64 x 2,751.84 um from r08's placed area at 56%, 20 um
       between the A and T rows, channel heights derived again by band.
     - The floorplan check on the placed databases of r10 and r11 (macros,
       halos, pins, rails, chains), and on r18's final database, where the
       cells fill 56.3% of the free rows (``make check-floorplan-final``).
       In r18's release run the main deck (590 rules) finds no DRC marker at
       all, so none on the edge between the A and T rows, and LVS passes 11
       of 11 items. The kit's extra rule decks and the density check were
       not run on r18.
   * - F2
     - Setup was -0.675 ns after the tree on placement estimates and
       -4.324 ns once routed: cells below S2 drove flip-flops above it, and
       the flow never repaired on global-route parasitics.
     - serious
     - Layer parasitics matched to sign-off's extraction (``flow/rc.tcl``),
       repair of slew, capacitance, setup and hold on global-route
       parasitics, timing-driven placement without its buffers.
     - ``scripts/rc_compare.tcl`` on r08 (run record r10), and the global
       route figures of r11. Run r18 was repaired at global route to
       -0.223 ns on 5 endpoints. Sign-off's release run of r18 gives setup of
       -1.090 ns at slow on 53 endpoints (TNS -10.23 ns), +1.619 ns at typ
       and +2.267 ns at fast. Not met at slow. Fifty of the misses are in
       ``u_staging`` (``window_select`` to ``candidate_last``), and the
       worst runs from ``u_merge.u_writer.port_dir_valid`` to
       ``u_drain.aw_addr[20]``. They were all within 0.1 ns at global route,
       so the estimate missed these paths by up to 0.9 ns. The ECO of r20
       repaired them on extracted parasitics and sign-off gives -0.681 ns on
       36 endpoints (TNS -3.63 ns), 34 of them in ``u_staging``. The routed
       nets of those paths carry up to 2.3 times the wire capacitance that
       the placement estimate gives, because they detour and because the
       staging logic lies on both sides of the drain and AXI column (run
       record r20). Run record r22 corrects that reading: placement keeps the
       whole chunk table west of the column, and the nets are long inside
       the table. r22 retimes the candidate row (RTL f95c674) and gives
       Metal5 the extraction rules' capacitance; its global-route repair did
       not finish in the time given to it, so it is not judged. With repair
       at global route in rounds (r24, r25) and the ECO stage in rounds
       (r27), run r28 (``make signoff`` from an empty folder, flow of
       6c8b5a8) gives +0.085 ns at slow, +1.425 at typ and +2.124 at fast in
       its recorded sign-off run (commit 55ab772). Met. Run r30 (release
       1.2) gives +0.086, +1.425 and +2.124 ns (commit 8ec34fb).
   * - F3
     - The core tree had 4.683 ns of mean insertion delay at slow and
       0.951 ns of spread, port skew 0.685 ns and one clock pin at 187 ps.
     - moderate
     - Repeaters every 200 um, targets derived in the specification, and
       ``make clock-report`` holding the tree and each macro's lead to them.
     - The clock report of r18's tree at slow (``make clock-report``),
       3.437 ns mean and 0.555 ns spread at the registers, targets met.
       Sign-off's release run of r18 puts the mean ``clk_core`` arrival at
       3.335 ns at slow and finds two misses. Port skew is 0.540 ns against
       0.5 ns on 1 of 319 port registers (``u_staging.g_group[168].row_q[3]``,
       which captures ``scan_in[1]``), and clock pin slew is 215 ps against
       150 ps at typ on 2 pins (worst ``u_drain.address_sum[7]``). In r20
       port skew is 0.502 ns and clock pin slew 209 ps on the same pins.
       Not met in r20. In r28 (same tree as r22 and r26) the clock report
       gives 3.293 ns mean and 0.705 ns spread at slow, targets met, and
       sign-off gives port skew 0.389 ns (``clk_core``) and 0.276 ns
       (``clk_fabric``) and clock pin slew 108.3 ps at typ. Met. r30 (same
       tree) gives port skew 0.388 and 0.276 ns and clock pin slew 107.8 ps.
       An upper-layer trunk with a wider rule was built in r15 and not
       adopted: the router left it on Metal2 and Metal3, and the fabric tree
       missed its spread target.
   * - F4
     - 323 hold misses at the fast corner: 64 two-port macro pins and 259
       registers, 210 of them scan data inputs.
     - serious
     - Hold repaired on global-route parasitics at both corners, with the
       fast corner's own layer capacitance, and the scan chains ordered by
       clock leaf after the tree (``flow/scan_reorder.tcl``).
     - Runs r14 and r16: after the tree 20 hold cells on scan data paths
       where r12's tree took 662, and at global route 332 hold endpoints
       (1,317 on r12's tree in r13), repaired to the 0.05 ns margin. Run
       r18 repaired the same 332 endpoints at global route, to +0.071 ns at
       slow and +0.044 ns at fast. Sign-off's release run of r18 gives hold
       of +0.087 ns at slow, -0.055 ns at typ on 1 endpoint and -0.130 ns at
       fast on 5 endpoints. Not met. The worst is ``scan_in[1]`` into
       ``u_staging.g_group[168].row_q[3]``, the port register at the far
       end of its branch that also sets the port skew of row F3. The ECO
       of r20 repaired it, and its sign-off meets hold at every corner in
       both modes (+0.029 ns at fast). Met. r28's recorded sign-off gives
       +0.138, +0.121 and +0.049 ns at slow, typ and fast in both modes,
       and r30's +0.138, +0.121 and +0.048 ns.
   * - F5
     - In shift the reset bypass reached 348 registers 0.419 ns after the
       8.0 ns bound.
     - serious
     - The shorter tree moves the budget's reference 0.7 ns earlier. Before
       the clock tree, ``flow/control_trees.tcl`` replaces the repair's
       buf_1 and buf_2 chains on ``scan_en``, ``test_mode`` and both reset
       bypass nets by trees of at most eight loads a buffer, grouped by
       place, with the first buffer beside the driver.
     - Run r12 (trees in the flow, placement estimates after the clock
       tree): ``scan_en`` from -0.028 to +1.840 ns, ``test_mode`` from
       0.001 to 1.204 ns, ``rst_core_n`` from 0.005 to 1.187 ns and
       ``rst_fabric_n`` from 1.786 to 3.744 ns. Run r18 is routed with the
       trees, and its release run meets setup and recovery in shift at every
       corner, with +1.046 ns at slow (recovery, ``rst_core_n`` to
       ``u_staging.ram_we[2]``), +3.594 ns at typ and +4.813 ns at fast.
       Met.
   * - F6
     - ``m_axi_awready`` reached the enable of ``u_axi.u_aw_gate`` and the
       AW FIFO read pointer in one fabric cycle (-0.639 ns).
     - serious
     - AW skid register, AW register enabled in the data path (commit
       3f829f3).
     - Bench, coverage, mutants and the four-state check after the change,
       and again on r18 (release run and ``make xcheck``). The fabric clock
       met after the tree in r10 and missed by 0.257 ns on 22 ``u_axi``
       endpoints after the tree in r11. Sign-off's release run of r18 gives
       the fabric clock +0.463 ns of setup at slow, worst from
       ``m_axi_awready`` to ``u_axi.m_axi_awaddr[25]``, and r20's +0.435 ns
       on the same path. Met.
   * - F7
     - 346 slew, 61 capacitance and 3 fanout misses at slow, and the
       two-port address pins at 0.86 ns at fast.
     - serious
     - repair_design with 20% margins from the resize step on, and again on
       global-route parasitics.
     - r11 and r16 at global route: 166 and 161 slew, 101 and 98
       capacitance and 2 fanout misses found and repaired, and r18 left
       global route with no slew or capacitance violation. Sign-off's
       release run of r18 finds at slow 22 slew misses (worst 2.862 ns
       against 2.507 ns, at a staging row clock gate enable), 4 capacitance
       misses (worst 352 fF against 300 fF) and 14 fanout misses, 13 of
       them gated-clock tree roots driving 16 or 32 buffers, which
       repair_design does not touch. Not met. No pin misses slew at fast,
       so the two-port address pins are within their limit. The ECO stage
       of r20 splits clock nets over the fanout limit and repairs on
       extracted parasitics. Its sign-off finds 8 slew pins on four nets
       (worst 2.723 ns at ``u_drain.aw_addr[18]``) and no capacitance or
       fanout miss. Not met. r28's recorded sign-off finds no slew or fanout
       miss and one capacitance pin at slow (``u_compactor.cs_word0[35]``
       Q, 300.6 fF against 300), which the ECO stage, checking without a
       margin, did not list. Not met; the margin of f676e8e mended it in
       the trial round r29, which is not a release. Run r30 (release 1.2):
       the ECO stage with the margin mended seven pins (one by a buffer, as
       its register had no stronger size), and the recorded sign-off run
       finds no slew, capacitance or fanout miss at any corner in either
       mode (worst capacitance 63 fF against 64). Met.
   * - F8
     - The mutants caught exactly the bars in r08, and the ``writes_idle``
       proof was undecided.
     - moderate
     - New fill test (first band of ``tall``) and a sound clock-gate model
       with invariants for the proof.
     - Run records m02 and m03: 30 of 30 and 19 of 20 in control logic,
       ``make formal`` proves both properties. The mutants check of r18's
       release run gives the same counts, with ``writes_idle`` as the
       survivor.
   * - F9
     - VDD drop 1.78% along the first rails above and below S2/S3, which got
       no vias from the grid because they touched the macro halos.
     - moderate
     - Macro rows placed so that every halo edge falls 0.6 um or more inside
       a row, and a supply-rail rule in the floorplan check.
     - The floorplan check fails r08's final database on those two rails
       and passes r10, r11 and r18's final database. The release run of r18
       did not run the drop check because of the stale feed points (row
       R11). Sign-off's drop check run alone on r18 with the feed points
       written again passes at VDD 0.182% and VSS 0.242%, and the worst VDD
       point is now a clock buffer near the middle of the core. r28's
       recorded sign-off gives VDD 0.136% and VSS 0.230%, r30's 0.136% and
       0.231%. Met.
   * - F10
     - The run records and the README did not say which run and commit each
       figure came from.
     - minor
     - Every figure in the README names its run and commit, and each
       closure run has a record.
     - Run records r10 to r20 and ``runs/runs.rst``. ``runs/signoff.csv``
       held r20's figures, ``bench_staging_read_cycles`` included, as
       ``signoff run --record`` wrote them, and the record check of r20's
       release run compared with it. Commit 3c0d423 wrote r28's figures
       into it, and 1459955 r30's (run records r26 to r30).

Hand-off review
---------------

Release 1.2 (run r30) was read as chip integration reads a block on
receiving it. Release 1.3 changes no RTL, floorplan, tree, route or ECO
stage; its database is r30's, rebuilt from an empty folder (run r31). Each
row gives what stopped or misled an integrator, the fix, and the run or check
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``make views`` copied the sign-off SDC files into the views. Both
       source the sign-off command's helper from its install path and
       measure the mean clock arrival from the layout as they are read, so
       an STA session given the views' netlist and SPEF stops at that line.
       The views' netlist also lacked the antenna diodes that the SPEF
       names, which put ``scan_in[1]`` 0.19 ns off.
     - major
     - ``make views`` writes each mode's SDC from the signed-off database
       with OpenSTA, every port budget on the register clock pin nearest
       the mean arrival at both corners, and writes the netlist from the
       database with the diodes. Both SDC files are committed with a
       generator line and a rebuilt entry.
     - ``make views-sdc-check``: every port check within 0.3 ps of the
       sign-off constraints on the database, both modes, slow and fast
       (r30's database, views of 92e6bb7; the same in r31's ``make signoff``).
       ``make views-sdc-check-selftest`` rejects the copied sign-off SDC
       and a 10 ps budget move.
   * - G2
     - The models' input checks with OCV on both sides were last measured on
       r08's trial outline (77 to 260 ps optimistic at slow), and releases
       1.0 to 1.2 handed the models over with that figure unmeasured.
     - moderate
     - Measured on the release database. A model's check arc takes no derate
       at the chip, so ``write_timing_model`` cannot carry the block's OCV;
       the margin that the chip keeps, by port class and corner, is in
       ``views/rie_top.ocv_margins``, in each model's first line and in the
       integration notes.
     - ``make views-check-ocv``: without the margins 324 of 792 checks fail
       at each corner (up to 218.9 ps at slow, 99.5 ps at fast); with them
       none (r30's database; the same in r31's ``make signoff``). ``make views-check-ocv-selftest``
       fails with the largest margin lowered by 20 ps.
   * - G3
     - The kit's extra DRC decks last ran on release 1.1's GDS; release
       1.2's differs in the nets of two ECO rounds, and the configuration's
       comment still named r08.
     - moderate
     - Run once on the release GDS, with the comment in the sign-off
       configuration naming the run and the GDS.
     - ``signoff run --only drc`` with ``extra_rules`` true, three threads,
       on r30's GDS (sha256 1c2a5491...), which r31's repeats but for its
       header dates (``strmcmp``): PASS, 862
       rules, 0 markers, 11,528 s. Sign-off notes that density was not
       checked.
   * - G4
     - The memory map note ran to three pages with every release's
       measurement of the read bound.
     - minor
     - One page: the map, the worked example, the read path and the
       release's measured bound; the earlier measurements moved to their
       run records.
     - ``doc/memory_map.rst``, run records r20, r28 and r30.
