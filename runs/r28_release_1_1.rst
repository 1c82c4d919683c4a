r28: make signoff from an empty folder with the ECO stage in rounds
===================================================================

r28 is ``make signoff`` on a fresh clone with ``build/`` pointing at an empty
folder, at the pinned eight threads (detailed routing and the ECO stage at
twelve). The clone was made of commit 143aaaf, and the ECO stage's files of
f31f08f and 6c8b5a8 (``flow/eco.tcl``, ``flow/eco_route.tcl``,
``flow/eco_electrical.tcl``, and ``flow/flow.mk``'s list of the stage's
inputs) were put in place while the run was in placement and detailed
routing, before the ECO stage began. No stage before the ECO reads those
files (the stage inputs in ``flow/flow.mk``), and ``make`` had read
``flow/flow.mk`` at the start, whose ECO recipe 6c8b5a8 leaves as it was. The
tree that built r28 is therefore that of 6c8b5a8 for every stage. Other runs
shared the machine for most of r28 (r27's ECO trials and its sign-off run,
the analyses of r27's record and one CI run), so its stage times are longer
than r26's.

Stages
------

============================  ===========  ===============================================
Stage (log and stamp times)   Wall time    Note
============================  ===========  ===============================================
synthesis                     2 min
floorplan and placement       17 min       with the placement gate checks
resize                        6 min
clock tree                    9 min
global route (8 rounds)       32 min       0 overflow
detailed route                1 h 46 min   r26: 73 min with the machine to itself
final report and GDS          9 min
ECO stage, two rounds         50 min       routes of 19 and 21 min in r27's trial
final report and GDS (ECO)    8 min
views                         5 min
============================  ===========  ===============================================

From the empty folder to the routed database took 3 h 2 min, and to the ECO
stage's database with its GDS 4 h. The databases after placement, the tree,
global route, detailed route and the final report of the routing stage are
bit for bit r26's (``sha256sum`` of ``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route.odb`` and ``6_final.odb``).

The ECO stage
-------------

Round 1 read the routing stage's database with the stage's own extraction
(no sign-off SPEF was in the empty folder), round 2 the result of round 1
with its extraction (``eco_slack.txt``)::

  Round 1
  Routed, before the ECO
    slow setup WNS   0.022 ns    hold WNS  0.134 ns
    fast                         hold WNS -0.003 ns
  After repair, changed nets estimated
    slow setup WNS   0.085 ns    hold WNS  0.134 ns
    fast                         hold WNS  0.050 ns
  Cells: 147 added, 27 removed, 22 resized, 0 moved; nets: 376 to route
  Antenna diodes on global routes: 1, after detailed routing: 0
  Router's violations left: 0
  Routed, after the ECO
    slow setup WNS  -0.065 ns  TNS -0.297 ns   (11 endpoints, u_staging)
    slow hold +0.139 ns, fast hold +0.030 ns
  Round 2
  After repair, changed nets estimated
    slow setup WNS   0.090 ns    fast hold WNS  0.050 ns
  Cells: 36 added, 0 removed, 4 resized, 0 moved; nets: 88 to route
  Antenna diodes on global routes: 9, after detailed routing: 0
  Router's violations left: 0
  Routed, after the ECO
    slow setup WNS   0.085 ns    hold WNS  0.138 ns
    fast setup WNS   2.117 ns    hold WNS  0.032 ns
    clk_core +0.085 ns, clk_fabric +0.226 ns

Round 1's capacitance repair sized ``u_compactor.cs_word1[51]`` and
``u_compactor.cs_word0[45]`` up to sdfrbpq_2 and buffered
``u_lanes.u_acc1.u_ram`` A_DOUT[17] below its pin; after round 2 the
flow's report listed no driver over its limit at either corner, so the
stage stopped after two rounds.

The sign-off run of ``make signoff``, and what stopped it
---------------------------------------------------------

``make views`` wrote the views of the ECO database (5 min, extracting each
corner itself), and ``signoff run signoff/rie_top.toml -j 8`` started at
21:21. By 21:42 it had reported (``build/signoff/rie_top``)::

  PASS  lock, design, size, bench, structure, antenna, placement, crossings,
        coverage, equiv, grid, gatesim, parasitics, corners, power, macros,
        exceptions, clocks, constrained, sdc
  FAIL  rebuilt      0 of 3 (the committed views were release 1.0's)
  OPEN  electrical   17 of 19
  FAIL  slack        39 of 40

- slack: every timing item passes; the item that fails is the pending setup
  row, under which nothing fails any more.
- electrical: no slew or fanout miss; 1 capacitance pin at slow in both
  modes, ``u_compactor.cs_word0[35]`` Q 300.6 fF against 300. The sign-off
  SPEF of this database is byte for byte the ECO stage's extraction
  (``diff`` of the two files past their headers is empty), and the stage's
  ``report_check_types -max_capacitance -violators`` on it had listed no pin
  at either corner, so the two count this pin's load differently by at least
  0.6 fF. This record has not found where.

At 21:42 the kernel stopped that run for lack of memory (``Out of memory:
Killed process 15314 (python3)``, 10.6 GB resident), while a first
``--record`` run (about 9 GB; stopped by hand at 22:00 and run again later,
below) and r29's ECO round were running beside it. DRC, LVS, routing, drop
and the mutants had not reported. An earlier attempt to run ``--release`` and
``--record`` together had stopped at once: ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``.

``make signoff`` then went on to its own scripts. Their ``make`` runs read
``flow/flow.mk`` again, whose list of the ECO stage's inputs had changed
since the run began (``flow/eco_electrical.tcl`` added), so the stage's hash
differed and ``make check-floorplan-final`` started the ECO stage again: it
deleted the ECO results (``rm -f eco/6_*``) and began round 1 with the
sign-off SPEF of the ECO database as parasitics of the routing stage's
database, which are not that database's. That run was stopped by hand at
22:00, and with it ``make signoff``. The cause is this run's procedure (flow
files changed while it ran), not the committed flow; the ECO stage's use of
``build/signoff/rie_top/parasitics`` when that folder holds another
database's extraction is a weakness of ``flow/flow.mk`` that stays open (the
stage checks only that the files are newer than the database).

