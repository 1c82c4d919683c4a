# Floorplan of rie_top: macro rows, channels and pin segments, shared by the flow hooks and the checker

namespace eval plan {
  # Channel heights between the macro rows (um); the staging channel takes what is left of the core.
  #
  # Placed cell area of the first routed pass (tree, repair and hold cells in, fill out), by band,
  # against the rows that the band had there:
  #   middle band with the S2/S3 row and its spine: 1.076 mm2 of cells, 64% of its rows
  #   staging channel with the S0/S1 row and its spine: 1.192 mm2, 59%
  #   lane channel, the A and T rows and their spines: 0.147 mm2
  # On the core of 2,080.32 x 2,706.48 um, with 20 um between the A0/A1 and T0/T1 rows, the middle
  # band and the staging channel share 1,790.8 um. Equal fill of the two (59.2% each before the lane
  # rows are counted) gives the middle band 848 um, so 846.72 um (224 rows) and the staging channel
  # 944.1 um.
  #
  # The lane channel is sized for the pins of A0 and A2 that run side by side to the spine, about 240
  # nets on Metal3 and Metal5: 102.06 um (27 rows).
  variable lane_channel 102.06
  variable middle_band 846.72
  variable halo 10.0
  # Macros never touch: A0/A1 and T0/T1 stand one halo on each side apart
  variable macro_gap 20.0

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

  # A Metal1 rail that touches a macro's halo gets no vias from the grid, so each halo edge inside the
  # core must fall well inside a row. The first routed pass had the first rail above S2 and S3 fed only
  # from the spine, which gave the whole static drop of the block (21 mV).
  variable row_height 3.78
  variable rail_clearance 0.6

  proc clear_of_rails {y height} {
    variable halo
    variable row_height
    variable rail_clearance
    lassign [core] x0 y0 x1 y1
    foreach edge [list [expr {$y - $halo}] [expr {$y + $height + $halo}]] {
      if {$edge <= 0.0 || $edge >= $y1 - $y0} continue
      set offset [expr {fmod($edge, $row_height)}]
      if {$offset < $rail_clearance || $offset > $row_height - $rail_clearance} { return 0 }
    }
    return 1
  }

  # Nearest place for a macro row at or beyond y (um above the core's south edge), in 5 nm steps
  proc snap_row {y height direction} {
    for {set step 0} {$step < 800} {incr step} {
      set candidate [expr {$y + $direction * $step * 0.005}]
      if {[clear_of_rails $candidate $height]} { return [grid $candidate] }
    }
    error "plan: no row position near $y clears the rails"
  }

  # Bottom edge of each macro row above the core's south edge (um)
  proc rows {} {
    variable lane_channel
    variable middle_band
    variable macro_gap
    variable sram_1p
    variable sram_2p
    lassign [core] x0 y0 x1 y1
    set height_1p [lindex [master_size $sram_1p] 1]
    set height_2p [lindex [master_size $sram_2p] 1]

    set rows [dict create]
    dict set rows south [snap_row 0.0 $height_2p 1]
    dict set rows lane_top [snap_row [expr {[dict get $rows south] + $height_2p + $lane_channel}] $height_2p 1]
    # T0/T1 sit back to back on A0/A1, where no pins face each other
    dict set rows tail [snap_row [expr {[dict get $rows lane_top] + $height_2p + $macro_gap}] $height_2p 1]
    dict set rows staging [snap_row [expr {[dict get $rows tail] + $height_2p + $middle_band}] $height_1p 1]
    dict set rows north [snap_row [expr {$y1 - $y0 - $height_1p}] $height_1p -1]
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
