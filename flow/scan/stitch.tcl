# Scan chain stitch

# clock port behind buffers and clock gates
proc scan_clock_root {net} {
    while {$net ne "NULL"} {
        set port [$net get1stBTerm]
        if {$port ne "NULL"} { return [$port getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver getFirstInput] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# bands of equal count by y, each snaking through 5 um columns
proc scan_bands {insts count} {
    set placed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
    set total [llength $placed]
    set width [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set bands {}
    for {set k 0} {$k < $count} {incr k} {
        set columns [dict create]
        foreach entry [lrange $placed [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]] {
            lassign $entry x y inst
            dict lappend columns [expr {$x / $width}] [list $y $inst]
        }
        set band {}
        foreach column [lsort -integer [dict keys $columns]] {
            set flops [lsort -integer -index 0 [dict get $columns $column]]
            if {$column % 2} { set flops [lreverse $flops] }
            lappend band {*}[lmap entry $flops { lindex $entry 1 }]
        }
        lappend bands $band
    }
    return $bands
}

# net of a pin or port, made if missing
proc scan_net {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# remove what drove a net that nothing reads any more
proc scan_prune {net} {
    if {$net eq "NULL" || [$net get1stBTerm] ne "NULL"} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} return
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { scan_prune $input }
    }
    odb::dbNet_destroy $net
}

# move a pin or port to another net
proc scan_reconnect {term net} {
    set old [$term getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} { $term disconnect }
    $term connect $net
    if {$old ne "NULL"} { scan_prune $old }
}

set block [ord::get_db_block]

# count the chains from the scan_in port bits
set chains 0
foreach port [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$port getName]]} { incr chains }
}
if {$chains == 0} { error "stitch: the design has no scan_in port" }

# sort the scan flops by the clock port at their root
set core {}
set apb {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} { error "stitch: [$inst getName] is not placed" }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    switch -- $root {
        clk { lappend core $inst }
        apb_pclk { lappend apb $inst }
        default { error "stitch: [$inst getName] has no clock from clk or apb_pclk" }
    }
}

# At the top the core chains go on through the partitions from west to east, and the
# last chain holds the APB domain. Partitions are the blocks with scan pins, unlike the SRAMs.
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
        lappend partitions [list [lindex [$inst getLocation] 0] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
if {[$block findBTerm apb_pclk] ne "NULL"} {
    set core_chains [expr {$chains - 1}]
    set bands [scan_bands $core $core_chains]
    lappend bands {*}[scan_bands $apb 1]
} else {
    if {[llength $apb]} { error "stitch: APB flops in a partition" }
    set core_chains $chains
    set bands [scan_bands $core $core_chains]
}
puts "stitch: $chains chains, [llength $core] core flops, [llength $apb] APB flops, [llength $partitions] partitions"

# link each chain from its scan_in port to its scan_out port
for {set k 0} {$k < $chains} {incr k} {
    set previous [scan_net [$block findBTerm "scan_in\[$k\]"] "scan_in\[$k\]"]
    set flops [lindex $bands $k]
    set length 0
    set last {}
    foreach inst $flops {
        scan_reconnect [$inst findITerm SI] $previous
        set previous [scan_net [$inst findITerm QN] "scan_q_[$inst getId]"]
        lassign [$inst getLocation] x y
        if {[llength $last]} { incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
        set last [list $x $y]
    }
    set through {}
    if {$k < $core_chains} {
        foreach partition $partitions {
            scan_reconnect [$partition findITerm "scan_in\[$k\]"] $previous
            set previous [scan_net [$partition findITerm "scan_out\[$k\]"] "scan_chain${k}_[$partition getName]"]
            lappend through [$partition getName]
        }
    }
    scan_reconnect [$block findBTerm "scan_out\[$k\]"] $previous
    set microns [expr {$length / double([$block getDbUnitsPerMicron])}]
    puts [format "stitch: chain %d, %d flops over %.0f um%s" $k [llength $flops] $microns \
        [expr {[llength $through] ? ", then [join $through {, }]" : ""}]]
}
