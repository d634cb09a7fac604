foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# cells and pins over the power grid, which would hide them
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
