set db [ord::get_db]
set block [ord::get_db_block]
set scan_swapped 0
set scan_left 0

# Each flop is rebuilt as its scan twin under the same name, so the register
# names that equivalence and sign-off pair by stay as synthesis wrote them.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master]} {
        if {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
            incr scan_left
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    incr scan_swapped
}
puts "scan: $scan_swapped flops swapped to scan flops, $scan_left sequential cells left"
if {$scan_left > 0} {
    error "scan: $scan_left flops or latches have no scan twin"
}
