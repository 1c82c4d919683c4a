# No taps on IHP; rows are cut under each macro and its halo
source [file join [file dirname [info script]] plan.tcl]
cut_rows -halo_width_x $plan::halo -halo_width_y $plan::halo
