# Floorplan rules of a placed level, read from its DEF and its layout settings

set level $::env(FLOORPLAN_LEVEL)
set def_file $::env(FLOORPLAN_DEF)

# The narrow outline is the top less its east strip, with the top's settings and limits
set design [expr { $level eq "hau_top_narrow" ? "hau_top" : $level }]
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
set failures {}
set notes {}

# Settings of the level: plain assignments of its config.mk and the locked routing limits
proc read_settings { file } {
  set settings [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}
set settings [read_settings flow/$design/config.mk]
set settings_files flow/$design/config.mk
if { $level eq "hau_top_narrow" } {
  set settings [dict merge $settings [read_settings eco/settings.mk]]
  lappend settings_files eco/settings.mk
}
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    puts "FAIL settings: [join $::settings_files { and }] give no $name"
    exit 1
  }
  return [dict get $::settings $name]
}

set limits [open signoff/$design.limits.toml]
set limit_text [read $limits]
close $limits
if { ![regexp {top_layer\s*=\s*"(M\d)"} $limit_text -> top_layer] ||
     ![regexp {top_supply_layer\s*=\s*"(M\d)"} $limit_text -> top_supply_layer] } {
  puts "FAIL limits: signoff/$design.limits.toml gives no routing layers"
  exit 1
}

# Libraries and the placed level
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
if { $design eq "hau_top" } {
  read_lef build/hau_slice/views/hau_slice.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

# Utilization and aspect of the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ni {CORE_SPACER} } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [$core dx] * double([$core dy]) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
  [expr { $cell_area / $dbu / $dbu }] [expr { $macro_area / $dbu / $dbu }] [expr { $core_area / $dbu / $dbu }]]
if { [dict exists $settings TARGET_UTILIZATION] } {
  set target [setting TARGET_UTILIZATION]
  set tolerance [setting UTILIZATION_TOLERANCE]
  if { abs($utilization - $target) > $tolerance } {
    lappend failures [format "utilization: %.1f%% is off the target of %s%% by more than %s points" \
      $utilization $target $tolerance]
  }
}
set aspect [expr { [$die dx] / double([$die dy]) }]
if { $level ne "hau_top_narrow" } {
  set target_aspect [setting TARGET_ASPECT]
  if { abs($aspect / $target_aspect - 1.0) > 0.02 } {
    lappend failures [format "aspect: width over height is %.3f, the plan is %s" $aspect $target_aspect]
  }
}

# Narrow outline: the base's die less the east strip, which is at least the base's keep-out and
# whole steps of the die grid. The base die comes from the DIEAREA line of the base's DEF, because
# one session holds one block.
proc die_of_def { file } {
  set channel [open $file]
  set units ""
  set area ""
  while { [gets $channel line] >= 0 } {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
    if { [regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1] } {
      set area [list $x0 $y0 $x1 $y1]
    }
    if { $area ne "" || [regexp {^\s*(COMPONENTS|PINS|NETS)\s} $line] } {
      break
    }
  }
  close $channel
  if { $units eq "" || $area eq "" } {
    puts "FAIL outline: $file has no UNITS line or no rectangular DIEAREA line before its components"
    exit 1
  }
  return [lmap value $area { expr { round($value * double($::dbu) / $units) } }]
}
if { $level eq "hau_top_narrow" } {
  if { ![info exists ::env(FLOORPLAN_BASE_DEF)] || ![file exists $::env(FLOORPLAN_BASE_DEF)] } {
    puts "FAIL outline: the base's DEF (FLOORPLAN_BASE_DEF) is needed for the narrow outline"
    exit 1
  }
  lassign [die_of_def $::env(FLOORPLAN_BASE_DEF)] base_left base_bottom base_right base_top
  set base_width [expr { $base_right - $base_left }]
  set strip [expr { round([setting NARROW_STRIP_UM] * $dbu) }]
  set die_grid [expr { round([setting NARROW_DIE_GRID_UM] * $dbu) }]
  puts [format "outline %.3f x %.3f um, base %.3f x %.3f um, strip %s um" [expr { [$die dx] / double($dbu) }] \
    [expr { [$die dy] / double($dbu) }] [expr { $base_width / double($dbu) }] \
    [expr { ($base_top - $base_bottom) / double($dbu) }] [setting NARROW_STRIP_UM]]
  if { [$die xMin] != $base_left || [$die yMin] != $base_bottom || [$die yMax] != $base_top
       || [$die xMax] != $base_right - $strip } {
    lappend failures [format "outline: die is (%s %s) to (%s %s) um, the base less the east strip gives (%s %s) to (%s %s) um" \
      [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] \
      [um $base_left] [um $base_bottom] [um [expr { $base_right - $strip }]] [um $base_top]]
  }
  if { $strip % $die_grid != 0 } {
    lappend failures "outline: the strip of [setting NARROW_STRIP_UM] um is off the die grid of [setting NARROW_DIE_GRID_UM] um"
  }
  if { $strip < [setting EAST_KEEPOUT_FRACTION] * $base_width } {
    lappend failures "outline: the strip of [setting NARROW_STRIP_UM] um is narrower than the base's keep-out"
  }
} else {
  set base_width [$die dx]
}

