# ---------------------------------------------------------------
# check_layout.tcl  Floorplan targets measured on the final database
# ---------------------------------------------------------------

source [file dirname [info script]]/../flow/platform.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Planned placed instances, from the specification's outline section
set planned_cells 123000

if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
    source $::env(CHECK_EDITS)
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set failures 0
proc verdict {name problems detail} {
    if {[llength $problems]} {
        incr ::failures
        puts "  FAIL $name: [join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? " and [expr {[llength $problems] - 5}] more" : ""}]"
    } else {
        puts "  PASS $name: $detail"
    }
}

proc is_fill {master} {
    return [expr {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]}]
}

# ---------------------------------------------------------------
# Utilization and outline
# ---------------------------------------------------------------

# Standard cells without fill and decap, and the macros, fill 56% of the
# core. Two points either way are allowed for the repair and hold buffers
# that the routed database adds.
set target_utilization 56.0
set utilization_band   2.0

set core [$block getCoreArea]
set cell_area  0.0
set macro_area 0.0
set placed 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr placed
    } elseif {[is_fill $master]} {
        incr fill
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr placed
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set problems {}
if {abs($utilization - $target_utilization) > $utilization_band} {
    lappend problems [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_band]
}
verdict utilization $problems [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]

set aspect [expr {double([$core dx]) / [$core dy]}]
set problems {}
if {abs($aspect - 1.5) > 0.015} {
    lappend problems [format "core %.2f x %.2f um is %.3f, not 3:2" [um [$core dx]] [um [$core dy]] $aspect]
}
verdict aspect_ratio $problems [format "core %.2f x %.2f um, %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# ---------------------------------------------------------------
# Pins and macros
# ---------------------------------------------------------------

proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    set distances [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set sides {
    smp_* west
    out_* east
    *     north
}

set problems {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend problems "$name is not placed"
        continue
    }
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} break
    }
    set side [side_of $bterm]
    if {$side ne $wanted} {
        lappend problems "$name is on the $side edge, not the $wanted"
    }
    incr counted
}
verdict pin_sides $problems "$counted signal pins, smp_* west, out_* east, the rest north, none south"

set problems {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "[$inst getName] is [$inst getOrient]"
    }
}
if {!$macros} {
    lappend problems "no macros found"
}
verdict macro_orientation $problems "$macros macros, R0 or MX only"

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------

# Signal and clock wires stay on Metal1 to Metal5, and nothing is drawn
# on TopMetal2, which belongs to the chip grid.
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set chip_layer TopMetal2

proc layer_level {layer} {
    if {[$layer getType] eq "ROUTING"} {
        return [$layer getRoutingLevel]
    }
    set upper [$layer getUpperLayer]
    return [expr {$upper eq "NULL" ? 0 : [$upper getRoutingLevel]}]
}

# Each signal wire is decoded, and every layer that a path, a via or a
# patch touches is counted.
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]

set problems {}
set routed 0
set used [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set layers [dict create]
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in $path_codes} {
            dict set layers [$decoder getLayer] 1
        } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
            dict set layers [[$decoder getTechVia] getBottomLayer] 1
            dict set layers [[$decoder getTechVia] getTopLayer] 1
        } elseif {$code == $odb::dbWireDecoder_VIA} {
            dict set layers [[$decoder getVia] getBottomLayer] 1
            dict set layers [[$decoder getVia] getTopLayer] 1
        }
    }
    foreach layer [dict keys $layers] {
        dict set used [$layer getName] 1
        if {[layer_level $layer] > $top_level} {
            lappend problems "[$net getName] has a shape on [$layer getName]"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [layer_level $layer] > $top_level} {
                lappend problems "pin [$bterm getName] is on [$layer getName]"
            }
            if {[$layer getName] eq $chip_layer} {
                lappend problems "pin [$bterm getName] is on $chip_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getName] eq $chip_layer || ([$net getSigType] ni {POWER GROUND} && [layer_level $layer] > $top_level)} {
                lappend problems "[$net getName] has a special wire on [$layer getName]"
                break
            }
        }
    }
}
if {!$routed} {
    lappend problems "no signal net is routed"
}
verdict routing_layers $problems "$routed routed nets on [join [lsort [dict keys $used]] {, }], nothing on $chip_layer"

# ---------------------------------------------------------------
# Instance count
# ---------------------------------------------------------------

# The plan gives about 123,000 placed instances, and about allows 15%
# either way.
set count_tolerance 0.15
set problems {}
set count_ratio [expr {double($placed) / $planned_cells}]
if {abs($count_ratio - 1.0) > $count_tolerance} {
    lappend problems [format "%d placed instances are %.2f times the planned %d" $placed $count_ratio $planned_cells]
}
verdict instance_count $problems [format "%d placed instances without fill (%d fill), %.2f times the planned %d" \
    $placed $fill [expr {double($placed) / $planned_cells}] $planned_cells]

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------

if {$failures} {
    puts "LAYOUT FAIL: $failures checks failed"
    exit 1
}
puts "LAYOUT PASS"
