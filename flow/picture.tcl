# Layout picture

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

# Read the views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
read_def $def_file

# Draw cells, macros and pins without wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -width 700 $png_file
puts "picture: $png_file"
