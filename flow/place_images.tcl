# Pictures of the placed block: cells, macros and pins, then the RUDY congestion estimate.
# openroad -gui with RIE_DB and RIE_IMAGES set (QT_QPA_PLATFORM=offscreen without a display).

read_db $::env(RIE_DB)
set out $::env(RIE_IMAGES)
file mkdir $out
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1400.0}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible false
save_image -resolution $resolution $out/placement.png

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution $resolution $out/grid.png
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution $resolution $out/rudy.png
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -resolution $resolution $out/density.png
exit
