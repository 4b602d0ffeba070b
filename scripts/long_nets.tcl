# ---------------------------------------------------------------
# long_nets.tcl  Logical nets that span over 1 mm on a placement
# ---------------------------------------------------------------

source [file dirname [info script]]/../flow/platform.tcl

set limit_um 1000.0
if {[info exists ::env(LONG_NETS_LIMIT)]} {
    set limit_um $::env(LONG_NETS_LIMIT)
}
set listed_count 0
if {[info exists ::env(LONG_NETS_COUNT)]} {
    set listed_count $::env(LONG_NETS_COUNT)
}

proc fail {message} {
    puts "LONG_NETS FAIL $message"
    exit 1
}

# ---------------------------------------------------------------
# Database
# ---------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib

if {![info exists ::env(LONG_NETS_DB)] || ![file readable $::env(LONG_NETS_DB)]} {
    fail "no readable database in LONG_NETS_DB"
}
if {[catch {read_db $::env(LONG_NETS_DB)} message]} {
    fail "database $::env(LONG_NETS_DB) not read: $message"
}

if {[info exists ::env(LONG_NETS_EDITS)] && $::env(LONG_NETS_EDITS) ne ""} {
    source $::env(LONG_NETS_EDITS)
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "database $::env(LONG_NETS_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Every standard cell must be placed, or the spans mean nothing.
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst isPlaced]} {
        incr placed
    } else {
        incr unplaced
    }
}
if {$placed == 0} {
    fail "no placed standard cells in $::env(LONG_NETS_DB)"
}
if {$unplaced > 0} {
    fail "$unplaced of [expr {$placed + $unplaced}] standard cells are not placed"
}

# ---------------------------------------------------------------
# Cell and pin classes
# ---------------------------------------------------------------

# Buffers and inverters are traced through, whether synthesis or repair
# made them, so that a net is named by its logical driver.
set repeaters {}
foreach cell [get_lib_cells *] {
    if {[$cell is_buffer] || [$cell is_inverter]} {
        dict set repeaters [get_name $cell] 1
    }
}
if {[dict size $repeaters] == 0} {
    fail "the library gave no buffer or inverter"
}

# Tie cells hold constants, which have no timing.
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]

# The kit's Liberty marks no scan pins, so they are named here. Scan hops
# follow the chain order of the placement, not the RTL, and are left out.
set scan_pins {SCD SCE}
set reset_pins {RESET_B}

# Regions of the specification's physical plan (section 8.2), as fractions
# of the core, because its table is drawn on the first 1,980 x 1,320 um outline.
set regions {
    {sample_column 0.000 0.212 0.000 0.545}
    {front_end     0.212 0.455 0.000 0.545}
    {estimator     0.455 0.602 0.000 0.545}
    {gram_column   0.602 1.000 0.000 0.545}
    {registers     0.000 0.227 0.545 1.000}
    {trellis       0.227 0.732 0.545 1.000}
    {back_end      0.732 1.000 0.545 1.000}
}
set core    [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_dx [expr {double([$core xMax] - $core_lx)}]
set core_dy [expr {double([$core yMax] - $core_ly)}]

# A port on the die edge takes the region next to it.
proc region_of {x y} {
    set fx [expr {min(1.0, max(0.0, ($x - $::core_lx) / $::core_dx))}]
    set fy [expr {min(1.0, max(0.0, ($y - $::core_ly) / $::core_dy))}]
    foreach region $::regions {
        lassign $region name x0 x1 y0 y1
        if {$fx >= $x0 && $fx <= $x1 && $fy >= $y0 && $fy <= $y1} {
            return $name
        }
    }
    return none
}

# The unit is the instance path up to two module levels (u_back.u_trellis).
# A synthesized gate carries no path, so it takes the unit of the first
# register that it feeds, found within a few levels of logic.
proc path_unit {name} {
    set path {}
    foreach part [lrange [split [string map {\\ {}} $name] .] 0 end-1] {
        if {[llength $path] == 2} {
            break
        }
        lappend path $part
    }
    return [join $path .]
}

proc is_register {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc unit_of {inst} {
    if {[dict exists $::unit_cache $inst]} {
        return [dict get $::unit_cache $inst]
    }
    set unit [path_unit [$inst getName]]
    set front [list $inst]
    set seen [dict create $inst 1]
    for {set level 0} {$unit eq "" && $level < 6 && [llength $front]} {incr level} {
        set next {}
        foreach gate $front {
            set output [output_of $gate]
            if {$output eq "" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $::scan_pins} {
                    continue
                }
                set load [$iterm getInst]
                if {[dict exists $seen $load]} {
                    continue
                }
                dict set seen $load 1
                if {[is_register $load]} {
                    set unit [path_unit [$load getName]]
                    if {$unit eq ""} {
                        set unit top
                    }
                    break
                }
                lappend next $load
            }
            if {$unit ne ""} {
                break
            }
        }
        set front $next
    }
    if {$unit eq ""} {
        set unit top
    }
    dict set ::unit_cache $inst $unit
    return $unit
}
set unit_cache [dict create]

# A gate that drives a long net is named by the registers in its input
# cone, within a few levels of logic, with bus bits folded.
proc sources_of {inst} {
    set sources [dict create]
    set front [list $inst]
    set seen [dict create $inst 1]
    for {set level 0} {$level < 6 && [llength $front]} {incr level} {
        set next {}
        foreach gate $front {
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        dict set sources [regsub -all {\[[0-9]+\]} [$bterm getName] {[*]}] 1
                    }
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    if {[dict exists $seen $source]} {
                        continue
                    }
                    dict set seen $source 1
                    if {[is_register $source]} {
                        set name [string map {\\ {}} [$source getName]]
                        dict set sources [regsub -all {\[[0-9]+\]} $name {[*]}] 1
                    } else {
                        lappend next $source
                    }
                }
            }
        }
        set front $next
    }
    return [lsort [dict keys $sources]]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc port_xy {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
    return [dict exists $::repeaters [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ---------------------------------------------------------------
# Trace each logical net
# ---------------------------------------------------------------

# Loads are gathered through every buffer and inverter below the driver.
# Each load is {name pin x y instance}. Clock nets end at a clock pin and are dropped.
proc trace {net} {
    set loads {}
    set repeater_count 0
    set clock 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK"} {
                set clock 1
                continue
            }
            set pin [$mterm getName]
            if {$pin in $::scan_pins} {
                continue
            }
            if {[is_repeater $inst]} {
                set next [output_of $inst]
                if {$next ne "" && [$next getNet] ne "NULL"} {
                    incr repeater_count
                    lappend pending [$next getNet]
                }
                continue
            }
            lappend loads [list [$inst getName] $pin {*}[pin_xy $iterm] $inst]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list [$bterm getName] port {*}[port_xy $bterm] {}]
            }
        }
    }
    return [list $clock $repeater_count $loads]
}

