r14: scan chains ordered by clock leaf after the tree
=====================================================

The scan chains are stitched right after the first global placement
(``flow/scan_stitch.tcl``), before the clock tree exists, so the stitcher
orders each chain by location alone. Neighbours in a chain then sit on
different clock leaves, and every hop from an early leaf to a late one is a
hold path at the fast corner that the tree's repair must pad with delay
cells. In r12's tree only 3,243 of the 19,647 register to register hops stayed
on one leaf.

r14 adds ``flow/scan_reorder.tcl``, which ``flow/cts_post.tcl`` sources after
the SRAM branch and the repair of the clock nets, and before the timing
repair. It is an input of the CTS stage. Only the clock tree stage was run,
in a copy of r11's build folder with the stages after placement removed, at
four threads.

How the chains are reordered
----------------------------

The hook first reads every chain from the netlist, from ``scan_out[N]`` back
through the SCD pins and any buffers to ``scan_in[N]``, and stops the stage
(FLW-0051 to FLW-0053) unless the registers it finds are exactly those of the
stitcher's record for ``chain_N``. Nothing is changed before all eight chains
have been read.

For each chain, the registers are grouped by the cell that drives their
clock pin. A leaf group whose registers lie farther apart than the sink
cluster diameter (``CTS_CLUSTER_DIAMETER``, 60 um) is split into several
stops, because some gated leaves in ``u_staging`` spread six registers over
500 um. The stops are then ordered from the register at the ``scan_in`` end
to the one at the ``scan_out`` end by nearest neighbour and 2-opt. The cost
of a hop is its Manhattan length, plus 100 um when it changes leaf, plus
5 um for each picosecond of difference in clock arrival at the fast corner.
Inside a stop the registers go in order of their place along the line from
the stop before to the stop after. Each SCD pin is then moved to the output
net of its new predecessor, buffers left driving nothing are removed, and
the chain is read back and compared with the planned order (FLW-0056).

The two end registers of every chain stay where the stitcher put them. The
port nets are therefore untouched, and the rule that no chain ends on a
synchronizer's first stage still holds. Every chain keeps its clock domain,
its members and its length. The stitcher's DFT record keeps its old order,
because odb cannot take scan instances out of a list, but its members and
ends are still correct.

The hook log of r14 for two of the chains::

  scan: chain_0 2646 registers, 540 leaves in 1375 stops, same-leaf neighbours 387 to 1847, hops 109681 to 128646 um, capture clock late by up to 122 to 88 ps
  scan: chain_4 2646 registers, 641 leaves in 935 stops, same-leaf neighbours 450 to 1965, hops 141380 to 104749 um, capture clock late by up to 132 to 66 ps
  scan: register to register hops 715674 to 834499 um, 13 buffers taken out

Choice of the cost
------------------

Grouping by leaf alone was tried first. Each leaf was kept in one piece and
the leaves were ordered by distance. It removed about half of the hold misses
on SCD pins, but it added 59% to the register to register hops. As stitched,
none of the misses was between two registers of one leaf, and splitting the
leaves into stops with a plain leaf penalty left most of them. Adding the
clock arrival to the cost removed nearly all of them. The variants below were
timed on the same tree before any repair. This is ORFS's snapshot
``4_1_pre_repair_hold_setup.odb`` (``CTS_SNAPSHOTS=1``) from the first build,
which has no SRAM branch. Each hook version was run on it in an OpenROAD
session of its own, with both corners and placement estimates:

======================  ==========  ======  ===========  ===========  ===========
order                   SCD misses  < 0.05  worst (ns)   HPWL (um)    hops (um)
======================  ==========  ======  ===========  ===========  ===========
as stitched             82          613     -0.077       1,777,496    715,672
whole leaves            44          209     -0.052       2,286,503    1,136,350
stops, 100 um a leaf    71          295     -0.117       1,933,766    757,468
stops, and 5 um a ps    1           18      -0.008       2,003,216    835,423
stops, and 20 um a ps   0           7       +0.031       2,063,199    903,030
======================  ==========  ======  ===========  ===========  ===========

Misses and the 0.05 ns margin count SCD endpoints at the fast corner. HPWL
is the sum over the nets that drive SCD pins, and hops is the sum of the
register to register distances. The 5 um per picosecond version was kept,
because 20 um removed one more miss for 60,000 um of scan wire.

Results after the tree and its repair
-------------------------------------

The figures come from a session script outside the repository
(``/var/cache/huacho-rie/scan_dev/work/metrics.tcl``). It loads both corners,
``constraints/rie_top.flow.sdc`` with ``set ::clock_tree_built 1``, propagated
clocks and ``flow/rc.tcl``, and times with placement estimates. Before is r12's
tree (``/var/cache/huacho-rie/r11/rie_top/results/ihp-sg13g2/rie_top/main/4_cts.odb``,
from the same placement and the same CTS inputs apart from the hook), and
after is r14 (``/var/cache/huacho-rie/scan_dev/rie_top/results/ihp-sg13g2/rie_top/main/4_cts.odb``).
The whole-leaf version was also built through the full stage, and its
figures are in the middle column
(``/var/cache/huacho-rie/scan_dev/keep/leaf_only/4_cts.odb``).

