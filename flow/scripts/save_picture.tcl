# Layout picture
# The supply nets are left out, since the M8 and M9 straps of the top would hide everything under them.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