# Pins: each port on the edge that its interface belongs to, on an allowed layer
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
proc edge_of { box } {
  set edges {}
  if { [$box yMax] == $::die_top } { lappend edges north }
  if { [$box yMin] == $::die_bottom } { lappend edges south }
  if { [$box xMin] == $::die_left } { lappend edges west }
  if { [$box xMax] == $::die_right } { lappend edges east }
  return $edges
}
set pin_edges [setting PIN_EDGES]
set pin_layers [setting PIN_LAYERS]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend failures "pins: $name is not placed"
    continue
  }
  set wanted ""
  foreach { pattern edge } $pin_edges {
    if { [string match $pattern $name] } {
      set wanted $edge
      break
    }
  }
  if { $wanted eq "" } {
    lappend failures "pins: $name has no edge in the pin plan"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges [edge_of $box]
      if { $wanted ni $edges } {
        lappend failures "pins: $name lies on the [expr { $edges eq {} ? {inside of the} : [join $edges /] }] edge, its plan says $wanted"
      }
      if { $layer ni $pin_layers } {
        lappend failures "pins: $name is on $layer, not on $pin_layers"
      }
    }
  }
}

# Macros: legal orientation, on the manufacturing grid, inside the core, apart from each other
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  lappend macros $inst
  set allowed {R0}
  if { [$master getSymmetryX] } { lappend allowed MX }
  if { [$master getSymmetryY] } { lappend allowed MY }
  if { [$master getSymmetryX] && [$master getSymmetryY] } { lappend allowed R180 }
  if { [$inst getOrient] ni $allowed } {
    lappend failures "macros: $name is placed [$inst getOrient], its LEF allows $allowed"
  }
  set box [$inst getBBox]
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macros: $name at ([um [$box xMin]], [um [$box yMin]]) is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macros: $name reaches outside the core"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros: [$first getName] overlaps [$second getName]"
    }
  }
}

# Every cell inside the core
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![[$inst getMaster] isBlock] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]) } {
    lappend failures "cells: [$inst getName] reaches outside the core"
  }
}

# East strip that a later outline gives away: no macro and no register in it. The narrow outline
# has given it away already.
if { [dict exists $settings EAST_KEEPOUT_FRACTION] && $level ne "hau_top_narrow" } {
  set strip_left [expr { [$die xMax] - [setting EAST_KEEPOUT_FRACTION] * [$die dx] }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if { [$box xMax] <= $strip_left } {
      continue
    }
    if { [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]] } {
      lappend failures "keep-out: [$inst getName] ([$master getName]) lies in the east strip"
    }
  }
}

# Slice group of the top: four mirrored slices in the west share, pins to the row channel, clock
# pins at the group's centre, both channels at most 12 um wide. The west share is that of the base
# in both outlines.
if { $design eq "hau_top" } {
  set west_limit [expr { [$die xMin] + [setting WEST_FRACTION] * $base_width }]
  set orients {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
  set slices {}
  dict for { name orient } $orients {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      lappend failures "slices: $name is missing"
      continue
    }
    lappend slices $inst
    if { [$inst getOrient] ne $orient } {
      lappend failures "slices: $name is placed [$inst getOrient], the plan is $orient"
    }
  }
  if { [llength $slices] == 4 } {
    lassign [lmap inst $slices { $inst getBBox }] lower_left lower_right upper_left upper_right
    set channels [list \
      "row channel of the west column" [expr { [$upper_left yMin] - [$lower_left yMax] }] \
      "row channel of the east column" [expr { [$upper_right yMin] - [$lower_right yMax] }] \
      "column channel of the lower row" [expr { [$lower_right xMin] - [$lower_left xMax] }] \
      "column channel of the upper row" [expr { [$upper_right xMin] - [$upper_left xMax] }]]
    foreach { kind width } $channels {
      puts "$kind [um $width] um"
      if { $width <= 0 || $width > round(12.0 * $dbu) } {
        lappend failures "slices: the $kind is [um $width] um wide, the plan allows more than 0 and at most 12"
      }
    }
    set group_left [expr { min([$lower_left xMin], [$upper_left xMin]) }]
    set group_right [expr { max([$lower_right xMax], [$upper_right xMax]) }]
    set group_bottom [expr { min([$lower_left yMin], [$lower_right yMin]) }]
    set group_top [expr { max([$upper_left yMax], [$upper_right yMax]) }]
    set centre_x [expr { ($group_left + $group_right) / 2 }]
    set centre_y [expr { ($group_bottom + $group_top) / 2 }]
    if { $group_right > $west_limit } {
      lappend failures "slices: the group reaches [um $group_right] um, past the west share at [um $west_limit] um"
    }

    foreach inst $slices {
      set name [$inst getName]
      set box [$inst getBBox]
      set facing [expr { [$box yMax] <= $centre_y ? "yMax" : "yMin" }]
      set corner_x [expr { abs([$box xMin] - $centre_x) < abs([$box xMax] - $centre_x) ? [$box xMin] : [$box xMax] }]
      set corner_y [$box $facing]
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        set pin_name [[$iterm getMTerm] getName]
        set pin [$iterm getBBox]
        if { abs([$pin $facing] - [$box $facing]) > 1 } {
          lappend failures "slices: pin $name/$pin_name is off the edge that faces the row channel"
        }
        if { $pin_name eq "clk" } {
          set distance [expr { abs(([$pin xMin] + [$pin xMax]) / 2 - $corner_x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $corner_y) }]
          if { $distance > round(5.0 * $dbu) } {
            lappend failures "slices: clock pin of $name is [um $distance] um from the corner at the group's centre"
          }
        }
      }
    }
  }

  # Other macros in the east region
  foreach inst $macros {
    if { [[$inst getMaster] getName] ne "hau_slice" && [[$inst getBBox] xMin] < $west_limit } {
      lappend failures "macros: [$inst getName] lies west of the east region at [um $west_limit] um"
    }
  }
}

