r30: make signoff from an empty folder, release 1.2
===================================================

r30 is ``make signoff`` on a fresh clone of commit fa1079f with ``build/``
pointing at an empty folder, at the pinned eight threads (detailed routing
and the ECO stage at twelve). No file of the clone was changed while a stage
ran. The kit's extra DRC decks ran beside it on release 1.1's GDS (below);
nothing else ran until the ECO stage's second start.

Stages
------

============================  ===========  ===============================================
Stage (log and stamp times)   Wall time    Note
============================  ===========  ===============================================
synthesis                     2 min
floorplan and placement       23 min       with the placement gate checks
clock tree                    9 min
global route (8 rounds)       39 min       0 overflow
detailed route                1 h 25 min   0 violations (r28: 1 h 46 min, shared machine)
final report and GDS          9 min
ECO stage, first start        13 min       stopped in round 1 (FLW-0072, below)
ECO stage, two rounds         43 min       flow of 36a5177; routes of 15 and 14 min
final report and GDS (ECO)    8 min
views                         4 min
============================  ===========  ===============================================

The databases after placement, the tree, detailed route and the routing
stage's final report are bit for bit r28's (``sha256sum`` of
``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb`` and ``6_final.odb``).
``5_1_grt.odb`` is not: 818 bytes differ, where two record values
(10,425 and 10,433) trade places, while its log (less times and paths) and
its metrics file are the same as r28's. This record has not found which
objects those are.

The ECO stage's first start, and the fix
----------------------------------------

With the flow of fa1079f, round 1 listed the pins over their capacitance
limit with the 3% margin of f676e8e on the routing stage's extraction and
stopped on one of them::

  eco: u_compactor.cs_word1[51]$_DFF_P_/Q, 0.3145 pF, sg13g2_sdfrbpq_1 sized up to sg13g2_sdfrbpq_2
  eco: u_lanes.u_acc1.u_ram/A_DOUT[17], 0.0658 pF, buffered at (1833.81, 258.86)
  eco: u_compactor.cs_word0[45]$_DFF_P_/Q, 0.3017 pF, sg13g2_sdfrbpq_1 sized up to sg13g2_sdfrbpq_2
  [ERROR FLW-0072] eco: no stronger cell than sg13g2_sdfrbpq_2 for u_compactor.cs_word0[28]$_DFF_P_/Q

