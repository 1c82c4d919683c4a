r08: first pass to GDS and the whole sign-off run
=================================================

Run r08 took commit a7b6065 from synthesis to GDS with ``make final
RIE_THREADS=8`` on a clean build, and then ran the whole sign-off command on
the final database (``signoff run signoff/rie_top.toml -j 8 --record``) and
our own scripts. It is the first run to reach GDS and to run every check of
the command.

.. image:: images/r08_final.png
   :width: 420

Four-state check and the last RTL change
----------------------------------------

``make xcheck`` on the synthesis netlist of commit 6e368ff failed before the
pass started. ``m_axi_awvalid`` and ``m_axi_wvalid`` went unknown 640 ns after
the reset release, and the band input stopped after 11 of 195 beats::

  XCHECK unknown m_axi_awvalid = x at 639.787 ns (after the reset release)
  XCHECK traffic: 11 of 195 band beats, 0 sheet beats, 0 AW, 0 W, 0 B, 0 AR, 0 R
  XCHECK FAIL 40501 unknown control output samples

We traced the first unknown register back through the netlist. The second
pixel word of group 0 read the T0/T1 tail macros, whose word for the group had
never been written, while the group's tail was still in the merge loop. The
loop select keeps that word out of the merge, but the word-count logic that
round three moved ahead of the select (``tail_emit`` indexed by
``merge_tail[49:48]``) let the unknown through the gates into ``cs_length``.
Commit a7b6065 no longer takes the macro word for a group in the loop
(``capture_take[4]`` also excludes ``hit[0]``). Every use of ``merge_tail`` is
behind the loop select, so the function is the same. With it, ``make xcheck``
passes with all traffic (195 band beats, 189 sheet beats, 220 AW, 799 W, 551
AR), and the bench, coverage and mutant checks pass. The flow was restarted
from synthesis on this commit.

Flow
----

==========================  ===========  ==========================================
stage                       time         result
==========================  ===========  ==========================================
synthesis                   about 2 min  168,851 cells (with ABC buffers)
global placement            5 min        47.3% of the rows
clock trees and repair      16 min       see below
global routing              6 min        no overflow, 124,516 nets
detailed routing            53 min       0 violations
antenna repair rounds       53 min       123, 7 and 1 violations, 228 diodes, 0 left
final report and GDS        7 min
==========================  ===========  ==========================================

After the tree and its repair, with placement parasitics::

  Clock tree built, after setup and hold repair
    clk_core     WNS   -0.675 ns  TNS     -39.297 ns  failing endpoints 189
    clk_fabric   WNS   -0.438 ns  TNS      -1.922 ns  failing endpoints 7

The hold repair added 2,699 delay cells. Our clock report on the tree
database (``make clock-report``):

==========  ======================  ====================  ====================
clock       sinks                   slow: mean, spread    fast: mean, spread
==========  ======================  ====================  ====================
clk_core    18,522 registers        4.683, 0.951 ns       2.350, 0.383 ns
clk_core    16 SRAM clock pins      3.852, 2.999 ns       1.957, 1.299 ns
clk_fabric  1,096 registers         2.296, 0.309 ns       1.320, 0.197 ns
==========  ======================  ====================  ====================

Global routing used 55% of Metal2, 51% of Metal3, 27% of Metal4, 13% of
Metal5 and 7% of TopMetal1. The congestion map (``make congestion-map``, usage
over capacity with the tracks under macros counted as used) shows the two
halves of the staging logic and the mouth between S2 and S3 as the fullest
places, with no GCell over capacity.

.. image:: images/r08_congestion.png
   :width: 420

Area
----

``make area-report`` on the final database:

==============  =======  ===============
kind            cells    area (um2)
==============  =======  ===============
registers       19,618   1,245,941
clock gates     466      14,374
logic           61,363   537,394
tie cells       18,962   137,619
clock trees     7,878    305,843
repair          13,929   124,424
port buffers    400      2,959
hold            2,699    44,074
antenna diodes  428      2,330
placed          125,743  2,414,957
fill            479,383  1,678,429
==============  =======  ===============

