# Merge with a spare chain that reaches logic

read_db $::env(FAULT_RESULTS)/6_final.odb
set block [ord::get_db_block]

# Find the first chain net of a cluster
set chain NULL
foreach net [$block getNets] {
    if {[string match spare_*_chain_* [$net getName]]} {
        set chain $net
        break
    }
}
if {$chain eq "NULL"} {
    error "no spare chain net"
}

# Move the input of a functional buffer onto it, as a wrong ECO would
set moved ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    $chain setDoNotTouch 0
    $input disconnect
    $input connect $chain
    set moved [$inst getName]
    break
}
if {$moved eq ""} {
    error "no functional buffer to move"
}
write_db $::env(FAULT_RESULTS)/fault_spares_chain.odb
puts "Wrote the merge with $moved/A on [$chain getName]"
