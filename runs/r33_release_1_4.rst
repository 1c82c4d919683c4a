r33 and r34: layout of the mended merge arbiter, release 1.4
============================================================

r33 and r34 lay out the RTL of commit c1b8353 (the merge read arbiter closed
in both abort cycles) with the scan stitching of 8469cb1 and two changes of
the global route hook that let detailed routing converge where r32 stalled.
Both ran in a clone of main at the pinned eight threads (detailed routing and
the ECO stage at twelve).

r33 ran at 4bd404b in a build folder copied from r32's (synthesis and
floorplan hashes unchanged, not rerun) through the ECO stage, the views and
``make signoff``. Its sign-off run failed clocks on one register clock pin
(below), and LVS, DRC, IR drop and record had not reported. The machine that held r33's build folder was replaced
while the cause was being read, and the folder was lost with it.

r34 is ``make`` from an empty folder at 4bd404b through the final stage, then
the ECO stage of d658770, which moves that pin to a leaf buffer, the
views and ``make signoff``. The figures of the clock tree, global route and
detailed route stages that were compared (below) repeat r33's to the digit.

Why r32 stalled
---------------

r32's detailed route stopped at 442 violations after 13 iterations, all but
one over the staging SRAM S2 (``u_staging.u_stage2.u_ram``), 246 of them
Metal4 shorts, mostly against the macro's VDD and VSS pins
(``runs/r32_merge_abort_layout.rst``). Two causes were found, one behind the
other.

1. The SRAM views leave gaps of about 3.3 um between their Metal4 obstruction
   columns and supply pins. Global routing gives them no capacity (the
   derated Metal4 resources are 1,032,582 with and without an obstruction
   there), but the detailed router used them. Commit 3db5fc7 puts one Metal4
   obstruction over each macro, 1 um inside its outline. The signal pins are
   Metal2 squares at one edge and need no Metal4.
2. TopMetal1's tracks are 2.28 um apart, but its wires are 1.64 um wide with
   1.64 um spacing, so two wires need 3.28 um and only every other track
   carries one. Global routing at an adjustment of 0.15 counted every track.
   Commit 4bd404b sets TopMetal1 to 0.5; Metal4 and Metal5 stay at 0.15.

Trial r32o: r32's global-route database with the obstructions of 3db5fc7
added by a script, detailed route at seven threads (stopped at iteration 8).
The Metal4 shorts went (28 left at iteration 5) and TopMetal1 took their
place:

=========  ==========  ==========
Iteration  r32         r32o
=========  ==========  ==========
initial    52,221      52,150
1          17,616      17,508
2          16,015      15,872
3          1,333       1,288
4          779         708
5          671         616
6          615         572
7          574         544
8          572         537
=========  ==========  ==========

r32o's report after iteration 5 holds 616 violations: TopMetal1 spacing 258
and shorts 213, Metal5 77, Metal2 36, Metal4 29 and TopVia1 3, all but 37 over S2. Nets on
TopMetal1 in the global-route guides across each 40 um of S2's width: up to
11 in r32 and in r33's first global route, at most 9 in release 1.3's
(rebuilt as r31p), which routed clean; about 10 wires fit between the
supply straps.

r33's first global route (commit 3db5fc7, TopMetal1 at 0.15) ended at
-0.377 ns, TNS -21.787 ns, hold +0.142 / +0.047 ns, 0 overflow, with 122
nets on TopMetal1 over S2. Its detailed route read 53,262 and then 17,693
violations and was stopped in iteration 2, since r32o showed where that
count goes.

Stages
------

r34's stages, from its stamp and log times (UTC, 26 December). Nothing else
ran on the machine but the diagnosis below, at up to three threads.

=================================  ===========  ==========================================
Stage                              Wall time    Note
=================================  ===========  ==========================================
synthesis and floorplan            3 min        12:19 to 12:22
placement and its gate checks      13 min       to 12:35
resize and clock tree              12 min       to 12:47, -0.183 ns after repair (12 endpoints)
global route (8 rounds)            35 min       to 13:22, 0 overflow
detailed route                     1 h 43 min   to 15:05, 0 violations, 0 antenna violations
fill, final report and GDS         8 min        to 15:13
ECO stage (two rounds), its GDS    1 h 11 min   15:13 to 16:24, +0.088 ns, 0 router violations
views, margins, views              17 min       16:24 to 16:41
views, sign-off run, scripts       1 h 4 min    16:41 to 17:45 (sign-off run 16:48 to 17:27)
=================================  ===========  ==========================================

