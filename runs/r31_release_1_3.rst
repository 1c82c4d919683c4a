r31: make signoff from an empty folder in one piece, release 1.3
================================================================

r31 is one ``make signoff`` on a fresh clone of commit 92e6bb7 with
``build/`` pointing at an empty folder, at the pinned eight threads
(detailed routing and the ECO stage at twelve), started at 10:59:20 UTC and
not interrupted. No file of the clone was changed while it ran. The kit's
extra DRC decks ran beside it at three threads on r30's GDS until 13:47
(below); nothing else ran on the machine. Commit 92e6bb7 changes only the
hand-off views against release 1.2: no RTL, floorplan, tree, route or ECO
stage file differs.

Stages
------

=================================  ===========  ==========================================
Stage (stamp times)                Wall time    Note
=================================  ===========  ==========================================
synthesis                          2 min
floorplan                          1 min
placement and its gate checks      15 min
resize and clock tree              17 min
global route                       35 min       0 overflow
detailed route                     1 h 26 min   0 violations (r30: 1 h 25 min)
final report and GDS               7 min
ECO stage (two rounds), its GDS    45 min
views                              6 min
sign-off run                       27 min       SIGNOFF PASS, 31 passed
scripts                            13 min       all pass
=================================  ===========  ==========================================

``make signoff`` returned 0 at 15:12:19 UTC, 4 h 13 min after the start.

Stage hashes
------------

``sha256sum`` of each stage's result in ``build/rie_top/results/ihp-sg13g2/rie_top``,
first 20 hex digits; r30's are from its build folder:

==============================  ======================  =========
file                            sha256 (first 20)       r30
==============================  ======================  =========
``main/1_2_yosys.v``            9270ce1644d0e8bee4c6    equal
``main/2_floorplan.odb``        309aa5b6982cc261512e    equal
``main/3_place.odb``            b03f8c07ca256bb14888    equal
``main/4_cts.odb``              0b0d3b15b76d8da8ab8a    equal
``main/5_1_grt.odb``            2a52d206327fe258d91b    equal
``main/5_2_route.odb``          032a626cfced4bc77880    equal
``main/5_3_fillcell.odb``       c53dd7a9b0b800619bce    equal
``main/6_final.odb``            64f2fabb23305a18b126    equal
``main/6_final.v``              ee5897ea1d59d3346af7    equal
``eco/6_final.odb``             4d566094cf396e7b33a4    equal
``eco/6_final.v``               2e9a957d1d907590144d    equal
``main/6_final.gds``            9c09a337b3739a8ee2f5    dates only
``eco/6_final.gds``             476b74b02deb3d1b257f    dates only
==============================  ======================  =========

The global-route database is now r30's too (r30's differed from r28's in 818
bytes). The ECO stage's report (``eco_slack.txt``) is line for line r30's:
round 1 from +0.022 ns to -0.066 ns (12 endpoints in ``u_staging``) with 149
cells added, round 2 to +0.086 ns setup, +0.138 ns slow hold and +0.032 ns
fast hold, 0 router violations in both. The views' LEF, both models and both
SDC files written in the run equal the committed ones (``cmp``).

