r32: layout of the mended merge arbiter, stopped in detailed routing
====================================================================

r32 is ``make eco`` on a fresh clone of commit c1b8353 with ``build/``
pointing at an empty folder, at the pinned eight threads (detailed routing at
twelve), started at 23:47 UTC. c1b8353 changes the RTL after release 1.3:
the merge read arbiter now stays closed in the cycle after ``abort`` as well,
since the sources drop their requests one cycle later than the arbiter sees
the abort (commit message of c1b8353). Flow, constraints of the flow and
floorplan are those of release 1.3. The run did not reach a routed database;
there is no sign-off run, view or release of this RTL.

The fault and its test
----------------------

The ``reset_sheet`` run of the testbench (317db13) now cuts six merge passes
by a fabric reset after their first to sixth read address, answers reads 200
to 400 fabric cycles late after each such release, and fails any read address
taken between a release and the aborted pass's failed status record. On the
RTL of release 1.3 it fails at the fourth cut::

  BENCH FAIL fabric reset: read address 00002408 (ARID 0, ARLEN 0) taken 17
  fabric cycles after the release, before the failed status record
  %Error: rie_merge_source.sv:779: Assertion failed in
  rie_tb.dut.u_merge.g_source[0].u_source.beat_expected

With c1b8353 every run passes: ``signoff run --only
lock,design,bench,coverage,mutants -j 6`` on 317db13 gives lock, design,
bench (16 of 16 items), coverage (lines 99.5%, branches 98.6%) and mutants
(100%, control 95%; the survivor is the one that ``make formal`` proves
equivalent) all PASS. ``make xcheck`` on r32's synthesis netlist (19,689
flops, one more than release 1.3's for the arbiter's ``source_abort``)
passes. No gate-level run of the testbench was made on it, since sign-off's
gatesim takes the final netlist too.

Stages
------

==========================  ===========  ==============================================
Stage (stamp times)         Wall time    Note
==========================  ===========  ==============================================
synthesis                   3 min
floorplan                   1 min
placement                   14 min
placement gate checks       6 min
resize                      6 min
clock tree                  8 min        -0.213 ns after repair (8 endpoints)
global route (8 rounds)     32 min       0 overflow, -0.398 ns on global-route parasitics
detailed route              2 h 3 min    stopped in iteration 14 at 02:59, 442 violations
==========================  ===========  ==============================================

Global route ended near release 1.3's (r26 read -0.328 ns after the same
eight rounds)::

  Round 8
    slow setup WNS  -0.398 ns  TNS   -24.773 ns    hold WNS   0.119 ns
    fast setup WNS   2.071 ns  TNS     0.000 ns    hold WNS   0.050 ns
    max slew violations: 0, max capacitance violations: 0

  Final congestion report (GRT-0096)
    Metal2  55.19%   Metal3  50.73%   Metal4  25.32%   Metal5  11.25%   TopMetal1  7.64%
    overflow 0 on every layer

Detailed routing
----------------

The router's count fell as usual at first and then stalled, with the last
iterations running on a few threads in one place:

=========  ==========
Iteration  Violations
=========  ==========
initial    52,221
1          17,616
2          16,015
3          1,333
4          779
6          615
8          572
10         482
12         445
13         442
=========  ==========

Release 1.3's detailed route ended with 0 violations after 1 h 26 min. The
report after iteration 10 (``5_route_drc.rpt-10.rpt``) holds 482 violations:
336 shorts, 126 metal spacing and 20 cut spacing, on Metal4 (278), Metal5
(106), TopMetal1 (78) and Via4 (19). Every one but a handful lies within
x 200 to 700 um, y 1,400 to 1,600 um, which is the staging macro S2
(``u_staging.u_stage2.u_ram``, 20 to 805 um by 1,406 to 1,597 um). The nets
named most are VSS (179) and VDD (170), the macro itself (30) and the strong
drivers of the first global-route round (``detour1_net_*``)::

  Short
    srcs: net:detour1_net_90 net:detour1_net_109
    bbox = (265.1200, 1458.2600) - (266.7600, 1463.2600) on Layer TopMetal1

Those nets cross S2 from south to north: each has its driver just below the
macro (y about 1,385 um) and its load just above it (y about 1,640 um), for
example ``detour1_net_90`` from ``detour1_90`` at (264, 1383) to
``u_drain.address_sum[18]`` at (265, 1648). The gates behind them are the
drain's chunk address compressor, placed beside the ``u_config`` registers
that feed it (``u_config.dir_addr``, the segment base and stride) in the
region below the staging row, while the drain's registers sit above the
macro. Over S2, Metal1 to Metal4 are the macro's, Metal5 holds its supply
straps every 20 um and TopMetal1 the core's straps, so a crossing net has
TopMetal1 between straps and the vias down through the Metal5 grid.

