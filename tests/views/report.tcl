proc report_box {kind owner box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        error "$kind of $owner has no layer"
    }
    puts "VIEWS $kind $owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Routing layers from the bottom up, as the technology orders them
proc report_routing_layers {} {
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            puts "VIEWS LAYER [$layer getName] [$layer getRoutingLevel]"
        }
    }
}