=====================================  ============  ============  ============
figure                                 r12 tree      whole leaves  r14
=====================================  ============  ============  ============
fast hold WNS (ns)                     +0.050        +0.050        +0.050
fast hold TNS (ns)                     0.000         0.000         0.000
SCD endpoints failing hold             0             0             0
SCD endpoints under 0.05 ns            1             0             0
slow setup WNS (ns)                    -0.489        -0.248        -0.246
slow setup TNS (ns)                    -3.655        -2.439        -3.931
scan net HPWL (um)                     1,749,388     2,250,069     1,975,338
register to register hops (um)         715,672       1,136,349     834,501
hops on one leaf                       3,243         15,415        14,691
hold endpoints found by repair         1,169         724           509
hold cells inserted                    1,051         620           407
hold cells on scan data paths          662           237           20
hold cell area (um2)                   17,162        10,124        6,646
block HPWL after the stage (um)        7,682,937     8,281,710     7,992,322
=====================================  ============  ============  ============

The tree's own slack report of r14 against that of r12::

  r12  Clock tree built, after setup and hold repair
         clk_core     WNS   -0.489 ns  TNS      -2.068 ns  failing endpoints 34
         clk_fabric   WNS   -0.255 ns  TNS      -1.478 ns  failing endpoints 11
  r14  Clock tree built, after setup and hold repair
         clk_core     WNS   -0.205 ns  TNS      -0.962 ns  failing endpoints 13
         clk_fabric   WNS   -0.236 ns  TNS      -2.755 ns  failing endpoints 22

Hold repair now has 20 delay cells on scan data paths, where it had 662
before, and 644 fewer hold cells in all. The scan nets are 13% longer in
HPWL (226,000 um), and the block's HPWL after the last detailed placement of
the stage (its log's legalized figure) is 4.0% higher. Setup after repair
moved both ways, clk_core better and clk_fabric worse, although the fabric
chain (chain 7) gained only 14,000 um of hops. We take this for the
variation of the repair rather than an effect of the scan order, but did not
test it.

Before repair, clk_core setup got worse, from -7.734 to -8.161 ns. The worst
path starts at ``u_drain.rd_bank``. The stitcher's SCD load on that register
had been behind a fanout buffer of the resize step, and the hook hangs the
new SCD pin on the register's own output net. Its Q load went from 4 fF to
84 fF::

  before   1    0.004    0.058    0.338    3.434 ^ u_drain.rd_bank$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
  after    2    0.084    0.535    0.722    3.817 ^ u_drain.rd_bank$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)

The repair recovers it, but long scan hops on the Q nets of weak registers
are a cost that the hook does not yet count.

Checks
------

``make scan-shift`` on a Verilog netlist written from r14's ``4_cts.odb``
(physical-only cells left out)::

  chain  clock       length  result
  0      clk_core      2646  pass, 5292 bits returned
  ...
  7      clk_fabric    1133  pass, 2266 bits returned
  all 19655 scan registers are on a chain
  scan-shift: 9 passed, 0 failed

``make scan-reorder-selftest`` runs the hook on r14's ``4_cts.odb``. It must
pass there and must stop on two spoiled chains. In the first, two registers
of chain 3 that are five apart trade their scan data nets. In the second, one
register of chain 5 is left out::

  built: accepted
  [ERROR FLW-0053] scan: chain_3 has 2641 registers between its ports, 2646 recorded
  swapped: rejected (FLW-0053)
  [ERROR FLW-0053] scan: chain_5 has 2645 registers between its ports, 2646 recorded
  left_out: rejected (FLW-0053)
  scan-reorder-selftest: 3 passed, 0 failed

With a copy of the hook that has no membership check (``RIE_FLOW_DIR``
pointed at a scratch folder), the same self-test fails as it must::

  swapped: not rejected (hook finished)
  left_out: not rejected (hook finished)
  scan-reorder-selftest: 1 passed, 2 failed

On its own database the hook moves little. In the accepted case above, the
hops went from 834,499 to 833,925 um.

Not run
-------

Global and detailed routing were not run on r14, so the effect on the hold
misses of a routed pass and on congestion is not known. All timing here is
with placement estimates. ``make clock-report`` was not run, because the hook
runs after the tree is built and does not change it. ``make check-floorplan``
was not run on r14's database.

This tree was then routed globally with repair in r16, where hold repair
found 332 endpoints against 1,317 on r12's tree (r13).
