# octa: the placed database must be fully constrained, legal and supplied
source [file join flow octa setup.tcl]

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

# constraints that match nothing
with_output_to_variable sdc_output { load_stage place }
foreach line [split $sdc_output "\n"] {
    if {[regexp {WARNING STA-[0-9]+\].*(not found|no match)} $line]} {
        fail "constraint matches nothing: $line"
    }
}

# unconstrained endpoints and other setup faults
with_output_to_variable setup_output {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split $setup_output "\n"] {
    if {[string trim $line] ne ""} {
        fail "timing setup: $line"
    }
}

# macros inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros instead of 10"
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$unconnected > 5} {
    fail "$unconnected supply pins are not connected in all"
}

# legal standard cells
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

if {$failures} {
    puts "check_place: 0 passed, 1 failed ($failures faults)"
    exit 1
}
puts "check_place: 1 passed, 0 failed"
