r26: make signoff from an empty folder, main routed and signed without the ECO stage
====================================================================================

r26 is ``make signoff`` on a fresh clone of commit ff779d4 (flow of a7aad88:
global-route repair in eight rounds), with ``build/`` pointing at an empty
folder. Every stage ran at the pinned eight threads, detailed routing and the
ECO stage at twelve, with no other run on the machine until the ECO stage.

Stages
------

==========================  ==========  ====================================================
Stage (stamp times)         Wall time   Note
==========================  ==========  ====================================================
synthesis                   2 min
floorplan and placement     9 min       global placement 8 min 18 s
resize                      10 min
clock tree                  8 min
global route (8 rounds)     30 min      0 overflow
detailed route              73 min      three antenna rounds (185 violations in the first)
final report and GDS        5 min
==========================  ==========  ====================================================

From the empty folder to the routed database with its final report took
2 h 17 min. The databases after placement and after the tree are bit for bit
those of r22, which were built earlier from an empty folder at
the same thread count (``sha256sum`` of ``3_place.odb`` and ``4_cts.odb``), and
the global-route figures equal r25's to the picosecond (r25 ran that stage at
four threads on r22's tree):

::

  Global route, after repair
    clk_core     WNS   -0.328 ns  TNS     -29.107 ns  failing endpoints 251
      u_packbits                 18 endpoints, worst   -0.328 ns
      u_drain                    49 endpoints, worst   -0.316 ns
      u_merge                    94 endpoints, worst   -0.304 ns
      u_decoder                  32 endpoints, worst   -0.257 ns
      u_staging                  58 endpoints, worst   -0.220 ns
    clk_fabric   WNS    0.013 ns  TNS       0.000 ns  failing endpoints 0
    hold slow  WNS    0.161 ns,  hold fast  WNS    0.051 ns
    max slew violations: 0, max capacitance violations: 1, max fanout violations: 16

  Final congestion report (GRT-0096)
    Metal2  54.65%   Metal3  50.55%   Metal4  26.00%   Metal5  11.88%   TopMetal1  6.67%
    overflow 0 on every layer

Detailed routing started 0.328 ns short of the 0.1 ns bound of global-route
slack, as r24 did; r24's routed design read 0.36 ns better than its global
route. Here the routed design reads +0.022 ns (below).

r26 routed, whole sign-off run without the ECO stage
----------------------------------------------------

``signoff run signoff/rie_top.toml -D variant=main -j 8 --out
build/signoff/r26_main`` on the routed database (24 min for the layout
checks, 28 min in all), run beside the ECO stage::

  SIGNOFF FAIL rie_top (not signed off): 27 passed; failed: slack, rebuilt, record;
  open: electrical; not applicable: frozen, levels, faults

- slack, 37 of 40 items:

  - setup func slow +0.022 ns (``u_staging.window_select[11]`` to
    ``u_staging.window_select[50]``), typ +1.448, fast +2.144; shift setup
    slow +2.525, typ +4.013, fast +4.773.
  - hold slow +0.134, typ +0.059, fast -0.008 ns on 2 of 40,418 endpoints
    (``m_axi_rdata[16]`` to ``u_axi.r_held_beat[16]``, TNS -0.010 ns), in
    both modes. This is the same input-port path as r24's 12 endpoints at
    -0.019 ns.
  - the pending setup row fails because nothing fails under it any more: the
    row is removed from ``signoff/pending``.

- electrical (open under its pending row), 11 of 19 items: no slew miss at any
  corner; 4 capacitance pins at slow (``u_compactor.cs_word0[28]`` Q
  331.9 fF, ``u_compactor.cs_word1[51]`` Q 314.5 fF, against 300); 16 fanout
  pins (the gated-clock roots ``clkbuf_0_u_axi.g_stage[*].stage_clk``, 16
  against 8), which the ECO stage splits.
- rebuilt: no views were written for this database (``make views`` runs
  after the ECO stage), so the item could not run.
- record: ``runs/signoff.csv`` holds release 1.0's figures (setup -0.681 ns,
  7,592 excepted endpoints against 7,594 here); it is rewritten by
  ``--record`` on the released database.
- clocks 16 of 16: port skew 0.389 ns at slow (clk_core, 319 port registers),
  0.266 ns (clk_fabric); clock pin slew at typ 108.6 ps (at most 150).
- drc (590 rules of the main deck, extra decks not run), lvs (656,962
  instances, 126,308 nets), routing (0 opens, 0 shorts, 0 violations),
  antenna, grid, macros, placement all pass.
- ir: VSS 0.231% (2.77 mV), VDD 0.136% (1.64 mV), at most 2%.
- power: 113.5 mW on the workload test at typ (release 1.0: 114.3 mW).
- gatesim 24 of 24, bench 16 of 16, coverage, mutants, equiv, crossings,
  structure, sdc, exceptions, constrained, corners, goals (die area
  5,835,700 um2) pass.

=====================================  ===============  ===============  ===============
routed, extracted by sign-off          r20 (release)    r24 (no ECO)     r26 (no ECO)
=====================================  ===============  ===============  ===============
setup func slow                        -0.681, 36 ep.   -0.031, 7 ep.    +0.022
hold slow / typ / fast                 +0.136 / +0.090  +0.120 / +0.053  +0.134 / +0.059
                                       / +0.029         / -0.019         / -0.008
