r15: clk_core trunk on the upper layers
=======================================

The placement of r11 (its ``3_place.odb``) with the clock tree stage run again
on flow commit be17286, at four threads. For the comparison the same stage was
run on the same placement with the flow of 2527fa4, the parent of the branch
(called the base below). Both were judged with the flow SDC at placement
estimates, the slow corner for setup and the fast one for hold.

Cause and fix
-------------

In the base tree the ``clk_core`` pin alone takes 0.47 to 0.55 ns: the buf_4
of the port budget drives about 0.4 pF of wire and pins on the port net. The
builder then balances its gate tree against its register tree with chains of
delay buffers (eight on the ungated branch of the latest register), so the
registers see 3.437 ns on average.

We put a buf_16 beside the pin, 10 um into the core, and from it a trunk to
the centre of the sinks (about 960, 1,360 um), 1.33 mm of wire under a rule
of twice the width and spacing on Metal4, Metal5 and TopMetal1
(``clock_trunk``). A second buf_16 there drives one branch net to four region
buffers, one for each quarter of the sinks (halved by x, then by y). Each
region buffer feeds three taps, one for the registers, one for the gates with
fewer than 48 loads and one for the gates with more. The tree builder is
called with the taps and every gated net listed, and builds the subtree of
each. Listed nets are not balanced against each other, so ``cts_post.tcl``
first measures the mean register arrival behind each tap and puts buf_4
delay stages (0.13 ns each) ahead of the early taps. In this run that was 39
buffers, and it left the tap means between 2.443 and 2.572 ns::

  clock balance: clk_core_tap1      mean 1.795 ns, 5 delay buffers
  clock balance: clk_core_deep3     mean 2.507 ns, 0 delay buffers
  clock balance: clk_core_tap1      mean 2.443 ns after
  clock balance: clk_core_deep3     mean 2.489 ns after

Expected delay of the trunk
---------------------------

At the slow corner and with the placement estimate of clock wire (0.16 fF/um,
0.44 ohm/um), the port net now carries the pin buffer and the two spine
buffers of the staging macros on about 0.65 mm of wire, which is 0.18 ns. The
pin buffer drives about 0.21 pF of trunk in 0.25 ns, and the trunk wire adds
0.585 kohm x 0.21 pF / 2 plus the pin load, about 0.07 ns. The centre buffer
drives about 0.3 pF of branch in 0.30 ns, the branch wire adds up to 0.05 ns,
and a region buffer adds 0.21 to 0.24 ns. So a tap's buffer switches about
0.18 + 0.25 + 0.07 + 0.30 + 0.05 + 0.22 = 1.07 ns after the clock edge.
Measured on the built tree:

================  ===========  ===========
buffer            input (ns)   output (ns)
================  ===========  ===========
clktrunk_pin      0.177        0.423
clktrunk_centre   0.511        0.807
clktrunk_region0  0.853        1.063
clktrunk_region2  0.863        1.099
================  ===========  ===========

On TopMetal1 at 3.28 um the trunk has 6.4 mohm/um, 8.5 ohm in all, so its
wire delay once routed is under 5 ps and the driver sees less capacitance than
the estimate gives. We expect the routed trunk to be about 0.1 ns faster than
above.

Results
-------

``make clock-report`` on the trunk tree, slow corner::

  clk_core
    registers               18522 pins  min  2.437  mean  2.737  max  3.088  spread  0.652 ns
  clk_fabric
    registers                1133 pins  min  1.820  mean  1.995  max  2.081  spread  0.261 ns
  MISS clk_fabric spread 0.261 ns above 0.250
  clock_report: 1 targets missed

=====================================  ======================  ======================
figure (placement estimates)           base                    trunk
=====================================  ======================  ======================
clk_core mean, spread (slow)           3.437 ns, 0.555 ns      2.737 ns, 0.652 ns
clk_fabric mean, spread (slow)         2.017 ns, 0.197 ns      1.995 ns, 0.261 ns
staging macro lead                     1.88 to 1.94 ns         1.58 to 1.63 ns
two-port macro lead                    0.20 to 0.22 ns         0.25 to 0.32 ns
clk_core port registers, from mean     -0.129 to -0.003 ns     -0.266 to +0.159 ns
clk_fabric port registers, from mean   -0.136 to +0.057 ns     -0.128 to +0.061 ns
clock pin slew, max (slow)             0.143 ns                0.172 ns
setup WNS, TNS (slow)                  -0.489 ns, -3.655 ns    -0.295 ns, -2.551 ns
hold WNS (slow)                        +0.068 ns               +0.141 ns
hold WNS (fast)                        +0.050 ns               +0.050 ns
=====================================  ======================  ======================

