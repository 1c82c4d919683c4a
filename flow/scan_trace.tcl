# Registers of chain_N from scan_in[N] to scan_out[N], read from the netlist through buffers
proc rie_scan_trace {index limit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {[llength $flops] <= $limit} {
    if {$net eq "NULL"} { utl::error FLW 51 "scan: chain_$index is open after [llength $flops] registers" }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend ports [$bterm getName] }
    }
    if {[llength $ports]} {
      if {[lindex $ports 0] ne "scan_in\[$index\]" || [llength $ports] != 1} {
        utl::error FLW 52 "scan: chain_$index starts at [join $ports {, }]"
      }
      return $flops
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { utl::error FLW 51 "scan: net [$net getName] of chain_$index has no driver" }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 51 "scan: chain_$index runs into [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  utl::error FLW 51 "scan: chain_$index holds more than $limit registers, or a loop"
}

# First flop of a rie_sync or rie_reset_sync, the only registers named stage
proc rie_first_stage {inst} {
  return [regexp {\.stage(\\\[[0-9]+\\\])?\$} [$inst getName]]
}

# Input pin on the way to scan_out[N] that sits on the given net: the port buffer's, or a buffer's
# behind it. Empty when the way holds no buffer input on that net.
proc rie_scan_out_input {index net} {
  set block [ord::get_db_block]
  set hop_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  for {set hop 0} {$hop < 8} {incr hop} {
    set driver [$hop_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq $net} { return $input }
    set hop_net [$input getNet]
  }
  return ""
}
