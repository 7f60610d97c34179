# A picture of a stage's DEF, drawn by OpenROAD.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -resolution 0.1 $::env(PICTURE_PNG)