The two GDS files differ from r30's only in the write times that the stream
carries. KLayout's ``strmcmp`` finds r31's ECO GDS equal to r30's (exit 0),
and a walk over the GDS records of both files (a Python loop over the
records' length and type bytes, run once for this record) finds the
differing bytes only in the BGNLIB record (1) and the BGNSTR records (348),
which hold the dates; the routing stage's GDS differs in the same way. The
flow writes those dates, so a GDS is never byte for byte the same across
runs; the databases are.

Sign-off
--------

``make signoff``'s own ``signoff run signoff/rie_top.toml -j 8``, 14:32 to
14:59, on this folder::

  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 507 s
  PASS  slack        39 of 39 items passed, 592 s
  PASS  clocks       16 of 16 items passed, 856 s
  PASS  lvs          11 of 11 items passed, 1326 s
  PASS  drc          3 of 3 items passed, 1353 s
  PASS  ir           2 of 2 items passed, 1525 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rie_top: 31 passed; not applicable: frozen, levels, faults

Its 90 figures equal those of r30's third ``make signoff`` start (the run
behind release 1.2's figures) in every value but the RTL simulation's time
(20.3 s against 21.9 s), so no figure moved and ``runs/signoff.csv`` stays
as ``signoff run --record`` wrote it for r30. Setup at slow is +0.086 ns
(func) and +1.014 ns (shift), hold +0.138 / +0.121 / +0.048 ns at slow /
typ / fast, no slew, capacitance or fanout pin over, port skew 0.388 ns and
0.276 ns, clock pin slew 107.8 ps, drop VSS 0.231% and VDD 0.136%, power
113.6 mW, die 5,835,662 um2. The gatesim logs hold 96 lines
``FIGURE staging_read_cycles 4`` and no other value. ``rebuilt`` compares
five committed views with those just built: the LEF, both models and both
SDC files.

Scripts after the sign-off run
------------------------------

All pass:

- ``check-floorplan-final``: utilization 56.7% (2,435,264 um2 of cells over
  4,294,656 um2 of free rows), no shape on TopMetal2, every pin on its
  segment, 8 chains (7 of 2,649 to 2,651 registers on ``clk_core``, 1,133 on
  ``clk_fabric``).
- ``clock-report``: ``clk_core`` 3.293 ns mean, 0.705 ns spread at slow;
  ``clk_fabric`` 2.020 / 0.142 ns; the report equals r30's but for the
  database path in its first line.
- ``scan-shift``: 9 passed, 0 failed. ``xcheck``: PASS.
- ``views-check``: 792 port checks at each corner, largest difference
  5.2 ps at slow and 6.7 ps at fast, 0 failed.
- ``views-check-ocv`` and its selftest; ``views-sdc-check`` and its
  selftest (below).

Hand-off constraints (G1)
-------------------------

Before: the views held the sign-off SDC files, which source the sign-off
command's helper. ``make views-sdc-check-selftest`` gives the check that
copy; it stops before timing::

  FAIL standalone: line 27: command 'source' is not an SDC constraint
  FAIL standalone: line 27: an absolute path
  FAIL standalone: line 28: command 'set' is not an SDC constraint
  ...
  the SDC does not stand alone: 89 problems, no timing compared

While the check was built, two faults showed on r30's database. With the
flow's ``6_final.v``, which leaves the antenna diodes out while the SPEF
names their pins, 9 port checks at slow missed by more than 5 ps::

  scan_in[1]             setup     4.345095    4.532936     187.8  FAIL
  scan_in[1]             hold      0.824167    0.652444    -171.7  FAIL
  rst_fabric_n           setup     2.658227    2.670608      12.4  FAIL

and an SDC written with the slow corner alone put 331 fast-corner checks
20 ps off, since the fast corner's mean lies at another register::

  m_sheet_tdata[0]       setup     3.399926    3.379784     -20.1  FAIL

After (this run's ``make views-sdc-check``): ::

  func slow: 794 port checks compared, largest difference 0.3 ps (s_band_tdata[21] setup), 0 failed
  shift slow: 794 port checks compared, largest difference 0.3 ps (s_band_tdata[43] setup), 0 failed
  func fast: 794 port checks compared, largest difference 0.3 ps (m_sheet_tdata[0] setup), 0 failed
  shift fast: 794 port checks compared, largest difference 0.3 ps (scan_in[2] setup), 0 failed
  views-sdc-check-selftest: 2 passed, 0 failed

The selftest's second case, the written SDC with one band input budget moved
by 10 ps, fails on that port::

  s_band_tdata[0]        setup     2.695504    2.685805      -9.7  FAIL

Timing models under OCV (G2)
----------------------------

Before: the comparison with the SDC's derates on both sides and no margins,
on r30's database, fails the input checks at both corners::

  slow
  m_axi_awready          setup      0.3573     0.5420     184.6  FAIL
  s_band_tdata[41]       hold       0.8917     1.1105     218.9  FAIL
  792 port checks compared, largest difference 218.9 ps, 324 failed
  fast
  s_band_tdata[41]       hold       0.2992     0.3987      99.5  FAIL
  792 port checks compared, largest difference 99.5 ps, 324 failed

The outputs agree (largest 5.5 ps). ``make views-ocv-margins`` wrote
``views/rie_top.ocv_margins`` from those tables (each class's largest
optimism rounded up to 10 ps).

After (this run's ``make views-check-ocv``): ::

  slow, input checks within the OCV margins of views/rie_top.ocv_margins
  class axi_input     setup    184.6 ps  margin 190
  class band_input    hold     218.9 ps  margin 220
  class sheet_input   setup    132.1 ps  margin 140
  792 port checks compared, largest difference 218.9 ps, 0 failed
  fast
  class band_input    hold      99.5 ps  margin 100
  class sheet_input   hold      64.2 ps  margin 70
  792 port checks compared, largest difference 99.5 ps, 0 failed

``views-check-ocv-selftest`` lowers the largest margin (band input hold at
slow) to 200 ps, and 54 checks fail::

  792 port checks compared, largest difference 218.9 ps, 54 failed
  views-check-ocv-selftest: the lowered margins are rejected

The comparison without derates (``make views-check``): largest difference 5.2 ps at slow and 6.7 ps
at fast, 0 of 792 failed at each corner, as on r30.

Extra DRC decks (G3)
--------------------

``signoff run`` of a copy of the configuration with ``extra_rules = true``,
``--only drc``, ``-j 3``, on r30's build folder (its ECO GDS, sha256
1c2a5491e9b8e1ba9552be2c7efbb538e45e422c5b1ec9691c3ff7e52d9c1ab7), 10:34 to
13:47::

  PASS  drc          3 of 3 items passed, 11528 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

The deck item reads ``ran 862 KLayout rules``, with no marker. That GDS is r30's; r31's differs from it only in its dates
(above), so the decks' result stands for release 1.3's GDS.

Release run
-----------

``signoff run signoff/rie_top.toml --release -j 8 --out
build/signoff/release_1_3`` on commit 7bb95dc, with r31's build folder,
15:16 to 15:42. 7bb95dc differs from 92e6bb7, where ``make signoff`` ran, only
in documents, run records and the configuration's comment on the extra decks,
which could be written only once the decks had finished, after ``make
signoff`` had started::

  PASS  rebuilt      5 of 5 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 488 s
  PASS  slack        39 of 39 items passed, 493 s
  PASS  drc          3 of 3 items passed, 1370 s
  PASS  lvs          11 of 11 items passed, 1385 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rie_top: 31 passed; not applicable: frozen, levels, faults

This is release 1.3. ``.ci/run`` on a clean clone of 7bb95dc (``env -i``,
empty ``HOME``) ran beside it and passed in 1,455 s.

Picture of the ECO database (``make picture``'s scripts on
``eco/6_final.odb``): ``runs/images/r31_final.png``.
