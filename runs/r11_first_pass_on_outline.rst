r11: first pass on the fixed outline, to global routing
=======================================================

RTL of commit 08058cb (AW skid register, sheet output fix), flow of commit
8646212: the fixed outline, ``flow/rc.tcl``, timing-driven placement without
its buffers, repeaters every 200 um in the tree, and repair of slew,
capacitance, setup and hold on global-route parasitics. Built in a build
folder of its own at eight threads (synthesis and floorplan at six). The pass
was meant to stop after global routing and go on to detailed routing only
with setup within about 0.1 ns of zero there. It did not reach that.

Placement and tree
------------------

Timing-driven placement kept none of its buffers, and global placement took
its cells below the S2/S3 row as the unit region asks. The placed cells fill
45.3% of the rows before the tree and the repairs. After the tree and its
repair on placement estimates::

  Clock tree built, after setup and hold repair
    clk_core     WNS   -0.071 ns  TNS      -0.814 ns  failing endpoints 23
    clk_fabric   WNS   -0.257 ns  TNS      -3.128 ns  failing endpoints 22
    asynchronous WNS    2.740 ns  TNS       0.000 ns  failing endpoints 0

``make clock-report`` on this tree, slow corner::

  clk_core
    registers               18522 pins  min  3.023  mean  3.336  max  3.689  spread  0.666 ns
  clk_fabric
    registers                1133 pins  min  1.883  mean  2.018  max  2.080  spread  0.197 ns
  clock_report: targets met

The staging macros lead the registers by 1.77 to 1.83 ns and the two-port
macros by 0.20 to 0.27 ns, inside the table of the specification. Against a
1 ns register target the report fails (``MISS clk_core mean 3.336 ns above
1.000``, exit 1), as its self-test requires.

Global routing
--------------

Global routing needed 7 extra iterations and left no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          600592        317878           52.93%             0 /  0 /  0
  Metal3          967650        477335           49.33%             0 /  0 /  0
  Metal4         1032582        248907           24.11%             0 /  0 /  0
  Metal5         1368539        150343           10.99%             0 /  0 /  0
  TopMetal1        220226         11591            5.26%             0 /  0 /  0

On the global-route parasitics, repair_design found 166 slew, 101
capacitance and 2 fanout misses (with 20% margins) and mended them with 235
buffers and 82 resized cells, in 30 minutes. Setup repair then found 14,024
endpoints under the 0.1 ns margin, with a worst slack of -1.056 ns, and
worked on the worst tenth of them::

  final |  9 |  753 |  202 |  0 |  106 |  +0.1% |  -0.353 |  -27.3 |  -195.9 |  2471 | u_staging.even_entry\[1225\]...
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 1035 endpoints with hold violations.

Hold repair brought the 1,035 endpoints to one scan data input
(``u_merge.g_source[1].u_source.band_stride[1]``) at -0.136 ns, on which it
kept adding buffers elsewhere without progress.

Worst paths at global route
---------------------------

The same tree, globally routed in a session of its own and timed before any
repair, shows three kinds of path (slow corner)::

  u_compactor.cs_end -> u_staging.stage_item0[7]          -2.037 ns
     4    0.276    1.731    1.504    5.238 ^ u_compactor.cs_end$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     7    0.070    1.411    1.215    6.914 ^ _176999_/Y (sg13g2_nor3_1)
     1    0.105    2.035    1.694   11.841 ^ _177113_/Y (sg13g2_nor3_1)
  u_packbits.pixel_left[4] -> u_packbits.pixel_left[6]    -1.687 ns, 30 cells deep
  scan_en -> u_staging.g_group[242].row_q[8]/SCE          -0.938 ns against the 8.0 ns bound
  rst_core_n -> (bypass) registers                        -0.892 ns against the 8.0 ns bound

The first kind crosses the S2/S3 row from the middle band to the staging
logic on weak cells, which the repair at global route mends one net at a
time. The second is logic depth in the PackBits encoder, which placement
estimates had within a few tenths of a nanosecond. The third is the test
enable and reset bypass: their budgets start at the mean register arrival
(3.73 ns), and the trees that repair_design built for them are chains of
buf_1 and buf_2 cells taking 4.7 ns to reach the far registers. A buffered
tree of strong cells for ``scan_en``, ``test_mode`` and both resets is the
fix still to come (review row F5).

Not run
-------

Detailed routing, the final reports, sign-off, the scan shift and the views
were not run on this pass, because setup at global route was 0.35 ns from
zero after repair, against the 0.1 ns that detailed routing waits for. The
four-state check passed on its synthesis netlist.

r12: the control trees, judged after the clock tree
---------------------------------------------------

The trees of ``flow/control_trees.tcl`` were then built in the hook before
the clock tree, on r11's placement, and the tree and its repair run again,
twice. Global routing was not run. In the first attempt (commit dc574be) the
core reset bypass stayed at about zero; its worst path ran from a leaf of the
new tree through a ``max_cap`` buffer of the resize step into two more buf_1
stages::

     6    0.052    0.104    0.236    5.996 ^ ctrltree_u_core_reset_6_5_1/X (sg13g2_buf_4)
     1    0.115    0.108    0.205    6.201 ^ max_cap81950/X (sg13g2_buf_8)
     7    0.098    0.619    0.589    6.789 ^ fanout81948/X (sg13g2_buf_1)
     8    0.108    0.682    0.762    7.552 ^ fanout81946/X (sg13g2_buf_1)
                   0.682    0.010    7.561 ^ u_sheet_out.skid_valid$_DFFE_PN0P_/RESET_B
                                    -0.008   slack (VIOLATED)

The script had not counted ``max_cap`` and ``load_slew`` buffers as the
repair's own, and now does. Slack of the 8.0 ns bounds at slow with
placement estimates, after the tree's repair:

=================  ======================  ==============  ==============
bound from         r11 (repair's chains)   r12, first      r12, second
=================  ======================  ==============  ==============
``scan_en``        -0.028 ns               +1.840 ns       +1.840 ns
``test_mode``      +0.001 ns               +0.009 ns       +1.204 ns
``rst_core_n``     +0.005 ns               -0.008 ns       +1.187 ns
``rst_fabric_n``   +1.786 ns               +3.744 ns       +3.744 ns
=================  ======================  ==============  ==============

The clock tree came out at 3.437 ns mean and 0.555 ns spread (targets met)
in the first attempt. After the tree's repair clk_core stood at -0.489 ns on
two ``u_compactor`` endpoints (34 failing, -2.068 ns total in the second
attempt) against -0.071 ns in r11, and clk_fabric at -0.255 ns
(11 endpoints); hold was +0.068 ns. The two compactor paths were not read in
this session.
