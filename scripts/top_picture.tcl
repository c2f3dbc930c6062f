# Picture of a top database: macros, standard cells and, where routed, the
# signal wires, drawn by OpenROAD's viewer without a display.
#
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash scripts/top_picture.tcl
#
# with PICTURE_ODB (the database) and PICTURE_PNG (the file to write), and
# optionally PICTURE_WIDTH in pixels (3600) and PICTURE_AREA as
# "x0 y0 x1 y1" in um (the whole die). Fails on a missing database.

foreach name {PICTURE_ODB PICTURE_PNG} {
  if {![info exists ::env($name)]} {
    puts "top_picture: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(PICTURE_ODB)]} {
  puts "top_picture: FAIL no database $::env(PICTURE_ODB)"
  exit 1
}
read_db $::env(PICTURE_ODB)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 3600}]
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
# supply wires hide everything else
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V7" visible false
gui::set_display_controls "Layers/V8" visible false
save_image -area $area -width $width $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  puts "top_picture: FAIL no picture written"
  exit 1
}
puts "top_picture: wrote $::env(PICTURE_PNG)"
exit 0
