r22 and r23: the candidate row retimed, Metal5's capacitance, clock sinks on leaves
====================================================================================

Both runs start from an empty build folder, side by side, at the pinned eight
threads (detailed routing at twelve).

* r22 is main at commit f9bd76b: the staging unit keeps the four rows of the
  scanned window for the candidate and picks the row behind the registers
  (RTL commit f95c674), Metal5 takes Metal4's capacitance in ``flow/rc.tcl``
  (b54c731), and register clock pins over 0.12 ns of slew after the tree move
  to a leaf buffer (4609b04, f9bd76b).
* r23 is the same flow on the RTL of r18 and r20 (commit 97366dc with
  ``flow/rc.tcl`` and ``flow/cts_post.tcl`` of f9bd76b, not merged), to tell
  the RTL change from the flow changes.

Why
---

r20's sign-off missed setup by 0.681 ns on 36 endpoints; 34 of them were
``u_staging``'s slot scan, worst ``window_select[18] -> candidate_last[10]``.
Its record put the cause in placement: the staging logic on both sides of the
drain and AXI column, with routes up to 1.9 times their half perimeter.

A region for the chunk table was tried first (not committed). Global placement
stopped with GPL-0305 (divergence): it charges every region with the area of
all ten macros and their halos (1,335,688 um2, reported as the region's fixed
area), so a 700 x 700 um box for the table's 0.313 mm2 of cells got a target
density of -0.37. A region smaller than about 1.7 mm2 cannot be placed in
this flow, so regions cannot shape the table.

The placement itself does not split the table. In global placement of the
committed flow (r23's database equals, byte for byte, a placement of main at
97366dc made for this comparison) the 2,816 row registers, 512 full bits and
256 row clock gates lie west of the drain column (x from 208 to 1,040 um, y
from 1,781 to 2,410 um), the write ring east of it, the drain at x 832 to
1,040 um and the AXI4 master in the north spine. The worst scan path after the
tree of r23 stays west of the column::

  window_select[50]/Q   -> three buf_1 fanout stages, nets of 465, 395, 510 um
                        -> inv_2 driving 7 loads over 871 um
                        -> nor4/nand4/nand3/o21ai tree, nets of 230, 170, 461 um
                        -> a21oi, a22oi (the multiplexers in front of the register)
                        -> candidate_last[4]/D       slack -0.002 ns (placement estimates)

So the miss comes from the length of the table read itself (the rows of one
window lie up to 870 um apart), from weak buffers on those nets, and from the
pick steering the row multiplexer in the same cycle. What the routed nets
carry above the estimate (r20) is the second half of the cause: the flow's
``flow/rc.tcl`` gave Metal5 half of Metal4's capacitance, while the
extraction rules give the two the same.

Changes
-------

RTL (f95c674). ``candidate_row[4]`` takes all four rows of the window and
``candidate_slot`` the pick on every cycle while no candidate is held;
``candidate_last`` is the row that ``candidate_slot[2:1]`` selects, behind
the registers. The table read no longer waits for the pick. Every use of the
candidate waits for ``candidate_valid``, so the outputs are the same cycle for
cycle. Checks on this RTL: signoff lock, design, bench (16 of 16), coverage
and mutants (2 of 2, the one survivor the proved ``writes_idle`` mutant as
before), ``make xcheck`` (PASS), ``make formal`` and ``make formal-selftest``
(pass). ``formal/rie_staging_candidate.sby`` proves the staging unit's
assertions ``candidate row in step with the table`` and ``one-hot window in
step`` by k-induction with every input free but ``scan_en`` (10 s), and the
selftest shows a candidate that misses a completion of its group and a window
that steps by two failing them.

Formal clock. Writing that proof showed that ``read_slang`` drops the
``gclk`` attribute, so in the drain proofs the register meant to make ``clk``
toggle on every step had no clock, and ``clk`` could stand still for several
steps. Both drain proofs still covered every clock sequence (a superset), but
their induction depth spanned fewer clock edges than it seemed. The proofs now
share ``formal/rie_formal_clock.v`` (``$global_clock``, read by
``read_verilog -formal``); both drain proofs pass with it, and their spoiled
copies still fail.

