r24: repair at global route in rounds, strong drivers for detoured nets
========================================================================

r24 continues r22 (main at f9bd76b, RTL with the retimed candidate row) from
its clock tree database, which the build folder kept between sessions: the
stages from synthesis to the tree are r22's, built from an empty folder. The
global-route stage is new (commit 92d0eda); every stage runs at the pinned
eight threads, detailed routing and the final stage at twelve.

Why
---

r22's global-route stage did not finish in its session, and r23's took
2 h 32 min. Started again here on r22's tree with the committed flow, the
stock repair looked at 49,000 of 125,436 nets in 80 minutes of repair_design,
before any setup or hold repair, and was stopped. A profile of that process
(``perf record``, 30 s, 6,028 samples) gave::

  60.2%  grt::FastRouteCore::findNetsNearPosition
   7.9%  std::_Rb_tree_increment
   4.2%  grt::FastRouteCore::mazeRouteMSMDOrder3D
   2.2%  grt::FastRouteCore::getOverflow2Dmaze

The stock repair keeps every net's parasitics current by incremental global
routing, and each update runs the router's overflow search, whether or not
the repair changed anything: the first 4,000 nets took four minutes with
nothing repaired. Lower layer adjustments (Metal2 0.4, Metal3 0.25 in place of
0.5 and 0.35, a trial on r23's tree at four threads) sped it up only 1.4 times
(13,000 against 9,000 nets in the same time), not adopted.

Change (92d0eda)
----------------

``SKIP_INCREMENTAL_REPAIR = 1``; the global-route hook
(``flow/grt_repair.tcl``) repairs in rounds. Each round

1. takes the nets that break slew or capacitance on the global-route
   parasitics, and the nets on failing setup paths at slow whose driver's
   slew is over 1 ns, and gives each one with six loads or fewer a buf_8 at its
   driver (a buffer driver is resized to buf_8 instead), then legalises and
   routes them incrementally;
2. writes the global-route parasitics of every net as SPEF at both corners and
   reads them back;
3. runs repair_design, setup repair and hold repair as before (margins
   unchanged), with the nets they change estimated from placement;
4. legalises and routes the changed nets incrementally.

The strong drivers answer what the trials below showed: the worst paths end
in nets that global routing takes around a macro. After the tree,
``_195841_`` (o21ai_1, at x 602, y 1,383 um) drives
``u_drain.address_sum[8]`` (x 607, y 1,641), across S2 (y 1,406 to 1,597):
a half perimeter of 262 um, a global route of 0.239 pF, 3.56 ns of slew.
repair_design buffers such a net along the straight line, legalisation puts
the buffers on either side of the macro, and the next global route breaks the
limit again; a strong driver at the source drives the whole detour.

The resizer's ``insert_buffer`` crashed in a trial of the hook (segmentation
fault in its naming without ``-buffer_name``; EST-0104, inconsistent
parasitics state, with it), so the strong drivers are made through the
database, as ``flow/clock_fanout.tcl`` does, and every net is estimated once
from placement after them, without which the next repair_design stops with
EST-0104.

