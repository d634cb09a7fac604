# repair after routing: setup slack aimed for at the slow corner on extracted
# wires, in ps; the release's own margin is for placement and global routes
set eco_setup_margin 5
