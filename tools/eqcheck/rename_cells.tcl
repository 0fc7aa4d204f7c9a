# Copy of a netlist with cells renamed from a table of NEW OLD lines: tclsh rename_cells.tcl IN OUT TABLE

lassign $argv in_file out_file table_file

set channel [open $in_file]
set text [read $channel]
close $channel

set channel [open $table_file]
set count 0
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] new old
    set pattern "\\n\\s*\\S+\\s+(${old})\\s*\\("
    if {[regexp -all -- $pattern $text] != 1} {
        puts stderr "rename_cells: $old is not found once in $in_file"
        exit 1
    }
    set range [lindex [regexp -inline -indices -- $pattern $text] 1]
    set text [string replace $text {*}$range "\\$new "]
    incr count
}
close $channel
if {$count == 0} {
    puts stderr "rename_cells: no cell named in $table_file"
    exit 1
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
