Runs
====

Every run that decided something, newest last. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and the setup uncertainty of the specification.
Area is standard-cell area without the ten macros (1,178,000 um2).

.. list-table::
   :header-rows: 1
   :widths: 6 16 16 10 10 10 10 8 8 14

   * - Run
     - Source
     - Stage reached
     - WNS core (ns)
     - WNS fabric (ns)
     - TNS core (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - RTL before fad95b5, 4 sources
     - global placement, core 2,000 x 1,540
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not run
     - 2,016,635 (movable)
   * - r02
     - 2dcc9c9, 3 sources
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2,070,000 (synthesis, with ABC buffers)
   * - r03
     - dcb5ca8, 3 sources
     - global placement with repair, core 2,000 x 2,695
     - -2.840
     - -1.097
     - -4,212
     - not run
     - not run
     - not run
     - 1,826,718 before repair

   * - r04
     - 7d0764e, 3 sources
     - global placement with repair, core 2,000 x 2,695
     - -1.199
     - -0.881
     - -553
     - not run
     - not run
     - not run
     - 1,884,806 before repair

   * - r05
     - 624b6d9, 3 sources
     - global placement with repair, core 2,000 x 2,695
     - -1.225
     - -1.122
     - -652
     - not run
     - not run
     - not run
     - see record

   * - r06
     - 23f7ee8, flow of f88948b
     - detailed routing converged, then stopped in antenna repair (no GDS)
     - -1.925 (tree, estimated)
     - -0.639 (tree, estimated)
     - -223
     - -0.01 (fast, tree)
     - 0
     - 0 (router)
     - see record

   * - r07
     - round-three RTL on 23f7ee8, 3 sources
     - global placement with repair and last gasp, core 2,000 x 2,695
     - -0.204
     - -0.010
     - -0.8
     - not run
     - not run
     - not run
     - see record

   * - r08
     - a7b6065, flow of 79ea501
     - GDS and the whole sign-off run
     - -4.324 (extracted)
     - -0.639 (extracted)
     - -770.8 (1,171 endpoints)
     - -0.371 slow, -0.218 fast
     - 0
     - 0 (sign-off)
     - 2,414,957 placed, 59.0% of the rows

   * - r09
     - ECO stage on the final database of r08
     - repair with estimates for the changed nets, then detailed routing; stopped
     - +0.050 (estimated)
     - +0.077 (estimated)
     - 0 (estimated)
     - +0.069 slow, +0.050 fast (estimated)
     - 0
     - 366 (router, stopped)
     - 1,026 cells added, 668 resized

   * - m02
     - AW skid register (cff0da8), bench of f323c58
     - RTL bench, coverage and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - r10
     - 3f829f3 (AW skid register), flow to c5f796f; fixed outline
     - global routing, stopped with overflow
     - -0.499 after the tree (estimated)
     - +0.186 after the tree (estimated)
     - -12.6 after the tree (estimated)
     - not judged
     - 76,546 (S2/S3 row)
     - not run
     - not measured

   * - m03
     - bench of 08058cb, wfill folded into tall
     - RTL bench, coverage and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - r11
     - RTL of 08058cb, flow of 8646212; fixed outline
     - global routing with repair; detailed routing not started
     - -0.353 at global route (estimated)
     - -0.257 after the tree (estimated)
     - -195.9 at global route, endpoint TNS as repair_timing counts it (estimated)
     - -0.136, one scan input (estimated)
     - 0
     - not run
     - 45.3% of the rows placed, before the tree

   * - r12
     - r11's placement, control trees (dc574be and its correction)
     - clock tree with repair
     - -0.489 after the tree (estimated)
     - -0.255 after the tree (estimated)
     - -2.068 after the tree (estimated)
     - +0.068 (estimated)
     - not run
     - not run
     - not measured

   * - r14
     - r11's placement, scan chains reordered by clock leaf after the tree (d9286db)
     - clock tree with repair
     - -0.205 after the tree (estimated)
     - -0.236 after the tree (estimated)
     - -0.962 after the tree (estimated)
     - +0.050 at fast, no scan data input under the 0.05 ns margin, 407 hold cells (estimated)
     - not run
     - not run
     - not measured

   * - r15
     - r11's placement, clock trunk (be17286), not adopted
     - clock tree with repair
     - -0.295 after the tree (estimated)
     - -0.224 after the tree (estimated)
     - -1.435 after the tree (estimated)
     - +0.141 (estimated)
     - not run
     - not run
     - not measured

   * - r13
     - r12's tree, flow of 2527fa4
     - global routing with repair; stopped in hold repair, no database
     - -0.312 at global route, 117 endpoints (estimated)
     - not reported
     - -5.2 at global route, endpoint TNS as repair_timing counts it (estimated)
     - -0.107 at fast, TNS -4.086, when stopped (estimated)
     - 0
     - not run
     - not measured

   * - r16
     - r14's tree, flow of 9e78827
     - global routing with repair; segmentation fault in the report hook, no database
     - -0.224 at global route, 30 endpoints (estimated)
     - not reported
     - -0.2 at global route, endpoint TNS as repair_timing counts it (estimated)
     - +0.050 at fast after repair, 298 hold buffers (estimated)
     - 0
     - not run
     - not measured

   * - r17
     - r08's final database, ECO stage of 5037b70
     - ECO with a full second route, its own extraction
     - -1.085 (extracted, not by sign-off)
     - +0.169 (extracted)
     - -64.429 (extracted)
     - +0.087 slow, -0.036 fast (extracted)
     - 0
     - 0 router violations; sign-off not run
     - not measured
   * - r18
     - r14's tree (flow of 5dc6113), routed with d2cc435
     - GDS and sign-off (release run)
     - -1.090 (extracted); -0.223 at global route
     - +0.463 (extracted)
     - -10.23 (extracted)
     - +0.087 slow, -0.055 typ, -0.130 fast
     - 0
     - 0 markers, LVS clean
     - 2,418,679
   * - r19
     - r18's placement, setup repaired to 0.6 ns after the tree (trial flow, not merged)
     - global route with repair; not adopted
     - -0.662 at global route
     - +0.160 at global route
     - -2.588 at global route
     - +0.141 slow, -0.001 fast (estimated)
     - 0
     - not run
     - not measured
   * - r20
     - ECO stage (flow of f69e43b) on r18's final database
     - GDS, sign-off with --record and the release run; release 1.0
     - -0.681 (extracted), 36 endpoints
     - +0.435 (extracted)
     - -3.63 (extracted)
     - +0.136 slow, +0.090 typ, +0.029 fast
     - 0
     - 0 markers, LVS clean
     - 2,422,852

   * - r21
     - second ECO round on r20's database, clock pins moved to leaf buffers (trial flow, not merged)
     - ECO route; not adopted
     - -0.835 (own extraction), 32 endpoints
     - +0.491 (own extraction)
     - -3.10 (own extraction)
     - +0.122 slow, +0.024 fast (own extraction)
     - 0
     - not run
     - not measured
   * - r22
     - RTL of f95c674 (candidate row retimed), flow of f9bd76b (Metal5 capacitance, clock sinks on leaves), from an empty folder
     - global route, repair not finished in the time given to it
     - -0.834 at global route after setup repair (all clocks, u_merge); +0.017 after the tree on the scan paths
     - not finished
     - not finished
     - not reached
     - 0
     - not run
     - not measured
   * - r23
     - RTL of r20 with the flow of f9bd76b (trial, not merged), from an empty folder
     - detailed route, sign-off's timing checks only (no ECO); routed to measure the RC correction
     - -0.396 (extracted), 98 endpoints; -0.549 at global route
     - met at slow (setup item passes); -0.681 at global route
     - -13.78 (extracted)
     - +0.074 slow, +0.047 typ, -0.015 fast (5 endpoints)
     - 0
     - not run
     - not measured

   * - r24
     - main's RTL and tree (r22) with the global-route rounds of 92d0eda
     - detailed route, sign-off's timing checks only (no ECO)
     - -0.031 (extracted), 7 endpoints; -0.395 at global route
     - met at slow (setup item passes); -0.045 at global route
     - -0.097 (extracted)
     - +0.120 slow, +0.053 typ, -0.019 fast (12 endpoints)
     - 0
     - not run
     - not measured
   * - r25
     - as r24 with a7aad88 (eight rounds, escaped names), four threads
     - global route
     - -0.328 at global route, 251 endpoints
     - +0.013 at global route
     - -29.1 at global route
     - +0.161 slow, +0.051 fast
     - 0
     - not run
     - not measured
   * - r26
     - ``make signoff`` from an empty folder at ff779d4 (flow of a7aad88)
     - detailed route, whole sign-off run without the ECO stage; the ECO stage after it gave -0.091 ns and one short (not adopted)
     - +0.022 (extracted); -0.328 at global route
     - met at slow (setup item passes); +0.013 at global route
     - 0 (extracted)
     - +0.134 slow, +0.059 typ, -0.008 fast (2 endpoints)
     - 0
     - 0 markers (main deck)
     - not measured
   * - r27
     - ECO stage of 6c8b5a8 (f31f08f for the rounds shown) on r26's routed database
     - ECO, two rounds, whole sign-off run on round 2 (before the capacitance repair)
     - +0.087 (extracted, sign-off); round 1 -0.073
     - +0.216 (extracted in the stage)
     - 0 (extracted)
     - +0.138 slow, +0.032 fast (stage); sign-off all met
     - 0
     - 0 markers (main deck)
     - not measured
   * - r28
     - ``make signoff`` from an empty folder, flow of 6c8b5a8 (ECO files put in place during the run); release 1.1
     - ECO in two rounds, views; recorded sign-off SIGNOFF OPEN (29 passed), release run SIGNOFF FAIL (electrical, 1 pin)
     - +0.085 (extracted, sign-off)
     - +0.226 (extracted in the stage)
     - 0 (extracted)
     - all met in sign-off; stage: +0.138 slow, +0.032 fast
     - 0
     - see the record
     - not measured
   * - r29
     - ECO stage of f676e8e, one round on r28's ECO database
     - ECO round with the capacitance margin; whole sign-off: every target met (fails only on r26's pending rows, views and record)
     - +0.085 (extracted in the stage)
     - +0.227 (extracted in the stage)
     - 0 (extracted)
     - +0.139 slow, +0.032 fast (stage)
     - 0
     - see the record
     - not measured
   * - r30
     - ``make signoff`` from an empty folder, flow of fa1079f; ECO stage and after with 36a5177 (second start in the same folder); release 1.2
     - ECO in two rounds, views; recorded sign-off SIGNOFF PASS (30 passed), release run SIGNOFF PASS (31 passed)
     - +0.086 (extracted, sign-off)
     - +0.225 (extracted in the stage)
     - 0 (extracted)
     - all met in sign-off: +0.138 slow, +0.121 typ, +0.048 fast
     - 0
     - 0 (main deck)
     - not measured
   * - r31
     - ``make signoff`` from an empty folder in one piece, commit 92e6bb7 (hand-off views of release 1.3); release 1.3
     - ECO in two rounds, views; databases byte for byte r30's; own sign-off run SIGNOFF PASS (31 passed), release run on 7bb95dc SIGNOFF PASS (31 passed)
     - +0.086 (extracted, sign-off)
     - +0.225 (extracted in the stage)
     - 0 (extracted)
     - all met in sign-off: +0.138 slow, +0.121 typ, +0.048 fast
     - 0
     - 0 (main deck); extra decks 0 on r30's GDS
     - not measured
   * - r32
     - ``make eco`` from an empty folder, commit c1b8353 (merge read arbiter closed in both abort cycles)
     - detailed route, stopped at iteration 14 with 442 violations over S2
     - -0.398 (global route)
     - not reported at global route
     - -24.773 (global route)
     - +0.119 slow, +0.050 fast (global route)
     - 0
     - not run
     - not measured
   * - r31p
     - commit 9ec03ab (RTL of release 1.3) laid out again to global route, for comparison with r32
     - global route; 3_place.odb equals r31's
     - -0.328 (global route)
     - not reported at global route
     - -29.107 (global route)
     - +0.161 slow, +0.051 fast (global route)
     - 0
     - not run
     - not measured
   * - r32a
     - r32's tree, global route again with TopMetal1 at 0.5 over the SRAMs (trial, not committed)
     - detailed route stopped in iteration 2 (16,857 violations after iteration 1; r32 17,616)
     - -0.371 (global route)
     - not reported at global route
     - -23.048 (global route)
     - +0.102 slow, +0.044 fast (global route)
     - 0
     - not run
     - not measured
   * - r32o
     - r32's global-route database with the Metal4 obstructions of 3db5fc7 added by a script (trial)
     - detailed route at seven threads, stopped at iteration 8 with 537 violations, 471 of 616 at iteration 5 on TopMetal1 over S2
     - -0.398 (r32's global route)
     - not reported at global route
     - -24.773 (r32's global route)
     - +0.119 slow, +0.050 fast (r32's global route)
     - 0
     - not run
     - not measured
   * - r33, first global route
     - ``make grt`` and ``make route`` on main at 3db5fc7, from r32's floorplan (placement and tree of 8469cb1's stitching)
     - detailed route, stopped in iteration 2 (17,693 violations after iteration 1) once r32o showed where it goes
     - -0.377 (global route)
     - not reported at global route
     - -21.787 (global route)
     - +0.142 slow, +0.047 fast (global route)
     - 0
     - not run
     - not measured
   * - r33
     - the same placement and tree, global route again at 4bd404b (TopMetal1 at 0.5); ``make eco`` and ``make signoff``
     - sign-off run: clocks failed on one register clock pin, 374.14 ps at typ; build folder lost with the machine
     - +0.094 (ECO stage's extraction)
     - not kept
     - 0 (ECO stage's extraction)
     - +0.157 slow, +0.052 fast (ECO stage's extraction)
     - 0
     - 0 router violations; sign-off DRC result not read
     - not kept
   * - r34
     - ``make`` from an empty folder at 4bd404b to the final stage, ECO stage and ``make signoff`` at d658770; release 1.4
     - ECO in two rounds (three clock pins moved), views; own sign-off run SIGNOFF FAIL on rebuilt alone (29 passed; r33's models were still in the checkout), release run on 9a4c8e1 SIGNOFF PASS (31 passed)
     - +0.088 (extracted, sign-off)
     - +0.239 (extracted in the stage)
     - 0 (extracted)
     - all met in sign-off: +0.157 slow, +0.119 typ, +0.051 fast
     - 0
     - 0 (main deck); extra decks not run
     - 2,437,654 (sign-off)
   * - r35
     - ``make`` from an empty folder: through the clock tree at 7eed193, from global routing at 79d909a (diodes at the SRAM pins); sign-off run at 02828f1; release 1.5
     - ECO in three rounds, views; ``signoff run --record`` SIGNOFF PASS (30 passed), release run on 07bbc3c SIGNOFF PASS (31 passed); strict antenna check 20 markers on three standard-cell inputs (200.3 to 201.0), in ``signoff/pending``
     - +0.066 (extracted, sign-off)
     - +0.585 (extracted in the stage)
     - 0 (extracted)
     - all met in sign-off: +0.146 slow, +0.114 typ, +0.050 fast
     - 0
     - 0 (main deck; extra decks on the ECO GDS: 862 rules, 0 markers)
     - 2,447,885 (sign-off)

``runs/signoff.csv`` holds the main figures of r35's recorded sign-off run, as
``signoff run --record`` wrote them on 02828f1. r34's were committed in 9a4c8e1, release 1.2's were
committed in 1459955, release 1.1's came from 55ab772 and release 1.0's from f69e43b.

Records: `r01 to r03, first synthesis and placement <r01_first_synthesis.rst>`_,
`r04, first round of RTL timing fixes <r04_timing_round_one.rst>`_,
`r05, second round <r05_timing_round_two.rst>`_,
`r06, first pass through the tree and routing <r06_first_full_pass.rst>`_,
`r07, third round <r07_timing_round_three.rst>`_,
`r08, first pass to GDS and the whole sign-off run <r08_first_routed_pass.rst>`_,
`r09, ECO stage <r09_eco.rst>`_,
`m01, mutation survivors <m01_mutants.rst>`_,
`m02, survivors after the AW skid register <m02_mutants.rst>`_,
`r10, fixed outline and repair at global route <r10_outline_repair_at_grt.rst>`_,
`m03, the testbench back to 12 runs <m03_bench_runs.rst>`_,
`r11 and r12, first pass on the fixed outline and the control trees <r11_first_pass_on_outline.rst>`_,
`r14, scan chains ordered by clock leaf <r14_scan_reorder.rst>`_,
`r15, clock trunk on the upper layers <r15_clock_trunk.rst>`_,
`r13 and r16, global routing with repair on two trees <r16_grt_two_trees.rst>`_,
`r17, the ECO stage on r08's routed database <r17_eco_trial.rst>`_,
`r18 and r19, the first routed pass on the fixed outline <r18_routed_pass.rst>`_,
`r20, the ECO stage on r18 and release 1.0 <r20_eco_on_r18.rst>`_,
`r21, a second ECO round <r21_eco_round_two.rst>`_,
`r22 and r23, the candidate row retimed and Metal5's capacitance <r22_retimed_candidate.rst>`_,
`r24 and r25, repair at global route in rounds <r24_grt_rounds.rst>`_,
`r26, make signoff from an empty folder <r26_build_from_empty.rst>`_,
`r27, the ECO stage in rounds on r26's routed database <r27_eco_rounds.rst>`_,
`r28, make signoff from an empty folder with the ECO stage in rounds <r28_release_1_1.rst>`_,
`r29, the capacitance margin of the ECO stage <r29_capacitance_margin.rst>`_,
`r30, make signoff from an empty folder and release 1.2 <r30_release_1_2.rst>`_,
`r31, make signoff from an empty folder in one piece and release 1.3 <r31_release_1_3.rst>`_,
`r32, r31p and r32a, layout of the mended merge arbiter, stopped in detailed routing <r32_merge_abort_layout.rst>`_,
`r32o, r33 and r34, layout of the mended merge arbiter and release 1.4 <r33_release_1_4.rst>`_,
`r35, antenna diodes at the SRAM pins and release 1.5 <r35_macro_diodes.rst>`_.
