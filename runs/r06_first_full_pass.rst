r06: first pass through the clock tree and routing
==================================================

r06 takes the placement of commit 23f7ee8 (decoder loop rework, RTL otherwise
as in r05) through repair, the clock trees, global and detailed routing, fill
and GDS with the stages of commit f88948b. Slack is at the slow corner with
the flow's SDC unless a line says otherwise.

Clock tree
----------

The first tree ran ``repair_timing`` over every failing endpoint, the ORFS
default. After 1,000 iterations it was still at the first endpoint's WNS
phase with 26,000 endpoints to go, so the run was stopped and the setup repair
now works on the worst tenth for TNS (``-repair_tns 10``).

With that, the first complete tree ended at -2.485 ns. The worst path, from
``u_drain.dir_burst`` to ``u_drain.aw_addr[18]``, carried a chain of 26
``rebuffer`` cells of ``sg13g2_buf_1`` in series, 3.2 ns, which the setup
repair had left there for another endpoint::

    rebuffer32874/X (sg13g2_buf_1)   0.169   8.134
    ...                              (24 more in series)
    rebuffer32841/X (sg13g2_buf_1)   0.186  11.135
    _167521_/Y (sg13g2_nand3_1)      1.477  13.966
                                            -2.485   slack (VIOLATED)

All SRAM clock pins sat on one branch from the clock pin, 2.5 ns ahead of the
registers (1.97 ns against a mean of 4.42 ns). That suits the staging macros,
whose read takes 6.88 ns at the slow corner (their read data keeps 2.37 ns
of slack), but the lanes' write enables to the two-port macros missed by
0.77 ns. The second tree feeds only the staging macros from the clock pin and
lets the six two-port macros tap the ungated tree near them, at the buffer
that reaches them closest to 0.45 ns before the mean register. After the
first setup repair, every ``rebuffer`` cell of a single-fanout ``buf_1``
chain (117) is removed and setup is repaired again without new buffers.

Before the change, the buffer distance of the tree builder was tried on the
placed database alone (tree only, no repair):

=================================  =========  ===========  =============
distance between buffers (um)      mean (ns)  spread (ns)  clock buffers
=================================  =========  ===========  =============
100                                4.278      0.595        6,571
400                                3.445      0.789        5,018
800                                3.269      1.168        4,781
400 with ``-no_insertion_delay``   2.691      1.349        4,767
=================================  =========  ===========  =============

The spread at the registers grows faster than the latency falls, so 100 um
stayed. ``-balance_levels`` changed nothing here.

======================  =================  =================
figure                  first tree         second tree
======================  =================  =================
clk_core WNS            -2.485 ns          -1.925 ns
clk_core TNS            -1,484 ns          -223 ns
failing endpoints       2,073              456
clk_fabric WNS          -0.639 ns          -0.639 ns
hold buffers            2,412              2,639
======================  =================  =================

``make clock-report`` on the second tree (late edge, with derate)::

  slow  clk_core    registers  18362 pins  min 4.050  mean 4.422  max 4.704  spread 0.655 ns
  slow  clk_core    SRAM pins     16 pins  min 1.578  mean 3.616  max 4.280
  slow  clk_fabric  registers    960 pins  min 2.145  mean 2.350  max 2.451  spread 0.306 ns
  fast  clk_core    registers  18362 pins  min 2.031  mean 2.243  max 2.604  spread 0.573 ns
  fast  clk_core    SRAM pins     16 pins  min 0.962  mean 1.859  max 2.126
  fast  clk_fabric  registers    960 pins  min 1.221  mean 1.367  max 1.424  spread 0.203 ns

The tree builder treats the 447 clock gates as macro sinks and delays the
ungated registers by 14 buffers (about 1.5 ns) to match the gated branches,
which is most of the 4.4 ns of insertion delay.

Global routing
--------------

With layer adjustments of 0.65 on Metal2 and 0.5 on Metal3, 30 rip-up rounds
left 100 to 140 edges over capacity, all in two spots of the staging logic
(around x = 750 and x = 1,250 um, y = 1,450 to 1,600 um), in both
directions. With 0.5 and 0.35 the overflow fell to one edge after 30 rounds
and to none in the final report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          566468        319102           56.33%             0 /  0 /  0
  Metal3          917063        476005           51.91%             0 /  0 /  0
  Metal4          975894        273125           27.99%             0 /  0 /  0
  Metal5         1306951        208952           15.99%             0 /  0 /  0
  TopMetal1       210732         15247            7.24%             0 /  0 /  0
  Total          3977108       1292431           32.50%             0 /  0 /  0

Antenna repair at global routing inserted two diodes.

Detailed routing
----------------

Detailed routing at 10 threads converged to no violations in 25 iterations
and 57 minutes (peak memory 8.3 GB)::

  violations by iteration: 55596 18627 16678 1049 278 166 101 72 47 44 43 43
                           29 26 26 26 18 47 16 14 14 9 1 1 1 0
  Took 3450 seconds: detailed_route ... -droute_end_iter 64

The antenna check that follows found 120 violations, and repair_antennas
placed 211 diodes. Detailed placement then failed, and the stage stopped
without writing its database::

  [INFO GRT-0012] Found 120 antenna violations.
  [INFO DPL-0034] Detailed placement failed on the following 211 instances:
  [ERROR DPL-0036] Detailed placement failed.

Fill cells had been placed ahead of routing, so no free site was left for
the diodes. Commit 8d848a0 places fill after routing, as the stock flow does.
The routed database of this run is lost. Not reached: fill, GDS, the final
report with extracted parasitics, and the whole sign-off run.

Checks run on the tree's database
---------------------------------

``signoff run signoff/rie_top.toml -D stage=4_cts --only
structure,crossings,equiv,rtl,gatesim`` read the netlist of the second tree:
all five pass (structure with the listed constant outputs and unread
``m_axi_bid``, crossings with the listed synchronizers, reset and FIFO
entries, equiv and rtl in functional mode, and gatesim with every bench run
on the synthesis and tree netlists, which includes the staging read bound of
at most four core cycles). The scan shift simulation passes on all eight
chains of a netlist written from a clock-tree database of this run. Timing on that database with placement
estimates, one corner a session:

======================  =========  ==========
figure                  slow       fast
======================  =========  ==========
setup WNS, clk_core     -1.92 ns   not run
hold WNS                0.05 ns    -0.01 ns
======================  =========  ==========

The worst setup paths are the drain's directory address adder and the
staging slot scan, which commit 6e368ff shortens (run r07). The scan enable
misses its 8.0 ns bound of the flow SDC by 0.70 ns on the fabric side; the
sign-off modes hold it by case analysis in ``func`` and give it 40 ns in
``shift``.
