# ----------------------------------------------------------------------------
# connect_supplies.tcl  Supply pins of cells added since the grid
# ----------------------------------------------------------------------------

# Buffers from placement and repair join no supply net by themselves. The
# rules of the power grid stay in the database, so applying them again is
# enough.
global_connect
