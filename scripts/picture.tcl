# Layout picture

# Settings come from the environment: PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS with the partition's
# abstract for the top, and PICTURE_WIDTH in pixels. Qt needs QT_QPA_PLATFORM=offscreen without a display.
set def $::env(PICTURE_DEF)
set png [file normalize $::env(PICTURE_PNG)]
set extra_lefs [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

# Read the technology, the cells and the macros
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
foreach lef $extra_lefs {
    read_lef $lef
}

puts "picture: reading $def"
read_def $def

# Draw cells, macros and pins, and leave out the supply wiring and the taps, which hide the placement
# The display controls work only inside the viewer, so the drawing runs there and the viewer closes after it.
file delete $png
gui::show [join [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Misc/Detailed view" visible true} \
    [list save_image -width $width $png]] "\n"] false
if {![file exists $png]} {
    puts "picture: no image written"
    exit 1
}
puts "picture: wrote $png"
