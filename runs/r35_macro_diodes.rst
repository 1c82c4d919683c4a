r35: antenna diodes at the SRAM pins, release 1.5
=================================================

r35 lays out the RTL of release 1.4 (commit c1b8353) with a diode beside
each SRAM input and beside each gate that an SRAM output drives, and checks
the GDS with a strict copy of the kit's antenna deck. It ran in the checkout
at the pinned eight threads (detailed routing and the ECO stage at twelve),
``make`` from an empty folder: through the clock tree stage on 7eed193, from
global routing on 79d909a (stage inputs as on 52a5682, whose later commits
change only the check's script and its case generator).

The fault
---------

Release 1.4's ECO GDS (r34) breaks the kit's antenna rule on one net,
``u_lanes.u_acc2.u_ram/B_ADDR[5]`` (``net79642``): a cumulative ratio of 238
on Metal5 against 200. The count takes in the metal and gate inside the
macro, which ``check_antennas`` in the flow does not see, and counts a
diffusion only from the metal layer that joins it to the gate. The kit's
deck counts any diffusion on the net at every layer and then holds the net
to its 'with diode' limit of 20,000, so it passes such nets. The SRAM LEF
gives each input up to 13.9 um2 of its own Metal2 over a 0.2 um2 gate: up to
41% of the limit before any routed wire.

The change
----------

``flow/macro_diodes.tcl`` (commit 79d909a):

- a ``sg13g2_antennanp`` beside each SRAM input, just outside the 10 um halo
  across the pin's edge; an input whose own tie cell stands within 24 um
  needs none, since the tie cell's output diffusion (0.30 um2 on
  ``sg13g2_tielo``, 0.39 on ``sg13g2_tiehi``, against the deck's 0.16)
  protects it in the same way;
- a diode beside each gate that an SRAM output drives;
- legalized with every other cell held where it is;
- added in the routing stage before global routing
  (``flow/global_route_start.tcl``), again after the global-route repair
  rounds, and again in the ECO stage after its repairs, in each case only
  where a net has no diode near the pin.

``scripts/antenna_strict.py`` (``make antenna-strict``) runs the kit's
deck edited in the build folder so that each layer's metal counts unless
that layer or one below joins a diffusion of more than 0.16 um2, with the
kit's limits.

Stages
------

From the stamp and log times (UTC, 27 December). Own CI ran beside global
and detailed routing (about 10:22 to 10:53, nice 10), and the strict check
ran beside the ECO stage at three threads.

=================================  ===========  ==========================================
Stage                              Wall time    Note
=================================  ===========  ==========================================
synthesis and floorplan            3 min        09:28 to 09:30
placement and its gate checks      11 min       to 09:41
resize and clock tree              11 min       to 09:52, -0.183 ns after repair (12 endpoints)
global route (8 rounds)            31 min       to 10:24, 0 overflow
detailed route (five passes)       2 h 16 min   to 12:40, 0 violations, 0 antenna violations
fill, final report and GDS         7 min        to 12:47
ECO stage (three rounds), its GDS  1 h 27 min   12:47 to 14:14, 0 router violations
views, margins, views              14 min       14:14 to 14:28
=================================  ===========  ==========================================

The databases through the clock tree stage equal r34's byte for byte
(sha256 of ``main/3_place.odb`` ad6421ab1a925389ed99, ``main/4_cts.odb``
d0f89ba12721b658d8b8).

==============================  ======================
file                            sha256 (first 20)
==============================  ======================
``main/5_1_grt.odb``            177af19ca4ae3cb1dd55
``main/5_2_route.odb``          a7939ff5fe9a97e8f35d
``main/6_final.odb``            aba7de00a848b4197889
``eco/6_final.odb``             d9b42abb98b6ec9395ee
``eco/6_final.v``               7fa93d418367f6cb5354
==============================  ======================

Diodes
------

From the stage logs:

- before global routing: 2,504 added for 2,952 SRAM inputs and 448 gate
  inputs fed by SRAM outputs; the farthest 34.1 um from an SRAM input, 22.4 um
  from a gate, and 15 pins with their nearest diode beyond the reach (24 um
  for an SRAM input, 12 um for a gate), all at the staging SRAMs S2 and S3;
- after the eight repair rounds: 23 more, 21 pins beyond the reach, the
  farthest 45.4 um (``u_staging.u_stage3.u_ram/A_DIN[5]``);
- ECO stage: 3 in round 1, none in rounds 2 and 3, the same 21 pins beyond
  the reach.

The pins beyond the reach sit where the first rows outside S3's pin edge are
full; the legalizer put their diodes in the next free sites.

Global route
------------

``grt_rounds.txt`` and the congestion report of the stage's first route::

  Round 8
    slow setup WNS  -0.391 ns  TNS   -20.798 ns    hold WNS   0.130 ns
    fast setup WNS   2.127 ns  TNS     0.000 ns    hold WNS   0.051 ns
    max slew violations: 0, max capacitance violations: 0

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          600592        332979           55.44%             0 /  0 /  0
  Metal3          967650        494680           51.12%             0 /  0 /  0
  Metal4         1032582        268385           25.99%             0 /  0 /  0
  Metal5         1368539        167626           12.25%             0 /  0 /  0
  TopMetal1       125734          7121            5.66%             0 /  0 /  0

After the diodes of the rounds, at the end of the stage: ``clk_core`` -0.391 ns
(172 endpoints, TNS -20.444 ns, u_merge worst), ``clk_fabric`` -0.111 ns (one
endpoint), hold +0.130 ns slow and +0.044 ns fast. r34's round 8 read
-0.357 ns.

Detailed routing
----------------

The stage routes, then lets ``repair_antennas`` add diodes where
``check_antennas`` finds violations and routes again, up to five times:

=====  ==================  ==========  ==============================
Pass   first count         iterations  diodes added after the pass
=====  ==================  ==========  ==============================
1      52,539              11          274 (161 violations)
2      6,930               20          13 (12 violations)
3      896                 4           1
4      196                 4           1
5      53                  3           none: 0 antenna violations
=====  ==================  ==========  ==============================

Each pass ended at 0 violations. Pass 2 stood at about 200 from its sixth to
its ninth iteration, all but a few TopMetal1 spacing faults and shorts over
the staging SRAM S2 (x 200 to 700 um, y 1,400 to 1,600 um) between nets of
the global-route hook's strong-driver buffers (``detour1_net_*``), and
reached 0 at its nineteenth. r34's stage made two passes (311 and 8 diodes)
in 1 h 43 min.

ECO stage
---------

``eco_slack.txt`` (the stage's own extraction; no sign-off SPEF of this
database existed), each round in a session of its own::

  Round 1
  Routed, before the ECO
    slow setup WNS  -0.103 ns  TNS     -0.359 ns    hold WNS   0.107 ns  TNS     0.000 ns
    fast setup WNS   2.368 ns  TNS      0.000 ns    hold WNS  -0.020 ns  TNS    -0.052 ns
  After repair, changed nets estimated
    slow setup WNS   0.052 ns  TNS      0.000 ns    hold WNS   0.153 ns  TNS     0.000 ns
  Cells: 163 added, 31 removed, 25 resized, 0 moved; nets: 404 to route, 244 of them unrouted
  Antenna diodes on global routes: 21
  Antenna diodes after detailed routing: 8
  Router's violations left: 0, on signal nets
  Routed, after the ECO
    slow setup WNS  -0.380 ns  TNS     -7.707 ns    hold WNS  -0.110 ns  TNS    -1.478 ns
    fast setup WNS   2.383 ns  TNS      0.000 ns    hold WNS  -0.143 ns  TNS    -2.787 ns
  Round 2
  Routed, before the ECO
    slow setup WNS  -0.380 ns  TNS     -7.707 ns    hold WNS   0.148 ns  TNS     0.000 ns
    fast setup WNS   2.370 ns  TNS      0.000 ns    hold WNS   0.037 ns  TNS     0.000 ns
  Cells: 14 added, 2 removed, 2 resized, 0 moved; nets: 40 to route, 26 of them unrouted
  Routed, after the ECO
    slow setup WNS  -0.038 ns  TNS     -0.149 ns    hold WNS  -0.109 ns  TNS    -1.426 ns
  Round 3
  Routed, before the ECO
    slow setup WNS  -0.038 ns  TNS     -0.149 ns    hold WNS   0.147 ns  TNS     0.000 ns
    fast setup WNS   2.370 ns  TNS      0.000 ns    hold WNS   0.051 ns  TNS     0.000 ns
  Cells: 1 added, 0 removed, 0 resized, 0 moved; nets: 4 to route, 3 of them unrouted
  Routed, after the ECO
    slow setup WNS   0.003 ns  TNS      0.000 ns    hold WNS  -0.110 ns  TNS    -1.465 ns
    fast setup WNS   2.383 ns  TNS      0.000 ns    hold WNS  -0.143 ns  TNS    -2.792 ns
    clk_core     WNS    0.066 ns  TNS       0.000 ns  failing endpoints 0

Round 1 moved two register clock pins to leaf buffers (the same two as in
r34, at 0.162 and 0.182 ns) and buffered two SRAM outputs of
``u_compactor.u_tail0`` (``A_DOUT[20]``, ``A_DOUT[21]``, 69.8 and 66.4 fF)
among seven drivers over their capacitance limit or margin. Its routed
result read -0.380 ns at slow on 42 endpoints of ``u_staging``; the worst
path, from ``u_staging.stage_low[5]`` to ``u_staging.g_entry[0].odd_full_q``,
has an ``a221oi_1`` driving 63 fF at a slew of 1.294 ns and a ``nand4_1``
driving 40 fF. Round 2 repaired it on the extracted routes.

Two figures of these rounds are not explained. The hold that each round
reads after routing, in the routing session, is -0.110 ns at slow and
-0.143 ns at fast, while the next round, reading the same database and
SPEF in a new session, reads +0.148 / +0.037 ns and then +0.147 /
+0.051 ns. And round 3's setup after routing reads +0.003 ns in all, but
+0.066 ns on ``clk_core``, +0.585 ns on ``clk_fabric`` and +4.240 ns on
the asynchronous group. Since the stage starts a further round while its
routed result misses hold, these figures made it run all three rounds.
Sign-off's figures are below.

Routing in the rounds: round 1's router went from 4,890 violations to 0 in
seven iterations, then two antenna passes (438 and 766 to 0); round 2's from
1,692 to 0 in five, round 3's from 869 to 0 in five.

Strict antenna check
--------------------

``scripts/antenna_strict.py`` on r35's GDS files, KLayout at three (final)
and six (ECO) threads, about 26 and 25 minutes each:

==========================  ==========================================================
GDS                         result
==========================  ==========================================================
``main/6_final.gds``        FAIL, 20 markers (Ant.b_Metal4 2, Metal5 6, TopMetal1 6, TopMetal2 6)
``eco/6_final.gds``         FAIL, the same 20 markers (make antenna-strict, run again after 30379a4)
==========================  ==========================================================

On both, the markers are the gates of three standard-cell inputs, each
flagged once for every layer from the first that takes its ratio over 200
(a cell input has two gates, hence pairs):

=================================================  ====================  ==========
cell (inputs nearest the marker)                   place (um)            ratio
=================================================  ====================  ==========
``u_staging.g_group[236].u_row_gate.u_gate``       (726.8, 2,148.6)      201.0
(``sg13g2_slgcp_1``; GATE or SCE)
``u_staging.ram_addr[1][0]`` (D or SCD)            (1,692.3, 2,447.2)    200.8
``u_lanes.g_lane[0].u_lane.state_delay1[10]``      (812.0, 394.4)        200.3
(D or SCD)
=================================================  ====================  ==========

No marker is on an SRAM input or on a gate fed by an SRAM output; release
1.4's ``u_lanes.u_acc2.u_ram/B_ADDR[5]`` (238 on Metal5) is not among them.
The flow's ``check_antennas`` found 0 violations at the end of the routing
and ECO stages; its own ratio for these three nets was not read. They are
listed as a miss: the check keeps the kit's limit of 200.

The first run on the ECO GDS was spoiled by a second run started in the
same folder (commit 30379a4 gives the account and the fix); the figures
above are from the run after that fix.

Sign-off
--------

``signoff run signoff/rie_top.toml --record -j 8`` on 02828f1 (r35's views
committed), 14:28 to 15:01, with the scripts of ``make signoff`` run one
after another beside it (nice 5) and own CI at nice 19::

  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  electrical   19 of 19 items passed, 518 s
  PASS  slack        39 of 39 items passed, 534 s
  PASS  gatesim      24 of 24 items passed, 544 s
  PASS  clocks       16 of 16 items passed, 781 s
  PASS  routing      6 of 6 items passed, 1135 s
  PASS  lvs          11 of 11 items passed, 1160 s
  PASS  drc          3 of 3 items passed, 1183 s
  PASS  ir           2 of 2 items passed, 1325 s
  PASS  rtl          6 of 6 items passed, 1606 s
  SIGNOFF PASS rie_top: 30 passed; not applicable: frozen, levels, faults, record

Items read from the report:

=====================================  ==========================================================
item                                   r35
=====================================  ==========================================================
setup, func, slow / typ / fast         +0.066 / +1.725 / +2.370 ns
setup, shift, slow / typ / fast        +1.533 / +3.906 / +4.859 ns
hold, func, slow / typ / fast          +0.146 / +0.114 / +0.050 ns
clock pin slew, typical                109.91 ps at ``u_staging.g_group[104].row_q[2]``, 0 of 19,689 pins over
port skew, slow                        0.211 ns ``clk_core``, 0.027 ns ``clk_fabric``
worst capacitance                      61.39 fF of 64 at ``u_lanes.u_acc2.u_ram/A_DOUT[25]``
worst slew, slow                       0.4445 ns of 0.5952 at ``u_staging.u_stage3.u_ram/A_DIN[41]``
static drop                            VDD 0.243%, VSS 0.252%
power                                  114.02 mW
cell area, placed cells                2,447,885 um2, 129,353
=====================================  ==========================================================

The scripts: ``make check-floorplan-final`` (passed, utilization 57.0%),
``make clock-report`` (passed; 3.386 ns mean, 0.691 ns spread at slow),
``make scan-shift`` (9 passed), ``make xcheck`` (PASS), ``make views-check``
(8.2 ps slow, 10.5 ps fast, 0 of 792 failed), ``make views-check-ocv`` (0
failed with the margins) and its selftest (6 checks fail with the largest
margin lowered by 20 ps), ``make views-sdc-check`` (2.3 ps slow, 4.7 ps
fast, 0 failed) and its selftest (2 passed), ``make antenna-strict-selftest``
(2 of 2 cases as expected) and ``make antenna-strict`` (FAIL, above).

Not done: ``make signoff`` as one command; its scripts ran by hand as
above.

Layout picture of the ECO database (``scripts/layout_dump.tcl`` and
``scripts/layout_picture.py``, as ``make picture`` runs them, on
``eco/6_final.odb``): ``runs/images/r35_final.png``, units coloured as in
``runs/images/r35_final.legend``. The rows of diodes show along the pin
edges of the SRAMs.

Release run
-----------

Commit 07bbc3c puts the strict check's miss in ``signoff/pending``, under
the key ``antenna-strict`` (a row of the project's own, with the figures of
the table above). ``signoff run signoff/rie_top.toml --release -j 8 --out
build/signoff/release_1_5`` on 07bbc3c with r35's build folder, 16:02 to
16:29 (the checkout also held an uncommitted edit of the integration
notes, which no check reads)::

  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 453 s
  PASS  electrical   19 of 19 items passed, 459 s
  PASS  slack        39 of 39 items passed, 476 s
  PASS  clocks       16 of 16 items passed, 849 s
  PASS  drc          3 of 3 items passed, 1157 s
  PASS  lvs          11 of 11 items passed, 1168 s
  PASS  routing      6 of 6 items passed, 1189 s
  PASS  ir           2 of 2 items passed, 1219 s
  PASS  rtl          6 of 6 items passed, 1617 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rie_top: 31 passed; not applicable: frozen, levels, faults

Its 90 figures equal those of the recording run on 02828f1 but the RTL
simulation time (16.7 s against 19.7 s). The gatesim logs hold 96 lines
``FIGURE staging_read_cycles 4``, 48 from the runs on the final netlist and
48 on the synthesis netlist, and no other value (``grep``).

A first start of this run at 15:47, with the kit's extra DRC decks started
beside it at 15:50, was ended at 16:01 by the machine's out-of-memory
killer (its Python process, 10.5 GB); both were stopped and the release run
started again alone. Alone it used at most 35 GB of the machine's 47
(``free``, every 10 s).

Extra DRC decks
---------------

``signoff run`` of a copy of the configuration with ``extra_rules = true``
(``build/rie_top/extra_decks/rie_top.toml``, made with ``sed`` from
``signoff/rie_top.toml``), ``--only drc -j 5 --out build/signoff/extra_decks``,
nice 5, on r35's build folder (its ECO GDS, the release's, sha256
7880b3e0fa1ae90e77ef9d8fe1f343aac7b4bfab5b02f2b4eba13d8689de63ce), 16:29 to
19:18, with own CI beside it from 16:32 to 16:55::

  PASS  drc          3 of 3 items passed, 10107 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

The deck item reads ``ran 862 KLayout rules``, with no marker. The longest
decks took 8,227 s (``extra0``) and 9,755 s (``extra4``), each at one
thread.

