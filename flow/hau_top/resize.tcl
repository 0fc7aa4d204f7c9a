# The placement's repair of slew and load works to the cells' own 320 ps transition limit, as on the
# global routes (see route_timing.tcl). Buffered to the constraints' 250 ps on placement estimates,
# the long wires of the row channel took three times the buffers, and the crowd that they made in
# the channel's east end sent the clock trunk round it.
set_max_transition -data_path 320 [all_clocks]