The macros take 1,178,009 um2, and 1,312,833 um2 with their 10 um halos. The
rows left are 4,093,386 um2, so the routed design fills 59.0% of them, over
the 56% target on the trial core of 2,000.16 x 2,695.14 um. At 56% and 1.3:1
the core would be about 2,080 x 2,704 um (5.63 mm2) and the die about 2,120 x
2,750 um with the present margins.

Sign-off
--------

The whole run, in the order the command printed its checks:

============  =======  ===============================================================
check         result   figure or cause
============  =======  ===============================================================
lock          pass     2 of 2 items
design        pass     14 of 14 items
bench         pass     15 of 15 items, rotation 8.0 pixels a clock
size          pass     2 of 2 items
structure     pass     7 of 7 items
antenna       pass     1 of 1 items
crossings     fail     ``u_axi.u_b_fifo.rd_bin[2]`` unlisted (see below)
coverage      pass     3 of 3 items
equiv         pass     6 of 6 items
placement     pass     3 of 3 items
grid          pass     7 of 7 items
gatesim       pass     22 of 22 items on the final netlist
macros        pass     11 of 11 items
electrical    fail     slew 346, capacitance 61, fanout 3 pins over at slow
parasitics    pass     3 of 3 items
slack         fail     setup -4.324 ns slow; hold -0.371 slow, -0.218 fast; shift recovery -0.419
corners       pass     12 of 12 items
power         pass     4 of 4 items
exceptions    pass     3 of 3 items
constrained   pass     19 of 19 items
clocks        fail     port skew 0.685 ns (0.5 allowed), one clock pin at 187 ps slew (typ)
sdc           pass     21 of 21 items
mutants       pass     2 of 2 items, survivors as in m01
routing       pass     6 of 6 items
lvs           pass     11 of 11 items, the kit's macros as black boxes
ir            pass     2 of 2 items, VDD 1.78%, VSS 0.27%
rtl           pass     6 of 6 items
drc           pass     3 of 3 items, 8,238 s; density not checked
============  =======  ===============================================================

The crossing that failed is the top bit of the B FIFO's read pointer, which
synthesis merged with the binary count, as it does for the other FIFOs
already listed. With it added to the synchroniser entry, ``signoff run
--only crossings`` passes on the same database (6 of 6 items).

The DRC took 8,238 s, most of it in two of the kit's extra rule decks. The
main deck marked 2,072 M2.b and 8 NW.b1 spacings, all on the line where the
A0/A1 macros meet T0/T1 (y = 398.68 um), inside the black-boxed macros,
and sign-off counts none of them.

The verdict was SIGNOFF FAIL: 25 checks passed, and crossings, slack, clocks
and electrical failed. Levels, faults and record had nothing to judge (the run
wrote runs/signoff.csv). The power check gave 116.94 mW from the workload's
activity, and the extracted wire length is 8.83 m.

Our own scripts on the final database: the scan shift passes on all eight
chains (seven of 2,646 registers on ``clk_core``, 1,096 on ``clk_fabric``),
the floorplan check fails on utilization alone (59.0% against 56%), and the
clock report is above. The four-state check passed on the synthesis netlist
of this commit.

Worst paths
-----------

The worst path of each clock group, mode and corner from sign-off's reports:

