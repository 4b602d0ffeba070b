# ---------------------------------------------------------------
# handoff_readback_layout.tcl  Abstract and supply netlist read back
# ---------------------------------------------------------------

source [file dirname [info script]]/../flow/platform.tcl

set views_dir $::env(READBACK_DIR)
set top       $::env(DESIGN_TOP)

set failures 0
proc verdict {name problems detail} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $name: [join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? "; [llength $problems] in all" : ""}]"
    } else {
        puts "PASS $name: $detail"
    }
}

# A command that errors or warns fails its check with the first such line.
# No Liberty is loaded in this session, so the linker's note on each
# master without one is expected.
proc quiet_read {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set messages [sta::redirect_string_end]
    if {$status} {
        if {[regexp -line {^.*ERROR.*$} $messages line]} {
            return [list $line]
        }
        return [list $message]
    }
    foreach line [split $messages "\n"] {
        if {[regexp {WARNING|ERROR|Warning|Error} $line] && ![regexp {ORD-2011} $line]} {
            return [list $line]
        }
    }
    return {}
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# ---------------------------------------------------------------
# Netlist with supply pins
# ---------------------------------------------------------------

# Linked against the kit's LEF views, whose supply pins the netlist names,
# every cell's supply pins must reach VDD or VSS.
set pg_netlist $views_dir/$top.pg.v
set problems {}
set detail ""
set ports {}
if {![file exists $pg_netlist]} {
    lappend problems "$pg_netlist is missing"
} else {
    set problems [quiet_read {read_verilog $pg_netlist}]
    if {![llength $problems]} {
        set problems [quiet_read {link_design $top}]
    }
}
set block [ord::get_db_block]
if {![llength $problems] && $block ne "NULL"} {
    set instances 0
    set supply_pins 0
    foreach inst [$block getInsts] {
        incr instances
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr supply_pins
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is open"
            } elseif {[$net getName] ne $expected} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $expected"
            }
        }
    }
    if {!$instances} {
        lappend problems "no instance"
    }
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
    foreach name {VDD VSS} {
        if {![dict exists $ports $name]} {
            lappend problems "no supply port $name"
        }
    }
    set detail "$instances instances, $supply_pins supply pins on VDD and VSS, [dict size $ports] ports"
}
verdict pg_netlist $problems $detail

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------

set lef $views_dir/$top.lef
set master NULL
set problems {}
if {![file exists $lef]} {
    lappend problems "$lef is missing"
} else {
    set problems [quiet_read {read_lef $lef}]
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findMaster $top] ne "NULL"} {
            set master [$lib findMaster $top]
        }
    }
    if {$master eq "NULL"} {
        lappend problems "no macro $top"
    } elseif {[$master getType] ne "BLOCK"} {
        lappend problems "macro $top is of class [$master getType], not BLOCK"
    }
}
verdict lef_read $problems "macro $top, class BLOCK"
if {$master eq "NULL"} {
    puts "READBACK FAIL layout"
    exit 1
}

set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Signal pins sit on the die edge of their side, west and east on Metal3,
# north on Metal2, and match the netlist's ports in name and direction.
proc side_of {name} {
    if {[string match smp_* $name]} {
        return west
    }
    if {[string match out_* $name]} {
        return east
    }
    return north
}
set side_layer {west Metal3 east Metal3 north Metal2}

set problems {}
set counts {west 0 east 0 north 0}
set supply {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply $name $mterm
        continue
    }
    if {[dict size $ports] && ![dict exists $ports $name]} {
        lappend problems "pin $name is no port of the netlist"
    } elseif {[dict size $ports] && [dict get $ports $name] ne [$mterm getIoType]} {
        lappend problems "pin $name is [$mterm getIoType] in the abstract and [dict get $ports $name] in the netlist"
    }
    set side [side_of $name]
    set boxes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr boxes
            set layer [[$box getTechLayer] getName]
            if {$layer ne [dict get $side_layer $side]} {
                lappend problems "pin $name is on $layer, not [dict get $side_layer $side]"
            }
            set on_edge [dict get [dict create \
                west  [expr {[$box xMin] == 0}] \
                east  [expr {[$box xMax] == $width}] \
                north [expr {[$box yMax] == $height}]] $side]
            if {!$on_edge} {
                lappend problems "pin $name at ([um [$box xMin]] [um [$box yMin]]) is not on the $side edge"
            }
        }
    }
    if {!$boxes} {
        lappend problems "pin $name has no shape"
    }
    dict incr counts $side
}
foreach name [dict keys $ports] {
    if {$name ni {VDD VSS} && [$master findMTerm $name] eq "NULL"} {
        lappend problems "port $name has no pin in the abstract"
    }
}
verdict lef_pins $problems "[um $width] x [um $height] um, signal pins west [dict get $counts west] on Metal3, east [dict get $counts east] on Metal3, north [dict get $counts north] on Metal2"

# Supply pins are VDD and VSS, on TopMetal1 only.
set problems {}
set shapes 0
foreach name {VDD VSS} {
    if {![dict exists $supply $name]} {
        lappend problems "no supply pin $name"
        continue
    }
    set mterm [dict get $supply $name]
    set expected [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    if {[$mterm getSigType] ne $expected} {
        lappend problems "$name is [$mterm getSigType], not $expected"
    }
    set count 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr count
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                lappend problems "$name has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
    if {!$count} {
        lappend problems "$name has no shape"
    }
    incr shapes $count
}
foreach name [dict keys $supply] {
    if {$name ni {VDD VSS}} {
        lappend problems "unexpected supply pin $name"
    }
}
verdict lef_supply $problems "VDD and VSS, $shapes straps on TopMetal1"

# Obstructions cover the whole block on Metal1 to Metal5 and nothing else,
# so TopMetal1 between the straps and all of TopMetal2 stay with the chip.
set problems {}
set covered {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set name [$layer getName]
    if {$name ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend problems "obstruction on $name"
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set covered $name 1
    }
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $covered $name]} {
        lappend problems "$name is not obstructed over the whole block"
    }
}
verdict lef_obstruction $problems "Metal1 to Metal5 obstructed over [um $width] x [um $height] um, none above"

puts "READBACK [expr {$failures ? "FAIL" : "PASS"}] layout"
exit [expr {$failures ? 1 : 0}]
