r10: fixed outline, matched parasitics and repair at global route
=================================================================

The first pass on the fixed outline (die 2,120.64 x 2,751.84 um, RTL of commit
3f829f3 with the AW skid register, flow of commits 13be3c1 to 0f31f59). It
stopped in global routing, and its clock tree was replaced by a second one
built from the same placement. Nothing of it went further.

Parasitics against sign-off
---------------------------

``scripts/rc_compare.tcl`` compares, net by net, the flow's wire capacitance
with sign-off's slow-corner extraction of r08, for the signal nets whose pins
span over 300 um (5,250 nets). Placement estimates come from ``set_wire_rc``,
global-route estimates from the guides of r08's global route, both with the
platform's values::

  half-perimeter   nets extracted fF    placement     p. ratio global route     g. ratio
    300-500        3021         83.1         71.1        0.874         68.0        0.841
    500-1000       1961        142.5        128.4        0.902        111.1        0.790
   1000-2000        267        217.1        212.4        1.006        174.6        0.802

  Setup at the slow corner under each
  placement estimates    WNS   -0.716 ns  TNS    -1610.9 ns
  global-route estimates WNS   -2.287 ns  TNS    -1142.7 ns
  sign-off extraction    WNS   -4.324 ns  TNS    -1084.0 ns

The capacitance per net is close on placement estimates, so r08's -4.324 ns
did not come from the layer values alone. Its worst path ran through a
nor2_1 and an a22oi_1 placed at y = 1,334 um, below S2, while their
flip-flops in ``u_drain`` sit at y = 1,580 um, above it::

     2    0.198    2.495    1.991   13.621 ^ _194407_/Y (sg13g2_nor2_1)
     1    0.169    2.007    2.517   16.138 v _194413_/Y (sg13g2_a22oi_1)

The net of the a22oi_1 spans 246 um of half-perimeter and was routed round
the macro for 169 fF. Placement estimates cannot see such detours. The flow
now repairs slew, capacitance, setup and hold on global-route parasitics
(``SKIP_INCREMENTAL_REPAIR = 0``), and ``flow/rc.tcl`` sets the layer
capacitance to the platform's times 1.22 at slow and 0.96 at fast (the
global-route ratio of about 0.82, with sign-off's 1.12 and 0.88), the
extraction rules' wire resistance (0.44 ohm/um on Metal2 to Metal5 where the
platform has up to 2.5) and the LEF's 20 ohm cuts (the platform has 2).

Static drop
-----------

The drop of r08 (VDD 21.3 mV, 1.78%) sat on two Metal1 rails, the first above
S2/S3 and the last below them. The grid drops no via where a rail touches a
macro halo, and those rails touched the halo edge by 0.11 um, so each was fed
over 2,033 um from five vias in the spine. ``plan.tcl`` now places each macro
row so that both halo edges fall 0.6 um or more inside a row, and the
floorplan check has a supply-rail rule. On r08's final database it reports::

  FAIL grid: VDD rail at y 1553.58 um, 2033 um long, has 5 vias to the straps
  FAIL grid: VDD rail at y 1341.90 um, 2033 um long, has 5 vias to the straps

and on this floorplan ``VDD: 358 rails, 5426 Metal1 vias, 0 rails short of
vias``. The drop itself is judged by sign-off on the next routed pass.

Clock tree
----------

The first tree (repeaters every 100 um) and a second one from the same
placement (every 200 um), each with the flow's repair after it:

=========================  =============  =============
CTS_BUF_DISTANCE           100 um         200 um
=========================  =============  =============
clk_core register mean     4.104 ns       3.413 ns
clk_core register spread   0.703 ns       0.827 ns
register tree depth        16 to 17       12 to 13
clk_core after repair      -0.451 ns      -0.499 ns
failing endpoints          158            101
clk_fabric after repair    -0.367 ns      +0.186 ns
=========================  =============  =============

The second was kept (commit 0018384). It was built at three threads and the
flow's default is eight.

Global routing
--------------

Global routing of the second tree ran 19 of its 30 extra iterations in 26
minutes without reducing the overflow, and was stopped. Its congestion
reports after 5, 10 and 15 iterations held 72,189, 76,579 and 76,546 of
overflow, 75,568 of it vertical, and all of it in the S2/S3 row band (y 1,400
to 1,600 um) across the whole width::

  violation type: Vertical congestion
    srcs: net:net47976 net:net60546 net:net60650 net:net60797 net:net61066 ...
    comment: capacity:19 usage:29 overflow:10
    bbox = (2102.4000, 1432.8000) - (2109.6000, 1440.0000) on Layer -

Over the macros a gcell has a vertical capacity of 2 (TopMetal1 between the
straps), and 3,165 of them carried 13 or 14 nets.

The cause was timing-driven global placement, turned on in this pass. It
kept the 10,487 buffers that its internal repair added (``place*``), and
those join no unit region, so the placer kept them out of the lower region,
above the S2/S3 row: 1,539 landed in the row band and 8,974 above it, and
nets of the middle band crossed the macro row twice. The next pass keeps the
timing weights and drops those buffers (``GPL_KEEP_OVERFLOW = 0``, commit
c5f796f).

.. image:: images/r10_cts.png
   :width: 60%

The picture is the placement after the second tree, units by colour. The
buffers are not drawn.

Not run
-------

Detailed routing, sign-off, the clock report at the fast corner and the scan
shift were not run on this pass. The RTL also changed during it (the sheet
output fix), so its netlist is not the committed design.