Commit 84c118d gives such a pin a buf_4 at the pin, as a macro output gets
one below its pin, and makes the stage take a folder's SPEF files only when
they are proved to be of its database (the open weakness of r28's record).
Its first form changed ``flow/eco_common.tcl``, an input of the global-route
stage as well, so 36a5177 moved the new procedures to
``flow/eco_parasitics.tcl``, an input of the ECO stage only. The clone was
brought to 36a5177 with ``git pull`` and every stage hash before the ECO
computed again: all equal to those of the first start. ``make signoff`` was
then started again in the same folder; it ran the ECO stage and everything
after it, and no stage before it.

So the build is one empty folder and two ``make signoff`` starts: the
stages up to the routing stage's GDS with the files of fa1079f, the ECO
stage and after with those of 36a5177, whose files of every earlier stage
are byte for byte fa1079f's. A third start from an empty folder with
36a5177 has not been run.

The ECO stage
-------------

``eco_slack.txt``::

  Round 1 (routing stage's database, the stage's own extraction)
  Routed, before the ECO
    slow setup WNS   0.022 ns    hold WNS  0.134 ns
    fast setup WNS   2.139 ns    hold WNS -0.003 ns
  After repair, changed nets estimated
    slow setup WNS   0.085 ns    fast hold WNS  0.050 ns
  Cells: 149 added, 27 removed, 24 resized, 0 moved; nets: 389 to route
  Antenna diodes on global routes: 1, after detailed routing: 0
  Router's violations left: 0
  Routed, after the ECO
    slow setup WNS  -0.066 ns  TNS -0.300 ns   (12 endpoints, u_staging)
    slow hold +0.139 ns, fast hold +0.030 ns
  Round 2 (round 1's database and extraction, taken by its hash file)
  After repair, changed nets estimated
    slow setup WNS   0.090 ns    fast hold WNS  0.050 ns
  Cells: 35 added, 0 removed, 5 resized, 0 moved; nets: 89 to route
  Antenna diodes on global routes: 9, after detailed routing: 0
  Router's violations left: 0
  Routed, after the ECO
    slow setup WNS   0.086 ns    hold WNS  0.138 ns
    fast setup WNS   2.117 ns    hold WNS  0.032 ns
    clk_core +0.086 ns, clk_fabric +0.225 ns

Round 1 mended seven pins over their capacitance limit or its margin::

  u_compactor.cs_word1[51] Q     314.5 fF  sized up to sdfrbpq_2
  u_lanes.u_acc1.u_ram A_DOUT[17] 65.8 fF  buf_4 below the pin
  u_compactor.cs_word0[45] Q     301.7 fF  sized up to sdfrbpq_2
  u_compactor.cs_word0[28] Q     341.7 fF  buf_4 at the pin (already sdfrbpq_2)
  u_compactor.cs_word0[35] Q     309.1 fF  sized up to sdfrbpq_2
  u_lanes.u_acc3.u_ram A_DOUT[25] 65.7 fF  buf_4 below the pin
  u_staging.u_stage3.rdata[60] Q 301.1 fF  sized up to sdfrbpq_2

(loads with the margin, at the first corner that listed each). Round 2
listed none, and after its routing neither setup, hold nor the margin check
asked for another round. Round 2's log shows it read round 1's folder
(``eco: parasitics of .../eco/round1``), which the new rule takes by the
hash file the round driver wrote.

Picture of the ECO database (``make picture``'s scripts on
``eco/6_final.odb``): ``runs/images/r30_final.png``.

The sign-off run of make signoff
--------------------------------

``make views`` wrote the views (slow and fast models each in a session of
its own, extracting, since no sign-off SPEF of this database existed). The
LEF equals the committed one; both Liberty models differ from release 1.1's
and were committed in 8ec34fb, with ``signoff/pending`` emptied (r28's
capacitance row).

``make signoff``'s own ``signoff run -j 8`` started at 04:19. At 04:21 the
recorded run below was started beside it in a second checkout sharing the
build folder, to save half an hour. Both reached DRC and LVS together, and
at about 04:35 the kernel stopped ``make signoff``'s run for lack of memory
(``Out of memory: Killed process 12265 (python3)``, 11.3 GB resident); its
KLayout and Magic children went on without their parent and were stopped by
hand at 04:38. Up to then it had reported 22 checks: slack 39 of 39,
clocks 16 of 16, and the rest passing but for two, both from the checkout
and not the database: rebuilt (the committed models were release 1.1's)
and electrical, whose only failing item was r28's pending row with nothing
under it. The cause is this run's procedure (two sign-off runs on 47 GB),
as in r28; ``make signoff`` returns failure for it.

Scripts
-------

``make signoff`` then ran its scripts on the ECO database:

- ``make check-floorplan-final``: passed; utilization 56.7% (2,435,264 um2 of
  cells over 4,294,656 um2 of free rows), no shape on TopMetal2, macros and
  pins in place, 8 chains (7 of 2,649 to 2,651 registers on clk_core, 1 of
  1,133 on clk_fabric).
- ``make clock-report`` (tree database, bit for bit r28's): clk_core
  registers 3.293 ns mean, 0.705 ns spread at slow (1.467, 0.335 at fast);
  clk_fabric 2.020, 0.142 ns (0.958, 0.151); targets met.
- ``make scan-shift``: 9 passed, 0 failed; all 19,688 scan registers on a
  chain.
- ``make xcheck``: PASS.
- ``make views-check``: 792 port checks a corner, largest difference 5.2 ps
  at slow and 6.7 ps at fast, 0 failed.

``make signoff`` ended with an error, from its killed sign-off run alone.

The recorded sign-off run
-------------------------

``signoff run signoff/rie_top.toml --record -j 6 --out
build/signoff/record_1_2`` on commit 8ec34fb (views of r30, empty pending
list), in the second checkout, 04:21 to 04:57 (it survived the memory stop
of the run beside it), wrote ``runs/signoff.csv`` (commit 1459955)::

  SIGNOFF PASS rie_top: 30 passed; not applicable: frozen, levels, faults, record

- slack 39 of 39: setup func slow +0.086 ns (``u_staging.window_select[37]``
  to ``window_select[50]``), typ +1.425, fast +2.124; shift slow +1.014, typ
  +3.482, fast +4.857. Hold func slow +0.138 ns, typ +0.121, fast +0.048
  (``u_axi.u_w_fifo`` entry 1 to entry 3's scan input); shift the same.
  Recovery +1.804 ns, removal +1.133 ns at slow (func); output setup +2.089
  ns, output hold +0.056 ns at fast.
- electrical 19 of 19: no pin over a slew, capacitance or fanout limit at any
  corner in either mode; worst slew 0.464 ns against 0.595
  (``u_staging.u_stage2.u_ram`` A_DIN[58], slow), worst capacitance 63 fF
  against 64 (``u_lanes.u_acc2.u_ram`` A_DOUT[17], slow), worst fanout 3
  against 8.
- clocks 16 of 16: port skew at slow 0.388 ns (clk_core), 0.276 ns
  (clk_fabric); clock pin slew 107.8 ps at typ; mean clk_core arrival 3.128 /
  1.994 / 1.365 ns at slow / typ / fast, clk_fabric 2.062 / 1.398 / 1.004 ns.
- rebuilt 3 of 3; DRC (main deck, 590 rules) 0 markers; LVS 11 of 11 (656,062
  instances, 126,465 nets, 433 ports); routing 0 opens, 0 shorts, 0
  violations.
- ir: VSS 0.231% (2.77 mV), VDD 0.136% (1.64 mV); power 113.6 mW.
- bench 16 of 16 (8.0 pixels a clock, staging read 4 cycles), gatesim 24 of
  24, coverage, mutants (the survivor in control logic is the one that
  ``make formal`` proves equivalent), equiv, crossings, structure, sdc,
  exceptions, constrained, corners, goals (die 5,835,662 um2) and the rest
  pass.

=====================================  ===================  ===================  =================
extracted by sign-off                  r20 (release 1.0)    r28 (release 1.1)    r30 (release 1.2)
=====================================  ===================  ===================  =================
setup func slow                        -0.681, 36 ep.       +0.085               +0.086
hold slow / typ / fast                 +0.136 / +0.090      +0.138 / +0.121      +0.138 / +0.121
                                       / +0.029             / +0.049             / +0.048
slew / capacitance / fanout at slow    8 / 0 / 0            0 / 1 / 0            0 / 0 / 0
port skew (slow), clock pin slew       0.502, 209 ps        0.389, 108.3 ps      0.388, 107.8 ps
drop VSS / VDD                         0.242 / 0.182%       0.230 / 0.136%       0.231 / 0.136%
power                                  114.3 mW             113.6 mW             113.6 mW
verdict                                FAIL                 OPEN (electrical)    PASS
=====================================  ===================  ===================  =================

Congestion: global route ended with 0 overflow on every layer in each of its
eight rounds (``5_1_grt.log``), as in r28; both ECO rounds routed with 0
violations left.

Release 1.2
-----------

``signoff run signoff/rie_top.toml --release -j 8 --out
build/signoff/release_1_2`` on commit 1459955 (views of 8ec34fb, empty
pending list, ``runs/signoff.csv`` of the recorded run), 05:00 to 05:23,
beside own CI::

  SIGNOFF PASS rie_top: 31 passed; not applicable: frozen, levels, faults

record passes 17 of 17 items against the figures of 1459955, rebuilt 3 of 3,
and every other check passes with the recorded run's figures (setup +0.086
ns, hold +0.048 ns). As a release of over 10,000 cells, it runs the kit's
main DRC deck and not its extra decks. Release 1.2 is this database and this
verdict: the design is signed off.

make signoff once more
----------------------

With the release landed, the clone of r30 was brought to 9ca7029 (its flow
files for every stage equal to 36a5177's; views, empty pending list and
``runs/signoff.csv`` of release 1.2) and ``make signoff`` started a third
time in the same folder, alone on the machine, 05:25 to 06:03. No stage
ran again; ``make views`` wrote the views again (rebuilt 3 of 3 against the
committed ones), and ``make signoff``'s own ``signoff run -j 8`` gave::

  SIGNOFF PASS rie_top: 31 passed; not applicable: frozen, levels, faults

(record 17 of 17 against 1459955), followed by its scripts: ``check-floorplan-final`` passed, ``clock-report``
targets met, ``scan-shift`` 9 passed and 0 failed, ``xcheck`` PASS,
``views-check`` 792 checks a corner within 5.2 ps (slow) and 6.7 ps (fast).
``make signoff`` ended without error. This is ``make signoff`` giving SIGNOFF
PASS with every script passing, on the folder that its earlier starts built
from empty.

The kit's extra DRC decks
-------------------------

``signoff run`` with a copy of ``signoff/rie_top.toml`` whose
``extra_rules`` was true, ``--only drc -j 3``, on release 1.1's GDS (r28's
ECO database, in r28's build folder), beside r30: PASS, 3 of 3 items,
10,938 s: 862 KLayout rules (590 of the main deck on other runs) with 0
markers, and the GDS equal to the database in wires and cells; the run notes
that density was not checked and that the SRAMs are black boxes. They have not been run on r30's GDS, which differs from
release 1.1's only in the nets that r30's ECO rounds changed.

Staging read bound
------------------

This text stood in the memory map note until release 1.3, which keeps only
the release's own measurement there.

On r30's ECO database (release 1.2, ``make signoff`` from an empty folder,
ECO stage of 36a5177), the recorded sign-off run (commit 8ec34fb) passes
gatesim 24 of 24 items, and its logs hold 96 lines
``FIGURE staging_read_cycles 4`` and no other value of that figure (read with
``grep`` in the run's gatesim folder, synthesis and final netlists). The
read bound of four core cycles is therefore met at the ports on the final
netlist of release 1.2.
