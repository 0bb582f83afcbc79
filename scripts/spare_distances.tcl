# Distance from the logic of each likely fix to the nearest spare of each kind,
# on a routed or placed DEF (plan, Spare cells and ECOs).
source flow/settings.tcl

set list_file [open $macro_list]
set macros [split [string trim [read $list_file]] "\n"]
close $list_file
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef $macro_dir/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# KINDS OF SPARES
set kinds {
    "two-input gate" {nand2_1 nor2_1 and2_1 or2_1}
    "xor or xnor" {xor2_1 xnor2_1}
    "aoi or oai" {a21oi_1 o21ai_1}
    "2:1 mux" {mux2_1}
    "inverter" {inv_1}
    "buffer" {buf_1 buf_4}
    "flop" {dfrbp_1}
    "tie-high" {tiehi}
}
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_} [$inst getName]]} continue
    set master [string range [[$inst getMaster] getName] 7 end]
    lassign [$inst getLocation] x y
    dict lappend spares $master [list $x $y]
}

# LOGIC OF THE LIKELY FIXES
set regions {
    "output register" {^u_output_stream\.out_data}
    "APB decode and status" {^u_apb_registers\.}
    "level sequencer" {^u_level_sequencer\.}
    "resolver select" {^u_resolver\.sum|^u_row_fetch\.result_data}
    "row fetch address" {^u_row_fetch\.[a-z_]*address}
}
set cells_of {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict lappend cells_of "clock-gate enables" $inst
        continue
    }
    foreach {region pattern} $regions {
        if {[regexp $pattern $name]} {
            dict lappend cells_of $region $inst
            break
        }
    }
}

proc nearest {x y masters} {
    global spares
    set best ""
    foreach master $masters {
        if {![dict exists $spares $master]} continue
        foreach point [dict get $spares $master] {
            lassign $point sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
    }
    return $best
}

puts [format "%-22s %6s  %s" region cells "nearest spare of each kind, median / largest over the cells, um (Manhattan)"]
foreach region [concat [dict keys $regions] [list "clock-gate enables"]] {
    if {![dict exists $cells_of $region]} {
        error "spare distances: no cell of $region"
    }
    set row {}
    foreach {kind masters} $kinds {
        set distances {}
        foreach inst [dict get $cells_of $region] {
            lassign [$inst getLocation] x y
            set distance [nearest $x $y $masters]
            if {$distance eq ""} {
                error "spare distances: no spare $kind"
            }
            lappend distances [expr {$distance / double($dbu)}]
        }
        set distances [lsort -real $distances]
        set median [lindex $distances [expr {[llength $distances] / 2}]]
        lappend row [format "%s %.0f/%.0f" $kind $median [lindex $distances end]]
    }
    puts [format "%-22s %6d  %s" $region [llength [dict get $cells_of $region]] [join $row ", "]]
}
