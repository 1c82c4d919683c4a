# Floorplan rules of rie_top on a placed database: openroad -exit with RIE_DB and RIE_CONFIG set

source [file join [file dirname [info script]] .. flow plan.tcl]
source [file join [file dirname [info script]] .. flow scan_trace.tcl]

set failures 0
proc fail {topic message} {
  incr ::failures
  puts "FAIL $topic: $message"
}
proc note {message} {
  puts "  $message"
}

foreach name {RIE_DB RIE_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup: $name must name an existing file"
    exit 2
  }
}
read_db $::env(RIE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set tolerance 1

# Flow settings
set settings [dict create]
set channel [open $::env(RIE_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $channel

puts "Routing layers"
foreach {key expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER TopMetal1} {
  if {![dict exists $settings $key]} {
    fail layers "$key is not set in $::env(RIE_CONFIG)"
  } elseif {[dict get $settings $key] ne $expected} {
    fail layers "$key is [dict get $settings $key], planned $expected"
  } else {
    note "$key $expected"
  }
}

# Nothing on TopMetal2: supply wires, pins and signal wires
set top2 [[$block getTech] findLayer TopMetal2]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top2} { incr shapes }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] &&
          [$decoder getLayer] eq $top2} { incr shapes }
    }
    odb::delete_dbWireDecoder $decoder
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top2} { incr shapes }
    }
  }
}
if {$shapes} { fail layers "$shapes shapes on TopMetal2" } else { note "no shape on TopMetal2" }

# Macros at their planned side, row and orientation, flush to their side
puts "Macros"
set expanded {}
foreach {label master pattern side row orient} $plan::macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    fail macro "$label: [llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]

  if {[$inst getOrient] ne $orient} { fail macro "$label [$inst getName] is [$inst getOrient], planned $orient" }
  set edge [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  if {abs($edge) > $tolerance} { fail macro "$label is [expr {$edge / double($dbu)}] um off the $side core edge" }
  lassign [plan::macro_location $master $side $row] x y
  if {abs([$box yMin] - round($y * $dbu)) > $tolerance} {
    fail macro "$label is at y [expr {[$box yMin] / double($dbu)}] um, planned $y um in row $row"
  }
  # The edge rows may stand off by less than a row, which the rail clearance of the halo can need
  set row_height [expr {round($plan::row_height * $dbu)}]
  if {$row eq "north" && [$core yMax] - [$box yMax] >= $row_height} { fail macro "$label is not at the north edge" }
  if {$row eq "south" && [$box yMin] - [$core yMin] >= $row_height} { fail macro "$label is not at the south edge" }
  note [format "%s %-28s %-2s %s %s at %.2f %.2f" $label [$inst getName] [$inst getOrient] $side $row \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

  # Halo and keep-out around the macro
  set halo [expr {round($plan::halo * $dbu)}]
  set instance_halo [$inst getHalo]
  if {$instance_halo eq "NULL"} {
    fail halo "$label has no halo"
  } elseif {min([$instance_halo xMin], [$instance_halo yMin], [$instance_halo xMax], [$instance_halo yMax]) < $halo} {
    fail halo "$label halo is narrower than $plan::halo um"
  }
  set keepout [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $keepout 0] && [$area yMin] <= [lindex $keepout 1] &&
        [$area xMax] >= [lindex $keepout 2] && [$area yMax] >= [lindex $keepout 3] && ![$blockage isSoft]} { set covered 1 }
  }
  if {!$covered} { fail halo "$label has no hard placement blockage over the macro and its halo" }
  lappend expanded [list $label {*}$keepout]
}

