#!/usr/bin/env tclsh
# Copies a narrow pin file with one fault: pins_break_narrow.tcl IN OUT north|swap|east

lassign $argv source target mode
set channel [open $source]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

proc field_list { line } {
  return [regexp -all -inline {\S+} $line]
}
proc moved { value distance } {
  return [format %.3f [expr { ([scan [string map {. ""} $value] %d] + $distance) / 1000.0 }]]
}

# Line numbers of the pins on one edge and layer, in file order
proc edge_lines { edge {layer *} } {
  set found {}
  set number 0
  foreach line $::lines {
    set fields [field_list $line]
    if { [lindex $fields 0] eq "pin" && [lindex $fields 2] eq $edge && [string match $layer [lindex $fields 3]] } {
      lappend found $number
    }
    incr number
  }
  return $found
}

switch -- $mode {
  north {
    # One M5 track east
    set number [lindex [edge_lines north M5] 0]
    if { $number eq "" } {
      puts stderr "no north pin on M5 in $source"
      exit 1
    }
    set fields [field_list [lindex $lines $number]]
    lset fields 4 [moved [lindex $fields 4] 48]
    lset fields 6 [moved [lindex $fields 6] 48]
    lset lines $number [join $fields]
    puts "north: [lindex $fields 1] moved 0.048 um east"
  }
  swap {
    # The two southmost east pins of one layer exchange names
    set east [edge_lines east]
    if { [llength $east] < 2 } {
      puts stderr "fewer than two east pins in $source"
      exit 1
    }
    set layer [lindex [field_list [lindex $lines [lindex $east 0]]] 3]
    lassign [edge_lines east $layer] first second
    if { $second eq "" } {
      puts stderr "only one east pin on $layer in $source"
      exit 1
    }
    set first_fields [field_list [lindex $lines $first]]
    set second_fields [field_list [lindex $lines $second]]
    set first_name [lindex $first_fields 1]
    set second_name [lindex $second_fields 1]
    lset first_fields 1 $second_name
    lset second_fields 1 $first_name
    lset lines $first [join $first_fields]
    lset lines $second [join $second_fields]
    puts "swap: $first_name and $second_name exchanged"
  }
  east {
    # The middle east pin one track (0.048 um) further west than the rest
    set east [edge_lines east]
    if { [llength $east] < 3 } {
      puts stderr "fewer than three east pins in $source"
      exit 1
    }
    set number [lindex $east [expr { [llength $east] / 2 }]]
    set fields [field_list [lindex $lines $number]]
    lset fields 4 [moved [lindex $fields 4] -48]
    lset fields 6 [moved [lindex $fields 6] -48]
    lset lines $number [join $fields]
    puts "east: [lindex $fields 1] moved 0.048 um further west"
  }
  default {
    puts stderr "unknown mode '$mode', not north, swap or east"
    exit 2
  }
}

set output [open $target w]
puts $output [join $lines "\n"]
close $output
