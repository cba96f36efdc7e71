# Picture of a layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Scale to a whole number of sites a pixel
# Cell edges then fall on a few fixed phases of the pixel grid, which keeps the
# picture sharp and the PNG small. The die takes at most 1500 pixels across.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set sites [expr {double([[$block getDieArea] dx]) / $site_width}]
set resolution [expr {ceil($sites / 1500) * $site_width / $dbu}]

# Show cells however small, and hide the supply nets, taps and cell pins
save_image -resolution $resolution \
    -display_option {{Misc/Detailed view} true} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {{Instances/Physical/*} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
puts [format "draw: %s at %.3f um a pixel" $::env(IMAGE) $resolution]
