r27: the ECO stage on r26's routed database, routing only the change, in rounds
=================================================================================

r27 runs the ECO stage of commit f31f08f on the routing stage's database of
r26 (``main/6_final.odb``, built from an empty folder at ff779d4), with
r26's sign-off SPEF (``build/signoff/r26_main/parasitics``) as the first
round's parasitics, at the pinned twelve threads, in the checkout that built
r26. It tests the three changes that r26's record asked for, and found the
cause of r26's pin-access stops on the way.

Cause of the pin-access stops
-----------------------------

A first trial of the changed stage unrouted only the nets of the pins that
the router named (DRT-1231) and routed again. Both attempts stopped on the
same two pins as r26 (``clkfan_clknet_0_u_merge_gclk_base_0`` X, a new buf_16
of the clock fanout split, and ``u_merge.line_number[0]`` SCD, now driven by a
new hold buffer), about 2.5 minutes in, with 14,078 violations at 70% of the
first pass. The database that the router read held wires on both pins' nets,
although the stage had taken them out: Metal2 and Metal3 wires along the
global-route grid, on ``clknet_0_u_merge.gclk_base`` (pins 17 before, 3
after the ECO) and on the two new nets.

A session on r26's routed database showed where they come from: three nets'
wires destroyed, ``global_route`` left them without wires, and
``repair_antennas`` gave all three wires. On a database where other nets are
routed, ``repair_antennas`` leaves the wires that it builds from the global
routes on each unrouted net, and the detailed router then takes them for
routed nets. The stage now takes them out again after each
``repair_antennas`` on global routes (359 nets in round 1, 83 in round 2).
The stop of r26, and its route of every net, came from them.

Round 1
-------

Figures of the stage (``eco_slack.txt``; the routed figures are the stage's
extraction, which runs as sign-off's)::

  Routed, before the ECO
    slow setup WNS   0.022 ns    hold WNS  0.134 ns
    fast                         hold WNS -0.003 ns
  After repair, changed nets estimated
    slow setup WNS   0.085 ns    hold WNS  0.134 ns
    fast                         hold WNS  0.050 ns
  Cells: 146 added, 27 removed, 20 resized, 0 moved; nets: 366 to route,
    220 of them unrouted
  Antenna diodes on global routes: 1
  Antenna diodes after detailed routing: 0
  Router's violations left: 0
  Routed, after the ECO
    slow setup WNS  -0.073 ns  TNS -0.338 ns    hold WNS  0.139 ns
    fast setup WNS   2.122 ns                   hold WNS  0.032 ns
    clk_core  -0.073 ns, 14 failing endpoints, all in u_staging

Detailed routing took 19 min (1,133 s): 2,178 violations after the first
pass, then 32, 4, 2, 2, 0; ``check_antennas`` found none, so no antenna round
ran. r26's ECO took 2 h 34 min for the same change and ended at -0.091 ns with
one short.

The setup loss is on ``u_staging.window_select[3]`` to
``u_staging.window_select[36]`` (+0.221 ns before the ECO, -0.073 after, in
``report_checks`` on the two databases with their extractions). Before the ECO,
``wire82851`` (buf_8) drove ten pins, two over the library's default fanout
limit of 8; ``repair_design`` split them behind a new buf_2,
``fanout90773``, which now drives eight pins and 166 fF (0.534 ns), among
them ``fanout82847`` on the critical path: +0.40 ns at that buffer's output.
The placement estimate of that net (171 fF) agreed with the extraction, and
over all 108 new nets the estimated wire capacitance was 4.075 pF against
4.250 pF extracted (ratio 1.04), so the estimate itself is not the cause;
this record has not established why the repair's slack of +0.085 ns did not
show the path.

Round 2
-------

The second round ran on round 1's routed database with its extraction (the
stage's round driver moves them to ``objects/.../eco/round1``; in this trial
the driver was started by hand on them, so its log calls the round "round
1")::

  Routed, before the ECO
    slow setup WNS  -0.073 ns  TNS -0.338 ns    hold WNS  0.139 ns
    fast                                       hold WNS  0.032 ns
  After repair, changed nets estimated
    slow setup WNS   0.090 ns                   hold WNS  0.139 ns
    fast                                       hold WNS  0.050 ns
  Cells: 36 added, 0 removed, 4 resized, 0 moved; nets: 88 to route,
    52 of them unrouted
  Antenna diodes on global routes: 9
  Antenna diodes after detailed routing: 0
  Router's violations left: 0
  Routed, after the ECO
    slow setup WNS   0.087 ns    hold WNS  0.138 ns
    fast setup WNS   2.110 ns    hold WNS  0.032 ns
    clk_core +0.087 ns, clk_fabric +0.216 ns

Detailed routing took 21 min (1,263 s), with no violation left and no
antenna. With repair reading extracted parasitics on all but 88 nets, the
routed result came out within 3 ps of the repair's estimate.

==========================  ================  ================  ================
extracted in the stage      r26 ECO           r27 round 1       r27 round 2
==========================  ================  ================  ================
setup slow                  -0.091, 20 ep.    -0.073, 14 ep.    +0.087
hold slow / fast            +0.152 / +0.024   +0.139 / +0.032   +0.138 / +0.032
detailed routing            2 h 34 min        19 min            21 min
router's violations left    1 short           0                 0
==========================  ================  ================  ================

Picture of round 2's database (``make picture``'s scripts on
``eco/6_final.odb``): ``runs/images/r27_eco.png``.