The base figures come from
``/var/cache/huacho-rie/trunk_dev/base/rie_top/results/ihp-sg13g2/rie_top/main/4_cts.odb``
and agree with ``/var/cache/huacho-rie/ana/clock_slow_r12.txt`` for r12. The
trunk figures come from
``/var/cache/huacho-rie/trunk_dev/rie_top/results/ihp-sg13g2/rie_top/main/4_cts.odb``.
The port registers are the registers reached from the band, sheet and AXI4
data ports (clock gates and macros left out).

The setup figures are over every endpoint. The repair's own report after the
tree gives ``clk_core WNS -0.295 ns TNS -1.435 ns`` and ``clk_fabric WNS
-0.224 ns TNS -1.184 ns`` (``cts_slack.txt`` of the trunk build).

The trunk takes 0.70 ns off the mean register latency and the setup repair
after the tree ends 0.19 ns better. The ``clk_core`` spread grows by 0.1 ns but
stays inside 0.9 ns, and the port registers stay well inside 0.5 ns of the
mean, though they now spread to both sides of it.

What failed or went unchecked
-----------------------------

``clk_fabric`` misses its spread target (0.261 ns against 0.25 ns), so ``make
clock-report`` fails on this tree. The fabric tree is built in the same call
as the taps, with ``clk_fabric`` and its gated nets listed, and in that mode
the builder does not balance the gated branches against the registers. A
second call of the builder in the same session, for ``clk_fabric`` alone, stops
with CTS-0065 on its delay tables, so the fabric cannot keep its own tree this
way. Its taps would need the balancing that ``clk_core`` gets.

The slowest clock pin slew rose from 0.143 to 0.172 ns at the slow corner. The
150 ps limit of the specification is at the typical corner and was not
measured here.

The trunk hook stops with FLW-0023 when fewer than 1,000 sinks are left on
the port net. It did so once in a trial where the builder had been called
before the trunk was built and had moved the registers off ``clk_core``. The
balancing stops with FLW-0024 when registers of ``clk_core`` sit behind no tap,
and it did so on the base tree (exit 1). That check came after the run and
changes nothing on the trunk tree, where every register is behind a tap.

Global routing of the trunk tree (``global_route -congestion_iterations 30``
with the flow's layer settings and no repair, as in
``/var/cache/huacho-rie/ana/grtpaths.tcl``) finished without an error, but
it did not print its overflow table, so overflow is not shown here. It did
not put the trunk on the upper layers. Guide lengths by layer (um)::

  clk_core_trunk   Metal1 14  Metal2 1374  Metal3 237
  clk_core_branch  Metal1 35  Metal2 1802  Metal3 1186

The rule widens the wires but does not choose their layers. The router has
no layer range for one net, and ``set_routing_layers -clock`` would move every
clock net that drives no sink, so the trunk would need such a range, or
guides of its own, before it can be called an upper-layer trunk. On the
global-route parasitics the centre buffer switches at 0.892 ns (slew 0.277
ns) against 0.807 ns at placement, the ``clk_core`` registers average 3.059
ns with 0.783 ns spread, and ``clk_fabric`` has 0.317 ns spread. Setup at
the slow corner is -4.658 ns WNS and -1,024 ns TNS before any repair, and
hold at the fast corner -0.212 ns. The base tree was not routed in this run,
so these have no counterpart in the table. Detailed routing was not run.

Outcome
-------

The trunk is not adopted. It is not on the upper layers once routed, and
``clk_fabric`` misses its spread target on this tree, so the flow keeps the
stock core tree of r12. The commit after the merge of this run takes the two
hook files and the specification paragraph out again; the hooks stand in
be17286 and 51c4a4c. A next trial needs guides or a layer range of its own for
the trunk net, and the tap balancing for the fabric taps too.
