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

A second whole sign-off run on r29's database, alone on the machine
(``signoff run signoff/rie_top.toml -j 8 --out build/signoff/r29_eco_b``, in
the same checkout, 31 min)::

  SIGNOFF FAIL rie_top (not signed off): 27 passed; failed: slack,
  electrical, rebuilt, record; not applicable: frozen, levels, faults

- slack and electrical fail only on that checkout's pending rows, under
  which nothing fails any more. Every timing item passes: setup func slow
  +0.085 ns, typ +1.427, fast +2.125; hold slow +0.139, typ +0.121, fast
  +0.049 ns. No slew, capacitance or fanout pin is over at any corner (worst
  capacitance at slow ``u_lanes.u_acc2.u_ram`` A_DOUT[17], 63 fF against
  64).
- rebuilt fails because that checkout's views are release 1.0's, and record
  because its ``runs/signoff.csv`` holds release 1.0's figures.
- drc (main deck) 0 markers, lvs 11 of 11, routing 6 of 6, ir (VSS 0.230%,
  VDD 0.136%), clocks 16 of 16 (port skew 0.389 ns), power 113.6 mW,
  gatesim 24 of 24, mutants, bench, coverage and the rest pass.

So r29's database meets every target in sign-off. It was built by hand (one
ECO round started on r28's database), not by ``make signoff``, and has no
committed views or pending rows of its own. It is not a release.
