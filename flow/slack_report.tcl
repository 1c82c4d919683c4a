# Slack by clock at the slow corner, with the worst endpoints by unit
proc unit_of {pin} {
  set parts [split [string map {/ .} [regsub {/[^/]*$} $pin ""]] .]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}

proc report_slack {channel title} {
  puts $channel $title
  foreach clock {clk_core clk_fabric asynchronous} {
    set paths [find_timing_paths -path_group $clock -corner slow -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    set units [dict create]
    foreach path $paths {
      set slack [get_property $path slack]
      set tns [expr {$tns + $slack}]
      set unit [unit_of [get_full_name [get_property $path endpoint]]]
      if {![dict exists $units $unit]} { dict set units $unit [list 0 $slack] }
      lassign [dict get $units $unit] count worst
      dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
    }
    set worst [lindex [find_timing_paths -path_group $clock -corner slow -group_path_count 1] 0]
    set wns [expr {$worst eq "" ? 0.0 : [get_property $worst slack]}]
    puts $channel [format "  %-12s WNS %8.3f ns  TNS %11.3f ns  failing endpoints %d" $clock $wns $tns [llength $paths]]
    dict for {unit values} $units {
      puts $channel [format "    %-22s %6d endpoints, worst %8.3f ns" $unit {*}$values]
    }
  }
}
