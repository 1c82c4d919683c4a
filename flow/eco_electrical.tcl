# Capacitance limits in the ECO stage
# repair_design leaves drivers over their capacitance limit on the routed database: in r27 it
# found 60, then 52 capacitance violations at its 20% margin and buffered none of the two that
# sign-off fails (u_compactor.cs_word1[51] Q at 314 fF against 300, an SRAM's A_DOUT[17] at
# 65.8 fF against 64). The flow's timing sees both with extracted parasitics, so the stage fixes
# what report_check_types lists: a standard cell is sized up to the next drive strength, a macro's
# output gets a buffer below its pin.

# Driver pins over their capacitance limit at a corner, from report_check_types, as pairs of pin name
# and load in pF. A line that is not part of the report's known layout stops the stage.
proc rie_capacitance_violators {corner} {
  set file [file join $::env(OBJECTS_DIR) eco_capacitance_$corner.txt]
  report_check_types -max_capacitance -violators -corner $corner -digits 4 > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin load]} {
      utl::error FLW 68 "eco: unparsed line in $file: $line"
    }
    lappend pins $pin $load
  }
  return $pins
}

# The instance of a reported pin: the report leaves out the escapes of the database's names
proc rie_report_inst {pin} {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  utl::error FLW 69 "eco: no instance for the reported pin $pin"
}

proc rie_repair_capacitance {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fixed 0
  foreach corner $::env(CORNERS) {
    foreach {pin load} [rie_capacitance_violators $corner] {
      set inst [rie_report_inst $pin]
      set port [string range $pin [expr {[string last / $pin] + 1}] end]
      set iterm [$inst findITerm $port]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 70 "eco: $pin has no net" }
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[$box yMin] / double($dbu) - 5.0}]
        # insert_buffer stops with a segmentation fault when no names are given
        set name capbuf_[regsub -all {[^A-Za-z0-9]+} [$inst getName]_$port _]
        log_cmd insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -net [get_nets [[$iterm getNet] getName]] \
          -location [list $x $y] -buffer_name $name -net_name ${name}_net
        puts "eco: $pin, $load pF at $corner, buffered at ($x, $y)"
      } else {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { utl::error FLW 71 "eco: no size in $master ($pin)" }
        set cell ""
        foreach next {2 4 8 16} {
          if {$next > $size && [get_lib_cells -quiet */$stem$next] ne ""} {
            set cell $stem$next
            break
          }
        }
        if {$cell eq ""} { utl::error FLW 72 "eco: no stronger cell than $master for $pin" }
        log_cmd replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
        puts "eco: $pin, $load pF at $corner, $master sized up to $cell"
      }
      incr fixed
    }
  }
  return $fixed
}