set records {}
set root_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }

    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[is_repeater $inst] || [[$inst getMaster] getName] in $tie_cells} {
            continue
        }
        lassign [pin_xy $driver] driver_x driver_y
        set driver_name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock]} {
            set kind macro
            set driver_name "$driver_name/[[$driver getMTerm] getName]"
        } elseif {[is_register $inst]} {
            set kind register
        } else {
            set kind logic
        }
    } else {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port $bterm
            }
        }
        if {$port eq ""} {
            continue
        }
        lassign [port_xy $port] driver_x driver_y
        set driver_name [$port getName]
        set kind port
    }

    incr root_count
    lassign [trace $net] clock repeater_count loads
    if {$clock || [llength $loads] == 0} {
        continue
    }

    # Manhattan distance from the driver pin to each load pin
    set span 0
    set farthest ""
    set all_reset 1
    set region_counts [dict create]
    set unit_counts [dict create]
    foreach load $loads {
        lassign $load name pin x y load_inst
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $span} {
            set span $distance
            set farthest [string map {\\ {}} $name]
        }
        if {$pin ni $::reset_pins} {
            set all_reset 0
        }
        dict incr region_counts [region_of $x $y]
        dict incr unit_counts [expr {$pin eq "port" ? "port" : [unit_of $load_inst]}]
    }
    set span_um [expr {double($span) / $dbu}]
    if {$span_um <= $limit_um} {
        continue
    }
    if {$all_reset} {
        set kind "$kind, reset"
    }
    if {$kind eq "logic"} {
        set sources [sources_of $inst]
        set shown [lrange $sources 0 2]
        if {[llength $sources] > 3} {
            lappend shown "[expr {[llength $sources] - 3}] more"
        }
        set driver_name "$driver_name from [join $shown {, }]"
    }
    set region_text [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $region_counts] {
        expr {"$name $count"}
    }] ", "]
    set unit_text [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $unit_counts] {
        expr {"$name $count"}
    }] ", "]
    lappend records [list $span_um [llength $loads] $repeater_count $driver_name $kind \
        [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}] \
        [region_of $driver_x $driver_y] $farthest $region_text $unit_text]
}

if {$root_count == 0} {
    fail "no driven signal net found"
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

set records [lsort -real -decreasing -index 0 $records]
set total [llength $records]
if {$listed_count > 0} {
    set records [lrange $records 0 [expr {$listed_count - 1}]]
}

set lines {}
lappend lines "Logical nets over [format %.0f $limit_um] um from driver to farthest load: $total of $root_count"
lappend lines "Span is the Manhattan distance between pin centres, with buffers and inverters traced through."
lappend lines ""
lappend lines [format "%7s  %5s  %7s  %-15s  %s" "Span um" Loads Buffers Kind Driver]
foreach record $records {
    lassign $record span_um load_count repeater_count driver kind x y region farthest region_text unit_text
    lappend lines [format "%7.0f  %5d  %7d  %-15s  %s" $span_um $load_count $repeater_count $kind $driver]
    lappend lines [format "%39s  at %.0f, %.0f um in %s" "" $x $y $region]
    lappend lines [format "%39s  farthest load %s" "" $farthest]
    lappend lines [format "%39s  load regions  %s" "" $region_text]
    lappend lines [format "%39s  load units    %s" "" $unit_text]
}

set report [join $lines \n]
puts $report
if {[info exists ::env(LONG_NETS_OUT)]} {
    set file [open $::env(LONG_NETS_OUT) w]
    puts $file $report
    close $file
}
puts "LONG_NETS DONE $total nets over [format %.0f $limit_um] um"
