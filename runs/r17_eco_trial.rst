r17: the ECO stage on r08's routed database
===========================================

The ECO stage (``flow/eco.tcl``, with ``flow/eco_route.tcl`` for detailed
routing) was run three times on r08's final database (old outline, RTL of
a7b6065), in a build folder of its own at six threads, to find out why its
route did not converge in r09 and to try the changes. Its own extraction
served as parasitics, since sign-off's SPEF of r08 is older than the copy of
the database. The third run is the flow of commit 5037b70 without the
``-max_passes`` option of its hold repair, which was added after it started.

Cause
-----

The repair is the same in all three runs and takes about five minutes:
repair_design, setup repair, removal of rebuffer chains, setup repair again
and hold repair, then placement of the new and resized cells only::

  eco: Cells: 1471 added, 25 removed, 660 resized, 0 moved; nets: 4475 to route, 3004 of them unrouted

In the first run, detailed routing in the same session stopped at the end of
its first pass with DRT-1231 on five pins, four of them SCD pins of flops and
one a clock leaf buffer, on nets the ECO had not touched::

  [ERROR DRT-1231] Pin u_packbits.pixel_last$_DFFE_PN0P_/SCD does not have access point
  [ERROR DRT-1231] Pin clkbuf_leaf_380_clk_core_regs/X does not have access point

The stage then unrouted those nets and called detailed_route again in the
same session, which started from 93,367 violations and the next time from
186,674. The router keeps its state after the error, so each call adds to
what the last one left. In the second run we also unrouted every net of the
cells beside each changed cell (6,487 nets), which gave 22 such pins instead
of five, and a detailed route in a fresh session from a database routed
globally a second time started at 274,802 violations.

Fix
---

Each attempt now runs in a session of its own from the written database.
The first keeps every wire that the ECO did not touch. The second unroutes
the nets named in the DRT-1231 messages and keeps the global routes. The
third routes every signal net again from a new global route, as the routing
stage does. The neighbour rule is gone.

Results of the third run
------------------------

======================================  ==================  ==================
attempt                                 DRT-1231 pins       outcome
======================================  ==================  ==================
1, changed nets only                    6                   stopped
2, and the named nets                   8                   stopped, 93,494 violations after 40%
3, every signal net                     0                   0 violations after 10 passes (83 min)
======================================  ==================  ==================

Antenna repair then added 617 diodes, and the route after it reached 0
violations in 29 minutes. Timing with the stage's own extraction:

==================================  ==================  ==================
slow corner (fast for hold)         routed, before      after the ECO
==================================  ==================  ==================
setup WNS                           -4.324 ns           -1.085 ns
setup TNS                           -1,017.463 ns       -81.335 ns
clk_core failing endpoints          1,164               169
clk_fabric WNS                      -0.639 ns           +0.169 ns
hold WNS, slow                      -0.371 ns           +0.087 ns
hold WNS, fast                      -0.218 ns           -0.036 ns (TNS -0.059 ns)
==================================  ==================  ==================

The repair had reached +0.050 ns on placement estimates for the changed nets,
and the routed design is at -1.085 ns (``u_drain`` and ``u_staging``, the
same paths across the S2/S3 row as before). With every net routed again, the
estimate no longer stands for the route, so the stage is only an ECO where
its first attempt succeeds. The hold repair on extracted parasitics took 23
seconds here, against about an hour on global-route parasitics in r16 and more in r13.

Not run
-------

Sign-off, the final reports and the stream were not run on this database,
and the ECO stage was not run on the fixed outline. Why a pin loses its
access point next to an ECO's change was not found. Of the 22 pins of the
second run, every one was on a net that had been unrouted before routing, and
some of the cells lay beside a new antenna diode or hold cell.
