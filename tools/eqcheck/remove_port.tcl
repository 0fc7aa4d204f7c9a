# Copy of a netlist whose top module lists PORT as a plain wire: tclsh remove_port.tcl IN OUT TOP PORT

lassign $argv in_file out_file top port

set channel [open $in_file]
set text [read $channel]
close $channel

# Port list of the top module
set header_pattern "(module\\s+\\\\?$top\\s*\\()(\[^;\]*)(\\)\\s*;)"
if {![regexp -indices -- $header_pattern $text -> head ports tail]} {
    puts stderr "remove_port: no module $top in $in_file"
    exit 1
}
set names {}
foreach name [split [string range $text {*}$ports] ","] {
    set name [string trim $name]
    if {$name ne $port} {
        lappend names $name
    }
}
if {[llength $names] == [llength [split [string range $text {*}$ports] ","]]} {
    puts stderr "remove_port: $top has no port $port"
    exit 1
}
set text [string replace $text {*}$ports [join $names ", "]]

# The declaration becomes a wire, so the cells that drive it stay connected.
set declaration_pattern "\\n(\\s*)output(\\s+wire)?(\\s*\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
if {![regsub -- $declaration_pattern $text "\n\\1wire\\3 $port;" text]} {
    puts stderr "remove_port: no output declaration of $port"
    exit 1
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
