r20: the ECO stage on r18's routed database, and release 1.0
=============================================================

r20 is ``make eco`` on r18's final database, with the flow of commit f69e43b
(repair at eight threads, detailed routing at the pinned twelve), judged by
``signoff run --record`` (``build/signoff/rie_top``, commit f69e43b) and then
by the release run (``signoff run --release``, commit 0ba77dc). It is the
database of release 1.0. The layout is r18's with 163 cells added and 63
removed, so r18's picture (``images/r18_final.png``) stands for it; a picture
of r20 drawn the same way is identical at that size.

The ECO stage
-------------

The stage reads sign-off's extraction of r18, splits the 13 gated-clock roots
over the fanout limit of 8 (28 buffers), runs repair_design and setup and hold
repair, and routes the changed nets. Its own report::

  Routed, before the ECO
    slow setup WNS  -1.091 ns  TNS    -10.234 ns    hold WNS   0.087 ns
    fast setup WNS   2.268 ns  TNS      0.000 ns    hold WNS  -0.130 ns
  After repair, changed nets estimated
    slow setup WNS   0.053 ns  TNS      0.000 ns    hold WNS   0.135 ns
    fast setup WNS   2.268 ns  TNS      0.000 ns    hold WNS   0.050 ns
  Cells: 163 added, 63 removed, 85 resized, 0 moved; nets: 621 to route
  Routed, after the ECO
    slow setup WNS  -0.681 ns  TNS     -3.634 ns    hold WNS   0.136 ns
    fast setup WNS   2.276 ns  TNS      0.000 ns    hold WNS   0.029 ns

The first route attempt, with only the changed nets unrouted, stopped in its
first pass on a pin of a net that the ECO had not touched::

  [ERROR DRT-1231] Pin u_staging.g_group\[247\].row_q\[9\]$_DFF_P_/SCD does not have access point

In the first ECO run on r18 a second attempt with that pin's net unrouted
stopped on two other pins, and a third from a new global route of every net
routed clean in 2 h 16 min at four threads but broke 333 antenna rules, since
its new routes no longer matched the routing stage's diodes. The second
attempt now routes every signal net again along the guides kept in the
database. That took 51 min at twelve threads to 0 violations, with 45 antenna
violations left, and three rounds of antenna repair (69, 7 and 4 diodes,
12, 9 and 10 min) ended with none (sign-off's antenna check passes).

The stage's own extraction after routing stopped on a syntax error in its
SPEF: the names of the new clock buffers kept the backslashes of the escaped
brackets of their nets (``clkfan_clknet_0_u_lanes_g_lane\_1\__u_lane_gclk_0``).
``flow/clock_fanout.tcl`` now leaves them out. On r20's database the 32
objects were renamed by the same rule in a session of their own, and the end of
``flow/eco_route.tcl`` (extraction and the report above), the final report and
the stream were run on it by hand; the stage's stamp was then renewed from the
committed files. A rebuild runs the corrected stage from the start.

Sign-off
--------

``SIGNOFF FAIL rie_top (not signed off): 27 passed; failed: slack, record;
open: clocks, electrical``. The record failed only on its pending row, which
named the missing ``runs/signoff.csv``; the run wrote the file, and the row is
gone. The release run on commit 0ba77dc gives the verdict in the last section.

======================================  =========================  =========================
figure                                  r18                        r20
======================================  =========================  =========================
setup, func, slow                       -1.090 ns, 53 ep., -10.23  -0.681 ns, 36 ep., -3.63
setup, func, typ / fast                 +1.619 / +2.267            +1.605 / +2.264
setup, fabric clock, slow               +0.463                     +0.435
setup, shift, slow / typ / fast         +1.046 / +3.594 / +4.813   +1.047 / +3.602 / +4.790
hold, slow / typ / fast                 +0.087 / -0.055 / -0.130   +0.136 / +0.090 / +0.029
slew, capacitance, fanout at slow       22, 4, 14                  8, 0, 0
clock port skew                         0.540 ns                   0.502 ns (1 of 319)
clock pin slew at typ                   215 ps (2 pins)            209 ps (2 pins)
clock arrival, clk_core, slow           3.335 ns                   3.346 ns
DRC markers, LVS                        0, pass                    0, pass
static drop VDD / VSS                   0.182% / 0.242%            0.182% / 0.242%
die                                     5,835,662 um2              5,835,662 um2
utilization (check-floorplan-final)     56.3%                      56.4%
cell area                               2,418,679 um2              2,422,852 um2
wire length                             9,082,714 um               9,089,975 um
power                                   114.22 mW                  114.32 mW
staging read bound (gatesim)            4 cycles                   4 cycles (96 runs)
======================================  =========================  =========================

Worst setup paths (func, slow)::

  -0.6813 u_staging.window_select[18] -> u_staging.candidate_last[10]
  -0.5745 u_staging.window[5]         -> u_staging.candidate_last[1]
  -0.4268 u_staging.window_select[19] -> u_staging.candidate_last[8]

The eight slew pins lie on four nets, each counted at its driver and its load.
Three feed ``u_drain`` (the data inputs of ``aw_addr[18]``, 2.723 ns against
2.507, and ``dir_burst_address[11]``, and the gate ``_170105_`` on the
``aw_addr`` logic) and one feeds ``u_staging.stage_high[2]``. Hold is met in both modes at every
corner, and so is the fabric clock.

Why the ECO missed by 0.73 ns
-----------------------------

The repair saw +0.053 ns with the changed nets estimated, and the routed
result is -0.681 ns on the staging paths. We read the wire capacitance of the
long nets of the two worst paths with the flow's placement estimate and with
the ECO's extraction, and their routed length from the final DEF:

=================  ==========  ==========  ============  ============
driver             HPWL        routed      estimate      extracted
=================  ==========  ==========  ============  ============
``fanout83356/X``  684 um      1,067 um    0.132 pF      0.252 pF
``_241751_/Y``     308 um      577 um      0.058 pF      0.132 pF
``fanout77313/X``  610 um      739 um      0.114 pF      0.173 pF
``fanout91322/X``  655 um      776 um      0.127 pF      0.186 pF
``_285445_/Y``     329 um      443 um      0.062 pF      0.100 pF
``_240015_/Y``     419 um      420 um      0.078 pF      0.095 pF
``_285629_/Y``     322 um      322 um      0.060 pF      0.062 pF
=================  ==========  ==========  ============  ============

Two causes add up. Routes run up to 1.9 times the half perimeter, and even a
straight route on Metal4 and Metal5 carries about 20% more capacitance per
micron than the flow's single estimate (0.226 against 0.187 fF/um on
``_240015_``), where coupling is dense. The nets are long because
``u_staging``'s logic is placed on both sides of ``u_drain`` and ``u_axi``
between S0 and S3 (the picture), so a path from ``window_select`` to
``candidate_last`` crosses the middle column two or three times. The fix
belongs in placement (a region for each half of the staging logic, or a
pipeline stage in that path in RTL), not in another ECO round. This is the
third attempt on this miss, after repair at global route (r18) and repair to a
margin after the tree (r19).