Flow. Metal5 at Metal4's 0.166 fF/um times the slow scale (b54c731). Clock
sinks over 0.12 ns at slow after the tree's repeaters move to the nearest leaf
buffer of their tree (4609b04; f9bd76b finds the pin through STA's map, since
escaped brackets kept ``findITerm`` from it and stopped the first try of r23's
tree stage with FLW-0040). The move took 6 pins in r23
(``u_drain.address_sum[7]`` among them, 0.121 ns) and none in r22, whose
slowest register clock pin of the ungated tree was 0.117 ns.

After the tree
--------------

Placement estimates, slow corner, after the tree stage's repair:

==============================  ===============================  ===============================
figure                          r23 (RTL of r20)                 r22 (candidate retimed)
==============================  ===============================  ===============================
clk_core before repair          -8.313 ns, 2,954 endpoints       -9.598 ns, 2,681 endpoints
clk_core after repair           -0.205 ns, 9 endpoints           -0.201 ns, 8 endpoints
clk_fabric after repair         -0.236 ns, 22 endpoints          +0.040 ns
worst scan path                 -0.002 ns to candidate_last[4]   +0.017 ns to candidate_row[12]
==============================  ===============================  ===============================

In r22 the worst path into ``candidate_row`` starts at ``completion_valid``
(the same-cycle completion bypass of the window's rows), no longer at
``window_select``.

Global route
------------

Global routing, then repair on global-route parasitics (slow corner). r18's
figures are from its record; its layer values gave Metal5 half the
capacitance, so its estimates are lower throughout.

====================================  ==================  ==================  ==================
global route                          r18                 r23                 r22
====================================  ==================  ==================  ==================
overflow                              0                   0                   0
Metal2 / Metal3 usage                 54.71% / 50.49%     54.62% / 50.26%     54.65% / 50.55%
repair_design time                    about 30 min        50 min              132 min
setup endpoints before repair         2,176               2,509               2,303
setup WNS before repair               -1.786 ns           -2.203 ns           -2.540 ns
clk_core after repair                 -0.223 ns, 5 ep.    -0.549 ns, 231 ep.  not finished
clk_fabric after repair               +0.084 ns           -0.681 ns, 33 ep.   not finished
u_staging after repair                within 0.1 ns of 0  -0.466 ns, 92 ep.   not finished
hold slow / fast after repair         +0.071 / +0.044     +0.071 / +0.027     not reached
slew / capacitance / fanout misses    0 / 0 / 30          13 / 0 / 32         not reached
whole stage                           2 h 03 min          2 h 32 min          not finished
====================================  ==================  ==================  ==================

r23's worst endpoint before repair was ``u_staging.window_select[15]``; its
repair ended at -0.614 ns on ``u_axi.m_axi_awaddr[25]`` (fabric clock).
r22's worst before repair was ``u_drain.address_sum[8]``.

r22's repair on global-route parasitics did not finish in the time given to it. Its
repair_design took 132 minutes (r23's, beside it, 50), and its setup repair
121 minutes (r23's 51); the setup repair ended at -0.834 ns on all clocks
(worst ``u_merge.g_source[0].u_source.remaining[6]``, 577 endpoints under
the 0.1 ns margin, r23: -0.614 ns and 338). Hold repair was still running
when this record was written (worst -0.004 ns after 40 passes), so the
stage's report by clock and unit and its database were not written; r22 has
no figure after the whole stage.

So the RTL change is not yet judged at global route. Before repair, r22's
worst endpoint is no longer in the slot scan (``u_drain.address_sum[8]``,
-2.540 ns), where r23's was ``u_staging.window_select[15]`` (-2.203 ns).
After the tree, on placement estimates, r22's scan paths ended positive
(+0.017 ns, the worst now from the completion bypass), where r23's ended at
-0.002 ns.

r23's failing endpoints after repair at global route spread over six units
(u_merge -0.549, u_staging -0.466, u_drain -0.319, u_lanes -0.216,
u_compactor -0.199, u_decoder -0.085 ns) and the fabric clock (u_axi
-0.681 ns). With Metal5 at the extraction rules' value, global routing now
reports 0.33 ns more on the core clock than r18 did after repair, as the
correction intends; whether it now agrees with extraction is what r23's
detailed route was run for (below).

r23: detailed route and sign-off's timing checks
------------------------------------------------

.. image:: images/r23_final.png
   :width: 60%

r23's final database, units by colour (``make picture``, legend in
``images/r23_final.legend``); its placement is r18's.

r23 went into detailed routing at -0.549 ns, outside the 0.1 ns that the
closure plan asks for. It was routed to measure the correction, not as a
closure attempt: r18's estimate had missed by 0.87 ns, and only a routed and
extracted database tells whether the new layer values agree. ``make final``
(twelve threads) took about 60 min to 0 violations, antenna repair rounds
included. No ECO stage was run on it.

``signoff run signoff/rie_top.toml -D variant=main --only
parasitics,slack,clocks,electrical --out build/signoff/r23`` (commit 97366dc
with the flow files of f9bd76b, in the trial's worktree)::

  FAIL  slack   setup/func/slow   -0.39598 ns, u_staging.window_select[37] -> u_staging.candidate_last[0];
                                  98 of 40393 endpoints miss, by 13.78 ns in all
                hold/func/fast    -0.014688 ns, u_lanes.transport_group[5] -> u_lanes.u_acc3.u_ram/A_ADDR[5];
                                  5 of 40352 endpoints miss (same in shift)
  clocks        port skew clk_core slow 0.472 ns (0 of 319 over), clock pin slew at typ 117 ps
                (0 of 19,655 over); both pending rows fail only because nothing fails under them
  OPEN  electrical  slow: 15 slew pins (worst u_drain.dir_burst_address[13] D 2.954 ns against 2.507),
                1 capacitance pin (fanout84235/X 305.5 fF against 300), 14 fanout pins (the gated-clock
                tree roots that the ECO stage splits, worst clkbuf_0_u_config.addr_clk 32 against 8)
  PASS  parasitics

=============================  ========================  ========================  ========================
routed, extracted by sign-off  r18 (before its ECO)      r20 (r18 + ECO)           r23 (no ECO)
=============================  ========================  ========================  ========================
setup func slow                -1.090 ns, 53 ep.         -0.681 ns, 36 ep.         -0.396 ns, 98 ep.
setup TNS func slow            -10.23 ns                 -3.63 ns                  -13.78 ns
setup func typ / fast          +1.619 / +2.267           +1.605 / +2.264           +1.118 / +1.958
setup shift slow               +1.046                    +1.047                    +2.721
hold slow / typ / fast         +0.087 / -0.055 / -0.130  +0.136 / +0.090 / +0.029  +0.074 / +0.047 / -0.015
slew / cap / fanout at slow    22 / 4 / 14               8 / 0 / 0                 15 / 1 / 14
port skew clk_core slow        0.540 ns                  0.502 ns                  0.472 ns
clock pin slew at typ          215 ps (2 pins)           209 ps (2 pins)           117 ps (none over)
global route estimate, core    -0.223 ns                 not run                   -0.549 ns
=============================  ========================  ========================  ========================

The global-route estimate is now 0.15 ns pessimistic on the worst path, where
r18's was 0.87 ns optimistic. Fitting the extraction (sign-off's typical SPEF,
nominal) to the routed length of each layer over the 19,689 signal nets of
100 um or more (``scripts/layer_rc.py``)::

  layer       fit x1.12   rc.tcl  ratio  share of length
  Metal2          0.144    0.206   1.44           16.7%
  Metal3          0.189    0.223   1.18           33.3%
  Metal4          0.180    0.203   1.13           29.3%
  Metal5          0.182    0.203   1.11           18.8%
  TopMetal1       0.132        -      -            2.0%
  pins and vias, per net: 3.82 fF
  6129 nets of 300 um or more, rc.tcl on the routed lengths over the slow
  extraction (wire only): 10% 0.88, median 1.08, 90% 1.41

Metal5 extracts like Metal4 (0.182 against 0.180 fF/um at the slow scale),
as the rules said; the old Metal5 value (0.105) was 0.58 of it. On the
long nets the layer values are now 8% above extraction at the median; Metal2
and Metal3 read high by 44% and 18% in the fit, which keeps the estimate
pessimistic. The script was seen to fail on a DEF without a NETS section
(exit 1). Not done: the same table for global-route guides (the routed
lengths are used here, so detours that global routing did not foresee are
not in it).

The worst path of r23 is still the slot scan through the multiplexer that
r22's RTL change removes. The clock pin slew and the port skew, open since
r08, are met in r23 (the six clock sinks moved after its tree among the
causes; the tree of r22 differs and is not yet routed). Hold and the fanout
of the gated tree roots are the misses that the ECO stage repaired in r20;
it was not run on r23.