slew / capacitance / fanout at slow    8 / 0 / 0        0 / 6 / 16       0 / 4 / 16
port skew (slow), clock pin slew       0.502, 209 ps    met              0.389, 108.6 ps
built from                             several runs     several runs     empty folder
=====================================  ===============  ===============  ===============

Picture of the routed database (``make picture``'s scripts on
``main/6_final.odb``): ``runs/images/r26_final.png``.

The ECO stage of r26
--------------------

The ECO stage (``flow/eco.tcl``, extracted within the stage since no sign-off
SPEF was newer than the database) read the routed database at +0.022 ns setup
and -0.003 ns hold at fast, and after its repair, with the changed nets
estimated from placement, +0.085 ns and +0.050 ns (``eco_slack.txt``): 146
cells added, 27 removed, 20 resized, 366 nets to route.

Its first detailed route stopped on pin access (DRT-1231) of
``clkfan_clknet_0_u_merge_gclk_base_0`` X and ``u_merge.line_number[0]`` SCD,
nets the ECO did not change, so the second attempt routed every signal net
again along its guides (124,586 nets): 54,391 violations after the first
pass, 233 after ten iterations, 106 after twelve; single iterations took 10 to
15 minutes on a few regions at the west side of S2 (x 560 to 612 um, y 1,420
to 1,570 um: shorts and spacing on Metal4, Metal5 and the TopMetal1 strap at
x 600 um). That route took 1 h 48 min (6,451 s). The antenna rounds found 53
violations (80 diodes, reroute 23 min), then 1 (1 diode, 12 min), then 0; a
third detailed route (12 min) still ran after the round that found none.

The route ended with one violation that no iteration removed::

  violation type: Short
    srcs: net:detour1_net_39 net:VDD
    bbox = (532.7000, 1579.7600) - (532.9000, 1581.7600) on Layer Metal5

``detour1_net_39`` is a strong-driver net of the global-route rounds
(``detour1_39``, buf_8, drives ``_170031_`` A2 in u_drain): in the routing
stage's database it runs from y 1,227 um to y 1,614 um straight over S2 on
Metal5 and TopMetal1, jogging between the macro grid's Metal5 straps. Routed
again along the same guides, it meets a VDD strap at y 1,580 um.

Timing of the ECO's routed result, extracted in the stage (``eco_slack.txt``)::

  Routed, after the ECO
    slow setup WNS  -0.091 ns  TNS  -0.773 ns    hold WNS  0.152 ns
    fast setup WNS   2.136 ns                    hold WNS  0.024 ns
    clk_core     -0.091 ns, 20 failing endpoints, all in u_staging
    clk_fabric   +0.293 ns

The ECO mended hold at fast (-0.003 to +0.024 ns), but routing every net
again lost 0.113 ns of setup against the routing stage's +0.022 ns, all of it
in u_staging, whose nets the new routes changed. The ECO stage as committed
therefore does not improve r26: its routed result is worse in setup and the
router reports one short. The release is not cut from it.

``make signoff`` then wrote the views of the ECO stage's database and ran the
whole sign-off on it (``build/signoff/rie_top``). Its timing agrees with the
stage's extraction: setup at slow -0.091 ns (``u_staging.window_select[3]``
to ``u_staging.window_select[36]``, 20 of 40,459 endpoints, TNS -0.773 ns),
every hold item met; electrical: no slew or fanout miss, 2 capacitance pins
(``u_compactor.cs_word0[35]`` Q 321.6 fF against 300,
``u_lanes.u_acc1.u_ram`` A_DOUT[17] 65.6 fF against 64); rebuilt fails, since
the committed views are release 1.0's. Sign-off's routing (6 of 6), DRC (main
deck) and LVS (11 of 11) pass on this database: none of them reports the
router's short, which this record has not explained. Clocks, sdc, exceptions,
constrained, power (113.6 mW), the drop (VSS 0.218%, VDD 0.136%), mutants,
gatesim and the rest passed as well. The verdict, under the pending rows of
ff779d4::

  SIGNOFF FAIL rie_top (not signed off): 27 passed; failed: rebuilt, record;
  open: slack, electrical; not applicable: frozen, levels, faults

record fails on setup (-0.091 against release 1.0's recorded -0.681 ns) and
the excepted endpoints (7,594 against 7,592). The scan shift, four-state,
floorplan, clock report and model checks that ``make signoff`` runs after
sign-off had not finished when this record was written.

A scratch script (not committed) took that database, removed the fill, took
out the wires of the one net in the router's last report
(``detour1_net_39``), ran a global route (which routes only nets without
wires) and a detailed route at six threads: 1,942 violations after the first
pass, 42, then 0, and fill placed again. The third change below rests on that
trial; the fixed database was not signed off.

Next steps for the ECO stage, from this run:

- when the router stops on pin access of untouched nets, take out only those
  nets' wires and route again for more tries (on r18 each try cost about
  12 minutes and found other pins), instead of routing every net along its
  guides, which took 1 h 48 min here and changed the routes of untouched
  nets;
- end the antenna loop when a round finds no violation;
- take out the wires of the nets that the router's last report names and
  route them again.
