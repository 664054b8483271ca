# Scan flop swap

# loads of a net through buffers and inverters
proc scan_loads_through_buffers {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_loads_through_buffers [$output getNet]]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable, which the clock gates may already read
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "swap: the design has no scan_en port" }
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# Keep both stages of every two-flop synchronizer plain. Its first stage is the register
# named meta in the synchronizer wrapper, and its second is the flop that meta drives.
set synchronizer [dict create]
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    if {![regexp {(^|\.)meta(\\\[\d+\\\])?\$} [$inst getName]]} continue
    dict set synchronizer [$inst getName] 1
    foreach load [scan_loads_through_buffers [[$inst findITerm QN] getNet]] {
        if {[[$load getMTerm] getName] eq "D" && [string match DFFHQN* [[[$load getInst] getMaster] getName]]} {
            dict set synchronizer [[$load getInst] getName] 1
        }
    }
}
puts "swap: [dict size $synchronizer] synchronizer flops stay plain"

# replace every other DFFHQN by the SDFH of its size and threshold
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> size flavour]} continue
    if {[dict exists $synchronizer $name]} continue
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set scan [odb::dbInst_create $block $master ${name}_swap]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    if {[$inst isPlaced]} {
        $scan setOrient [$inst getOrient]
        $scan setLocation {*}[$inst getLocation]
        $scan setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# report what stays plain
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
puts "swap: $swapped flops swapped for scan flops, $plain flops stay plain"
