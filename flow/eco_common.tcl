# Parasitics
# Sign-off writes '|' between the parts of a name when a name holds '/'
proc rie_read_spef {corner file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  log_cmd read_spef -corner $corner $file
  sta::set_path_divider /
}

# Extraction as sign-off runs it: cut resistances of the technology LEF in place of the flow's
# set_layer_rc values, which the database holds, and the nominal capacitance scaled by 1.12 at the
# slow corner and 0.88 at the fast one. It runs in a session of its own, because the extractor
# rewrites the wires it reads, and the router then stops on them (DRT-1010).
proc rie_extract {odb stem} {
  set channel [open $stem.tcl w]
  puts $channel [list read_db $odb]
  puts $channel {
    set layer ""
    foreach line [split [read [set lef [open $::env(TECH_LEF)]]][close $lef] \n] {
      if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
        set layer [[ord::get_db_tech] findLayer $name]
      } elseif {[regexp {^\s*END\s} $line]} {
        set layer ""
      } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
        && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
      }
    }
    define_process_corner -ext_model_index 0 X
  }
  puts $channel [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $channel [list write_spef $stem.spef]
  close $channel
  log_cmd exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $stem.tcl > $stem.log 2>@1

  set files {}
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $stem.spef > ${stem}_$corner.spef
    dict set files $corner ${stem}_$corner.spef
  }
  file delete $stem.spef
  return $files
}

# Slack at both corners, with the slow corner's by clock and unit
proc rie_figures {channel title} {
  puts $channel $title
  foreach corner $::env(CORNERS) {
    puts $channel [format "  %-4s setup WNS %7.3f ns  TNS %10.3f ns    hold WNS %7.3f ns  TNS %9.3f ns" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  report_slack $channel "  by clock and unit, slow corner"
  flush $channel
}