The two clock pins over 150 ps (``u_drain.address_sum[7]`` and
``u_drain.address_carry[28]``) hang straight on a level-7 branch buffer of the
register tree with 0.27 pF of wire. In a trial on r18's database, moving each
to the nearest leaf buffer of the same tree brought them to 32 and 24 ps on
placement estimates; it was not routed. The port skew miss (1.8 ps over) is
the scan_in[1] register behind a row clock gate whose branch includes a tree
delay buffer driving a 0.33 pF wire.

Own checks on r20
-----------------

``make check-floorplan-final`` passes (56.4%, cells 2,422,852 um2 over free
rows 4,294,656 um2), ``make scan-shift`` passes on the final netlist (8 chains,
9 of 9), and ``make views-check`` passes on the views rebuilt from r20
(792 port checks a corner, largest difference 3.6 ps slow and 3.9 ps fast).
``make clock-report`` reads the database after the tree stage, which the ECO
does not change, so its figures are r18's. ``make xcheck`` reads the
synthesis netlist, which the ECO does not change.

Release run
-----------

``signoff run signoff/rie_top.toml --release`` on commit 0ba77dc
(``build/signoff/release``, 24 min at eight jobs)::

  SIGNOFF FAIL rie_top (not signed off): 28 passed; failed: slack, clocks, electrical;
  not applicable: frozen, levels, faults

A release takes no pending row, so the three open classes fail outright. The
record check passes with 17 of 17 items, every figure within its tolerance of
``runs/signoff.csv``, and rebuilt, DRC, LVS, the drop and the rest pass as in
the run with ``--record``. Release 1.0 is this database with this verdict. The
design is not signed off, and the open items stand in ``signoff/pending``.

What was not run: ``make signoff`` from an empty folder (the database was
built stage by stage over several sessions from the committed flow), the
kit's extra rule decks and density (sign-off leaves them out at this size),
the strict antenna deck, and the model check with OCV kept.

Staging read bound
------------------

This text stood in the memory map note until release 1.3, which keeps only
the release's own measurement there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Simulation
     - Longest read
     - Source
   * - Gatesim check of the sign-off run of r20 on its final netlist,
       12 bench runs from three random starts and from all ones (48 runs)
     - 4 in all 48 runs
     - ``FIGURE staging_read_cycles 4``, 98 rotation status records without
       the failed bit in each set of 12 runs
   * - The same check on the synthesis netlist (48 runs, 24 of 24
       items with the final netlist)
     - 4 in all 48 runs
     - the same figure and record count
   * - Bench check of the same run on the RTL, 12 runs
     - 4 in all 12 runs
     - ``bench_staging_read_cycles`` 4 (4 at least, 4 at most)

The sign-off run of r20 read the released databases, and the hashes of the
synthesis netlist and the final database are recorded among its inputs. The
read bound of four core cycles is therefore met at the ports on the final
netlist of release 1.0 (96 gatesim runs in all print
``FIGURE staging_read_cycles 4``).
