# Bad input for the design figures: the slice with every standard cell that has an SLVT twin moved to it

set database [odb::dbDatabase_create]
odb::read_db $database $::env(SWAP_FROM)
set block [[$database getChip] getBlock]
set swapped 0
foreach instance [$block getInsts] {
    set name [[$instance getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$database findMaster $twin]
    if {$master eq "NULL"} continue
    $instance swapMaster $master
    incr swapped
}
odb::write_db $database $::env(SWAP_TO)
puts "swapped $swapped cells to SLVT"
