foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# Supply and signal wires are left out, so that the clock tree's wires stand out over the cells.
save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(PNG)
