r13 and r16: global routing with repair on two trees
====================================================

Both passes start from r11's placement (RTL of commit 08058cb) and run the
global-route stage with repair on global-route parasitics, at eight threads,
each in a build folder of its own. r13 takes r12's tree (control trees, flow
of commit 2527fa4). r16 takes r14's tree, in which the scan chains follow the
clock leaves (flow of commit 9e78827, the tree built at four threads). Both
repair setup first and hold after it, in two calls.

Neither pass left a database. r13 was stopped in its hold repair, and r16
ended with a segmentation fault in our report hook after all its repairs.
Detailed routing was therefore not run on the fixed outline.

Global routing and repair
-------------------------

.. image:: images/r14_cts.png
   :width: 60%

The picture is r14's database after the clock tree stage, the input of r16,
units by colour (``make picture``). The staging logic (``u_staging``, violet)
fills the band between the S0/S1 and S2/S3 rows, and the merge unit
(``u_merge``, blue) most of the middle band.


Neither pass overflowed. Repair of slew, capacitance and fanout was alike on
both (161 slew, 2 fanout and 92 or 98 capacitance misses, about 210 buffers,
29 and 44 minutes). Setup repair then worked on the worst tenth of the
endpoints under the 0.1 ns margin, for 30 and 50 minutes. Hold repair found
four times fewer endpoints on r16's tree, because the scan data hops no
longer run from an early leaf to a late one::

  r13  [INFO RSZ-0046] Found 1317 endpoints with hold violations.
          0 |  0 |  0 |  0 |  +0.0% |  -0.415 | -67.663 | u_lanes.u_acc1.u_ram/B_DIN[31]
  r16  [INFO RSZ-0046] Found 332 endpoints with hold violations.
          0 |  0 |  0 |  0 |  +0.0% |  -0.230 |  -6.637 | u_lanes.u_acc1.u_ram/B_DIN[27]

=====================================  ======================  ======================
global route, slow setup, fast hold    r13 (r12 tree)          r16 (r14 tree)
=====================================  ======================  ======================
overflow                               0                       0
Metal2, Metal3 usage                   53.0%, 49.7%            54.7%, 50.5%
setup WNS before repair                -1.800 ns               -1.786 ns
setup WNS after repair                 -0.312 ns               -0.224 ns
endpoints under zero after repair      117                     30
worst endpoint after repair            u_merge ``reserved[3]``  u_drain ``address_sum[18]``
hold endpoints found                   1,317                   332
hold TNS before repair                 -67.663 ns              -6.637 ns
hold after repair                      -0.107 ns when stopped  +0.050 ns (the margin)
hold TNS after repair                  -4.086 ns when stopped  0
hold buffers                           not counted             298
antenna diodes at global route         not reached             219
=====================================  ======================  ======================

In r13's hold repair the worst endpoint stood at -0.107 ns on one scan data
input (``u_staging.g_group[152].row_q[0]``) from pass 250 on. The total fell
to -4.086 ns by pass 700 and stayed there, while the buffer column of the
repair's table went back to zero every hundred passes or so, as if the
repair undid its own insertions. The option ``-max_iterations 500``, meant
to end the call, did not bound it, and the stage was stopped at pass 760,
after 2 h 38 min, with no database::

        690 |  0 |   8 |  0 |  +0.3% |  -0.107 |  -4.094 | u_staging.g_group[152].row_q[0]$_DFF_P_/SCD
        760 |  0 |  32 |  0 |  +0.3% |  -0.107 |  -4.086 | u_staging.g_group[152].row_q[0]$_DFF_P_/SCD

r16's repairs finished: hold reached its margin after 330 passes with 298
buffers, and
antenna repair on the global routes added 219 diodes in three rounds and
left no violation. The stage then wrote its guides and sourced
``flow/global_route_post.tcl``, which ended the session::

  source /work/wt_scan/flow/global_route_post.tcl
  Signal 11 received
  Command terminated by signal 11
  Elapsed time: 2:36:35[h:]min:sec.

Cause of the crash
------------------

The hook had never run before (r10 and r11 stopped earlier). On r08's
global-route database, in a session of its own, the same hook crashes in the
same place, and step by step the call is ``sta::max_fanout_violation_count``.
The slew and capacitance counts before it work (391 and 67 there), and
``report_check_types -max_fanout -violators`` lists 16 violators without a
fault. The hook now counts fanout from that report (commit f884863), and the
whole hook runs through on r08's database. Its hold WNS took the first path
group only; it now takes ``sta::worst_slack`` over all groups.

Rebuild
-------

After these runs the flow of commit 5dc6113 was run from an empty build folder
to the end of the clock tree stage at eight threads (``make cts``). Its
``3_place.odb`` equals r11's byte for byte, and its ``4_cts.odb`` equals
r14's, so the tree of r16 is the one that main builds now, and the next pass
can start at global routing from it.

What was left open
------------------

Detailed routing, the final stage and sign-off were not run on the fixed
outline in this session. A third global route of r14's tree takes about 2 h
40 min and was not started, because it could not have been routed within
the session.

None of the caps we tried bounds the hold repair's loop. On r08's
global-route database, hold repair with ``-max_passes 20`` went past 500
iterations in 25 minutes, stuck on ``u_lanes.u_acc1.u_ram/B_DIN[18]`` at
-0.208 ns with the total growing again, and with ``-max_passes 1`` and with
``-max_iterations 30`` the count went past 50 alike and was stopped there. A
budget of buffers does end it, with an error that keeps the buffers inserted
so far::

  repair_timing -hold -setup_margin 0.1 -hold_margin 0.05 -max_passes 2 -max_buffer_percent 0.1 -verbose
      final |   1 |  126 |   0 |  +0.1% |  -0.093 |  -3.709 | u_lanes.u_acc0.u_ram/A_ADDR[7]
  [INFO RSZ-0032] Inserted 126 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The flow's hold repair at global route and in the ECO stage now runs with a
budget of 0.4% of the instances (about 500 buffers, where r16 needed 298) and
goes on after RSZ-0060 with a warning (FLW-0033). A trial of that procedure on
r08's database with a smaller budget stopped after 101 buffers and went on.
A stalled repair now costs at most its budget's worth of passes, about 50
minutes at r13's pace.
