source flow/settings.tcl
source tests/views/report.tcl

# ABSTRACT
read_lef $tech_lef
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "abstract: no macro $design in $::env(VIEWS_LEF)"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
report_routing_layers
puts "VIEWS MACRO [$master getName] [$master getType] [$master getWidth] [$master getHeight] $units"

# PINS
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    puts "VIEWS PIN $name [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            report_box SHAPE $name $box
        }
    }
}

# OBSTRUCTIONS
foreach box [$master getObstructions] {
    report_box OBS - $box
}
puts "VIEWS END"