r33's stages up to the ECO stage gave the same figures: the clock tree's
-0.183 ns on 12 endpoints, global route round 8 at -0.357 ns (TNS
-23.935 ns), and the detailed router's counts of every iteration below.

Stage hashes
------------

``sha256sum`` of r34's stage results in ``build/rie_top/results/ihp-sg13g2/rie_top``,
first 20 hex digits, for comparison with a later run of the same commits
(r33's folder was lost, so they are not compared with it):

==============================  ======================
file                            sha256 (first 20)
==============================  ======================
``main/1_2_yosys.v``            e755c7653d1a7220d59a
``main/2_floorplan.odb``        fc09453c79e4334b7cff
``main/3_place.odb``            ad6421ab1a925389ed99
``main/4_cts.odb``              d0f89ba12721b658d8b8
``main/5_1_grt.odb``            9ec830961b03c7d161ca
``main/5_2_route.odb``          31b5d8dd313317f6d058
``main/6_final.odb``            44323618e4b5463cf342
``eco/6_final.odb``             6ae8986afd1f9b7129d4
``eco/6_final.v``               8c005af9727e88d86209
==============================  ======================

Global route
------------

::

  Round 8
    slow setup WNS  -0.357 ns  TNS   -23.935 ns    hold WNS   0.112 ns
    fast setup WNS   2.139 ns  TNS     0.000 ns    hold WNS   0.045 ns
    max slew violations: 0, max capacitance violations: 0

  Final congestion report (GRT-0096), first route of the stage
    Metal2  55.37%   Metal3  51.13%   Metal4  26.01%   Metal5  12.20%   TopMetal1  5.97%
    TopMetal1 resources 125,734 (220,226 at 0.15); overflow 0 on every layer

Guides of signal nets that overlap S2, by layer:

=========  ======================  ======================  ======================
Layer      r33 (4bd404b)           r33 first (3db5fc7)     r31p (release 1.3)
=========  ======================  ======================  ======================
Metal4     7,715 um2, 76 nets      7,861 um2, 81 nets      7,417 um2, 73 nets
Metal5     24,664 um2, 69 nets     26,378 um2, 81 nets     26,337 um2, 70 nets
TopMetal1  109,216 um2, 85 nets    155,662 um2, 122 nets   100,440 um2, 85 nets
=========  ======================  ======================  ======================

TopMetal1 nets across each 40 um of S2: at most 8.

Detailed routing
----------------

=========  ==========
Iteration  Violations
=========  ==========
initial    52,947
1          17,026
2          15,196
3          888
4          131
5          71
6          43
9          4
11         1
18         0
=========  ==========

The first pass ended with 0 violations. Antenna repair then added 311
diodes, and 8 more after the second pass; each was routed again to 0
violations, and the last check found no antenna violation. The stage took
1 h 43 min in r34 and 1 h 33 min in r33 (release 1.3: 1 h 26 min).

ECO stage in r33
----------------

``eco_slack.txt`` (the stage's own extraction; no sign-off SPEF of this
database existed)::

  Round 1
  Routed, before the ECO
    slow setup WNS  -0.236 ns  TNS  -0.236 ns    hold WNS  0.145 ns
    fast setup WNS   2.181 ns  TNS   0.000 ns    hold WNS -0.101 ns  TNS -0.229 ns
  Cells: 224 added, 46 removed, 15 resized, 0 moved; nets: 496 to route
  Routed, after the ECO
    slow setup WNS  -0.142 ns  TNS  -0.670 ns    hold WNS  0.156 ns
    fast setup WNS   2.169 ns  TNS   0.000 ns    hold WNS  0.036 ns
  Round 2
  Cells: 8 added, 0 removed, 2 resized, 0 moved; nets: 19 to route
  Router's violations left: 0
  Routed, after the ECO
    slow setup WNS   0.094 ns  TNS   0.000 ns    hold WNS  0.157 ns
    fast setup WNS   2.170 ns  TNS   0.000 ns    hold WNS  0.052 ns

Round 2's router started from 1,500 violations (715 Metal1 and 608 Metal2
spacing) and reached 0 at its fourth iteration.

