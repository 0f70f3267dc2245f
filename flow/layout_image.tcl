# ==============================================================================
# layout_image.tcl  Picture of the placed block from its DEF
# ==============================================================================

# The router's database cannot be read here, so the picture comes from the
# DEF that the stage wrote.
set layout_dir $::env(LAYOUT_DIR)
set def_file [file join $layout_dir detail_place.def]
set image_file [file join $layout_dir ddsfw_placed.png]
if {[info exists ::env(LAYOUT_IMAGE_DEF)]} { set def_file $::env(LAYOUT_IMAGE_DEF) }
if {[info exists ::env(LAYOUT_IMAGE)]} { set image_file $::env(LAYOUT_IMAGE) }

read_lef $::env(LAYOUT_TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $def_file

# The power straps would hide the cells, so they are left out of the
# picture.
save_image -width 800 -display_option {Nets/Power false} $image_file
puts "layout_image: $image_file"
