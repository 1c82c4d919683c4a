r07: third round of RTL timing fixes
====================================

We first ran ``make place-timing`` on commit 23f7ee8 (r05 plus the reworked
decoder window loop), because the paths of r05 were not kept. It ended at
-2.410 ns on the core clock and -0.217 ns on the fabric clock, and again
every large unit stopped at the same slack::

  clk_core     WNS   -2.410 ns  TNS   -3125.543 ns  failing endpoints 2373
    u_staging                 787 endpoints, worst   -2.410 ns
    u_drain                   929 endpoints, worst   -2.406 ns
    u_merge                   457 endpoints, worst   -2.388 ns
    u_decoder                 153 endpoints, worst   -2.355 ns
  clk_fabric   WNS   -0.217 ns  TNS      -0.353 ns  failing endpoints 3

The worst paths crossed units. ``port_dir`` of the merge writer drove the 288
select loads of ``mw_data`` and ``mw_addr`` and also ``mw_valid``, which went
through the drain's start decision into ``chunk_ready`` and from there into
the staging slot scan (``window_select``, ``candidate_last``). The same start
decision came back to the writer as ``mw_ready`` and moved its segment and
line pointers. ``rot_start``, which is combinational from the configuration
handshake, reached the drain's directory words as its job clear. The fabric
side still had ``m_axi_wready`` into the beat counters.

Fixes
-----

* Drain: the directory burst address is summed one edge ahead, the next
  immediate beat is selected a cycle ahead into ``imm_next``, ``mw_ready`` is
  a register raised the cycle after the last beat, ``rot_start`` is
  registered before the job clear, and both W queue pointers are one-hot.
* Merge writer: a second copy of ``port_dir`` drives only ``mw_valid`` and
  ``mw_beats``.
* Staging: the scan loads a candidate only into an empty candidate register,
  so ``chunk_ready`` no longer reaches the scan. The drain takes an offer at
  most every third cycle, because the chunk address needs two cycles, so the
  one-cycle refill costs nothing.
* Merge source: the line end test is the sign bit of a register that holds
  ``line_last - position``, instead of a 17-bit compare in front of the code
  registers.
* Compactor: the word number increments are formed for both sources of the
  word count before the loop select.
* AXI4 master: W beats are fetched into a two-entry stage that is filled
  whenever it holds at most one beat, so ``m_axi_wready`` reaches only the
  output register and the stage pointers. The testbench allows only the beat
  at the pins to carry data after a core reset, so stage beats leave with
  ``WSTRB`` zero during recovery.

All ten bench runs pass on every state below, the workload at 8.000000 pixels
a clock.

Repair at placement
-------------------

On the placement of these fixes we ran the placed timing twice, once with
``repair_timing -setup -skip_last_gasp`` as before and once without
``-skip_last_gasp``:

===================  ==================  ==================
figure               with skip           without skip
===================  ==================  ==================
clk_core WNS         -0.657 ns           -0.204 ns
clk_core TNS         -41.1 ns            -0.8 ns
failing endpoints    160                 10
clk_fabric WNS       -0.010 ns           -0.010 ns
===================  ==================  ==================

In the log the main phase ends at -0.657 ns with 217 endpoints still
failing, and the last gasp phase resizes 42 more cells on the weak ``buf_1``
trees that repair_design leaves behind and brings the failing endpoints down
to ten. This fits r05, where every unit stopped at about the same slack.
``flow/place_timing.tcl`` now runs the last gasp phase.

Results
-------

======================  =========  =========  =========
figure                  r05        23f7ee8    r07
======================  =========  =========  =========
clk_core WNS            -1.225 ns  -2.410 ns  -0.204 ns
clk_core TNS            -652 ns    -3,126 ns  -0.8 ns
clk_fabric WNS          -1.122 ns  -0.217 ns  -0.010 ns
reset bypass bound      -0.9 ns    -0.45 ns   +0.40 ns
======================  =========  =========  =========

The r07 figures come from a clean ``make place-timing RIE_THREADS=4``. The
same RTL placed with two threads gave the same buffer counts and the same
figures. The remaining failures are the compactor's complete-word select
behind ``merge_loop_count`` (-0.204 ns, two endpoints), the merge advance step
from ``position`` into ``run_length`` (-0.183 ns, which the architecture keeps
in one cycle), a source's word buffer accounting (-0.16 ns), the decoder
group counter (-0.029 ns), and on the fabric clock the recovery flag from
``u_core_up_sync`` into ``burst_head`` (-0.010 ns).

The margin is small and depends on the placement. Two further states were
tried and are not kept. The first chose the compactor's complete words for
each source before the loop select and took a constant 1,023 off in the merge
writer's piece loop. The second added a registered ``split_long`` to that
loop. Each moved the placement, and the core clock ended at -0.806 ns (the
writer's piece loop, where repair_timing stopped) and at -0.686 ns (the long
wires from ``cs_count`` into the staging entry stage). The fabric clock was at
+0.642 ns and -0.305 ns.

Not run: hold, the clock tree, routing. The scan and test-mode paths were
read only as far as the reset bypass bound above.