=====  ======  =====  ==========  ==========  ==================================================================
mode   corner  check  clock       slack (ns)  path
=====  ======  =====  ==========  ==========  ==================================================================
func   slow    setup  clk_core    -4.324      ``u_staging.chunk_group[4]`` to ``u_drain.address_sum[10]``
func   slow    setup  clk_fabric  -0.639      ``m_axi_awready`` to ``u_axi.u_aw_gate.u_gate``
func   slow    hold   clk_core    -0.370      ``u_lanes.transport_group[6]`` to ``u_lanes.u_acc3.u_ram``
func   slow    hold   clk_fabric  0.245       ``m_axi_rresp[0]`` to ``u_axi.r_held_beat[64]``
func   typ     setup  clk_core    1.050       ``u_staging.chunk_group[4]`` to ``u_drain.address_sum[10]``
func   typ     setup  clk_fabric  1.021       ``m_axi_awready`` to ``u_axi.u_aw_gate.u_gate``
func   typ     hold   clk_core    -0.221      ``u_lanes.transport_group[6]`` to ``u_lanes.u_acc3.u_ram``
func   typ     hold   clk_fabric  0.100       ``m_axi_rresp[0]`` to ``u_axi.r_held_beat[64]``
func   fast    setup  clk_core    2.708       ``m_sheet_tready`` to ``u_sheet_out.u_gate_skid.u_gate``
func   fast    setup  clk_fabric  1.951       ``m_axi_awready`` to ``u_axi.u_aw_gate.u_gate``
func   fast    hold   clk_core    -0.218      ``u_lanes.g_lane[7].u_lane.state[14]`` to ``u_lanes.u_acc3.u_ram``
func   fast    hold   clk_fabric  0.025       ``m_axi_rresp[0]`` to ``u_axi.r_held_beat[64]``
shift  slow    setup  clk_core    27.202      ``u_staging.chunk_group[4]`` to ``u_drain.address_sum[10]``
shift  slow    setup  clk_fabric  30.127      ``u_axi.r_held_beat[13]`` to ``scan_out[7]``
shift  slow    hold   clk_core    -0.371      ``u_lanes.transport_group[6]`` to ``u_lanes.u_acc3.u_ram``
shift  slow    hold   clk_fabric  0.245       ``m_axi_rresp[0]`` to ``u_axi.r_held_beat[64]``
shift  typ     setup  clk_core    30.311      ``scan_in[4]`` to ``u_lanes.transport_pixels[6]``
shift  typ     setup  clk_fabric  30.794      ``u_axi.r_held_beat[13]`` to ``scan_out[7]``
shift  typ     hold   clk_core    -0.221      ``u_lanes.transport_group[6]`` to ``u_lanes.u_acc3.u_ram``
shift  typ     hold   clk_fabric  0.100       ``m_axi_rresp[0]`` to ``u_axi.r_held_beat[64]``
shift  fast    setup  clk_core    30.839      ``scan_in[4]`` to ``u_lanes.transport_pixels[6]``
shift  fast    setup  clk_fabric  31.182      ``u_axi.r_held_beat[13]`` to ``scan_out[7]``
shift  fast    hold   clk_core    -0.218      ``u_lanes.g_lane[7].u_lane.state[14]`` to ``u_lanes.u_acc3.u_ram``
shift  fast    hold   clk_fabric  0.025       ``m_axi_rresp[0]`` to ``u_axi.r_held_beat[64]``
=====  ======  =====  ==========  ==========  ==================================================================

In shift mode the bounded reset path also misses: ``rst_core_n`` through the
test-mode bypass to ``u_staging.full[306]`` at -0.419 ns against the 8.0 ns
bound of the shift constraints (348 endpoints).

The setup misses at the slow corner are long wires on weak cells, not logic
depth. The worst path runs from ``u_staging.chunk_group[4]`` through five
``buf_1`` fanout buffers and ``inv_1`` cells driving 170 to 250 fF into the
drain, and ends with a ``nor2_1`` and an ``a22oi_1`` driving 198 and 169 fF
at 2.0 to 2.5 ns of slew. The same nets break the slew and capacitance limits.
The flow repairs slew and capacitance only at placement, and after the tree
it repairs setup on placement estimates, so the detours of detailed routing
in the full staging channel were never seen. At the typical corner the same
path passes by 1.05 ns. The worst hold misses are at two-port macro pins
(``A_ADDR``, ``B_DIN``), and most of the others are scan data inputs (``SCD``)
fed by a neighbouring register of the chain: at the fast corner 64 of the 323
failing endpoints are macro pins and 259 are registers. The hold repair after
the tree was judged on placement estimates too.

IR drop
-------

Sign-off's static drop with the feed points of ``make power-sources``: VDD
21.3 mV (1.78%) and VSS 3.3 mV (0.27%), both under the 2% limit. The map
(``make drop-map``) shows the drop only along the supply pins of S2 and S3,
which are fed from the nearest TopMetal1 straps. The block's own cells stay
under a few millivolts.

.. image:: images/r08_drop.png
   :width: 420

Not done in this run
--------------------

The outline is still the trial core, so the utilization target is missed. The
ECO stage (``make eco``) was written during this run and is recorded in r09.
