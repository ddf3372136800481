# ---------------------------------------------------------------------------
# cell_counts.tcl  placed cells of a final layout by kind
# ---------------------------------------------------------------------------

set database $::env(COUNT_DB)
set table    $::env(COUNT_TABLE)
if {![file isfile $database]} {
    puts "cell_counts: FAIL, no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# ---------------------------------------------------------------- kinds
# Cells that the flow adds carry the prefix of the step that made them,
# and a prefix must come with the masters that the step uses. Cells of
# synthesis keep its names (_N_, register and module paths) and are told
# apart by master. Anything else is listed and fails the count.
set flow_kinds {
    {clock_tree  {^(clkbuf_|clk_trunk|sram_clock_buffer_)}  {^(BUF|CKINVDC|INV)[0-9x]}}
    {hold        {^hold[0-9]+$}                              {^(BUF|HB)}}
    {port        {^(input|output)[0-9]+$}                    {^BUF}}
    {repair      {^(rebuffer|load_slew)[0-9]+$}              {^(BUF|CKINVDC|INV)[0-9x]}}
    {remapped    {^remap[0-9]+$}                             {^(A2O|AND|AO|AOI|CKINVDC|INV|MAJ|MAJI|NAND|NOR|O2A|OA|OAI|OR|XNOR|XOR)[0-9x]}}
    {taps        {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_}          {^TAPCELL_}}
}
set synthesis_name {^_[0-9]+_$|[.$]}

# Spare cells and their ties carry the prefix of the spare groups, and are
# counted apart before any other kind can take them.
set spare_name {^spare_}

proc kind_of {inst} {
    set name   [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set cell   [$master getName]
    if {[regexp $::spare_name $name]} {
        return spare
    }
    if {[string match FILLER* $cell]} {
        return fill
    }
    if {[$master isBlock]} {
        return macros
    }
    foreach entry $::flow_kinds {
        lassign $entry kind name_pattern cell_pattern
        if {[regexp $name_pattern $name]} {
            return [expr {[regexp $cell_pattern $cell] ? $kind : ""}]
        }
    }
    if {[regexp {^TIE(HI|LO)} $cell]} {
        return ties
    }
    if {![regexp $::synthesis_name $name]} {
        return ""
    }
    switch -regexp -- $cell {
        {^SDF}  { return scan_flops }
        {^DFF}  { return other_flops }
        {^ICG}  { return clock_gates }
        {^(A2O|AND|AO|AOI|BUF|CKINVDC|FA|HA|INV|MAJ|MAJI|NAND|NOR|O2A|OA|OAI|OR|XNOR|XOR)[0-9x]} { return logic }
    }
    return ""
}

set kinds {logic remapped ties scan_flops other_flops clock_gates clock_tree hold port repair spare}
set apart {taps fill}
foreach kind [concat $kinds $apart] {
    dict set counts $kind 0
}
set macros {}
set unknown {}
set hold_buffers {}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$kind eq ""} {
        lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
        continue
    }
    if {$kind eq "macros"} {
        dict incr macros [[$inst getMaster] getName]
        continue
    }
    dict incr counts $kind
    if {$kind eq "hold"} {
        lappend hold_buffers $inst
    }
}
if {[llength $unknown] > 0} {
    puts "cell_counts: FAIL, [llength $unknown] cells of no known kind"
    foreach line [lrange $unknown 0 49] {
        puts "cell_counts:   $line"
    }
    exit 1
}

# ---------------------------------------------------------------- hold buffer ends
# Each hold buffer is placed on a path through flow buffers, from a port,
# register or block pin to one or more loads. Its ends are traced through
# those buffers, so that the table says where the buffers sit.
proc flow_buffer {inst} {
    return [expr {[kind_of $inst] in {hold port repair}}]
}

proc bus_of {name} {
    regsub {\[[0-9]+\]$} [string map {\\ {}} $name] {} bus
    return $bus
}

proc end_name {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return "[$master getName] [bus_of [[$iterm getMTerm] getName]]"
    }
    set unit ""
    if {[regexp {^([^.]+)\.} [string map {\\ {}} [$inst getName]] -> unit]} {
        regsub -all {\[[0-9]+\]} $unit {} unit
        append unit " "
    }
    switch -- [kind_of $inst] {
        scan_flops - other_flops - spare {
            set pin [[$iterm getMTerm] getName]
            return [expr {$pin eq "SI" ? "${unit}scan in" : "${unit}registers"}]
        }
        clock_gates              { return "${unit}clock gates" }
        default                  { return "${unit}logic" }
    }
}

proc hold_source {inst} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            return "port [bus_of [$bterm getName]]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        if {![flow_buffer [$driver getInst]]} {
            return [end_name $driver]
        }
        set inst [$driver getInst]
    }
    return "unknown"
}

proc hold_sink {inst} {
    set ends {}
    set nets [list [[$inst findITerm Y] getNet]]
    for {set i 0} {$i < [llength $nets] && $i < 4096} {incr i} {
        set net [lindex $nets $i]
        foreach bterm [$net getBTerms] {
            dict set ends "port [bus_of [$bterm getName]]" 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[flow_buffer $load]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                dict set ends [end_name $iterm] 1
            }
        }
    }
    return [join [lsort [dict keys $ends]] ", "]
}

set paths {}
foreach inst $hold_buffers {
    dict incr paths "[hold_source $inst] -> [hold_sink $inst]"
}

# ---------------------------------------------------------------- table
set total 0
foreach kind $kinds {
    incr total [dict get $counts $kind]
}
set file [open $table w]
foreach kind $kinds {
    puts $file [format "%-14s %9d" $kind [dict get $counts $kind]]
}
puts $file [format "%-14s %9d" placed $total]
foreach kind $apart {
    puts $file [format "%-14s %9d" $kind [dict get $counts $kind]]
}
foreach master [lsort [dict keys $macros]] {
    puts $file [format "%-14s %9d  %s" macro [dict get $macros $master] $master]
}
foreach path [lsort [dict keys $paths]] {
    puts $file [format "%-14s %9d  %s" hold_path [dict get $paths $path] $path]
}
close $file
puts "cell_counts: [file tail $database] placed $total cells"
