# Slice supply grid on M1 to M5, with its M5 straps as pins for the top to join from above

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_SCRIPTS)/hau_slice/grid.tcl

# Rails and straps
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $::slice_m5_width -spacing $::slice_m5_spacing \
  -pitch $::slice_m5_pitch -offset $::slice_m5_offset
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# Register files, whose supply pins run across them on M4
set regfiles {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst isBlock] && $master ni $regfiles } {
    lappend regfiles $master
  }
}
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfiles \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid regfiles -layers {M4 M5}
