# ============================================================================
# picture.tcl    PNG of a layout stage from its DEF
# ============================================================================

# Run by openroad with QT_QPA_PLATFORM=offscreen, DEF_FILE naming the layout
# and STAGE the picture's name: build/flow/$STAGE.png.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                                                           : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file     $::env(DEF_FILE)
set stage        [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : [file rootname [file tail $def_file]]}]
set picture_dir  [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "build/flow"}]
set macro_lefs   {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}

# ============================================================================
# Layout
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro $macro_lefs {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# ============================================================================
# Picture
# ============================================================================

# The supply mesh would hide everything under it
set display {
  {Nets/Power               false}
  {Nets/Ground              false}
  {Misc/Instances/Pins      true}
  {Misc/Instances/Names     true}
  {Misc/Instances/Blockages true}
}

file mkdir $picture_dir
set die      [[ord::get_db_block] getDieArea]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set width_um [expr {double([$die dx]) / $dbu}]
set png      [file join $picture_dir $stage.png]
set options {}
foreach option $display {
  lappend options -display_option $option
}
save_image -resolution [expr {$width_um / 1600.0}] {*}$options $png
puts "picture: $png"
