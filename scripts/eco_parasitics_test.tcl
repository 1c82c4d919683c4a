# Which SPEF files the ECO stage takes: six cases built in a scratch folder, each with the answer
# that rie_parasitics_of (flow/eco_parasitics.tcl) must give. RIE_SPOIL=mtime replaces it with the
# rule of commit f676e8e and before (any SPEF newer than the database), which must fail the case of
# a sign-off run on another database. Runs in tclsh; exit 0 only when every case gives its answer.
source [file join [file dirname [info script]] .. flow eco_parasitics.tcl]

if {[info exists ::env(RIE_SPOIL)] && $::env(RIE_SPOIL) eq "mtime"} {
  proc rie_parasitics_of {dir db} {
    set found [lindex [glob -nocomplain -directory $dir *.spef] 0]
    return [expr {$found ne "" && [file mtime $found] > [file mtime $db]}]
  }
}

set work $::env(RIE_WORK)
file delete -force $work
file mkdir $work

proc put {file text} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel $text
  close $channel
}

# Two databases, written before every SPEF
put $work/a.odb "database a"
put $work/b.odb "database b"
foreach db {a b} { file mtime $work/$db.odb [expr {[clock seconds] - 60}] }
set hash_a [rie_database_hash $work/a.odb]

# Sign-off's folder of a run on database a, another on neither, one with a spoiled report
foreach name {signoff_a signoff_other signoff_bad round_a plain} {
  put $work/$name/parasitics/slow_1p08V_125C.spef "*C_UNIT 1 PF"
  put $work/$name/parasitics/fast_1p32V_m40C.spef "*C_UNIT 1 PF"
}
put $work/signoff_a/report.json "{\"inputs\": {\"x/6_final.odb\": \"$hash_a\", \"y.sdc\": \"00\"}}"
put $work/signoff_other/report.json "{\"inputs\": {\"x/6_final.odb\": \"[string repeat 0 64]\"}}"
put $work/signoff_bad/report.json "{\"inputs\": "
put $work/round_a/parasitics/database.sha256 $hash_a

set cases [list \
  [list signoff_a a 1 "sign-off run on this database"] \
  [list signoff_a b 0 "sign-off run on another database"] \
  [list signoff_other a 0 "sign-off run on neither database"] \
  [list signoff_bad a 0 "unreadable sign-off report"] \
  [list round_a a 1 "round folder of this database"] \
  [list round_a b 0 "round folder of another database"] \
  [list plain a 0 "folder with no report and no hash"] ]

set failed 0
foreach case $cases {
  lassign $case folder db want what
  set got [rie_parasitics_of $work/$folder/parasitics $work/$db.odb]
  set verdict [expr {$got == $want ? "ok" : "WRONG"}]
  puts [format "%-34s expected %d, got %d  %s" $what $want $got $verdict]
  if {$got != $want} { incr failed }
}
puts "eco-parasitics-test: [expr {[llength $cases] - $failed}] of [llength $cases] cases right"
exit [expr {$failed ? 1 : 0}]
