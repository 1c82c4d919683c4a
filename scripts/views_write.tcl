# Timing model of one corner, and with RIE_LEF the abstract and the port list of the database
source [file join [file dirname [info script]] views_corner.tcl]

read_db $::env(RIE_DB)
load_parasitics

# The SDC has no driving cells and no output loads. write_timing_model would count the clock
# port's driver into every arc, and the loads into the output tables, where the chip's own load is
# added again. Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(RIE_SDC)
set_propagated_clock [all_clocks]

# Generator line on top of each view, with nothing that changes between runs
proc add_header {file line} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel "$line\n$text"
  close $channel
}
set origin "written by make views (scripts/views_write.tcl) from [file tail $::env(RIE_DB)] of [file tail [file dirname $::env(RIE_DB)]]"

# The margins that the chip keeps on the input checks when it times the model with OCV, which a
# model can't carry (scripts/views_ocv_margins.py)
set margin_text ""
if {[info exists ::env(RIE_MARGINS)]} {
  source [file join [file dirname [info script]] views_ports.tcl]
  set kept {}
  dict for {class checks} [read_margins $::env(RIE_MARGINS) $corner] {
    set values [lmap check {setup hold} {format %.0f [expr {[dict get $checks $check] * 1000}]}]
    if {[lsort -unique $values] ne "0"} { lappend kept "$class [join $values /]" }
  }
  set margin_text "; with the block's 5% OCV at the chip, keep these margins in ps (setup/hold) on its port checks:\
    [expr {[llength $kept] ? [join $kept {, }] : "none"}], and none on the other classes\
    ([file tail $::env(RIE_MARGINS)])"
}

write_timing_model -library_name rie_top_$corner -cell_name rie_top $::env(RIE_LIB)
add_header $::env(RIE_LIB) "/* rie_top timing model, $corner_name, functional mode, $origin$margin_text */"

if {![info exists ::env(RIE_LEF)]} { exit }

# Netlist of the database with every cell that has a signal pin. The flow's final netlist leaves
# out the antenna diodes as physical cells, while the SPEF holds their pins; read with it, the ports
# whose nets carry a diode were timed up to 0.19 ns away from the database.
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} { set signal 1; break } }
    if {!$signal} { lappend removed [$master getName] }
  }
}
write_verilog -remove_cells $removed $::env(RIE_NETLIST)

# Every layer that the block uses is closed over its whole area, so the chip routes only on TopMetal2
write_abstract_lef -bloat_occupied_layers $::env(RIE_LEF)
add_header $::env(RIE_LEF) "# rie_top abstract, $origin"

# Ports as the database has them, for the abstract's check
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set channel [open $::env(RIE_PORTS) w]
set die [$block getDieArea]
puts $channel [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {double($value) / $units}}]]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $channel [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$term getName] [$term getIoType] [$term getSigType] \
        [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $units}}]]
    }
  }
}
close $channel
