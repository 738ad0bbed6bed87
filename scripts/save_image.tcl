set def $::env(IMAGE_DEF)
set stem $::env(IMAGE_STEM)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def

# cells, macros and pins, without the power grid
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stem.png
