# Layout picture

source [file join [file dirname [info script]] config.tcl]

set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/7_place.def"}]
set png_file [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$build_dir/7_place.png"}]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Show cells, macros, pins and the straps, with the rails hidden
set options {}
foreach option {
  {Layers/M1 false}
  {Layers/M2 false}
  {Layers/M3 false}
  {Layers/M6 false}
  {Layers/M7 false}
  {Instances/Physical/* false}
  {Tracks/* false}
  {Blockages/Placement false}
  {Blockages/Routing false}
} {
  lappend options -display_option $option
}
save_image -width 1000 {*}$options $png_file
puts "picture $png_file"
