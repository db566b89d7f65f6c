# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
# Draw at 1600 pixels unless a width is given
set width 1600
if { [info exists ::env(PICTURE_WIDTH)] } {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE)
puts "Picture written: $::env(PICTURE)"