The stage as committed
----------------------

``flow/eco.tcl`` now runs rounds, each in a session of its own, while the
routed result misses setup at slow or hold at either corner, three at most.
Within a round:

- after ``repair_antennas`` on global routes, the wires that it built on
  unrouted nets are taken out;
- when the router stops on pin access, only the named pins' nets lose their
  wires and get a new global route (eight attempts at most);
- the antenna loop after detailed routing runs while ``check_antennas`` finds
  violations (r26's loop asked ``repair_antennas``, which answered true after
  a round that found none);
- nets that the router's last report names lose their wires and are routed
  again, two times at most; otherwise the stage stops.

Of these, the first and the antenna loop ran in both rounds; no pin-access
stop and no violation was left in either round, so the retry on named pins
and the reroute of reported nets did not run here. The parsing of both was
run in a session on r26's ECO database: the two DRT-1231 pin names gave their
nets, r26's router report gave ``detour1_net_39``, an empty report gave none,
and a report naming a net that is not in the database stopped with FLW-0064.

Whole sign-off run on round 2's database
----------------------------------------

``signoff run signoff/rie_top.toml -j 4 --out build/signoff/r27_rel_eco`` on
round 2's database (after ``do-6_final.sdc do-6_report do-gds`` of the eco
variant), beside r28's detailed routing, 53 min::

  SIGNOFF FAIL rie_top (not signed off): 27 passed; failed: slack, rebuilt, record;
  open: electrical; not applicable: frozen, levels, faults

- slack, 39 of 40: every timing item passes. Setup func slow +0.087 ns
  (``u_staging.window_select[37]`` to ``window_select[50]``), typ +1.418,
  fast +2.118; shift setup slow +1.016. Hold func slow +0.138, typ +0.120,
  fast +0.049 ns; shift the same. The item that fails is the pending setup
  row, under which nothing fails any more.
- electrical, 17 of 19: no slew or fanout miss; 2 capacitance pins at slow in
  both modes, ``u_compactor.cs_word1[51]`` Q 314.4 fF (at most 300) and
  ``u_lanes.u_acc1.u_ram`` A_DOUT[17] 65.75 fF (at most 64). The flow's
  ``report_check_types -max_capacitance -violators`` lists the same two pins on
  the stage's extraction; ``repair_design`` in round 2 had found 52
  capacitance violations at its 20% margin and inserted no buffer for them.
  Commit 6c8b5a8 adds the capacitance repair of ``flow/eco_electrical.tcl``
  (the register sized up to sdfrbpq_2, a buf_4 below the SRAM pin; in a
  session on this database the report then lists none), and the round loop
  continues while a driver is over its limit. That commit did not run on
  r27's database; it runs in r28.
- clocks 16 of 16: port skew clk_core 0.389 ns, clk_fabric 0.284 ns at slow;
  clock pin slew 107.8 ps at typ.
- DRC (main deck, 590 rules) 0 markers, LVS 11 of 11 (656,071 instances,
  126,463 nets), routing 0 opens, 0 shorts, 0 violations.
- ir: VSS 0.231%, VDD 0.136%; power 113.6 mW.
- gatesim 24 of 24, bench 16 of 16, mutants, coverage, equiv, crossings and
  the rest pass.
- rebuilt fails (the committed views are release 1.0's) and record fails
  (``runs/signoff.csv`` holds release 1.0's figures).
