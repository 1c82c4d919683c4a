r01 to r03: first synthesis and placement
=========================================

These runs took the complete RTL through synthesis and global placement for the
first time, to count cells, choose ``MERGE_SOURCES`` and find the long paths.

Cell count and MERGE_SOURCES (r01, r02)
---------------------------------------

r01 synthesized the RTL with ``MERGE_SOURCES`` = 4 (ORFS, Yosys with the
area ABC script, slow corner). The plan estimated about 32,000 placed cells and
8,000 flops. Synthesis gave far more::

   170871 3.52E+06 cells
    70270  5.1E+05   sg13g2_buf_1
    20561 1.01E+06   sg13g2_dfrbpq_1

Floorplanning removed 88,098 ABC buffers and inserted 19,826 tie cells (every
IHP flop has a reset pin, and a flop without reset gets its own tie cell), so
global placement saw 103,445 instances with 2,016,635 um2 of movable area. On
the first-trial core of 2,000 x 1,540 um that is practically all of the area
left by the macros, so the placement of r01 was not judged for timing.

The flops sit mainly in the staging store (7,500: the 40-word write buffer,
512 chunk-slot bits and the 256-entry chunk table), the merge (5,247 at four
sources), the AXI4 FIFOs (2,940) and the compactor (1,452). These are the
structures that the plan fixes, not padding, so the estimate of the plan was
low by a factor of about three.

Every value of ``MERGE_SOURCES`` from 3 to 6 is far above 32,000 cells, so
the nearest is 3. The W and R FIFOs were also cut from 16 to 8 entries, since
the drain has its own W queue and the merge sources reserve room for their
bursts. r02 synthesized that RTL (commit 2dcc9c9)::

   152951 3.24E+06 cells
    67912 4.93E+05   sg13g2_buf_1
    18663 9.14E+05   sg13g2_dfrbpq_1

That is about 74,000 cells without the ABC buffers, and about 91,000 placed
instances once the tie cells are in.

Placement and timing (r03)
--------------------------

r03 placed the RTL of commit dcb5ca8 on a trial core of 2,000 x 2,695 um, sized
so the cells fill about half the rows. After global placement the flow ran
repair_design and then repair_timing with placement parasitics. The slack by
unit afterwards::

  clk_core     WNS   -2.840 ns  TNS   -4212.135 ns  failing endpoints 3115
    u_decoder                 202 endpoints, worst   -2.840 ns
    u_staging                1059 endpoints, worst   -2.830 ns
    u_merge                   782 endpoints, worst   -2.818 ns
    u_drain                   923 endpoints, worst   -2.803 ns
    u_compactor                60 endpoints, worst   -2.782 ns
    u_lanes                    64 endpoints, worst   -0.771 ns
    u_axi                       9 endpoints, worst   -0.639 ns
    u_config                   16 endpoints, worst   -0.371 ns
  clk_fabric   WNS   -1.097 ns  TNS     -15.665 ns  failing endpoints 32

The worst paths are control decisions of 10 to 20 gates that then fan out to
wide datapaths through four levels of buffers, because the IHP Liberty limits
fanout to 8. Examples: the decoder's byte-window loop (``pack_mode`` and
``count`` to ``window_q``), the staging write-buffer head (``read_index`` to
``head_a`` and ``b_slot``), the drain's W queue entries behind the
``fifo_enable`` synchronizer, the merge AR arbiter and writer select, and the
compactor's final segment length. On the fabric clock, the W FIFO read
multiplexer sits between the read pointer and ``m_axi_wdata``.

The fix is in the RTL: register each control decision before it fans out,
duplicate the selects of wide multiplexers, and load the W output register from
a prefetch register. That work follows in r04.

What was not run: hold, clock tree, global routing, and any check of r01's
placement.
