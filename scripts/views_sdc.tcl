# Hand-off constraints of one mode: sign-off's SDC of that mode read on the final database, with the
# slow and the fast corner's parasitics loaded together, and written out by OpenSTA. The written file
# sources nothing and calls no procedure: each port budget counts from one register clock pin, the
# one nearest the mean clock arrival at both corners (at_mean_arrival with two corners loaded), so
# that a chip timing the block at either corner computes the budget's reference itself.
#
# Environment: RIE_DB, RIE_SPEF_SLOW, RIE_SPEF_FAST, RIE_SDC (sign-off's SDC of the mode),
# RIE_MODE (func or shift), RIE_OUT (the written SDC).
source [file join [file dirname [info script]] views_corner.tcl]

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $corner] { read_liberty -corner $corner $library }
}
read_db $::env(RIE_DB)
foreach corner $corners { read_spef -corner $corner $::env(RIE_SPEF_[string toupper $corner]) }

set ::clock_tree_built 1
read_sdc $::env(RIE_SDC)
set_propagated_clock [all_clocks]

set raw $::env(RIE_OUT).raw
write_sdc -no_timestamp $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw

# The written file must stand alone: every reference pin resolved, nothing sourced. Object names,
# in braces, may hold dollars and brackets.
regsub -all {\{[^{}]*\}} $text {{}} bare
foreach {pattern what} {
  {\msource\M} "a source command"
  {\mproc\M} "a procedure"
  {\$} "a variable"
  {(^|[\s\{"])/} "an absolute path"
} {
  if {[regexp -line -- $pattern $bare line]} { error "views_sdc: the written SDC holds $what: '$line'" }
}
if {![regexp -- {-reference_pin} $text]} { error "views_sdc: no port budget has a reference pin" }

set names [dict create func "functional mode" shift "scan shift"]
set mode $::env(RIE_MODE)
if {![dict exists $names $mode]} { error "views_sdc: mode $mode is neither func nor shift" }
set header [list \
  "# rie_top hand-off constraints, [dict get $names $mode] ($mode), for the corners [join [lmap corner $corners {dict get $corner_names $corner}] { and }]" \
  "# Written by make views (scripts/views_sdc.tcl) from [file tail $::env(RIE_DB)] of [file tail [file dirname $::env(RIE_DB)]]\
    with sign-off's constraints of the mode and the SPEF of each corner; not edited by hand." \
  "# Port budgets count from the register clock pin nearest the mean clock arrival at both corners." \
  "# Load with the block's netlist as the design, or under current_instance at the chip."]
set channel [open $::env(RIE_OUT) w]
puts -nonewline $channel "[join $header \n]\n$text"
close $channel
