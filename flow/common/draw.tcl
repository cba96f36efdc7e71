# Picture of a layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Leave out M5, whose supply straps would hide the cells
save_image -resolution 0.05 -display_option {Layers/M5 false} $::env(IMAGE)
