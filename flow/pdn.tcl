# Power grid of rie_top: Metal1 rails, TopMetal1 straps as the block's supply pins, Metal5 over the SRAMs
#
# Strap pitch. The block draws about 60 mW at 1.2 V (32,000 cells at 118 MHz: some 12,000 flops with
# their clock pins at 2.5 fF and 7 fJ a cycle, the rest at 3 fF and 10% activity, ten SRAMs at 25 pJ an
# access, and the tree), about 50 mA spread over roughly 1 mm2 of cells. A Metal1 rail (0.44 um wide,
# 0.135 ohm/sq, so 0.31 ohm/um) carries 3.78 um of row, 0.2 uA/um, and fed from straps of one net a
# distance P apart it drops 0.2e-6 * 0.31 * P^2 / 8. At P = 113.4 um that is 0.1 mV, and the via stack
# to TopMetal1 adds well under 1 mV. Even a tenfold local current density stays below 0.5% of 1.2 V,
# so the pitch is set by routing rather than drop: two 2.2 um straps every 113.4 um take 5% of TopMetal1.
# Over an SRAM, Metal5 straps of one net every 20 um cross its Metal4 supply pins; at 3 mA a macro they
# drop under 0.1 mV.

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
