foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# cells and pins over the power grid, which would hide them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
