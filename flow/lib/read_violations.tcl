# Router violation report

# Read the router's violations: type, sources and box, one list each
proc read_violations {report} {
    if {![file exists $report]} {
        error "route mend: no violation report $report"
    }
    set violations {}
    set type ""
    set sources {}
    set f [open $report]
    while {[gets $f line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
            set sources $text
        } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} {
                error "route mend: box without a violation type in $report: $line"
            }
            lappend violations [list $type $sources $x0 $y0 $x1 $y1 $layer]
            set type ""
        } elseif {[string trim $line] ne ""} {
            error "route mend: unexpected line in $report: $line"
        }
    }
    close $f
    return $violations
}