# Scan chains: from each scan input through scan flops to a scan output. Between two flops the
# chain may pass buffers and inverters that repair added. At the top, the chains of the slices
# pass from a scan input through one slice's scan pins of the same bit to a scan output.
proc next_in_chain { net } {
  set queue [list $net]
  set visited [dict create]
  while { $queue ne {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match {scan_out*} [$bterm getName]] } {
        return [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        return [list flop $inst]
      }
      if { [$inst isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] } {
        return [list block [$inst findITerm "scan_out\[$bit\]"]]
      }
      if { [regexp {^(BUF|INV|HB|CKINVDC)} $master] } {
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return {}
}
set chains 0
set block_chains 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set ended 0
  set through ""
  set seen [dict create]
  while { $net ne "NULL" } {
    lassign [next_in_chain $net] kind object
    if { $kind eq "end" } {
      set ended 1
      break
    }
    if { $kind eq "block" && $flops == 0 && $through eq "" && $object ne "NULL" } {
      set through "[[$object getInst] getName]/[[$object getMTerm] getName]"
      set net [$object getNet]
      continue
    }
    if { $kind ne "flop" || [dict exists $seen [$object getName]] } {
      break
    }
    dict set seen [$object getName] 1
    incr flops
    set net [[$object findITerm QN] getNet]
  }
  if { $ended && $flops > 0 && $through eq "" } {
    incr chains
    puts "scan chain from [$bterm getName]: $flops flops to [$object getName]"
  } elseif { $ended && $flops == 0 && $through ne "" } {
    incr block_chains
    puts "scan chain from [$bterm getName]: through $through to [$object getName]"
  } else {
    puts "scan chain from [$bterm getName] ends after $flops flops"
  }
}
set wanted_chains [setting SCAN_CHAINS]
if { $chains != $wanted_chains } {
  lappend failures "scan: $chains chains run from a scan input to a scan output, the plan has $wanted_chains"
}
set wanted_block_chains 0
foreach inst $macros {
  if { [[$inst getMaster] getName] eq "hau_slice" } {
    incr wanted_block_chains [llength [lsearch -all [lmap iterm [$inst getITerms] { [$iterm getMTerm] getName }] {scan_in*}]]
  }
}
if { $block_chains != $wanted_block_chains } {
  lappend failures "scan: $block_chains chains pass through slices from a scan input to a scan output, the slices have $wanted_block_chains"
}

# Routing layers within the locked limits, in the settings and in any wire of the DEF
proc layer_number { name } {
  return [string range $name 1 end]
}
if { [layer_number [setting MAX_ROUTING_LAYER]] > [layer_number $top_layer] } {
  lappend failures "layers: signals may be routed up to [setting MAX_ROUTING_LAYER], the limit is $top_layer"
}
foreach layer $pin_layers {
  if { [layer_number $layer] > [layer_number $top_layer] } {
    lappend failures "layers: pins on $layer lie above $top_layer"
  }
}
set routed 0
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  set limit [expr { $supply ? $top_supply_layer : $top_layer }]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > [layer_number $limit] } {
        lappend failures "layers: [$net getName] has a wire on [$layer getName], above $limit"
        break
      }
    }
  }
  if { !$supply && [$net getWire] ne "NULL" } {
    incr routed
  }
}
if { $routed > 0 } {
  lappend notes "$routed signal nets carry wires, whose layers are left to the routing check of sign-off"
}

foreach note $notes {
  puts "note: $note"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if { $failures ne {} } {
  puts "Floorplan check of $level failed: [llength $failures] faults"
  exit 1
}
puts "Floorplan check of $level passed"
exit 0
