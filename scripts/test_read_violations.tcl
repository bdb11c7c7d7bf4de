# Router report reader test

source [file join [file dirname [info script]] .. flow lib read_violations.tcl]
set cases [file join [file dirname [info script]] .. tests cases route_mend]

# Read a report of three violations
set violations [read_violations [file join $cases three.rpt]]
if {[llength $violations] != 3} {
    puts "TEST FAIL: read [llength $violations] violations from three.rpt, expected 3"
    exit 1
}
lassign [lindex $violations 0] type sources x0 y0 x1 y1 layer
if {$type ne "Short" || $sources ne {net:VDD net:data_6\[134\]} || $layer ne "M3"} {
    puts "TEST FAIL: first violation read as '$type' '$sources' '$layer'"
    exit 1
}
puts "TEST PASS: three.rpt read as 3 violations"

# Refuse a line the router does not write, and a missing report
foreach name {bad_line.rpt missing.rpt} {
    if {![catch {read_violations [file join $cases $name]} message]} {
        puts "TEST FAIL: $name was read without an error"
        exit 1
    }
    puts "TEST PASS: $name refused ($message)"
}
