r04: first round of RTL timing fixes
====================================

r03 left every large unit near -3 ns at placement. The paths were control
decisions 10 to 20 gates deep that fan out to wide datapaths, so the fixes went
into the RTL (commit 7d0764e):

* staging: each write-buffer entry keeps its own slot-full bit, the ring is read
  through one-hot pointers, and the chunk candidate keeps its table row in a
  register;
* drain: W queue data are chosen from registered sources, and chunk addresses
  are built in carry-save form over two edges;
* merge sources: read requests are registers, and every address has its own
  adder;
* compactor: forwarding hits are compared a stage early, so the tail loop keeps
  only a 2:1 select;
* lanes: each lane registers its own forwarding selects and computes the next
  state from all three sources in parallel;
* FIFOs: one-hot read indices, so the W output register loads through an AND-OR
  multiplexer straight from flops.

The decoder in r04 is still the version of r03. All ten testbench runs pass on
this RTL, with the workload at 8.000000 pixels a clock.

r04 ran ``make place-timing`` in a clean checkout of 7d0764e: synthesis, the
floorplan of r03, global placement, then repair_design and repair_timing in the
session, with placement parasitics::

  clk_core     WNS   -1.199 ns  TNS    -553.012 ns  failing endpoints 1132
    u_staging                 329 endpoints, worst   -1.199 ns
    u_merge                   312 endpoints, worst   -1.191 ns
    u_drain                   449 endpoints, worst   -1.185 ns
    u_compactor                20 endpoints, worst   -1.084 ns
    u_axi                       1 endpoints, worst   -0.998 ns
    u_decoder                  12 endpoints, worst   -0.587 ns
    u_config                    9 endpoints, worst   -0.451 ns
  clk_fabric   WNS   -0.881 ns  TNS      -5.454 ns  failing endpoints 25
    u_axi                      25 endpoints, worst   -0.881 ns

======================  =========  =========
figure                  r03        r04
======================  =========  =========
clk_core WNS            -2.840 ns  -1.199 ns
clk_core TNS            -4,212 ns  -553 ns
clk_fabric WNS          -1.097 ns  -0.881 ns
cell area, placed       1.83 mm2   1.88 mm2
utilization at place    44.6%      46.0%
======================  =========  =========

The worst remaining paths are the full-bit lookup of a word entering the
staging buffer (from ``u_compactor.cs_group``), the 16-bit position compare of
the merge advance step, which Yosys maps as a ripple chain, and, on the fabric
clock, the recovery control after a core reset into the W beat counter. The
test-mode bypass of the reset pins also failed its 6.0 ns bound by 1.17 ns; it
is now bounded at one core period, since the resets are static in test mode.

Not met: the targets of -0.42 ns (core) and -0.33 ns (fabric). Not run: hold,
the clock tree, global routing.

.. image:: images/placed.png
   :width: 350

The picture is r04's placement (``make picture``; colors by unit in
``images/placed.legend``). The staging logic fills the channel between the
staging macro rows, the AXI4 master and the drain sit in the north spine, the
merge fills the middle band with the decoder to the west and the sheet output
to the east, the compactor sits above the tail macros and the lanes in the
south spine.
