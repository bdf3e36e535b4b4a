# Layout picture from a DEF, drawn by OpenROAD without a display
foreach lef [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros over the outline, without the supply wiring that hides them
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
