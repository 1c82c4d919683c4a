# Tap balancing: early taps of the clock trunk are delayed to the latest group of registers of their clock

set ::clock_tree_built 1
read_sdc $::env(RIE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean register arrival by tap, or by clock for the registers on no tap
proc rie_tap_means {} {
  set arrivals [dict create]
  foreach clock {clk_core clk_fabric} {
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
      set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
      if {[string match RM_* $master] || [string match *lgcp* $master]} continue
      set group $clock
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      while {$driver ne "NULL"} {
        set net_name [[$driver getNet] getName]
        if {[regexp {^clk_(core|fabric)_(tap|gate|deep)\d+$} $net_name]} {
          set group $net_name
          break
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver [[$input getNet] getFirstOutput]
      }
      dict lappend arrivals $clock $group [get_property $pin arrival_max_rise]
    }
  }
  set means [dict create]
  dict for {clock pairs} $arrivals {
    set by_group [dict create]
    foreach {group value} $pairs { dict lappend by_group $group $value }
    dict for {group values} $by_group {
      dict set means $clock $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

set block [ord::get_db_block]
set stage_delay 0.13
set means [rie_tap_means]
if {[dict exists $means clk_core clk_core]} {
  utl::error FLW 24 "clock balance: clk_core registers found behind no tap of the trunk"
}
dict for {clock groups} $means {
  set reference [lindex [lsort -real [dict values $groups]] end]
  dict for {group mean} $groups {
    set count [expr {$group eq $clock ? 0 : round(($reference - $mean) / $stage_delay)}]
    puts [format "clock balance: %-18s mean %.3f ns, %d delay buffers" $group $mean $count]
    if {$count == 0} continue
    set tap [$block findInst clktrunk_$group]
    set input [$tap findITerm A]
    set source [$input getNet]
    $input disconnect
    lassign [$tap getLocation] x y
    for {set stage 0} {$stage < $count} {incr stage} {
      set name clkdelay_${group}_$stage
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      set source $net
    }
    $input connect $source
  }
}

estimate_parasitics -placement
dict for {clock groups} [rie_tap_means] {
  dict for {group mean} $groups { puts [format "clock balance: %-18s mean %.3f ns after" $group $mean] }
}
