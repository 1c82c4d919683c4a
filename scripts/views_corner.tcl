# Cell and SRAM libraries of each corner, with the names that sign-off gives the corners. With
# RIE_CORNER set, that corner's libraries are read; a session of several corners reads them itself
# with corner_libraries.
set corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]

proc corner_libraries {corner} {
  global corner_names sram_corners
  if {![dict exists $corner_names $corner]} { error "corner $corner is neither slow nor fast" }
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib]
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries $sram_dir/${sram}_[dict get $sram_corners $corner].lib
  }
  return $libraries
}

if {[info exists ::env(RIE_CORNER)]} {
  set corner $::env(RIE_CORNER)
  set libraries [corner_libraries $corner]
  set corner_name [dict get $corner_names $corner]
  foreach library $libraries { read_liberty $library }
}

# Parasitics of the database: a SPEF of this corner, an extraction in this session, or placement
# estimates for a database before routing
proc load_parasitics {} {
  global corner
  set source $::env(RIE_PARASITICS)
  if {$source eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  } elseif {$source eq "extract"} {
    extract_corner
  } elseif {[file exists $source]} {
    read_spef $source
  } else {
    error "parasitics: $source is neither placement, extract nor a SPEF file"
  }
}

# OpenRCX with the kit's rules, which are nominal only. As in sign-off, the slow corner takes the
# capacitance times 1.12 and the fast one times 0.88, written as the SPEF's capacitance unit.
proc extract_corner {} {
  global corner
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { puts "cut [$layer getName] [$layer getResistance] ohm" }
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set nominal $::env(RIE_SPEF_OUT).nominal
  write_spef $nominal
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set input [open $nominal]
  set output [open $::env(RIE_SPEF_OUT) w]
  set replaced 0
  while {[gets $input line] >= 0} {
    if {!$replaced && [regsub {^\*C_UNIT 1 PF$} $line "*C_UNIT $scale PF" line]} { set replaced 1 }
    puts $output $line
  }
  close $input
  close $output
  file delete $nominal
  if {!$replaced} { error "extract: no '*C_UNIT 1 PF' line in the written SPEF" }
  read_spef $::env(RIE_SPEF_OUT)
}
