# Parasitics of this database only
# A folder's SPEF files are taken only when they are proved to be of the database: the folder holds
# database.sha256 with the database's hash (written by the round driver for a round's extraction),
# or its parent holds sign-off's report.json with the hash among the run's inputs (sign-off's
# parasitics folder, as views.mk finds them). Anything else, an unreadable report included, is not
# proof, and the caller extracts. Sign-off's folder of a run on another database is so left out.
proc rie_database_hash {db} {
  return [lindex [exec sha256sum $db] 0]
}

proc rie_parasitics_of {dir db} {
  set hash [rie_database_hash $db]
  set stamp $dir/database.sha256
  if {[file exists $stamp]} {
    set recorded [string trim [read [set channel [open $stamp]]][close $channel]]
    return [expr {$recorded eq $hash}]
  }
  set report [file dirname $dir]/report.json
  if {![file exists $report]} { return 0 }
  if {[catch {
    exec python3 -c {import json, sys; print(int(sys.argv[2] in json.load(open(sys.argv[1]))["inputs"].values()))} \
      $report $hash
  } found]} {
    puts "eco: $report unreadable, parasitics not taken from $dir: $found"
    return 0
  }
  return [expr {$found eq "1"}]
}
