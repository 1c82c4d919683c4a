r21: a second ECO round on r20's database (trial, not adopted)
==============================================================

r21 runs the ECO stage once more, on r20's final database with sign-off's
extraction of r20, as the flow variant ``eco2`` of a trial copy of the flow
(commit d00ecba with one addition, not merged). The addition moves register
clock pins whose slew exceeds 0.17 ns at the slow corner to the nearest leaf
buffer of their own tree that has room under the fanout limit. It moved the
two pins that miss the clock pin slew limit in r20::

  clock sinks: u_drain.address_carry[28]$_DFF_P_/CLK (0.190528 ns) from clknet_7_69__leaf_clk_core_regs to clknet_leaf_223_clk_core_regs, 63.9 um away
  clock sinks: u_drain.address_sum[7]$_DFF_P_/CLK (0.241698 ns) from clknet_7_68__leaf_clk_core_regs to clknet_leaf_205_clk_core_regs, 40.9 um away

The stage's own report (its extraction agreed with sign-off within 1 ps on
r18 and r20)::

  Routed, before the ECO
    slow setup WNS  -0.681 ns  TNS     -3.634 ns    hold WNS   0.136 ns
  After repair, changed nets estimated
    slow setup WNS   0.053 ns  TNS      0.000 ns    hold WNS   0.136 ns
  Cells: 55 added, 0 removed, 20 resized, 0 moved; nets: 210 to route
  Routed, after the ECO
    slow setup WNS  -0.835 ns  TNS     -3.095 ns    hold WNS   0.122 ns
    fast setup WNS   2.305 ns  TNS      0.000 ns    hold WNS   0.024 ns

The first route attempt stopped again on DRT-1231
(``u_lanes.lc_code_valid[4]`` SCD, a net the ECO had not touched), so every net
was routed again along its guides (67 min at twelve threads, beside CI), and
the antenna repair took three rounds (23, then 1, then none). The worst path
got 0.15 ns worse while the total improved a little: with every net routed
again, the staging nets come out differently each time, and the repair's
estimate of its own new nets misses them as in r20. A second round does not
converge on these paths, which supports the placement fix named in r20's
record. r21 is not adopted, was not judged by sign-off, and the clock pin slew
of the two moved pins was not measured on the routed result.

The trial also showed that ``repair_antennas`` returned true after finding 0
violations, so the stage's antenna loop ran a third detailed route for
nothing (10 min). The loop in ``flow/eco_route.tcl`` is left as it is for now
and listed here.
