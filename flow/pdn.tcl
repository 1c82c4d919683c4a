# Power grid of rie_top: Metal1 rails, TopMetal1 straps as the block's supply pins, Metal5 over the SRAMs
#
# Strap pitch. report_power at the typical corner on the placed and buffered netlist, with 10% activity
# on every net and the clocks at their periods, gives 180 mW: 111 mW in the flops, 20 mW in the gates,
# 39 mW in the SRAMs and 10 mW on the still ideal clock nets. With 30 mW more for the clock tree, that
# is about 143 mA for the cells over 4.1 mm2 of rows, or 0.13 uA for each um of a Metal1 rail, which
# carries one 3.78 um row. A rail of 0.44 um at 0.135 ohm/sq (0.31 ohm/um) fed from straps of its net
# P apart drops 0.13e-6 * 0.31 * P^2 / 8: 0.06 mV at P = 113.4 um, and 0.6 mV where the current
# density is ten times the mean. The via stack to TopMetal1 carries 15 uA a crossing and adds less. The
# straps are fed along their length by the chip grid above, so the drop stays far below 2% of 1.2 V
# and the pitch is set by routing: two 2.2 um straps every 113.4 um take 4% of TopMetal1.
# Over an SRAM, Metal5 straps of each net every 20 um cross its Metal4 supply pins; at about 4 mW a
# macro they drop well under 0.1 mV.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 113.4 -offset 28.35 -spacing 54.5 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
