# Kept status registers

# List every kept wire named *status_* with its width, before synthesis can
# touch it, so that the placement check can count its flops
set listing [open $::env(OBJECTS_DIR)/kept_status.txt w]
set count 0
foreach entry [split [string trim [tee -q -s result.string select -list a:keep w:*status_* %i]] \n] {
    if {$entry eq ""} {
        continue
    }
    set width 1
    regexp {wire width (\d+) } [tee -q -s result.string dump $entry] -> width
    puts $listing "$entry $width"
    incr count
}
close $listing
puts "Kept status registers: $count"
