# A picture of a stage's DEF, drawn by OpenROAD.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply mesh covers the block on M8 and M9, so it is left out, and the banks, cells and
# signal wires below it can be seen.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
