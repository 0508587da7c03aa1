# Placement, supply shapes and nets of IR_ODB, written to IR_OUT

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_OUT)
file mkdir $out

# Die and core
set file [open $out/area.txt w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $file "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $file "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
close $file

# Instances
set file [open $out/instances.tsv w]
puts $file "instance\tmaster\tx0\ty0\tx1\ty1\torient"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    puts $file [join [list $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]] \t]
}
close $file

# Supply shapes, vias by their bottom and top layers
set file [open $out/supply.tsv w]
puts $file "net\tkind\tlayer\tx0\ty0\tx1\ty1"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                if {[$box getTechVia] ne "NULL"} {
                    set via [$box getTechVia]
                } else {
                    set via [$box getBlockVia]
                }
                set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                set kind via
            } else {
                set layer [[$box getTechLayer] getName]
                set kind shape
            }
            puts $file [join [list $name $kind $layer \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
        }
    }
}
close $file

# Signal connections, for tracing the clock trees
set file [open $out/pins.tsv w]
puts $file "instance\tpin\tdirection\tnet"
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $file [join [list $name [[$iterm getMTerm] getName] [$iterm getIoType] [string map {\\ {}} [$net getName]]] \t]
    }
}
close $file

# Ports
set file [open $out/ports.tsv w]
puts $file "port\tx\ty"
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $file [join [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
    }
}
close $file

puts "IR_HOTSPOT DUMP DONE"