r33's views and sign-off run followed. The checks read before the folder
was lost (rebuilt, bench, gatesim, slack, electrical and the rest up to LVS,
DRC, IR drop and record, which had not reported) passed, but clocks failed
14 of 16 items: the clock pin slew at typical in both modes, 374.14 ps at
``u_drain.dir_burst_address[6]$_DFF_P_/CLK`` against 150 ps, 1 of 19,689
pins.

The register clock pin
----------------------

The tree builder hung ``u_drain.dir_burst_address[6]`` on
``clknet_7_77__leaf_clk_core_regs``, a level-7 branch net that feeds five
leaf buf_16 cells from a buf_16 about 400 um away. The clock tree stage moves
a register off such a net when its slew on placement estimates exceeds
0.12 ns at slow, and read 0.108 ns for this one (the stage log's list of
moved pins has six others). Routed, the net carries 0.283 pF and 1.29 kohm
(nominal extraction), and the pin is at its far end.

On r34's final database, before the ECO stage, an extraction made as the ECO
stage makes it (a script run for this diagnosis, not committed) gives:

=================================================  ==========  ==========
Register clock pin                                 slow        typical
=================================================  ==========  ==========
``u_drain.dir_burst_address[6]``                   0.423 ns    375.8 ps
``u_drain.dir_burst_address[25]``                  0.163 ns    107.6 ps
``u_config.st_addr[9]``                            0.153 ns    108.9 ps
next worst, ``u_staging.g_group[104].row_q[2]``    0.136 ns    98.2 ps
=================================================  ==========  ==========

The typical figure of the first pin is within 1.7 ps of sign-off's in r33.
Commit d658770 has the ECO stage move, before its repairs, every register
clock pin whose extracted slew exceeds 0.15 ns at slow to the nearest leaf
buffer of its tree that drives fewer than eight pins; both nets are then
routed with the rest of the change. Typical slews here run at about 0.72 of
the slow ones, so the threshold sits about 40 ps under the limit. Round 1 of
r34's ECO stage logged::

  eco: clock sink u_config.st_addr[9]$_DFFE_PN0P_/CLK (0.153 ns) from clknet_7_69__leaf_clk_core_regs to clknet_leaf_211_clk_core_regs, 71.3 um away
  eco: clock sink u_drain.dir_burst_address[25]$_DFF_P_/CLK (0.163 ns) from clknet_7_71__leaf_clk_core_regs to clknet_leaf_201_clk_core_regs, 45.1 um away
  eco: clock sink u_drain.dir_burst_address[6]$_DFF_P_/CLK (0.423 ns) from clknet_7_77__leaf_clk_core_regs to clknet_leaf_174_clk_core_regs, 33.7 um away
  eco: 3 register clock pins moved to leaf buffers

The same script on r34's ECO database gives 0.137 ns at slow and 99.0 ps at
typical for the worst register clock pin (``u_staging.g_group[104].row_q[2]``).

ECO stage in r34
----------------

``eco_slack.txt``::

  Round 1
  Routed, before the ECO
    slow setup WNS  -0.236 ns  TNS  -0.236 ns    hold WNS  0.145 ns
    fast setup WNS   2.181 ns  TNS   0.000 ns    hold WNS -0.101 ns  TNS -0.229 ns
  Cells: 226 added, 46 removed, 15 resized, 0 moved; nets: 506 to route, 280 of them unrouted
  Antenna diodes on global routes: 9
  Antenna diodes after detailed routing: 3
  Router's violations left: 0, on signal nets
  Routed, after the ECO
    slow setup WNS  -0.143 ns  TNS  -0.685 ns    hold WNS  0.156 ns
    fast setup WNS   2.170 ns  TNS   0.000 ns    hold WNS  0.036 ns
  Round 2
  Cells: 10 added, 0 removed, 2 resized, 0 moved; nets: 23 to route, 13 of them unrouted
  Router's violations left: 0, on signal nets
  Routed, after the ECO
    slow setup WNS   0.088 ns  TNS   0.000 ns    hold WNS  0.157 ns
    fast setup WNS   2.169 ns  TNS   0.000 ns    hold WNS  0.051 ns

Round 1's router went from 4,517 violations to 0 in 16 iterations, round 2's
from 84 to 0 in four. Against r33, round 1 has the three moved pins and two
more cells, and the result is within 6 ps at every figure.