Trials (on r22's tree, not committed)
-------------------------------------

Slow corner, global-route parasitics of the whole design after each round:

=========================================  =================  =================  =================  =================
                                           round 1            round 2            round 3            round 4
=========================================  =================  =================  =================  =================
A: fresh global route after each round     -1.473 / -191.7    -1.991 / -81.3     stopped            stopped
B: incremental, no strong drivers          -1.672 / -200.4    -1.352 / -84.9     -1.448 / -64.5     -0.917 / -59.2
r24: incremental, strong drivers (92d0eda) -0.912 / -152.0    -0.514 / -57.1     -0.533 / -47.9     -0.395 / -36.4
=========================================  =================  =================  =================  =================

(WNS / TNS in ns, clk_core and clk_fabric together.) All three start from
-5.670 ns, TNS -1,253 ns and 263 slew violations before any repair (A and B:
-5.676 ns, without the flow's antenna diodes). A rerouted every net each
round, so nets that no repair touched changed their routes; B's slew
violations went 57, 53, 51, 49; r24's were 0 from round 1. Each round's
repairs, judged with changed nets estimated from placement, ended within
0.12 ns of zero: the gap to the next global route is the estimate of the new
nets.

The SPEF read back gives the same net capacitances as the router's own
estimate (within 1% on the paths compared) and the clock reconvergence
pessimism that sign-off, which reads SPEF, applies: on one database the
worst path read -1.806 ns on the in-memory estimate with no reconvergence
credit and -1.566 ns with the SPEF, where 0.315 ns of credit appears on the
shared clock path.

r24's global route
------------------

``make grt`` on r22's tree, whole stage 19 min 55 s (pin access 5 min,
global route 1.5 min, antenna repair, four rounds of 2 to 4 min). The
figures of ``reports/.../grt_slack.txt``::

  Global route, after repair
    clk_core     WNS   -0.395 ns  TNS     -36.290 ns  failing endpoints 301
      u_packbits                 20 endpoints, worst   -0.395 ns
      u_staging                  83 endpoints, worst   -0.395 ns
      u_decoder                  31 endpoints, worst   -0.369 ns
      u_drain                    71 endpoints, worst   -0.318 ns
      u_merge                    96 endpoints, worst   -0.304 ns
    clk_fabric   WNS   -0.045 ns  TNS      -0.087 ns  failing endpoints 4
    asynchronous WNS    4.672 ns  TNS       0.000 ns  failing endpoints 0
    hold slow  WNS    0.161 ns  failing endpoints 0
    hold fast  WNS    0.045 ns  failing endpoints 0
    max slew violations: 0
    max capacitance violations: 8
    max fanout violations: 16

Round 1 gave 287 nets a strong driver and resized 21 buffers (374 nets
taken, 132 over a limit); rounds 2 to 4 gave 11, 4 and 1. The eight
capacitance misses are register outputs at 0.30 to 0.32 pF against 0.30
(``u_compactor.cs_word*``, ``u_drain.dir_burst_address[12]``), which the
hook left alone: their nets' escaped names were not found by the database's
lookup. The sixteen fanout misses are the gated-clock roots that the ECO
stage splits. No overflow was reported by any incremental route.

Detailed routing started from this database although setup is 0.395 ns short
of the 0.1 ns bound: in r23 the routed design read 0.15 ns better than its
global route, and this session has no time for a second global-route attempt
ahead of routing and the ECO stage. The reason is recorded here; the bound
stands.

r24 routed, sign-off's timing checks
------------------------------------

``make route final`` from that database at twelve threads: 97 min 47 s in
all. Detailed routing reached 0 violations; the first antenna round found 193
violations on the global routes of the new nets (r18: 73), and its reroute
took 30 iterations from 7,806 to 0 (shorts and spacing on Metal4, Metal5 and
TopMetal1); the second found 8, the third none.

``signoff run signoff/rie_top.toml --only parasitics,slack,clocks,electrical
-D variant=main --out build/signoff/r24`` (10 min), no ECO stage::

  PASS  parasitics   3 of 3 items
  FAIL  slack        36 of 39 items
        setup/func/slow   -0.031 ns, u_staging.read_pick[0] -> u_drain.g_queue[1].entry_q[54],
                          7 of 40,458 endpoints, TNS -0.097 ns
        setup typ +1.408, fast +2.117; shift setup slow +2.480
        hold slow +0.120, typ +0.053, fast -0.019 (m_axi_rdata[16] -> u_axi.r_held_beat[16],
                          12 endpoints, both modes)
  FAIL  clocks       16 of 18 items; the two failing items are the pending rows of port skew
                     and clock pin slew, under which nothing fails any more
  OPEN  electrical   9 of 19 items; no slew miss at any corner; capacitance 6 pins at slow
                     (u_compactor.cs_word0[35] Q 338.3 fF against 300), fanout 16 pins (the
                     gated-clock roots, clkbuf_0_u_axi.g_stage[0].stage_clk 16 against 8)

=====================================  ===============  ===============  ===============
routed, extracted by sign-off          r20 (release)    r23 (no ECO)     r24 (no ECO)
=====================================  ===============  ===============  ===============
setup func slow                        -0.681, 36 ep.   -0.396, 98 ep.   -0.031, 7 ep.
setup TNS func slow                    -3.63            -13.78           -0.097
hold slow / typ / fast                 +0.136 / +0.090  +0.074 / +0.047  +0.120 / +0.053
                                       / +0.029         / -0.015         / -0.019
slew / capacitance / fanout at slow    8 / 0 / 0        15 / 1 / 14      0 / 6 / 16
port skew, clock pin slew              0.502, 209 ps    met              met
global-route stage                     (r18) 2 h 03     2 h 32           20 min
=====================================  ===============  ===============  ===============

The routed design reads 0.36 ns better than its global route (-0.395 ns),
as r23 read 0.15 ns better. What is left is the ECO stage's kind of residue:
7 setup endpoints within 31 ps, 12 hold endpoints at fast within 19 ps, six
register outputs over the capacitance limit (the nets that the escaped-name
fix of r25 now reaches), and the gated-clock roots that the ECO stage splits.
Not run on r24: the ECO stage, DRC, LVS, drop, power, gatesim, the views and
the whole sign-off run. Picture: ``runs/images/r24_final.png``.

r25: eight rounds, escaped names found
--------------------------------------

Commit a7aad88 (strong-driver nets found through STA's map, eight rounds) on
r22's tree, at four threads, judged at global route only (whole stage
40 min 37 s beside r24's detailed routing): -0.328 ns, TNS -29.1 ns, 251
endpoints (u_packbits, u_drain, u_merge, u_decoder, u_staging all within
0.33 ns), clk_fabric +0.013 ns, hold +0.161 slow and +0.051 fast, no slew
violation, one capacitance and the 16 gated-clock fanout misses. Round 1 gave
323 nets a strong driver (r24: 287). The worst path is now logic depth, not
wire: ``u_packbits.pixel_left[11]`` through 25 gates and fanout buffers.
Not routed.