A copy of round 2's ``6_1_fill.odb`` taken at 21:37 (``cp -p``, for r29's
trial) was put back, and the ORFS steps of the stage's recipe after
``eco.tcl`` (``do-6_final.sdc do-6_report``, ``do-gds``) were run again on it
by hand.

Views, scripts and the recorded sign-off run
--------------------------------------------

The stage's stamp was written again for the files of 6c8b5a8 and ``make
views`` run on the restored database: the LEF and both Liberty models are
byte for byte those of 21:21, committed in 1ebbfe4. The scripts that ``make
signoff`` runs after sign-off were then run one by one on that database:

- ``make check-floorplan-final``: passed; utilization 56.7% (2,435,241 um2 of
  cells over 4,294,656 um2 of free rows), no shape on TopMetal2, pins on their
  edges, 8 chains (7 of 2,649 to 2,651 registers on clk_core, 1 of 1,133 on
  clk_fabric).
- ``make clock-report`` (tree database, bit for bit r26's): clk_core
  registers 3.293 ns mean, 0.705 ns spread at slow (1.467, 0.335 at fast),
  staging macros leading by 1.72 to 1.78 ns, two-port macros by 0.25 to
  0.42 ns; clk_fabric 2.020 ns, 0.142 ns; targets met.
- ``make scan-shift``: 9 passed, 0 failed; all 19,688 scan registers on a
  chain.
- ``make xcheck``: PASS.
- ``make views-check``: 792 port checks a corner, largest difference 5.2 ps
  at slow and 6.7 ps at fast, 0 failed.

``signoff run signoff/rie_top.toml --record -j 8 --out
build/signoff/record_1_1`` on commit 55ab772 (views of 1ebbfe4, pending row
for the capacitance pin), 32 min, wrote ``runs/signoff.csv`` (commit
3c0d423)::

  SIGNOFF OPEN rie_top (not signed off): 29 passed; open: electrical;
  not applicable: frozen, levels, faults, record

- slack 39 of 39: setup func slow +0.085 ns, typ +1.425, fast +2.124; shift
  slow +1.016, typ +3.483, fast +4.857. Hold func slow +0.138, typ +0.121,
  fast +0.049 ns; shift the same.
- electrical: no slew or fanout miss at any corner; 1 capacitance pin at slow
  in both modes, ``u_compactor.cs_word0[35]`` Q 300.6 fF against 300 (open
  under its pending row).
- clocks 16 of 16: port skew at slow 0.389 ns (clk_core), 0.276 ns
  (clk_fabric); clock pin slew 108.3 ps at typ; mean clk_core arrival 3.128 /
  1.994 / 1.365 ns at slow / typ / fast, clk_fabric 2.062 / 1.399 / 1.004 ns.
- rebuilt 3 of 3; DRC (main deck, 590 rules) 0 markers; LVS 11 of 11; routing
  0 opens, 0 shorts, 0 violations.
- ir: VSS 0.230% (2.76 mV), VDD 0.136% (1.64 mV); power 113.6 mW.
- bench 16 of 16 (8.0 pixels a clock, staging read 4 cycles), gatesim 24 of
  24, coverage (lines 99.5%, branches 98.4%), mutants (100%, 95% in control),
  and the rest pass.

=====================================  ==================  ================
extracted by sign-off                  r20 (release 1.0)   r28
=====================================  ==================  ================
setup func slow                        -0.681, 36 ep.      +0.085
hold slow / typ / fast                 +0.136 / +0.090     +0.138 / +0.121
                                       / +0.029            / +0.049
slew / capacitance / fanout at slow    8 / 0 / 0           0 / 1 / 0
port skew (slow), clock pin slew       0.502, 209 ps       0.389, 108.3 ps
drop VSS / VDD                         0.242 / 0.182%      0.230 / 0.136%
power                                  114.3 mW            113.6 mW
=====================================  ==================  ================

Picture of the ECO database (``make picture``'s scripts on
``eco/6_final.odb``): ``runs/images/r28_final.png``.

Release 1.1
-----------

``signoff run signoff/rie_top.toml --release -j 8 --out
build/signoff/release_1_1`` on commit 3c0d423 (views of 1ebbfe4, pending row
of 55ab772, ``runs/signoff.csv`` of the recorded run), 26 min, beside own CI
and r29's sign-off run::

  SIGNOFF FAIL rie_top (not signed off): 30 passed; failed: electrical;
  not applicable: frozen, levels, faults

The release run fails the capacitance pin that the recorded run left open
under its pending row (``u_compactor.cs_word0[35]`` Q, 300.6 fF against
300, at slow in both modes). record passes 17 of 17 items against the
figures of 3c0d423, rebuilt 3 of 3, and every other check passes as in the
recorded run. Release 1.1 is this database and this verdict; the design is
not signed off.

For the next ``make signoff`` from an empty folder, the ECO stage of f676e8e
lists capacitance pins with a 3% margin (run record r29); no run of the whole
flow has used it yet.

Staging read bound
------------------

This text stood in the memory map note until release 1.3, which keeps only
the release's own measurement there.

On r28's ECO database (``make signoff`` from an empty folder, flow of
6c8b5a8), the recorded sign-off run (commit 55ab772) passes gatesim 24 of 24
items: all twelve tests on the synthesis and on the final netlist, each from
three random starts and from all ones. Its bench figure on the RTL is
``bench_staging_read_cycles`` 4 (4 at least, 4 at most). The
``FIGURE staging_read_cycles`` lines of r28's gatesim logs were not read for
this note.
