# Plain flops become muxed scan flops, so that placement and timing see the final cells

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" } {
  utl::error FLW 731 "The design has no scan_en port to drive the scan flops."
}
set enable_net [$scan_enable getNet]

# The scan flop has only QN, as the plain flop that synthesis maps to. Each scan input is tied to
# its own flop's output until the chains are stitched by location after global placement.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if { $output eq "NULL" } {
      set output [odb::dbNet_create $block ${name}_unused]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm QN] connect $output
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $output
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL|ASYNC)} $master_name] } {
    lappend plain "[$inst getName] ($master_name)"
  }
}

# A flop that has no scan twin would leave a hole in the chains
if { $plain ne {} } {
  utl::error FLW 732 "Flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "Scan flops: $swapped"

# The register files' clock gates take their layout size in the same hook
source [file join [file dirname [info script]] macro_clock_gates.tcl]
