# Cells of a stage database, and with DETAIL=full its pins, nets and routed wire lengths, for breakdown.py

foreach name {DATABASE DUMP} {
    if {![info exists ::env($name)]} {
        puts stderr "breakdown: $name is not set"
        exit 1
    }
}
set database $::env(DATABASE)
set dump $::env(DUMP)
set full [expr {[info exists ::env(DETAIL)] && $::env(DETAIL) eq "full"}]
if {![file readable $database]} {
    puts stderr "breakdown: cannot read $database"
    exit 1
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts stderr "breakdown: $database holds no block"
    exit 1
}
set area_unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# Names are written as the power report writes them, without the escapes of the bus brackets.
proc plain {name} {
    return [string map {\\ {}} $name]
}

set channel [open $dump.part w]
puts $channel "database\t$database"

# instances
# Fill is counted, not listed: the final database holds half a million fill cells.
set spacer_count 0
set spacer_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
    if {[$master getType] eq "CORE_SPACER"} {
        incr spacer_count
        set spacer_area [expr {$spacer_area + $area}]
        continue
    }
    puts $channel [format "inst\t%s\t%s\t%s\t%.4f" [plain [$inst getName]] [$master getName] [$master getType] $area]
}
puts $channel [format "spacers\t%d\t%.4f" $spacer_count $spacer_area]

# connectivity and routed wire
if {$full} {
    set routed {}
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type in {POWER GROUND}} continue
        puts $channel "net\t[plain [$net getName]]\t$type"
        foreach iterm [$net getITerms] {
            puts $channel "pin\t[plain [[$iterm getInst] getName]]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[plain [$net getName]]"
        }
        foreach bterm [$net getBTerms] {
            puts $channel "port\t[plain [$bterm getName]]\t[$bterm getIoType]\t[plain [$net getName]]"
        }
        # The timer finds a net by its plain name, and by the escaped one not at all (STA-0361).
        if {[$net getWire] ne "NULL"} {
            lappend routed [plain [$net getName]]
        }
    }
    set lengths [file rootname $dump]_wire.txt
    report_wire_length -net $routed -detailed_route -file $lengths
    puts $channel "wire_file\t$lengths"
}

puts $channel "end"
close $channel
file rename -force $dump.part $dump
