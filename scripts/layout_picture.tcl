foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, without the supply mesh that would hide them.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)
