# Floorplan of rie_top: macro rows, channels and pin segments, shared by the flow hooks and the checker

namespace eval plan {
  # Channel heights between the macro rows (um); the staging channel takes what is left of the core.
  #
  # Cell area by region, from a hierarchical synthesis of the RTL scaled by 1.31 to the placed area
  # (scan flops and tie cells), against the rows left after the macros and their halos:
  #   staging channel and the spines beside S0-S3: staging 527,000 um2, drain 101,000, AXI4 master
  #     122,000, so 0.98 mm2 of cells. The channel of 983 um gives 1.93 mm2 of rows and the two
  #     spines 0.16 mm2, so the rows are 47% full.
  #   middle band and the T0/T1 spine: merge 348,000, compactor 94,000, decoder 52,000, PackBits
  #     28,000, configuration 26,000, band input 14,000, sheet output 14,000, so 0.76 mm2 of cells.
  #     816.48 um (216 rows) gives 1.59 mm2 and the spine 0.08 mm2, so 45% full.
  #   lane channel and the A0-A3 spines: lanes 67,000, so 0.09 mm2 of cells, which the two spines
  #     (0.16 mm2) nearly hold alone. The channel is sized for the pins of A0 and A2 that run side
  #     by side to the spine, about 240 nets on Metal3 and Metal5: 102.06 um (27 rows).
  variable lane_channel 102.06
  variable middle_band 816.48
  variable halo 10.0

  variable sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
  variable sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist

  # Label, master, instance pattern, side, row, orientation
  variable macros [list \
    S0 $sram_1p {*u_staging?u_stage0?u_ram}  west north    R0 \
    S1 $sram_1p {*u_staging?u_stage1?u_ram}  east north    R0 \
    S2 $sram_1p {*u_staging?u_stage2?u_ram}  west staging  MX \
    S3 $sram_1p {*u_staging?u_stage3?u_ram}  east staging  MX \
    T0 $sram_2p {*u_compactor?u_tail0?u_ram} west tail     MX \
    T1 $sram_2p {*u_compactor?u_tail1?u_ram} east tail     MX \
    A0 $sram_2p {*u_lanes?u_acc0?u_ram}      west lane_top R0 \
    A1 $sram_2p {*u_lanes?u_acc1?u_ram}      east lane_top R0 \
    A2 $sram_2p {*u_lanes?u_acc2?u_ram}      west south    MX \
    A3 $sram_2p {*u_lanes?u_acc3?u_ram}      east south    MX]

  # Port pattern, edge, segment
  variable pins {
    m_axi_*      north north_spine
    s_band_*     west  middle_band
    m_sheet_*    east  middle_band
    clk_core     south south_spine
    clk_fabric   south south_spine
    rst_core_n   south south_spine
    rst_fabric_n south south_spine
    scan_en      south south_spine
    test_mode    south south_spine
    scan_in*     south south_spine
    scan_out*    south south_spine
  }

  proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }

  # Round to the 5 nm manufacturing grid
  proc grid {value} {
    return [expr {round($value / 0.005) * 0.005}]
  }

  proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "plan: master $name is not loaded" }
    return [list [um [$master getWidth]] [um [$master getHeight]]]
  }

  # Core box in um: x0 y0 x1 y1
  proc core {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # Bottom edge of each macro row above the core's south edge (um)
  proc rows {} {
    variable lane_channel
    variable middle_band
    variable sram_1p
    variable sram_2p
    lassign [core] x0 y0 x1 y1
    set height_1p [lindex [master_size $sram_1p] 1]
    set height_2p [lindex [master_size $sram_2p] 1]

    set rows [dict create south 0.0]
    dict set rows lane_top [expr {$height_2p + $lane_channel}]
    # T0/T1 sit back to back on A0/A1, where no pins face each other
    dict set rows tail [expr {[dict get $rows lane_top] + $height_2p}]
    dict set rows staging [expr {[dict get $rows tail] + $height_2p + $middle_band}]
    dict set rows north [expr {$y1 - $y0 - $height_1p}]
    if {[dict get $rows staging] + $height_1p >= [dict get $rows north]} {
      error "plan: the staging channel has no height left"
    }
    return $rows
  }

  # Planned lower-left corner of a macro (um)
  proc macro_location {master side row} {
    lassign [core] x0 y0 x1 y1
    lassign [master_size $master] width height
    set x [expr {$side eq "west" ? $x0 : $x1 - $width}]
    set y [expr {$y0 + [dict get [rows] $row]}]
    return [list [grid $x] [grid $y]]
  }

  # Extent of a pin segment along its edge (um)
  proc segment {name} {
    variable halo
    variable sram_1p
    variable sram_2p
    lassign [core] x0 y0 x1 y1
    set width_1p [lindex [master_size $sram_1p] 0]
    lassign [master_size $sram_2p] width_2p height_2p
    set rows [rows]
    switch $name {
      north_spine { return [list [expr {$x0 + $width_1p + $halo}] [expr {$x1 - $width_1p - $halo}]] }
      south_spine { return [list [expr {$x0 + $width_2p + $halo}] [expr {$x1 - $width_2p - $halo}]] }
      middle_band {
        return [list [expr {$y0 + [dict get $rows tail] + $height_2p + $halo}] \
          [expr {$y0 + [dict get $rows staging] - $halo}]]
      }
    }
    error "plan: unknown segment $name"
  }

  # Names of the ports that match a pattern
  proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
  }
}

namespace eval plan {
  # Clock port that reaches a register's clock pin through buffers, inverters and clock gates
  proc clock_root {iterm} {
    for {set hop 0} {$hop < 64} {incr hop} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return "" }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} { return "" }
      set inst [$driver getInst]
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
      if {$iterm eq "NULL"} { return "" }
    }
    return ""
  }
}

namespace eval plan {
  # Units held below the staging row during global placement; the staging logic, the drain and the
  # AXI4 master stay out of that region and so fill the staging channel and the north spine
  variable regions {
    lower {u_merge u_compactor u_decoder u_packbits u_sheet_out u_band_in u_config u_lanes u_core_reset}
  }

  # Box of a region (um). Global placement judges a region by its bounding box, and charges it with
  # every macro of the block, so one box serves.
  proc region_boxes {name} {
    variable halo
    lassign [core] x0 y0 x1 y1
    switch $name {
      lower { return [list [list $x0 $y0 $x1 [expr {$y0 + [dict get [rows] staging] - $halo}]]] }
    }
    error "plan: unknown region $name"
  }
}