Release 1.3's layout crosses S2 as much, though, and routed clean. Nets with
pins on both sides of a macro within its width (a count on each ``.odb``,
the strong drivers of round 1 in brackets):

=============================  =========  =========
Database                       S2         S3
=============================  =========  =========
r32, global placement          202        112
r32, after resize              223        113
r32, global route              231 (93)   122 (28)
r31p, global placement         173        115
r31p, after resize             208        124
r31p, global route             209 (102)  135 (27)
=============================  =========  =========

r31p is the RTL of release 1.3 (commit 9ec03ab) laid out again to global
route for this comparison, at the same thread count. Its ``3_place.odb``
equals r31's (sha256 b03f8c07ca256bb14888) and its global-route figures
equal release 1.3's (-0.328 ns, TNS -29.107 ns, after 323 strong drivers in
round 1 against r32's 272), while its ``5_1_grt.odb`` differs from r31's by
hash, as r30's once differed from r28's. So the count of nets over S2 does
not tell the two apart.

The global-route guides do. Guides of signal nets that overlap S2, by layer
(area of the overlap, and nets):

=========  =====================  =====================
Layer      r32                    r31p
=========  =====================  =====================
Metal2     16,703 um2, 370 nets   16,873 um2, 364 nets
Metal3     1,474 um2, 28 nets     3,501 um2, 27 nets
Metal4     8,092 um2, 89 nets     6,090 um2, 68 nets
Metal5     22,954 um2, 81 nets    23,791 um2, 65 nets
TopMetal1  163,339 um2, 125 nets  94,758 um2, 82 nets
=========  =====================  =====================

r32's global route takes 125 nets across S2 on TopMetal1, half as many again
as release 1.3's 82, and TopMetal1 holds most of the shorts. Over the macro
TopMetal1 is the only layer that runs north to south between the core's
straps, and global routing, at the flow's 0.15 adjustment there, found room
for all of them.

Global routing with less TopMetal1 over the SRAMs
-------------------------------------------------

r32a repeats r32's global route from its tree database (a copy of the build
folder, commit c1b8353) with one change in ``flow/global_route_pre.tcl``,
not committed: after the layer adjustments, TopMetal1 gets an adjustment of
0.5 over each macro::

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list ...box in um...] -layer TopMetal1 -adjustment 0.5
  }

=============================  ===============  ===============  ===============
Global route, after 8 rounds   r32              r32a             r31p
=============================  ===============  ===============  ===============
slow setup WNS, TNS (ns)       -0.398, -24.773  -0.371, -23.048  -0.328, -29.107
hold slow, fast (ns)           +0.119, +0.050   +0.102, +0.044   +0.161, +0.051
slew violations                0                4                0
TopMetal1 over S2              125 nets         101 nets         82 nets
TopMetal1 demand, first pass   16,821           13,122           not read
overflow                       0                0                0
=============================  ===============  ===============  ===============

Half the capacity over the macros takes a fifth of the TopMetal1 nets off
S2 with no loss of slack at global route, but leaves more there than release
1.3 had. Its detailed route, started at 04:50 and stopped at 05:29 in
iteration 2, read 52,522 violations after the first pass and 16,857 after
iteration 1 (r32: 52,221 and 17,616), too early to tell whether it
converges.

What was not done
-----------------

r32 was stopped in iteration 14 because it was not converging and the
stages after it (final report, the ECO stage, views, ``make signoff`` and a
release run, about three hours on this machine) could not finish in the time
left. No flow change is committed. The next step is a stronger TopMetal1
adjustment over the SRAMs, judged at global route against release 1.3's 82
nets over S2 and then by detailed routing, and after that ``make signoff``
and a release of the current RTL.

Scan chain ends
---------------

The placement of the new RTL also changed the scan order: ``execute_dft_plan``
ended chain_7 on ``u_axi.u_b_fifo.u_rd_gray_sync.stage[1]``, and
``make check-floorplan`` failed in CI on the placed database::

  FAIL scan_end: chain_7 ends on the synchronizer first stage
  u_axi.u_b_fifo.u_rd_gray_sync.stage\[1\]$_DFF_PN0_

The stitcher never kept that rule; earlier placements met it by chance. Commit
8469cb1 adds it to the stitching hook, which moves such a register into the
middle of its chain, and the check now reads chain ends from the netlist. On
r32's ``3_3_place_gp.odb`` the hook's new step moved two first stages off
chain_7's scan_out end in turn, and the check then passed. r32 itself was
stitched before that change, so its chain_7 still ended on the first stage.

Picture of the global-route database (``make picture``'s scripts on
``5_1_grt.odb``): ``runs/images/r32_grt.png``. S2 is the grey box on the left
at mid-height.
