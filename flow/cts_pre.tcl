# The SRAM clock pins leave the register tree here and get a branch of their own after it is built
set block [ord::get_db_block]
set ::rie_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::rie_sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
set sram_nets [lsort -unique [lmap pin $::rie_sram_clock_pins {lindex $pin 2}]]
puts "cts: [llength $::rie_sram_clock_pins] SRAM clock pins detached from $sram_nets"
if {[llength $::rie_sram_clock_pins] != 16 || [llength $sram_nets] != 1} {
  utl::error FLW 21 "cts: expected 16 SRAM clock pins on one net"
}

# Test enable, test mode and reset bypass trees, legalized before the clock tree
source [file join $::env(RIE_FLOW_DIR) control_trees.tcl]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
