include = ["signoff/rie_top.limits.toml", "signoff/rie_top.power.toml"]
design = "design.json"

# About 130,000 instances after routing, so every tool gets three times its time-out
patience = 3

# The flow variant and layout stage that the layout and timing checks read. The final stage of
# the ECO signs off; main's serves working runs (-D variant=main), as do earlier stages
# (-D variant=main -D stage=4_cts).
[vars]
variant = "eco"
stage = "6_final"

[files]
synth = "build/rie_top/results/ihp-sg13g2/rie_top/main/1_2_yosys.v"
odb = "build/rie_top/results/ihp-sg13g2/rie_top/$variant/$stage.odb"
gds = "build/rie_top/results/ihp-sg13g2/rie_top/$variant/6_final.gds"

# The kit's extra rule decks took most of r08's 8,238 s of DRC, and a release of over 10,000 cells
# leaves them out. The main deck runs on every pass. The extra decks last ran on release 1.5's GDS,
# run r35's ECO GDS (sha256 7880b3e0...), with signoff --only drc, extra_rules true and -j 5: 862
# rules, no marker, 10,107 s.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rie_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rie_top.shift.sdc"]

# Scan ports stand in the RTL with scan_out tied low until the flow stitches the chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Ports that the locked budgets leave open. The interface budgets of the
# functional mode are kept in scan shift, where those ports are not exercised.
[[timing.port]]
name = "s_band_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_sheet_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan data on the tester's clocks: a fifth of the core period at speed,
# a fifth of the 40 ns shift period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 10

# Clocks, resets and static test controls
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# Outputs that AXI4 needs but the block never varies
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awsize", "m_axi_awburst", "m_axi_arsize", "m_axi_arburst",
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_arid[2]", "m_axi_arid[3]",
  "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]",
  "m_axi_arlen[7]"]
reason = "one write ID, INCR bursts of 8-byte beats and at most four beats, reads aligned to 8 bytes, and ARID is the merge source number (0 to 2), as the interface specification states under AXI4 master"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write uses ID 0, so responses carry no information in BID"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.core_ack", "u_axi.core_up", "u_axi.fabric_ack", "u_axi.fabric_up",
  "u_axi.u_ar_fifo.rd_gray", "u_axi.u_ar_fifo.wr_gray", "u_axi.u_ar_fifo.wr_bin[2]",
  "u_axi.u_aw_fifo.rd_gray", "u_axi.u_aw_fifo.wr_gray", "u_axi.u_aw_fifo.wr_bin[2]",
  "u_axi.u_b_fifo.rd_gray", "u_axi.u_b_fifo.wr_gray", "u_axi.u_b_fifo.rd_bin[2]",
  "u_axi.u_r_fifo.rd_gray", "u_axi.u_r_fifo.wr_gray",
  "u_axi.u_w_fifo.rd_gray", "u_axi.u_w_fifo.wr_gray", "u_axi.u_w_fifo.wr_bin[3]"]
reason = "Gray pointers of the AXI4 FIFOs and the reset handshake flags, each through a rie_sync; synthesis merges a pointer's top Gray bit with its binary count's"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.released", "u_core_reset.stage"]
reason = "asynchronous assertion, release through rie_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fabric_n"]
to = ["u_fabric_reset.released", "u_fabric_reset.stage"]
reason = "asynchronous assertion, release through rie_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_axi.u_aw_fifo.g_entry[*].stored", "u_axi.u_w_fifo.g_entry[*].stored",
  "u_axi.u_b_fifo.g_entry[*].stored", "u_axi.u_r_fifo.g_entry[*].stored",
  "u_axi.u_ar_fifo.g_entry[*].stored"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

# Hand-off views, committed from the database that sign-off judges; make views writes them
[[rebuilt]]
committed = "views/rie_top.lef"
built = "build/rie_top/views/rie_top.lef"

[[rebuilt]]
committed = "views/rie_top_slow.lib"
built = "build/rie_top/views/rie_top_slow.lib"

[[rebuilt]]
committed = "views/rie_top_fast.lib"
built = "build/rie_top/views/rie_top_fast.lib"

[[rebuilt]]
committed = "views/rie_top.func.sdc"
built = "build/rie_top/views/rie_top.func.sdc"

[[rebuilt]]
committed = "views/rie_top.shift.sdc"
built = "build/rie_top/views/rie_top.shift.sdc"
