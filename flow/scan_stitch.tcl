set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters [dict values $scan_flops]

# DOMAINS
set domain [dict create]
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $domain $name]} {
            error "scan: $name is clocked by both clk and pclk"
        }
        dict set domain $name $clock
    }
}
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan: $name is clocked by neither clk nor pclk"
    }
    set box [$inst getBBox]
    dict lappend flops [dict get $domain $name] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SYNCHRONIZER FIRST STAGES
# Every flop that captures data launched by the other clock, and every flop
# loading a constant as a reset synchronizer does, is kept off the chain ends.
set first_stages [dict create]
foreach {source target} {clk pclk pclk clk} {
    set launch [all_registers -clock $source -output_pins]
    foreach pin [get_fanout -from $launch -endpoints_only -flat] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set name [$inst getName]
        if {[dict exists $domain $name] && [dict get $domain $name] eq $target} {
            dict set first_stages $name 1
        }
    }
}
# Synthesis may have buffered or inverted a tie cell's net, so the trace goes
# back through buffers and inverters to the cell that sets the value.
proc tied_net {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

foreach clock {clk pclk} {
    foreach entry [dict get $flops $clock] {
        set inst [lindex $entry 0]
        if {[tied_net [[$inst findITerm D] getNet]]} {
            dict set first_stages [$inst getName] 1
        }
    }
}

# ORDER
# Each chain runs up one half of its region and down the other, in bands of a
# few rows that alternate direction, so that both ends lie at the south side
# where the scan pins are.
proc serpentine {entries band upward} {
    set order {}
    set bands [dict create]
    foreach entry $entries {
        dict lappend bands [expr {int([lindex $entry 2] / $band)}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set eastward $upward
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc loop_order {entries band} {
    set entries [lsort -integer -index 1 $entries]
    set half [expr {[llength $entries] / 2}]
    concat [serpentine [lrange $entries 0 $half-1] $band 1] \
        [lreverse [serpentine [lrange $entries $half end] $band 1]]
}

set band [expr {int($scan_bin_height * $dbu)}]
set core_chains [expr {$scan_chains - 1}]
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set chains {}
set count [llength $clk_flops]
for {set k 0} {$k < $core_chains} {incr k} {
    set first [expr {$k * $count / $core_chains}]
    set last [expr {($k + 1) * $count / $core_chains - 1}]
    lappend chains [loop_order [lrange $clk_flops $first $last] $band]
}
lappend chains [loop_order [dict get $flops pclk] $band]

# STITCH
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build/reports/scan_chains.rpt w]
puts $report [format "%-6s %-6s %6s  %-40s %s" chain clock flops first last]
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lmap entry [lindex $chains $k] {lindex $entry 0}]
    if {[llength $chain] == 0} {
        error "scan: chain $k is empty"
    }

    for {set i [llength $chain]} {$i > 0} {incr i -1} {
        if {![dict exists $first_stages [[lindex $chain $i-1] getName]]} break
    }
    if {$i == 0} {
        error "scan: chain $k holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $i-1 $i-1] [list [lindex $chain $i-1]]]

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [output_net [$inst findITerm Q] [$inst getName]_scan]
    }

    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }

    puts $report [format "%-6d %-6s %6d  %-40s %s" $k [expr {$k < $core_chains ? "clk" : "pclk"}] \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts "scan: [llength [concat {*}[dict values $flops]]] flops on $scan_chains chains, [dict size $first_stages] crossing or constant captures kept off the chain ends"
