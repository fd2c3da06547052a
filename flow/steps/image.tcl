foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The picture is drawn three times larger than it is kept, because cells under a pixel are not drawn. The supply
# grid and the routing are left out, so the cells and macros can be seen.
set die [[ord::get_db_block] getDieArea]
set width [expr {round(2400.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(FLOW_IMAGE)
