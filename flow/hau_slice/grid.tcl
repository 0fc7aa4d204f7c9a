# M5 supply straps of the slice, shared by the supply grid (pdn.tcl) and the register files'
# placement (macros.tcl): a VSS and a VDD strap a group, the groups 4.32 um apart from the core's
# west edge, the first group's first strap centred at the offset.
set ::slice_m5_width 0.12
set ::slice_m5_spacing 0.072
set ::slice_m5_pitch 4.32
set ::slice_m5_offset 1.08
