# ECO margins in ps; an ECO runs only where a corner misses these
set eco_setup_margin 0
set eco_hold_margin 2

# setup moves allowed on the routed database: only sizing and buffering, so that every
# change shows as a new or resized cell and its nets can be found again
set eco_setup_moves {size buffer}

# nets whose wires are renewed with every ECO, besides those of changed cells
set eco_extra_nets {}
