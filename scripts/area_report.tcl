# Standard-cell area by kind, macro and halo area, utilization, and the outline at the target
read_db $::env(RIE_DB)
source [file join [file dirname [info script]] .. flow plan.tcl]
set block [ord::get_db_block]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set target 0.56
set aspect 1.3

# Cell kinds by master and by the names that the tree builder and the repairs give
proc kind_of {inst master} {
  set cell [$master getName]
  set name [$inst getName]
  switch -glob -- $cell {
    sg13g2_fill_* { return fill }
    sg13g2_decap_* { return decap }
    sg13g2_antennanp { return antenna }
    sg13g2_tiehi - sg13g2_tielo { return tie }
    sg13g2_dlygate* { return hold }
    sg13g2_*df* - sg13g2_*dl* { return register }
    sg13g2_*lgcp* { return clock_gate }
  }
  switch -glob -- $name {
    clkbuf_* - clkload* - cts_* { return clock_tree }
    hold* { return hold }
    rebuffer* - split* - wire* - max_length* - max_cap* - load_slew* - gate_split* { return repair }
    input* - output* { return port_buffer }
  }
  if {[string match sg13g2_buf_* $cell] && [string first . $name] < 0} { return repair }
  return logic
}

set kinds {register clock_gate logic tie clock_tree repair port_buffer hold antenna fill decap}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set macro_area 0.0
set halo_area 0.0
set core [$block getCoreArea]
set halo [expr {round($plan::halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY]) / $dbu2}]
    set width [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
    set height [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
    set halo_area [expr {$halo_area + $width * double($height) / $dbu2}]
    continue
  }
  set kind [kind_of $inst $master]
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * double([$master getHeight]) / $dbu2}]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu2}]
}

# Report
set out [open $::env(RIE_OUT) w]
puts $out [format "%-12s %9s %14s" kind cells area_um2]
set cells 0
set cell_area 0.0
foreach kind $kinds {
  puts $out [format "%-12s %9d %14.1f" $kind $count($kind) $area($kind)]
  if {$kind ni {fill decap}} {
    incr cells $count($kind)
    set cell_area [expr {$cell_area + $area($kind)}]
  }
}
puts $out [format "%-12s %9d %14.1f" "placed" $cells $cell_area]
puts $out "(placed: every standard cell except fill and decap)"
puts $out ""

set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
puts $out [format "die             %.2f x %.2f um" [expr {[$die dx] / sqrt($dbu2)}] [expr {[$die dy] / sqrt($dbu2)}]]
puts $out [format "core            %.2f x %.2f um, %.0f um2" [expr {[$core dx] / sqrt($dbu2)}] \
  [expr {[$core dy] / sqrt($dbu2)}] $core_area]
puts $out [format "macros          %.0f um2" $macro_area]
puts $out [format "macros, halos   %.0f um2 (halo %.1f um, clipped to the core)" $halo_area $plan::halo]
puts $out [format "rows            %.0f um2" $row_area]
puts $out [format "utilization     %.1f%% (placed cells over rows)" [expr {100.0 * $cell_area / $row_area}]]
puts $out ""

# Outline at the target: rows for the placed cells at the target, plus the macros and halos, at
# height over width of 1.3, with the present margins from core to die
set need [expr {$cell_area / $target + $halo_area}]
set core_height [expr {sqrt($need * $aspect)}]
set core_width [expr {$need / $core_height}]
set margin_x [expr {([$die dx] - [$core dx]) / sqrt($dbu2)}]
set margin_y [expr {([$die dy] - [$core dy]) / sqrt($dbu2)}]
puts $out [format "outline at %.0f%%, %.1f:1: core %.0f x %.0f um (%.2f mm2), die %.0f x %.0f um" \
  [expr {100 * $target}] $aspect $core_width $core_height [expr {$need / 1e6}] \
  [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
close $out
puts [read [set channel [open $::env(RIE_OUT)]]][close $channel]
