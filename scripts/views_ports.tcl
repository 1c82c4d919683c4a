# Port paths of rie_top, shared by the checks of its timing models and of its hand-off constraints

# Worst setup and hold slack of every port path: from each data input, to each output
proc port_slacks {ports} {
  set result {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
      }
      set slack none
      foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} { set slack $value }
      }
      lappend result [list $name $direction $check $slack]
    }
  }
  return $result
}

proc data_ports {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
  }
  return $ports
}

# Class of a data port, by interface and direction, as the OCV margins of the timing models name it
proc port_class {name direction} {
  foreach {pattern interface} {s_band_* band m_sheet_* sheet m_axi_* axi scan_* scan rst_* reset} {
    if {[string match $pattern $name]} { return ${interface}_$direction }
  }
  error "port $name belongs to no class"
}

# {class {check ns}} of one corner from the models' OCV margins file (lines: corner class check
# margin_ps largest_ps)
proc read_margins {file corner} {
  set margins {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 3]]} { error "$file: unparsed line '$line'" }
    lassign $line margin_corner class check margin
    if {$margin_corner eq $corner} { dict set margins $class $check [expr {$margin / 1000.0}] }
  }
  close $channel
  if {![dict size $margins]} { error "$file: no margin for the $corner corner" }
  return $margins
}
