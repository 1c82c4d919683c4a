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
equivalent) all PASS.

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
straps every 20 um and TopMetal1 the core's straps, so a crossing net has only
TopMetal1 between straps and the vias down through the Metal5 grid. Global
routing counts those tracks in coarse tiles and found room; the detailed
router does not.

Nets with pins on both sides of a macro within its width (a count of the
placed database, ``openroad`` on each ``.odb``):

=====================================  ====  ====
Database                               S2    S3
=====================================  ====  ====
r32, global placement                  202   112
r32, after resize                      223   113
r32, global route                      231   122
RTL of release 1.3, global placement   173   115
=====================================  ====  ====

The last row is a placement of commit 9ec03ab (the RTL of release 1.3) with
the same flow, redone for this comparison. At global route 93 of r32's 231
nets over S2 carry a strong driver of round 1, which drives the whole route
from the driver's side.

What was not done
-----------------

The run was stopped in iteration 14 because it was not converging and the
stages after it (final report, the ECO stage, views, ``make signoff`` and a
release run, about three hours on this machine) could not finish in the time
left. No flow change was tried. The cause points at the floorplan and not at
the RTL change: the drain's address path straddles S2 because its source
registers are held in the lower region and its own registers are not. Two
changes fit what the report shows, and neither has run: a region that keeps
the drain's address compressor with its registers, or global-route capacity
over the SRAMs on Metal5 and TopMetal1 lowered to what the detailed router
can use, judged at global route by the count of nets over S2.

Picture of the global-route database (``make picture``'s scripts on
``5_1_grt.odb``): ``runs/images/r32_grt.png``. S2 is the grey box on the left
at mid-height.
