# Clock insertion delay and spread at the register and SRAM clock pins, one corner a session
set corner $::env(RIE_CORNER)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_libs [dict create slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C]
set sram_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $cell_libs $corner].lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_[dict get $sram_corners $corner].lib
}
read_db $::env(RIE_DB)
set ::clock_tree_built 1
read_sdc $::env(RIE_SDC)
source [file join [file dirname [info script]] .. flow rc.tcl]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 > /dev/null

proc summary {label pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  if {[llength $arrivals] == 0} { error "clock_report: no pins for $label" }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  return [format "  %-22s %6d pins  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns" \
    $label [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}

set channel [open $::env(RIE_OUT) w]
puts $channel "Clock arrival at the sinks, $corner corner, late edge with derate ($::env(RIE_DB))"
foreach clock {clk_core clk_fabric} {
  set registers {}
  set macros {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match RM_IHPSG13_* $master]} {
      if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} { lappend macros $pin }
    } elseif {![string match sg13g2_*lgcp* $master]} {
      lappend registers $pin
    }
  }
  puts $channel $clock
  puts $channel [summary registers $registers]
  if {[llength $macros]} { puts $channel [summary "SRAM clock pins" $macros] }
}
close $channel
puts [read [set channel [open $::env(RIE_OUT)]]][close $channel]
