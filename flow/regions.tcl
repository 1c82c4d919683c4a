# A region that holds the middle band and lane logic below the staging row during global placement.
# Wirelength alone pulled the merge sources next to the AXI4 master in the staging channel and pushed
# the staging logic into the middle band, far from its macros' pins. The region is removed after
# global placement.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers keep their unit's name; the gates between them do not. Global placement keeps every cell
# outside a group out of the region, inclusive as it is, so each unnamed gate joins the side of most
# of its neighbours.
set label [dict create]
foreach {name units} $plan::regions {
  foreach unit $units { dict set region_of $unit $name }
}
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set parts [split [$inst getName] .]
  if {[llength $parts] > 1} {
    set unit [lindex $parts 0]
    dict set label $inst [expr {[dict exists $region_of $unit] ? [dict get $region_of $unit] : "free"}]
  } else {
    lappend unnamed $inst
  }
}
set neighbours [dict create]
foreach inst $unnamed {
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 16} continue
    foreach pin $pins { lappend near [$pin getInst] }
  }
  dict set neighbours $inst $near
}
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  foreach inst $unnamed {
    if {[dict exists $label $inst]} continue
    set votes [dict create]
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $label $other]} { dict incr votes [dict get $label $other] }
    }
    if {![dict size $votes]} continue
    dict set label $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    incr changed
  }
  if {!$changed} break
}

foreach {name units} $plan::regions {
  set region [odb::dbRegion_create $block $name]
  foreach box [plan::region_boxes $name] {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  dict for {inst value} $label {
    if {$value eq $name} {
      $group addInst $inst
      incr members
    }
  }
  puts "region $name: $members cells of $units"
  if {!$members} { utl::error FLW 5 "region $name has no cells" }
}
