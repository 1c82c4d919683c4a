# Antenna diodes beside the SRAMs' inputs and beside each gate that an SRAM output drives
#
# check_antennas and repair_antennas see only the routed metal outside a macro. Inside, an SRAM
# input's own wire already takes up to 41% of the kit's ratio (the LEF's ANTENNAPARTIALMETALAREA
# over ANTENNAGATEAREA gives up to 82 of 200 on Metal2), and a gate fed by an SRAM output has no
# driver diffusion on its net until the metal that reaches the macro's pin. A diode counts only from
# the metal that joins it, so each of these pins gets a sg13g2_antennanp of its own as near as a
# free site allows, before the net is routed: on the macro side just outside the halo, on the gate
# side beside the cell. An SRAM input tied to a constant needs none where its own tie cell stands
# within reach, since the tie cell's output diffusion protects it in the same way. Placed before
# routing, the diodes cover these nets whatever route they take; repair_antennas after routing
# still mends what check_antennas sees.
#
# rie_macro_diodes adds a diode only where none of its net lies near the pin, so the global route
# hook and the ECO stage call it again after their repairs, for nets that a new buffer split. It
# returns the new instances, placed but not legalized; rie_legalize_diodes places them on free sites
# with every other cell held where it is, and reports how far each pin's diode landed.

source [file join $::env(RIE_FLOW_DIR) plan.tcl]

namespace eval rie_diodes {
  variable master_name sg13g2_antennanp
  variable serial 0
  # Reach, as the larger of the x and y distances between the pin and the diode's centre. Outside an
  # SRAM's pin edge the first free row starts 12.6 to 15.2 um from the pins (the 10 um halo, then the
  # row grid), so a diode counts as beside a macro pin within about three rows of that (24 um), and
  # as beside a gate within about three rows (12 um). In a trial on r35's detailed placement the
  # legalizer put every diode within its reach but one, 26.5 um from its SRAM pin.
  variable macro_reach 24.0
  variable gate_reach 12.0
}

proc rie_diodes::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chebyshev distance in microns between an instance's centre and a point
proc rie_diodes::distance {inst point} {
  lassign [center [$inst getBBox]] x y
  lassign $point px py
  return [ord::dbu_to_microns [expr {max(abs($x - $px), abs($y - $py))}]]
}

proc rie_diodes::is_diode {inst} {
  variable master_name
  return [expr {[[$inst getMaster] getName] eq $master_name}]
}

# A tie cell's output is a diffusion of its own (0.30 um2 on sg13g2_tielo, 0.39 on sg13g2_tiehi, against
# the kit's 0.16), so a tie cell beside an SRAM input protects it as a diode does
proc rie_diodes::is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# The distance from the point to the nearest diode of the net, or to its tie cell where ties count;
# empty when the net has neither
proc rie_diodes::nearest {net point ties} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst] && !($ties && [is_tie $inst] && [$iterm isOutputSignal])} continue
    set distance [distance $inst $point]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

# Does the pin need no new diode? It has a tie cell within reach, or a diode within twice the reach:
# where free sites are scarce the legalizer puts a few diodes a little beyond the reach, and a second
# call (after a repair) must not add another beside each of them.
proc rie_diodes::covered {net point reach ties} {
  set diode [nearest $net $point 0]
  if {$diode ne "" && $diode <= 2 * $reach} { return 1 }
  if {!$ties} { return 0 }
  set tie [nearest $net $point 1]
  return [expr {$tie ne "" && $tie <= $reach}]
}

# A point just outside the macro's halo, across the edge nearest the pin
proc rie_diodes::outside_macro {macro point} {
  set box [$macro getBBox]
  lassign $point x y
  set step [ord::microns_to_dbu [expr {$plan::halo + 1.0}]]
  set gaps [list [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
    [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $side {
    left { return [list [expr {[$box xMin] - $step}] $y] }
    right { return [list [expr {[$box xMax] + $step}] $y] }
    bottom { return [list $x [expr {[$box yMin] - $step}]] }
    top { return [list $x [expr {[$box yMax] + $step}]] }
  }
}

proc rie_diodes::add {block net point} {
  variable master_name
  variable serial
  set master [[ord::get_db] findMaster $master_name]
  while {[$block findInst rie_diode_$serial] ne "NULL"} { incr serial }
  set inst [odb::dbInst_create $block $master rie_diode_$serial]
  lassign $point x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

proc rie_macro_diodes {} {
  set block [ord::get_db_block]
  set added {}
  set macro_pins 0
  set gate_pins 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} continue
      set pin [rie_diodes::center [$iterm getBBox]]
      if {[$iterm isInputSignal]} {
        incr macro_pins
        if {![rie_diodes::covered $net $pin $rie_diodes::macro_reach 1]} {
          set inst [rie_diodes::add $block $net [rie_diodes::outside_macro $macro $pin]]
          lappend added $inst
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {[[$inst getMaster] isBlock] || [rie_diodes::is_diode $inst] || ![$sink isInputSignal]} continue
          incr gate_pins
          set point [rie_diodes::center [$sink getBBox]]
          if {![rie_diodes::covered $net $point $rie_diodes::gate_reach 0]} {
            lappend added [rie_diodes::add $block $net $point]
          }
        }
      }
    }
  }
  utl::report "Macro diodes: [llength $added] added for $macro_pins SRAM inputs and $gate_pins gate inputs fed by SRAM outputs"
  return $added
}

# Free sites for the new diodes, every other placed cell held where it is; then the reach report
proc rie_legalize_diodes {added} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $added { dict set new [$inst getName] 1 }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
  rie_report_diode_reach
}

# The farthest diode (or tie cell) from its pin, and the pins whose nearest one the legalizer put
# beyond the reach, as a warning; a pin with none within twice the reach stops the stage
proc rie_report_diode_reach {} {
  set block [ord::get_db_block]
  set farthest(macro) 0.0
  set farthest(gate) 0.0
  set missing {}
  set beyond {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        set pins [list macro [rie_diodes::center [$iterm getBBox]] [$macro getName]/[[$iterm getMTerm] getName]]
      } elseif {[$iterm isOutputSignal]} {
        set pins {}
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {[[$inst getMaster] isBlock] || [rie_diodes::is_diode $inst] || ![$sink isInputSignal]} continue
          lappend pins gate [rie_diodes::center [$sink getBBox]] [$inst getName]/[[$sink getMTerm] getName]
        }
      } else {
        continue
      }
      foreach {kind point name} $pins {
        set nearest [rie_diodes::nearest $net $point [expr {$kind eq "macro"}]]
        set reach [set rie_diodes::${kind}_reach]
        if {$nearest eq "" || $nearest > 2 * $reach} {
          lappend missing "$name ([expr {$nearest eq {} ? {no diode} : [format %.1f $nearest]}])"
          continue
        }
        if {$nearest > $reach} { lappend beyond "$name ([format %.1f $nearest])" }
        if {$nearest > $farthest($kind)} { set farthest($kind) $nearest }
      }
    }
  }
  utl::report [format "Macro diodes: farthest %.1f um from an SRAM input (diode or tie cell), %.1f um from a gate fed\
    by an SRAM output" $farthest(macro) $farthest(gate)]
  if {[llength $beyond]} {
    utl::warn FLW 77 "[llength $beyond] pins with their nearest diode beyond reach: [lrange $beyond 0 9]"
  }
  if {[llength $missing]} {
    utl::error FLW 76 "[llength $missing] pins without a diode within twice the reach: [lrange $missing 0 9]"
  }
  return [list [llength $beyond] $farthest(macro) $farthest(gate)]
}
