# Capacitance limits in the ECO stage
# repair_design leaves drivers over their capacitance limit on the routed database: in r27 it
# found 60, then 52 capacitance violations at its 20% margin and buffered none of the two that
# sign-off fails (u_compactor.cs_word1[51] Q at 314 fF against 300, an SRAM's A_DOUT[17] at
# 65.8 fF against 64). The flow's timing sees both with extracted parasitics, so the stage fixes
# what report_check_types lists: a standard cell is sized up to the next drive strength, a macro's
# output, or a cell that has no stronger size, gets a buffer at its pin.

# Margin on the wires' capacitance
# In r28 sign-off counted u_compactor.cs_word0[35] Q at 300.6 fF against 300 on a SPEF equal to the
# stage's, where the flow's report listed no pin, so the stage lists pins from copies of its SPEF
# with every capacitance (wires and coupling) scaled up by this factor.
set ::rie_capacitance_margin 1.03

# Pins over their limit with the margin, from scaled copies of the SPEF files of each corner (a
# dictionary of corner and file). The files read last are the scaled ones.
proc rie_capacitance_margin_violators {spef_files} {
  set pins {}
  dict for {corner file} $spef_files {
    set unit [lindex [exec grep -m1 {^\*C_UNIT} $file] 1]
    if {![string is double -strict $unit]} { utl::error FLW 73 "eco: no C_UNIT in $file" }
    set scaled [file join $::env(OBJECTS_DIR) eco_margin_$corner.spef]
    exec sed "0,/^\\*C_UNIT .*/s//*C_UNIT [expr {$unit * $::rie_capacitance_margin}] PF/" $file > $scaled
    rie_read_spef $corner $scaled
    lappend pins {*}[rie_capacitance_violators $corner]
    file delete $scaled
  }
  return $pins
}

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

# Mends the pins over their limit now, and those of the list given (pairs of pin and load, from
# rie_capacitance_margin_violators before the repair)
proc rie_repair_capacitance {{margin_pins {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach corner $::env(CORNERS) { lappend pins {*}[rie_capacitance_violators $corner] }
  lappend pins {*}$margin_pins
  set done [dict create]
  foreach {pin load} $pins {
    if {[dict exists $done $pin]} continue
    dict set done $pin $load
    set inst [rie_report_inst $pin]
    set port [string range $pin [expr {[string last / $pin] + 1}] end]
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 70 "eco: $pin has no net" }
    set cell ""
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { utl::error FLW 71 "eco: no size in $master ($pin)" }
      foreach next {2 4 8 16} {
        if {$next > $size && [get_lib_cells -quiet */$stem$next] ne ""} {
          set cell $stem$next
          break
        }
      }
    }
    if {$cell ne ""} {
      log_cmd replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
      puts "eco: $pin, $load pF, $master sized up to $cell"
    } else {
      # A macro's output, or a cell with no stronger size (r30: u_compactor.cs_word0[28] Q, already
      # sdfrbpq_2, over with the margin): a buffer at the pin takes the load. Below a macro's pin,
      # since its pins are on its bottom edge; at a cell's pin, where the legaliser puts it beside.
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {[[$inst getMaster] isBlock]} {
        set y [expr {[$box yMin] / double($dbu) - 5.0}]
      } else {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      # insert_buffer stops with a segmentation fault when no names are given
      set name capbuf_[regsub -all {[^A-Za-z0-9]+} [$inst getName]_$port _]
      log_cmd insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -net [get_nets [[$iterm getNet] getName]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      puts "eco: $pin, $load pF, $master buffered at ($x, $y)"
    }
  }
  return [dict size $done]
}
