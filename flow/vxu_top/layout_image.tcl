foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# The supply straps cover the whole die on M7 to M9, so they are left out to show the cells and signal wires.
save_image -width 960 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PNG)
