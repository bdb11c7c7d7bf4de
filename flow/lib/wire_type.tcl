# Routed wire records and path types

# Read a net's wire as a list of records, shape for shape. The decoder
# gives no patch rectangle to Tcl, so those are read from the raw wire,
# whose rectangle opcode is 14 with three operands after it.
proc wire_ops {net} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    set raw 0
    while {[set op [$decoder next]] != 12} {
        switch $op {
            0 { lappend ops [list path [$decoder getLayer]] }
            1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer]] }
            4 { lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]] }
            5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
            7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
            8 {
                while {([$wire getOpcode $raw] & 31) != 14} {
                    incr raw
                }
                lappend ops [list rect [$wire getData $raw] [$wire getData [expr {$raw + 1}]] \
                    [$wire getData [expr {$raw + 2}]] [$wire getData [expr {$raw + 3}]]]
                incr raw 4
            }
            11 { lappend ops [list rule [$decoder getRule]] }
            default { error "wire of [$net getName] has opcode $op" }
        }
    }
    return $ops
}

# Encode a net's wire again with another path type
proc recode_wire {net type} {
    set wire [$net getWire]
    set ops [wire_ops $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
        set record [lindex $ops $index]
        set next [lindex $ops [expr {$index + 1}] 0]
        switch [lindex $record 0] {
            path {
                if {$next eq "rule"} {
                    $encoder newPath [lindex $record 1] $type [lindex $ops [expr {$index + 1}] 1]
                } else {
                    $encoder newPath [lindex $record 1] $type
                }
            }
            junction {
                if {$next eq "rule"} {
                    $encoder newPath [dict get $ids [lindex $record 1]] $type [lindex $ops [expr {$index + 1}] 1]
                } else {
                    $encoder newPath [dict get $ids [lindex $record 1]] $type
                }
            }
            point {
                dict set ids [lindex $record 1] [$encoder addPoint [lindex $record 2] [lindex $record 3]]
            }
            point_ext {
                dict set ids [lindex $record 1] [$encoder addPoint [lindex $record 2] [lindex $record 3] [lindex $record 4]]
            }
            via {
                dict set ids [lindex $record 1] [$encoder addVia [lindex $record 2]]
            }
            tech_via {
                dict set ids [lindex $record 1] [$encoder addTechVia [lindex $record 2]]
            }
            rect {
                $encoder addRect {*}[lrange $record 1 4]
            }
        }
    }
    $encoder end
}

proc first_path_type {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return NONE
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    return [$decoder getWireType]
}
