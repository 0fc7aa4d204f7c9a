# Hold buffers of one database, each with the endpoints that its chain drives

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

# Chains are followed through every buffer, since a later repair may put one of its own between two
# hold buffers, and only the hold ones are counted
proc is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match HB* $master] }]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock domain of a register: the first cell behind its clock pin that is not a buffer or an
# inverter. The AXI registers sit behind the divider's gate.
array set domain_of_net {}
proc clock_domain { inst } {
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" } {
    return -
  }
  set net [$clock getNet]
  set start $net
  if { [info exists ::domain_of_net($start)] } {
    return $::domain_of_net($start)
  }
  set domain core
  for { set step 0 } { $step < 64 && $net ne "NULL" } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set domain [expr { [string match u_clock_divider* [$cell getName]] ? "axi" : "gated" }]
      break
    }
    if { ![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master] } {
      break
    }
    set net [input_net $cell]
  }
  set ::domain_of_net($start) $domain
  return $domain
}

# Kind of a sink: a register pin, a macro or hardened block pin, a port, or any other cell
proc sink_kind { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] } {
    return [expr { [string match fakeregfile* [$master getName]] ? "macro" : "block" }]
  }
  if { [$master isSequential] } {
    return register
  }
  if { [string match ICG* [$master getName]] } {
    return gate
  }
  return cell
}

# Timing endpoints in the fanout cone of a net: through buffers and logic, up to registers, clock
# gates, macros, the slices' pins and output ports. A cone of more than cone_limit nets is cut, and
# its last entry says so.
set cone_limit 2000
proc endpoints_of { net } {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while { $nets ne {} } {
    set nets [lassign $nets current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    if { [dict size $seen] > $::cone_limit } {
      lappend found [list cut [$net getName] - -]
      break
    }
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found [list port [$bterm getName] - -]
      }
    }
    foreach iterm [$current getITerms] {
      if { [$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
        continue
      }
      set inst [$iterm getInst]
      set kind [sink_kind $iterm]
      if { $kind eq "cell" } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set domain [expr { $kind eq "register" ? [clock_domain $inst] : "-" }]
      lappend found [list $kind [pin_name $iterm] $domain [[$inst getMaster] getName]]
    }
  }
  return $found
}

# First cell that a buffer chain feeds
proc first_sink { net } {
  for { set step 0 } { $step < 256 } { incr step } {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] && [output_net $inst] ne "NULL" } {
        set net [output_net $inst]
        break
      }
      return [pin_name $iterm]
    }
    if { [$net getBTerms] ne {} } {
      return [[lindex [$net getBTerms] 0] getName]
    }
  }
  return -
}

# Hold buffers in front of an endpoint's net, and the pin or port that starts the chain
proc chain_behind { net } {
  set count 0
  for { set step 0 } { $step < 256 } { incr step } {
    if { $net eq "NULL" } {
      return [list $count -]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set ports [$net getBTerms]
      return [list $count [expr { $ports eq {} ? "-" : [[lindex $ports 0] getName] }]]
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      return [list $count [pin_name $driver]]
    }
    if { [is_hold $inst] } {
      incr count
    }
    set net [input_net $inst]
  }
  utl::error FLW 831 "Buffer chain behind [$net getName] is longer than 256 cells."
}

set out [open $::env(HOLD_OUT).part w]
puts $out "database\t[file tail $::env(HOLD_DB)]\t[$block getName]"

set buffers 0
set endpoint_pins [dict create]
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  set net [output_net $inst]
  if { $net eq "NULL" } {
    utl::error FLW 832 "Hold buffer [$inst getName] drives no net."
  }
  lassign [$inst getLocation] x y
  set sinks [endpoints_of $net]
  if { $sinks eq {} } {
    utl::error FLW 833 "Hold buffer [$inst getName] reaches no endpoint."
  }
  set names {}
  foreach sink $sinks {
    lassign $sink kind name domain master
    lappend names $name
    dict set endpoint_pins $name $sink
  }
  puts $out [format "buffer\t%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [first_sink $net] [join $names " "]]
  incr buffers
}

# Each endpoint with the hold buffers right in front of it, through buffers alone, and the pin
# that starts that chain
dict for {name sink} $endpoint_pins {
  lassign $sink kind pin domain master
  if { $kind eq "cut" } {
    puts $out "cut\t$pin"
    continue
  }
  if { $kind eq "port" } {
    set net [[$block findBTerm $pin] getNet]
  } else {
    set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
  }
  set chain [chain_behind $net]
  lassign $chain count start
  puts $out [format "endpoint\t%s\t%s\t%s\t%s\t%d\t%s" $pin $kind $domain $master $count $start]
}
puts $out "total\t$buffers\t[dict size $endpoint_pins]"
close $out
file rename -force $::env(HOLD_OUT).part $::env(HOLD_OUT)
puts "Hold buffers in [file tail $::env(HOLD_DB)]: $buffers, endpoints [dict size $endpoint_pins]"
