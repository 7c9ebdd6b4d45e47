set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells are drawn only where a row is a few pixels high
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set plain [list \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Welltap} false} \
  -display_option {{Instances/Physical/Endcap} false}]
set stem [file rootname $::env(IMAGE_FILE)]

save_image -width $width {*}$plain $::env(IMAGE_FILE)
save_image -width $width {*}$plain \
  -display_option {{Heat Maps/Placement Density} true} ${stem}_density.png
save_image -width $width {*}$plain \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${stem}_rudy.png