# No row inside a macro, its halo or the gap to the core edge, so that no cell can be legalized there.
# Cells are judged too once they are legalized; after global placement some (the tie cells at the
# macro pins among them) still lie over a halo or a macro edge.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
foreach area $expanded {
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps [lrange $area 1 end] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { incr rows }
  }
  if {$rows} { fail halo "$rows rows enter the keep-out of [lindex $area 0]" }
}
set row_height [[lindex [$block getRows] 0] getSite]
set site_width [$row_height getWidth]
set row_height [$row_height getHeight]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} { set legal 0; break }
}
if {!$legal} {
  note "cells are not legalized yet: keep-outs judged by their rows"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach area $expanded {
      if {[overlaps [lrange $area 1 end] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        if {[incr intruders] <= 5} { fail halo "cell [$inst getName] sits in the keep-out of [lindex $area 0]" }
      }
    }
  }
  if {$intruders > 5} { fail halo "[expr {$intruders - 5}] more cells in macro keep-outs" }
  if {!$intruders} { note "no cell in a macro keep-out" }
}

# Every Metal1 rail reaches the straps above it. The grid drops no via where a rail touches a macro
# halo, and in the first routed pass the rail above S2 and S3 was fed only from the spine, which gave
# the block's whole static drop. With straps of each net every 113.4 um, a rail with fewer than one
# via per 250 um has lost more than half of its feeds.
puts "Supply rails"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail grid "no supply net $name"
    continue
  }
  set rails {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set via_name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
        if {[string match via1_* $via_name]} {
          lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
        lappend rails [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set starved 0
  foreach rail $rails {
    lassign $rail x0 x1 y0 y1
    set length [expr {double($x1 - $x0) / $dbu}]
    if {$length < 150.0} continue
    set count 0
    foreach via $vias {
      lassign $via x y
      if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} { incr count }
    }
    if {$length / max($count, 1) > 250.0} {
      incr starved
      fail grid [format "%s rail at y %.2f um, %.0f um long, has %d vias to the straps" $name \
        [expr {double($y0 + $y1) / 2 / $dbu}] $length $count]
    }
  }
  note "$name: [llength $rails] rails, [llength $vias] Metal1 vias, $starved rails short of vias"
  if {![llength $rails]} { fail grid "$name has no Metal1 rails" }
}

# Every port on its planned edge and segment
puts "Pins"
set planned [dict create]
foreach {pattern edge segment} $plan::pins {
  lassign [plan::segment $segment] lo hi
  set count 0
  foreach name [plan::ports $pattern] {
    dict set planned $name 1
    incr count
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {![llength $boxes]} {
      fail pin "$name is not placed"
      continue
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      north { set touch [expr {[$box yMax] == [$die yMax]}]; set along $x }
      south { set touch [expr {[$box yMin] == [$die yMin]}]; set along $x }
      west  { set touch [expr {[$box xMin] == [$die xMin]}]; set along $y }
      east  { set touch [expr {[$box xMax] == [$die xMax]}]; set along $y }
    }
    set along [expr {$along / double($dbu)}]
    if {!$touch} {
      fail pin "$name is not on the $edge edge"
    } elseif {$along < $lo || $along > $hi} {
      fail pin [format "%s at %.2f um is outside the %s segment %.2f to %.2f um" $name $along $segment $lo $hi]
    }
  }
  note [format "%-13s %3d ports on the %s edge, %s %.2f to %.2f um" $pattern $count $edge $segment $lo $hi]
}
foreach bterm [$block getBTerms] {
  if {![dict exists $planned [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    fail pin "[$bterm getName] has no planned edge"
  }
}

# Utilization: cells over the rows left after the macros and halos are cut out. Fill and decap
# cells of a routed database only take up what is left, so they are not counted.
puts "Utilization"
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] ||
      [string match sg13g2_decap_* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
if {$row_area <= 0} {
  fail utilization "the block has no rows"
} else {
  set utilization [expr {100.0 * $cell_area / $row_area}]
  note [format "%.1f%% (cells %.0f um2 over free rows %.0f um2)" $utilization \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]
  # The outline is fixed for 56% on the routed design, tree, repair and hold cells included, so a
  # placed database only reports its figure
  if {[info exists ::env(RIE_FINAL)] && $utilization < 56.0} {
    fail utilization [format "%.1f%% is below 56%%, so the outline must shrink" $utilization]
  }
}

# Scan chains: eight, each in one clock domain, balanced, and no end on a synchronizer's first stage
puts "Scan chains"
set chains [[$block getDft] getScanChains]
if {![llength $chains]} {
  note "none stitched yet: count, domains, ends and lengths not judged"
} else {
  if {[llength $chains] != 8} { fail scan "[llength $chains] chains, 8 planned" }

  # The first flop of rie_sync and rie_reset_sync is the register stage, a name no other module uses
  set first_stages [dict create]
  set domains [dict create]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    dict incr domains [plan::clock_root $clock]
    if {[regexp {\.stage(\\\[[0-9]+\\\])?\$} [$inst getName]]} { dict set first_stages [$inst getName] 1 }
  }
  if {![dict size $first_stages]} {
    fail scan_end "no synchronizer first stage found, so chain ends cannot be judged"
  } else {
    note "[dict size $first_stages] synchronizer first stages"
  }

  set lengths [dict create]
  foreach chain $chains {
    set clocks [dict create]
    set members {}
    foreach partition [$chain getScanPartitions] {
      foreach list [$partition getScanLists] {
        foreach scan_inst [$list getScanInsts] {
          lappend members [[$scan_inst getInst] getName]
          set clock [[$scan_inst getInst] findITerm CLK]
          dict incr clocks [expr {$clock eq "NULL" ? "" : [plan::clock_root $clock]}]
        }
      }
    }
    set length [llength $members]
    if {[dict size $clocks] != 1 || [dict exists $clocks ""]} {
      fail scan "[$chain getName] mixes clock domains: $clocks"
    } else {
      note "[$chain getName] $length registers on [dict keys $clocks]"
      dict lappend lengths [dict keys $clocks] $length
    }

    # A first stage at the scan out end drives the port in every mode; both ends are held to the rule.
    # The ends are read from the netlist, since the stitching hook and the reorder after the tree
    # rewire chains that the stitcher's record keeps in its first order.
    if {!$length} {
      fail scan "[$chain getName] holds no register"
      continue
    }
    regexp {([0-9]+)$} [$chain getName] -> index
    set traced [rie_scan_trace $index [expr {$length + 1}]]
    if {[lsort [lmap inst $traced {$inst getName}]] ne [lsort $members]} {
      fail scan "[$chain getName] holds [llength $traced] registers between its ports, [llength $members] recorded"
    }
    set ends [list [[lindex $traced 0] getName] [[lindex $traced end] getName]]
    foreach end [lsort -unique $ends] {
      if {[dict exists $first_stages $end]} { fail scan_end "[$chain getName] ends on the synchronizer first stage $end" }
    }
  }

  # Balance as the stitching hook plans it: no chain longer than the shortest length that fits every
  # domain into eight chains, and the chains of one domain within 1% of each other
  set total [tcl::mathop::+ {*}[dict values $domains]]
  for {set planned [expr {max(1, $total / 8)}]} {1} {incr planned} {
    set count 0
    dict for {clock registers} $domains { incr count [expr {($registers + $planned - 1) / $planned}] }
    if {$count <= 8} break
  }
  dict for {clock members} $lengths {
    set longest [tcl::mathfunc::max {*}$members]
    set shortest [tcl::mathfunc::min {*}$members]
    set allowed [expr {max(1, int(ceil(0.01 * $longest)))}]
    if {$longest > $planned} {
      fail scan_balance "chains are not balanced: a $clock chain has $longest registers, above the $planned that fit the domains into 8 chains"
    }
    if {$longest - $shortest > $allowed} {
      fail scan_balance "chains are not balanced: the $clock chains hold $shortest to $longest registers, a spread above $allowed (1%)"
    } else {
      note "$clock: [llength $members] chain(s), $shortest to $longest registers, $planned at most, spread allowed $allowed"
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
