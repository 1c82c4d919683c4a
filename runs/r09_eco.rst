r09: ECO stage on the routed database
=====================================

The whole sign-off run of r08 missed setup by 4.324 ns at the slow corner and
hold by up to 0.371 ns, on nets whose routed length the flow had never seen
(see r08). ``make eco`` repairs them on the final database of r08 as the flow
variant ``eco``. This record covers its first run (``make eco
RIE_THREADS=6``, flow of commit 79ea501).

Extraction and repair
---------------------

The stage extracts the routed database in a session of its own, as sign-off
does: the cut resistances of the technology LEF, and the nominal capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one. Its slacks before
the repair equal sign-off's to the picosecond::

  Routed, before the ECO
    slow setup WNS  -4.324 ns  TNS  -1017.463 ns    hold WNS  -0.371 ns  TNS    -3.627 ns
    fast setup WNS   1.951 ns  TNS      0.000 ns    hold WNS  -0.218 ns  TNS   -10.602 ns

``global_route -start_incremental`` stops the repair on this database with
RSZ-0074 or GRT-0703 at the first resized driver, so the repair runs with
placement estimates for the nets it changes while every other net keeps its
extracted parasitics. After setup repair, removal of 62 chained rebuffer
cells, a second setup repair without new buffers, and hold repair::

  After repair, changed nets estimated
    slow setup WNS   0.050 ns  TNS      0.000 ns    hold WNS   0.069 ns  TNS     0.000 ns
    fast setup WNS   2.095 ns  TNS      0.000 ns    hold WNS   0.050 ns  TNS     0.000 ns

It added 1,026 cells (77 of them hold buffers), removed 23 and resized 668,
and 3,599 nets lost their wires.

Routing
-------

The first detailed route of the changed nets took about 40 minutes and ended
with no violation. ``repair_antennas`` then found 73 violations and placed 122
diodes, with every other cell held in place. The route that followed had
2,416 violations after its first iteration and 366 after 45 minutes, when the run was
stopped at its time limit. So this run has no routed timing, no GDS and no
sign-off result, and none is claimed.

Second run
----------

We first took the held cells for the cause, since the routing stage had placed
218 diodes without holding any cell and its route converged in about 8
minutes. The stage now places its diodes the same way, and a second run
(``make eco RIE_THREADS=7``) read sign-off's own SPEF of r08. It came to the
same figures before and after the repair, its first detailed route again
ended with no violation, and the route after the 122 diodes went through the
same counts as before (2,416, 1,163, 1,256 violations in its first three
iterations). So holding the cells was not the cause, and the slow route
after the antenna repair is still open. That run was still routing when this
record was written, and its result is not recorded here.
