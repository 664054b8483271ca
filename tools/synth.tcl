# Synthesis of one level

# read the words LEVEL OUT SDC, then -blackbox MODULE as needed and the sources in order
lassign $argv level out sdc
set boxes {}
set sources {}
set words [lrange $argv 3 end]
for {set i 0} {$i < [llength $words]} {incr i} {
    if {[lindex $words $i] eq "-blackbox"} {
        incr i
        lappend boxes -blackbox [lindex $words $i]
    } else {
        lappend sources [lindex $words $i]
    }
}
file mkdir $out
puts "synth: $level from [llength $sources] files, constraints $sdc"

set_thread_count 4

# read the slow corner, LVT first
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# The clock-gate wrapper instantiates the RVT ICG, so its Liberty is read but RVT stays barred.
read_liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# read the macros last
read_liberty $lib/fakeram_256x128.lib
read_liberty $lib/fakeram7_128x64.lib
read_liberty $lib/fakeram_32x46.lib
read_liberty $lib/fakeregfile_64x64.lib

# bar the platform's list, RVT, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R}

# Price SLVT leakage up to keep it well under a quarter of the cells, and lengthen
# register paths by 5% beyond the SDC's derate as margin for what placement loses.
set_layout_estimate -figures {leak_price 0.3 derate 0.05}

# keep every register of the RTL, under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the sources
read_rtl -top $level {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the registers' mean clock arrival, so the tree's depth
# must not be added to them here.
set_clock_latency 0 [all_clocks]

# map
synthesize -stages $out/stages
puts "synth: writing $out/$level.v"
write_netlist $out/$level.v
report_results > $out/$level.results.txt
report_cell_usage > $out/$level.usage.txt
report_checks -path_count 20 > $out/$level.paths.txt
report_estimate -path_count 4 > $out/$level.estimate.txt

# count cells by kind and threshold
set counts [dict create cells 0 logic 0 buffers 0 registers 0 clock_gates 0 macros 0 LVT 0 SLVT 0 RVT 0]
set usage [open $out/$level.usage.txt]
foreach line [split [read $usage] "\n"] {
    if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell]} continue
    if {[string match fake* $cell]} {
        dict incr counts macros $count
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} continue
    dict incr counts cells $count
    dict incr counts [dict get {L LVT SL SLVT R RVT} $flavour] $count
    if {[regexp {^(BUF|TIE)} $cell]} {
        dict incr counts buffers $count
    } else {
        dict incr counts logic $count
    }
    if {[regexp {^(DFF|SDF)} $cell]} { dict incr counts registers $count }
    if {[string match ICG* $cell]} { dict incr counts clock_gates $count }
}
close $usage

# take the layout estimate's slack beside the ideal-clock one
set slack [worst_slack -max]
set estimate none
set estimates [open $out/$level.estimate.txt]
regexp {slack (-?[\d.]+)} [read $estimates] -> estimate
close $estimates

# write the count report
set report [open $out/$level.cells.txt w]
puts $report "level $level"
dict for {name count} $counts { puts $report [format "%-12s %d" $name $count] }
puts $report [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
puts $report [format "%-12s %s" wns_estimate_ps $estimate]
puts $report [format "%-12s %.1f" wns_ideal_ps $slack]
close $report
puts [format "synth: %d cells, %d registers, %d SLVT, worst slack %s ps by the layout estimate, %.1f ps with ideal clocks and unbuffered nets" \
    [dict get $counts cells] [dict get $counts registers] [dict get $counts SLVT] $estimate $slack]
