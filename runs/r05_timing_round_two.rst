r05: second round of RTL timing fixes
=====================================

r04 named three paths: the staging slot lookup from the compactor's group
register (-1.20 ns), the merge position compare, which Yosys had mapped as a
ripple chain (-1.19 ns), and the fabric side's recovery control into the W
beat counter (-0.88 ns). Commit 624b6d9 registers incoming words once in the
staging unit and looks the slot up from one-hot group halves, compares the
merge positions in 4-bit lookahead groups (proved equal to the plain compare
with a SAT run), keeps the fabric side's live flag in one register, pops the
AR FIFO into a skid register so that ``m_axi_arready`` reaches no FIFO
pointer, and shortens the decoder's byte-window loop. All ten bench runs pass
on it, the workload at 8.000000.

r05 ran ``make place-timing`` on a clean checkout of 624b6d9::

  clk_core     WNS   -1.225 ns  TNS    -651.645 ns  failing endpoints 1191
    u_drain                   609 endpoints, worst   -1.225 ns
    u_merge                   260 endpoints, worst   -1.216 ns
    u_decoder                 158 endpoints, worst   -1.207 ns
    u_compactor                22 endpoints, worst   -1.188 ns
    u_staging                 128 endpoints, worst   -1.055 ns
    u_config                   11 endpoints, worst   -0.989 ns
    u_axi                       3 endpoints, worst   -0.563 ns
  clk_fabric   WNS   -1.122 ns  TNS      -8.387 ns  failing endpoints 14

======================  =========  =========
figure                  r04        r05
======================  =========  =========
clk_core WNS            -1.199 ns  -1.225 ns
clk_core TNS            -553 ns    -652 ns
clk_fabric WNS          -0.881 ns  -1.122 ns
staging worst           -1.199 ns  -1.055 ns
merge worst             -1.191 ns  -1.216 ns
======================  =========  =========

The named paths moved, but the block did not gain: every large unit now stops
near -1.2 ns, which is where repair_timing gave up (it was run with
``-skip_last_gasp``). The worst paths are the drain's directory address adder
(``dir_burst`` to ``aw_addr``), the drain's immediate-beat select over the
merge burst data into the W queue (``imm_beat`` to ``g_queue[*].entry_q``,
still buffered with ``buf_1`` chains after repair), the merge source's literal
expansion (``position`` to ``code_literal``), the decoder loop, and on the
fabric clock the path from ``m_axi_wready`` through the W load decision into
the beat counters. In test mode ``test_mode`` also reaches the merge and
compactor flops through the reset bypass 0.9 ns past its 8.0 ns bound.

A variant of r05 on the same placement ran repair_timing with
``-setup_margin 0.3 -max_passes 20`` instead of ``-skip_last_gasp``. It ended at
-4.881 ns (core) because the pass limit stopped it early, so it says nothing
about the margin and was not repeated.

So the third round has two parts: a stronger repair at placement (a setup
margin and no early stop, to see where the RTL really stops), and RTL changes
on the five paths above. Not met: the targets of -0.42 ns and -0.33 ns. Not
run: hold, the clock tree, routing.
