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

# execute_dft_plan may end a chain on a synchronizer's first stage, which would then take scan_in or
# drive scan_out straight from the pin, and the crossing check rejects that. Such a register moves
# into the middle of its chain: its neighbour takes its place at the end.
source [file join [file dirname [info script]] scan_trace.tcl]

foreach chain [[$block getDft] getScanChains] {
  regexp {([0-9]+)$} [$chain getName] -> index
  set order [rie_scan_trace $index 100000]
  set moved 0
  foreach end {first last} {
    while {[rie_first_stage [set stage [lindex $order [expr {$end eq "first" ? 0 : "end"}]]]]} {
      if {[llength $order] < 8 || $moved >= 8} {
        utl::error FLW 5 "scan: chain_$index cannot move [$stage getName] off its end"
      }
      set after [lindex $order [expr {[llength $order] / 2}]]
      set stage_in [[$stage findITerm SCD] getNet]
      set stage_out [[$stage findITerm Q] getNet]
      set middle_in [[$after findITerm SCD] getNet]

      # The end's neighbour takes the stage's place at the port
      if {$end eq "first"} {
        set next [[lindex $order 1] findITerm SCD]
        if {[$next getNet] ne $stage_out} { utl::error FLW 5 "scan: chain_$index has a buffer after [$stage getName]" }
        $next disconnect
        $next connect $stage_in
      } else {
        # scan_out has its port buffer by now, whose input is the stage's output net
        set port_in [rie_scan_out_input $index $stage_out]
        if {$port_in eq ""} { utl::error FLW 5 "scan: scan_out\[$index\] is not buffered from [$stage getName]" }
        $port_in disconnect
        $port_in connect $stage_in
      }

      # The stage between the middle register and the one before it
      [$stage findITerm SCD] disconnect
      [$stage findITerm SCD] connect $middle_in
      [$after findITerm SCD] disconnect
      [$after findITerm SCD] connect $stage_out

      set order [rie_scan_trace $index 100000]
      incr moved
    }
  }
  if {$moved} {
    puts "scan: chain_$index, $moved synchronizer first stage(s) moved off the chain's ends"
  }
}
