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
