# Cells that placement and repair add join the supplies at once, so that every
# saved database has each supply pin on its net.
global_connect
