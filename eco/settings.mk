# Settings of the narrow outline, an ECO on the base's routed top

# Strip: a tenth of the base width (42.984 um), rounded up to two rows of 0.54 um, the base die's grid
export NARROW_STRIP_UM = 43.2
export NARROW_DIE_GRID_UM = 1.08

# Base database and constraints the ECO starts from
export NARROW_BASE_RESULTS = $(abspath $(BUILD))/hau_top/results
export NARROW_BASE_ODB = $(NARROW_BASE_RESULTS)/6_final.odb
