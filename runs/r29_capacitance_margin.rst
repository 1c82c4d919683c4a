r29: one ECO round with the capacitance margin on r28's ECO database
=====================================================================

r29 runs the ECO stage of commit f676e8e once more on r28's ECO database
(round 2's ``6_1_fill.odb`` and its extraction, copied with their times), in
the checkout that built r26, at twelve threads, beside r28's sign-off run.
It tests the 3% margin that the stage now puts on the extracted capacitance
when it lists the pins to mend and decides on another round.

Before the repair, with the margin, the stage listed two pins and mended
them::

  eco: u_compactor.cs_word0[35]$_DFF_P_/Q, 0.3095 pF, sg13g2_sdfrbpq_1 sized up to sg13g2_sdfrbpq_2
  eco: u_lanes.u_acc3.u_ram/A_DOUT[25], 0.0657 pF, buffered at (1975.25, 155.44)
  eco: Cells: 4 added, 0 removed, 1 resized, 0 moved; nets: 14 to route, 10 of them unrouted

The first is r28's sign-off miss (300.6 fF against 300, 309.5 fF with the
margin); the second is within the SRAM's 64 fF limit (63.8 fF) and over it
with the margin. ``eco_slack.txt``::

  Routed, before the ECO
    slow setup WNS   0.085 ns    hold WNS  0.138 ns
    fast setup WNS   2.124 ns    hold WNS  0.049 ns
  Antenna diodes on global routes: 0, after detailed routing: 0
  Router's violations left: 0
  Routed, after the ECO
    slow setup WNS   0.085 ns    hold WNS  0.139 ns
    fast setup WNS   2.118 ns    hold WNS  0.032 ns

After routing, the check with the margin listed no pin, and setup and hold
were met, so the stage wrote no request for another round. Reading the SPEF
copies scaled for the margin and then the stage's own SPEF again left the
slow figures "before the ECO" equal to those that r28's routing session read
(+0.085 ns setup, +0.138 ns hold). At
the fast corner this session reads hold +0.049 ns on r28's database, as
sign-off does on r27's (+0.049 ns), while the routing session of the stage,
which extracts and reads its SPEF in one session, reads +0.032 ns on both.
This record has not found the cause of that 17 ps; the stage's figure is
the lower one.

Sign-off
--------

``signoff run signoff/rie_top.toml -j 4 --out build/signoff/r29_eco`` on
r29's database, in the checkout that built r26 (its pending rows and views
are those of ff779d4), beside r28's recorded and release runs. It reported
slack 39 of 40 and electrical 19 of 20, the item
that fails in each being a pending row under which nothing fails any more:
every setup, hold, slew, capacitance and fanout item passes.

The kernel then stopped that run for lack of memory (its last check had
reported at 750 s; ``rc=137``, ``Out of memory: Killed process 29839
(python3)``), while r28's
release run and own CI ran beside it. Its layout checks (DRC, LVS, routing,
drop) did not report, so r29's database has no whole sign-off run.
