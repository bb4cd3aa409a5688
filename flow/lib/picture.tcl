# Boxes of a stage's instances, straps and pins, for the picture drawn by image.py

source [file join [file dirname [info script]] openroad.tcl]

set stage $::env(STAGE)
read_db [file join $flow::out $stage.odb]
set block [ord::get_db_block]

proc kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    foreach {kind pattern} {flop {^SDFH|^DFF} gate {^ICG} buffer {^(BUF|INV|HB)} tap {^TAPCELL}} {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return logic
}

set handle [open [file join $flow::out ${stage}_boxes.txt] w]
set die [$block getDieArea]
puts $handle "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $handle "[kind [$inst getMaster]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            puts $handle "strap [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
