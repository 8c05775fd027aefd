# Layout picture of a database
# Usage: openroad -no_init -no_splash -exit scripts/layout_picture.tcl with
# PICTURE_ODB, PICTURE_PNG and PICTURE_PIXELS (image height) in the environment.

foreach name {PICTURE_ODB PICTURE_PNG PICTURE_PIXELS} {
  if {![info exists ::env($name)]} {
    puts "layout_picture: $name is not set"
    exit 2
  }
}

read_db $::env(PICTURE_ODB)
set ::picture_height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]

# Draw cells and signal wires, leave out the supply nets
proc save_picture {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr {$::picture_height / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
}

gui::show "save_picture" false
if {![file exists $::env(PICTURE_PNG)]} {
  puts "layout_picture: no image was written"
  exit 1
}
puts "layout_picture: wrote $::env(PICTURE_PNG)"
