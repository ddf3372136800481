# ---------------------------------------------------------------------------
# check.tcl  constraint, macro and supply checks of a placed level
# ---------------------------------------------------------------------------

open_stage 5_place
estimate_parasitics -placement

set block  [ord::get_db_block]
set faults {}

# ---------------------------------------------------------------- endpoints
# Every path end has a clock or a bound, and every input and output a delay.
set report [stage_file check_setup rpt]
check_setup -verbose > $report
set stream [open $report]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
    lappend faults "constraints leave ends open, see $report"
}

# ---------------------------------------------------------------- macros
# Each macro is placed and fixed, lies in the core on the site grid, and
# overlaps no other.
set core [$block getCoreArea]
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        lappend faults "macro $name is off the site grid"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ---------------------------------------------------------------- supplies
# Every supply pin is on a supply net, and every supply net leaves the
# block by pins. The grid's shapes were checked when it was built, and the
# rails reach the cells only once they are legalized.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ni {POWER GROUND}} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on signal net [$net getName]"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[llength [$net getBTerms]] == 0} {
        lappend faults "supply net [$net getName] has no pins"
    }
    if {[llength [$net getSWires]] == 0} {
        lappend faults "supply net [$net getName] has no grid"
    }
}

# ---------------------------------------------------------------- verdict
set stream [open [stage_file checks txt] w]
foreach fault $faults {
    puts $stream $fault
}
close $stream
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "check: $fault"
    }
    error "[llength $faults] placement checks failed"
}
puts "check: constraints, macros and supplies pass"
