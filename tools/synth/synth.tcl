# Synthesis of one level: gatesyn tools/synth/synth.tcl LEVEL OUT_DIR RTL_FILES..

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# Libraries: slow corner, standard cells first (they set ps and fF), macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set standard_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend standard_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $standard_libs
read_liberty [lsort [glob $platform/lib/NLDM/fakeregfile_*.lib]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef [glob $platform/lef/fakeregfile_*.lef]
flow_source $platform/setRC.tcl

# Cells left out
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan swap in layout needs one for every flop.
# The narrow xp and x1p5 cells are the ones the platform bars from layout for pin access.
# Scan flops and clock gates come only from the scan swap and from the RTL's own instances.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers keep their names and polarity for equivalence and the sign-off register match.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# The slice stays a black box without its timing view, so synthesis takes its inputs as due at
# 0.6 of the period and its outputs as valid from 0.4. The view is left out because, with ideal
# clocks, its internal clock tree delay is taken off every slice input's required time, which the
# layout's clock tree makes up for, and because the top netlist must not change with the slice.
if {$level eq "hau_top"} {
    read_rtl -top hau_top -blackbox hau_slice $rtl_files
} else {
    read_rtl -top $level $rtl_files
}
link_design

# The RTL's clock gates stay as written, also one whose enable synthesis could prove constant.
set clock_gates [get_cells *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Constraints without the design rules on transition and fanout, which the layout's repair meets.
# Buffered here without placement, they cost the top 906 cells and its row channel's routes.
set source [open constraints/$level.func.sdc]
set constraints [open $out_dir/synth_input.sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^set_max_(transition|fanout)\M} $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_sdc -read_dir /opt/signoff $out_dir/synth_input.sdc

synthesize -stages $out_dir/stages

# Netlist and reports
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Threshold voltage shares, by count of standard cells
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
set shares [open $out_dir/vt.txt w]
dict for {flavour count} $counts {
    puts $shares [format "%-4s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $shares [format "%-4s %7d" all $total]
close $shares

# SLVT may take at most 28% of the cells; above that, raise leak_price in set_layout_estimate.
if {[dict get $counts SL] > 0.28 * $total} {
    puts stderr "Error: SLVT cells are over 28% of the standard cells of $level"
    exit 1
}
