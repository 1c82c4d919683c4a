# Scan stitching after the first global placement, on the block's own scan ports
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set chains 8

# Registers of each clock domain; a chain never mixes them
set domains [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  dict incr domains [plan::clock_root $clock]
}
puts "scan registers by clock: $domains"
if {[dict exists $domains ""]} { utl::error FLW 3 "scan: [dict get $domains {}] registers with no clock port" }

# Shortest length that fits every domain into the chain count
set total [tcl::mathop::+ {*}[dict values $domains]]
for {set length [expr {$total / $chains}]} {1} {incr length} {
  set count 0
  dict for {clock registers} $domains { incr count [expr {($registers + $length - 1) / $length}] }
  if {$count <= $chains} break
}

set_dft_config -max_length $length -clock_mixing no_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_config
execute_dft_plan

set stitched [llength [[$block getDft] getScanChains]]
if {$stitched != $chains} { utl::error FLW 4 "scan: $stitched chains stitched, $chains planned" }

# The RTL ties scan_out low until stitching; those tie cells now drive nothing
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}
