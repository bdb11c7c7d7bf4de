# Merge with every third cell in SLVT

read_db $::env(FAULT_RESULTS)/6_final.odb

# Swap every third logic cell to its SLVT twin
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst isDoNotTouch]} {
        continue
    }
    if {[incr count] % 3 == 0 && [regsub {_(R|L)$} $name _SL heavy]} {
        $inst swapMaster [[ord::get_db] findMaster $heavy]
        incr swapped
    }
}
write_db $::env(FAULT_RESULTS)/fault_slvt.odb
puts "Wrote the merge with $swapped cells swapped to SLVT"
