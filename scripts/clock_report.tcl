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

proc arrivals {pins} {
  return [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc summary {label values} {
  if {[llength $values] == 0} { error "clock_report: no pins for $label" }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list [format "  %-22s %6d pins  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns" \
    $label [llength $values] $low $mean $high [expr {$high - $low}]] $mean [expr {$high - $low}]]
}

# Targets of the trees at the slow corner (ns), as the specification derives them under Clocks:
# register mean and spread, and each macro's lead on the mean register arrival
set targets [dict create \
  clk_core   {mean 3.6 spread 0.9} \
  clk_fabric {mean 2.2 spread 0.25} \
  staging_lead {1.2 2.6} \
  two_port_lead {0.05 0.8}]
if {[info exists ::env(RIE_CLOCK_TARGETS)]} { set targets [dict merge $targets $::env(RIE_CLOCK_TARGETS)] }
set misses 0
proc miss {channel message} {
  incr ::misses
  puts $channel "MISS $message"
}

set channel [open $::env(RIE_OUT) w]
puts $channel "Clock arrival at the sinks, $corner corner, late edge with derate ($::env(RIE_DB))"
foreach clock {clk_core clk_fabric} {
  set registers {}
  set macros [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match RM_IHPSG13_* $master]} {
      if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
        dict lappend macros [list [get_full_name $cell] $master] $pin
      }
    } elseif {![string match sg13g2_*lgcp* $master]} {
      lappend registers $pin
    }
  }
  puts $channel $clock
  lassign [summary registers [arrivals $registers]] line mean spread
  puts $channel $line
  if {$corner eq "slow"} {
    set target [dict get $targets $clock]
    if {$mean > [dict get $target mean]} { miss $channel [format "%s mean %.3f ns above %.3f" $clock $mean [dict get $target mean]] }
    if {$spread > [dict get $target spread]} {
      miss $channel [format "%s spread %.3f ns above %.3f" $clock $spread [dict get $target spread]]
    }
  }
  dict for {macro pins} $macros {
    lassign $macro name master
    set kind [expr {[string match *_1P_* $master] ? "staging_lead" : "two_port_lead"}]
    foreach pin $pins {
      set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
      puts $channel [format "  %-40s %-6s arrival %6.3f  lead %6.3f ns" $name [get_property $pin lib_pin_name] \
        [get_property $pin arrival_max_rise] $lead]
      lassign [dict get $targets $kind] low high
      if {$corner eq "slow" && ($lead < $low || $lead > $high)} {
        miss $channel [format "%s/%s leads the registers by %.3f ns, planned %.2f to %.2f" $name \
          [get_property $pin lib_pin_name] $lead $low $high]
      }
    }
  }
}
puts $channel [expr {$misses ? "clock_report: $misses targets missed" : "clock_report: targets met"}]
close $channel
puts [read [set channel [open $::env(RIE_OUT)]]][close $channel]
if {$misses} { exit 1 }
