# Picture of the clip flag patch

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the cells and the patch's wires alone, over the strip and the channel that the patch spans
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
select -type Net -name eco_clip_* -highlight 0
select -type Net -name u_registers.shift_registers* -highlight 1
select -type Inst -name spare_* -highlight 2
save_image -area {650 500 2150 1450} -width 1600 $::env(PICTURE)
puts "Picture written: $::env(PICTURE)"
