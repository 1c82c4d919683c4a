# rie_top sign-off constraints, functional mode

# Clocks
create_clock -name clk_core -period 8.474 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fabric -period 6.666 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.2 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode holds scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# Band input stream
set band_in [get_ports {s_band_tdata[*] s_band_tkeep[*] s_band_tuser s_band_tlast s_band_tvalid}]
set_input_delay {*}$core -max 3.4 $band_in
set_input_delay {*}$core -min 0.0 $band_in
set_output_delay {*}$core -max 3.4 [get_ports s_band_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_band_tready]

# Sheet output stream
set sheet_out [get_ports {m_sheet_tdata[*] m_sheet_tkeep[*] m_sheet_tlast m_sheet_tvalid}]
set_output_delay {*}$core -max 4.6 $sheet_out
set_output_delay {*}$core -min 0.0 $sheet_out
set_input_delay {*}$core -max 4.6 [get_ports m_sheet_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_sheet_tready]

# AXI4 master
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid
  m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_out [get_ports {m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
  m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready
  m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$fabric -max 3.0 $axi_in
set_input_delay {*}$fabric -min 0.0 $axi_in
set_output_delay {*}$fabric -max 3.0 $axi_out
set_output_delay {*}$fabric -min 0.0 $axi_out

# Scan ports, each on the clock of its own chain (clk_core until the chains are stitched)
proc scan_port_clock {port} {
  set clocks {}
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter is_clock] {
        lappend clocks {*}[get_property $clock_pin clocks]
      }
    }
  } else {
    foreach pin [get_fanin -to $port -startpoints_only -flat] { lappend clocks {*}[get_property $pin clocks] }
  }
  set names [lsort -unique [lmap clock $clocks {get_name $clock}]]
  return [expr {[llength $names] == 1 ? [lindex $names 0] : "clk_core"}]
}
set budget [dict create clk_core $core clk_fabric $fabric]
foreach port [get_ports {scan_in[*]}] {
  set_input_delay {*}[dict get $budget [scan_port_clock $port]] -max 2.0 $port
  set_input_delay {*}[dict get $budget [scan_port_clock $port]] -min 0.0 $port
}
foreach port [get_ports {scan_out[*]}] {
  set_output_delay {*}[dict get $budget [scan_port_clock $port]] -max 2.0 $port
  set_output_delay {*}[dict get $budget [scan_port_clock $port]] -min 0.0 $port
}

# Resets
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$fabric 0.0 [get_ports rst_fabric_n]

# The reset pins are asynchronous. With test_mode at 0 they end at the rie_reset_sync flops, and
# the 6.0 ns bound, below the faster functional period, covers only the pin to those flops. From
# there an assertion reaches the other flops through the synchronizer's clear, the bypass
# multiplexer and the reset buffer tree, which this mode leaves unbounded. Hold is not checked
# because release is resynchronized in each domain.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Every signal between the clocks passes a rie_sync or the Gray pointers of a rie_async_fifo. A Gray
# pointer stays coherent while the arrival spread of its bits is under one period of the faster
# functional clock (6.666 ns), and FIFO data is read two synchronizer cycles after its pointer, so
# 6.0 ns bounds both.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# The clocks are asynchronous, so hold between them has no meaning; the setup bounds above stay.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
