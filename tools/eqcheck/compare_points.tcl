# Compare points of a checker report, and whether all are decided: tclsh compare_points.tcl REPORT EXIT

package require json

lassign $argv report_file exit_code

proc grouped {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

if {![file exists $report_file]} {
    puts "No report in $report_file: the checker ended with exit $exit_code before it wrote one"
    exit 1
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel

# Points of the reference
set golden {}
foreach design [dict get $report designs] {
    if {[dict get $design role] eq "golden"} {
        set golden $design
    }
}
if {$golden eq {}} {
    puts "The report $report_file has no reference design"
    exit 1
}
set points [dict get $golden compare_points]
set collected [dict get $points collected]
set open [expr {[dict get $points open] + [dict get $points agreed_open]}]
set broken [dict get $points broken]
set skipped 0
dict for {kind count} [dict get $points skipped] {
    incr skipped $count
}
set comparison [dict get $report comparison]
set compared [dict get $comparison compare_points_compared]
set verdict [dict get $report verdict]

# Pass
# A compared point counts as decided only under a proof, so the verdict and the exit code must agree.
if {$exit_code == 0 && $verdict eq "EQUIVALENT" && $compared == $collected
        && $open == 0 && $broken == 0 && $skipped == 0 && [dict get $points one_sided] == 0} {
    set counted [dict get $report counted]
    puts [format "%s of %s compare points decided (%s outputs, %s box pins, %s register inputs), %s registers a side" \
        [grouped $compared] [grouped $collected] [grouped [dict get $points top_outputs]] \
        [grouped [dict get $points other]] [grouped [dict get $points sequential_inputs]] \
        [grouped [lindex [dict get $counted stores] 0]]]
    exit 0
}

# Miss
puts [format "%s of %s compare points decided, %s open, %s broken, %s skipped; verdict %s (exit %s): %s" \
    [grouped $compared] [grouped $collected] $open $broken $skipped $verdict $exit_code [dict get $report why]]
foreach reason [dict get $report reasons] {
    puts "[dict get $reason code]: [dict get $reason detail]"
    foreach object [dict get $reason objects] {
        puts "  $object"
    }
}
foreach difference [dict get $comparison differences] {
    set frames [expr {[dict exists $difference frames] ? " in frame [dict get $difference frames]" : ""}]
    puts "differs: [dict get $difference golden]$frames"
}
set hints [dict get $report hints]
if {[string match "*not decided*" $hints]} {
    puts "hints: $hints"
}
exit 1
