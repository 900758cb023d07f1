source $::env(LEVEL_SETTINGS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $extra_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# supply straps off, so that the cells show
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(PICTURE)]
