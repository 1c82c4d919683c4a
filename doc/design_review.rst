Design review
=============

The plan was read against the requirements by reviewers who had no part in
writing it, and each case below was worked through step by step. The table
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
       address in one cycle. Both pass in the whole sign-off run of r08, on
       RTL (bench, 15 of 15 items) and on the final netlist (gatesim, 22 of
       22 items).
   * - R2
     - With transport stages to T0 and T1 the tail read-modify-write spans
       five edges, so in a 32-column tile the next row of group 0 reads a tail
       without its last three codes and reuses a word number.
     - serious
     - Every tail update still in flight is forwarded.
     - Bench run ``narrow``, every code and word number checked against the
       model. Passes on RTL and on the final netlist in r08.
   * - R3
     - Runs of exactly two pixels make one word a cycle, and with directories,
       padding and status records on the same drain a 64-row band falls below
       8 pixels a clock.
     - serious
     - Every code except a column's last covers at least six pixels (runs of 6
       to 1,023, literals of six), so rotation writes at most a third of a
       word a cycle.
     - Bench run ``workload`` (uniform 2-pixel runs), figure
       rotate_pixels_per_clock: 8.0 in r08, and the goal passes.
   * - R4
     - A band of single-pixel vertical runs followed by solid rows averages
       two pixels a run but makes two words a cycle for a million cycles.
     - serious
     - Literal codes as in R3, and one-byte run-length tokens, so input and
       output both carry 8 pixels a clock for any band.
     - Bench run ``workload`` (skewed band and 1-pixel vertical stripes).
       Passes in r08 at 8.0 pixels a clock.
   * - R5
     - The chunk stall rule at the decoder stalled a group while its last
       chunk was undrained, and two-row horizontal stripes fell to about 5.3
       pixels a clock.
     - serious
     - Flow control by the write buffer. A word whose chunk slot is undrained
       holds the head of the buffer, and the decoder issues only while the
       buffer has room for everything in flight.
     - Bench runs ``workload`` (2-row stripes) and ``wstall`` (long W stalls,
       every DRAM word checked, the run must end). Both pass on RTL and on the
       final netlist in r08. The first band of ``tall`` fills the write buffer
       with ``m_axi_wready`` held low and checks that the decoder issues until
       the buffer holds 39 words. It passes on RTL and has not been run on a
       netlist.
   * - R6
     - With five pages and four sources, pass 2 may read the intermediate of
       pass 1 before its writes are answered, and AXI4 does not order them.
     - serious
     - A job starts only after every write of every earlier job has its
       response.
     - Bench run ``multipass`` with a DRAM model that applies writes at their
       response and answers reads at once. Passes on RTL and on the final
       netlist in r08.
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
       the first cycle after the reset ends. Both pass on RTL and on the final
       netlist in r08. The table under "Reset tests" below lists what each
       run covers and which cases no run covers yet.
   * - R8
     - With the macro chosen by group bit 0, an 8-column tile loads two
       staging macros at 100%.
     - moderate
     - The macro in a bank is word-number bit 0 and the row is
       ``{group, word number bit 1}``, so every group uses all four macros.
     - Bench run ``narrow`` (one-group tile at full rate). Passes on RTL and
       on the final netlist in r08.
   * - R9
     - A core of 1,920 x 1,480 um leaves about 1.1 mm2 after halos, while the
       cells with tree and repairs need about 1.36 mm2 at 56%.
     - moderate
     - First trial at about 2,000 x 1,540 um, utilization defined on the
       routed design, outline fixed from the first full pass.
     - Run r08, ``make area-report`` on the final database: 2,414,957 um2 of
       cells fill 59.0% of the rows of the 2,000 x 2,695 um trial core. At
       56% and 1.3:1 the core is about 2,080 x 2,704 um. Not met until the
       flow takes that outline.
   * - R10
     - Data and mask need 1.05 ns of hold at the slow corner, so a register
       beside the pin misses by about 0.8 ns on 580 pins, and the tree has
       sixteen macro clock pins.
     - moderate
     - The macro clock pins hang on their own branch about 0.8 ns ahead of
       the registers, and the remaining hold cells are counted in the budget.
     - Run r08, sign-off timing with extracted parasitics: hold misses by
       0.371 ns at the slow corner and 0.218 ns at the fast one, worst at
       two-port macro address and data pins, after a hold repair judged on
       placement estimates. Not met. The ECO stage (r09) repaired it to
       +0.069 ns slow and +0.050 ns fast with estimates for the changed
       nets, and its routing did not finish in that run.
   * - R11
     - The grid was sized to the full 2% drop, while the chip's own drop
       adds to the block's.
     - moderate
     - The limit stays 2% per rail, measured from the block's own supply pins,
       and the integration notes state the feed points and that the chip's
       drop comes on top.
     - Sign-off ir with the feed points of ``make power-sources`` as power
       sources passes in r08: VDD 1.78%, VSS 0.27%.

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

