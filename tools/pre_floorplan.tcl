# Router settings before the floorplan

# Leave out the crosstalk cures
# Without them, repair still sharpens edges on nets into and over hardened blocks and on resets,
# which no limit asks for: at the top's global route that took 10,800 buffers on 8,734 such nets.
# The setting is kept in the database, so every later stage takes it.
set_signoff_parts -noise_cures 0

source $::env(PROJECT_DIR)/flow/barred_cells.tcl
