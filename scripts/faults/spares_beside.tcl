# Merge without its beside cluster

read_db $::env(FAULT_RESULTS)/6_final.odb

# Remove every spare of the cluster beside the merge compare
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_beside_* [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
if {!$removed} {
    error "no beside cluster to remove"
}
write_db $::env(FAULT_RESULTS)/fault_spares.odb
puts "Wrote the merge without its $removed beside spares"