The results are those of the sign-off bench check on the RTL, with the 12
runs taking about 15 s of simulation. The long sheet stalls since added to
``wstall`` make the runs about a tenth longer (18.3 s against 20.1 s for the
12 runs one after another on this machine). Run r08 ran only the first reset
of ``reset_core`` and of ``reset_fabric``, without the checks added since,
and both passed there on the synthesis and final netlists as well. The later
resets have not been run on a netlist. The write buffer fill test then came
in as a 13th run, one more than sign-off allows, and it now runs as the first
band of ``tall``. With the sheet output fix below and that change, the lock,
design, bench, coverage and mutants checks pass on the RTL. The 12 runs take
16.2 s of simulation, lines are 99.5% and branches 98.4% covered, and 30 of
30 mutants are caught over all modules and 19 of 20 in control logic. The
survivor is the ``writes_idle`` mutant of run record m02.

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
Each row gives the failing case, the fix, and the run or check that covers
it. Where the fix has not yet reached a routed and signed database, the row
says so.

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
       halos, pins, rails, chains). Utilization is judged on a final
       database and the deck on its GDS; neither exists for this outline
       yet.
   * - F2
     - Setup was -0.675 ns after the tree on placement estimates and
       -4.324 ns once routed: cells below S2 drove flip-flops above it, and
       the flow never repaired on global-route parasitics.
     - serious
     - Layer parasitics matched to sign-off's extraction (``flow/rc.tcl``),
       repair of slew, capacitance, setup and hold on global-route
       parasitics, timing-driven placement without its buffers.
     - ``scripts/rc_compare.tcl`` on r08 (run record r10), and the global
       route figures of r11. No routed database has been extracted since.
   * - F3
     - The core tree had 4.683 ns of mean insertion delay at slow and
       0.951 ns of spread, port skew 0.685 ns and one clock pin at 187 ps.
     - moderate
     - Repeaters every 200 um, targets derived in the specification, and
       ``make clock-report`` holding the tree and each macro's lead to them.
     - The clock report of r10's second tree (3.413 ns, 0.827 ns, targets
       met). Port skew and clock pin slew wait for sign-off on a routed pass.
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
       (1,317 on r12's tree in r13), repaired to the 0.05 ns margin. Open
       until a routed pass is signed.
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
       ``rst_fabric_n`` from 1.786 to 3.744 ns. No pass has been routed
       with the trees yet, so sign-off has not judged them.
   * - F6
     - ``m_axi_awready`` reached the enable of ``u_axi.u_aw_gate`` and the
       AW FIFO read pointer in one fabric cycle (-0.639 ns).
     - serious
     - AW skid register, AW register enabled in the data path (commit
       3f829f3).
     - Bench, coverage, mutants and the four-state check after the change.
       The fabric clock met after the tree in r10 and missed by 0.257 ns on
       22 ``u_axi`` endpoints after the tree in r11.
   * - F7
     - 346 slew, 61 capacitance and 3 fanout misses at slow, and the
       two-port address pins at 0.86 ns at fast.
     - serious
     - repair_design with 20% margins from the resize step on, and again on
       global-route parasitics.
     - r11 and r16 at global route: 166 and 161 slew, 101 and 98
       capacitance and 2 fanout misses found and repaired. Open until
       sign-off.
   * - F8
     - The mutants caught exactly the bars in r08, and the ``writes_idle``
       proof was undecided.
     - moderate
     - New fill test (first band of ``tall``) and a sound clock-gate model
       with invariants for the proof.
     - Run records m02 and m03: 30 of 30 and 19 of 20 in control logic,
       ``make formal`` proves both properties.
   * - F9
     - VDD drop 1.78% along the first rails above and below S2/S3, which got
       no vias from the grid because they touched the macro halos.
     - moderate
     - Macro rows placed so that every halo edge falls 0.6 um or more inside
       a row, and a supply-rail rule in the floorplan check.
     - The floorplan check fails r08's final database on those two rails
       and passes r10 and r11. The drop is judged by sign-off on the next
       routed pass.
   * - F10
     - The run records and the README did not say which run and commit each
       figure came from.
     - minor
     - Every figure in the README names its run and commit, and each
       closure run has a record.
     - Run records r10 and r11, ``runs/runs.rst``.
