# Layout picture of a DEF for the README
# Environment: PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS (technology LEF first)

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -width 640 $::env(PICTURE_PNG)