Sign-off
--------

``make signoff CONFIG="signoff/rie_top.toml --record"`` on d658770, its own
``signoff run`` from 16:48 to 17:27::

  FAIL  rebuilt      3 of 5 items passed, 0 s
          fail views/rie_top_slow.lib: 13 entries differ from build/rie_top/views/rie_top_slow.lib: rie_top/bus/m_axi_araddr[27]/capacitance (0.0252 against 0.0259), ...
          fail views/rie_top_fast.lib: 9 entries differ from build/rie_top/views/rie_top_fast.lib: ...
  PASS  electrical   19 of 19 items passed, 557 s
  PASS  slack        39 of 39 items passed, 581 s
  PASS  gatesim      24 of 24 items passed, 696 s
  PASS  clocks       16 of 16 items passed, 976 s
  PASS  routing      6 of 6 items passed, 1505 s
  PASS  drc          3 of 3 items passed, 1627 s
  PASS  lvs          11 of 11 items passed, 1713 s
  PASS  ir           2 of 2 items passed, 1850 s
  PASS  rtl          6 of 6 items passed, 2324 s
  SIGNOFF FAIL rie_top (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The committed models in the checkout were r33's, which had been copied into
``views/`` before r33's sign-off run; the chain of r34 wrote the views into
the build folder only. The LEF and both SDC files equal r33's. Commit 9a4c8e1
holds r34's views and the ``runs/signoff.csv`` that this run wrote.

Items read from the report:

=====================================  ==========================================================
item                                   r34
=====================================  ==========================================================
setup, func, slow / typ / fast         +0.088 / +1.465 / +2.172 ns
hold, both modes, slow / typ / fast    +0.157 / +0.119 / +0.051 ns
clock pin slew, typical                98.972 ps at ``u_staging.g_group[104].row_q[2]``, 0 of 19,689 pins over
port skew, slow                        0.317 ns ``clk_core``, 0.253 ns ``clk_fabric``
worst capacitance                      61.27 fF of 64 at ``u_compactor.u_tail0.u_ram/A_DOUT[21]``
static drop                            VDD 0.265%, VSS 0.267%
power                                  114.08 mW
gatesim                                96 lines ``FIGURE staging_read_cycles 4``
=====================================  ==========================================================

The scripts after the run all passed: ``make check-floorplan-final``
(utilization 56.8%, no shape on TopMetal2, every pin on its segment),
``make clock-report`` (targets met), ``make scan-shift`` (9 passed, 19,689
registers on the eight chains), ``make xcheck`` (PASS), ``make views-check``
(5.0 ps slow, 7.8 ps fast, 0 of 792 failed), ``make views-check-ocv`` (0
failed with the margins), its selftest (1 check fails with the largest
margin lowered by 20 ps), ``make views-sdc-check`` (794 checks, 2.3 ps slow,
3.4 ps fast, 0 failed) and its selftest (2 passed). ``make signoff``
returned 2, for the sign-off verdict alone, at 17:45.

Release run
-----------

``signoff run signoff/rie_top.toml --release -j 8 --out
build/signoff/release_1_4`` on a clone of commit 9a4c8e1 (r34's views and
``runs/signoff.csv``) with r34's build folder, 17:31 to 18:16, own CI running
beside it at nice 10 from 17:46::

  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  slack        39 of 39 items passed, 452 s
  PASS  clocks       16 of 16 items passed, 851 s
  PASS  drc          3 of 3 items passed, 1789 s
  PASS  lvs          11 of 11 items passed, 1796 s
  PASS  ir           2 of 2 items passed, 1887 s
  PASS  rtl          6 of 6 items passed, 2476 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rie_top: 31 passed; not applicable: frozen, levels, faults

Not done for this release: the kit's extra DRC decks on its GDS (they last
ran on release 1.3's), and a ``make signoff`` in one piece at d658770.

Layout picture of the release database (``make picture`` with
``PICTURE_DB`` set to r34's ``eco/6_final.odb``, the same scripts run by
hand): ``runs/images/r34_final.png``, units coloured as in
``runs/images/r34_final.legend``.

``.ci/run`` on a clean clone of 9a4c8e1 (``env -i``, empty ``HOME``, nice
10) ran beside the release run and passed in 2,042 s. The commit after it
changes documents, run records and the picture only.
