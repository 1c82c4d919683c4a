# Layer parasitics for the flow's estimates, set to agree with sign-off's extraction
#
# Resistance per um is the extraction rules' value for a minimum-width wire, and cut resistance is the
# technology LEF's, as sign-off takes them. TopMetal1 keeps the LEF's values, as on the platform.
# The platform's capacitance, on the wires of the first routed pass, came out at 0.80 to 0.84 of
# sign-off's slow-corner extraction (median by net over 5,250 nets above 300 um, global-route
# estimates) and 0.87 to 1.0 with placement estimates. Sign-off scales its extraction by 1.12 at the
# slow corner and 0.88 at the fast one, so the capacitance here is the platform's times 1.22 and 0.96
# on the layers, and 1.08 and 0.85 for placement estimates.
#
# Metal5 takes Metal4's capacitance. The platform gives Metal5 half of Metal4's (0.086 against 0.166
# fF/um), but the extraction rules that sign-off uses (the flow's OpenRCX patterns) give the two layers
# the same coupling and ground capacitance at every spacing to within 5%. The one median above hid
# this, since few nets run far on Metal5. The long nets of the failing staging paths do: in r20 one of
# them carried 0.226 fF/um extracted on Metal4 and Metal5, where this file counted 0.105 for Metal5 at
# the slow corner.

set rie_scale [dict create slow {1.22 1.08} fast {0.96 0.85}]

proc rie_set_rc {corner layer_scale wire_scale} {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach {layer resistance capacitance} {
    Metal1    6.875e-4  1e-10
    Metal2    4.4e-4    1.69121e-4
    Metal3    4.4e-4    1.82832e-4
    Metal4    4.4e-4    1.66454e-4
    Metal5    4.4e-4    1.66454e-4
  } {
    set_layer_rc {*}$corner_args -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $layer_scale}]
  }
  foreach {via resistance} {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3} {
    set_layer_rc {*}$corner_args -via $via -resistance $resistance
  }
  set_wire_rc {*}$corner_args -signal -resistance 4.4e-4 -capacitance [expr {1.73072e-4 * $wire_scale}]
  set_wire_rc {*}$corner_args -clock -resistance 4.4e-4 -capacitance [expr {1.44812e-4 * $wire_scale}]
}

# Sessions with one corner take the slow values
if {[sta::find_scene slow] ne "NULL" && [sta::find_scene fast] ne "NULL"} {
  dict for {corner scale} $rie_scale { rie_set_rc $corner {*}$scale }
} else {
  rie_set_rc "" {*}[dict get $rie_scale slow]
}
