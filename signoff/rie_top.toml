include = "signoff/rie_top.limits.toml"
design = "design.json"

[files]
synth = "build/rie_top/results/ihp-sg13g2/rie_top/main/1_2_yosys.v"
odb = "build/rie_top/results/ihp-sg13g2/rie_top/main/6_final.odb"
gds = "build/rie_top/results/ihp-sg13g2/rie_top/main/6_final.gds"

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
