# ---------------------------------------------------------------
# place.tcl  Repair, detailed placement and trial reports
# ---------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set out_dir $::env(FLOW_OUT)
set threads $::env(FLOW_THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $out_dir/global_place.odb

set_thread_count $threads

set ::clock_tree_built 0
read_sdc $::env(FUNC_SDC)

source $platform_dir/setRC.tcl

# Wire and via RC fitted to sign-off's extraction at the slow corner, with
# its 1.12 capacitance scaling (runs/rc_correlation_run11.txt). The kit's
# values carry about 1/1.12 of sign-off's capacitance and 2 ohm vias where
# the extraction has 20.
set_wire_rc -signal -resistance 2.07e-03 -capacitance 1.93e-04
set_wire_rc -clock  -resistance 1.80e-03 -capacitance 1.66e-04
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 20.0e-03
}
set_dont_use $dont_use_cells

set_routing_layers -signal Metal2-$signal_top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------
# SRAM input drivers
# ---------------------------------------------------------------

# Every driven SRAM input (enables, address, write data) gets a buffer of
# its own just outside the halo, facing the pin. Shared address and data
# nets otherwise run hundreds of microns into the pins, breaking the pins'
# slew and capacitance limits and the antenna ratio, which no diode can mend
# from outside the halo. Tied inputs are left alone.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set buffer    [[ord::get_db] findMaster sg13g2_buf_2]
set clearance [expr {round(12.0 * $dbu)}]
set added 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_(MEN|WEN|REN|ADDR|DIN)} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [string match *tie* [[$driver getMaster] getName]]} continue

        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$buffer getWidth]) / 2}]
        if {[$pin_box yMin] - [$outline yMin] < [$outline yMax] - [$pin_box yMax]} {
            set y [expr {[$outline yMin] - $clearance - [$buffer getHeight]}]
        } else {
            set y [expr {[$outline yMax] + $clearance}]
        }

        set inst     [odb::dbInst_create $block $buffer sram_input_$added]
        set pin_net  [odb::dbNet_create $block sram_input_net_$added]
        $iterm disconnect
        $iterm connect $pin_net
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $pin_net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
    }
}
global_connect
puts "SRAM input buffers: $added"

# ---------------------------------------------------------------
# Gram channel read registers
# ---------------------------------------------------------------

# A channel register selects between the read registers of the two banks
# across its channel. The placer can leave it, or the mux in front of it,
# in the other channel, so that its data and its clock leaf are routed
# round a bank. Each register and its single-load input cells go to the
# middle of the flops that feed it, and each channel's clock gate to the
# middle of its registers.
# Scan inputs do not count as loads.
proc load_count {iterm} {
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && [[$other getMTerm] getName] ne "SCD"} {
            incr loads
        }
    }
    return $loads
}

proc input_cone {inst} {
    set cells {}
    set sources {}
    set frontier [list $inst]
    for {set depth 0} {$depth < 5 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {![$other isOutputSignal]} continue
                    set driver [$other getInst]
                    set loads [load_count $other]
                    if {$loads > 4} continue
                    if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
                        lappend sources $driver
                        continue
                    }
                    if {$loads == 1} {
                        lappend cells $driver
                    }
                    lappend next_frontier $driver
                }
            }
        }
        set frontier $next_frontier
    }
    return [list $cells $sources]
}

set gate_sinks [dict create]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {u_estimator\.channel_read_data\\\[([0-9]+)\\\]_reg$} [$inst getName] -> bit]} continue
    lassign [input_cone $inst] cells sources
    if {[llength $sources] == 0} {
        error "no flop feeds [$inst getName]"
    }
    set sum_x 0
    set sum_y 0
    foreach source $sources {
        lassign [$source getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sources]}]
    set y [expr {$sum_y / [llength $sources]}]
    foreach cell [concat [list $inst] $cells] {
        $cell setLocation $x $y
        incr moved
    }
    dict lappend gate_sinks [expr {$bit / 64}] [list $x $y]
}
dict for {channel points} $gate_sinks {
    set gate [$block findInst "u_estimator.g_read_data\\\[$channel\\\].u_read_data_gate.u_cell"]
    if {$gate eq "NULL"} {
        error "no clock gate for Gram read channel $channel"
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    $gate setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
if {$moved < 128} {
    error "expected 128 Gram channel read registers, moved $moved cells"
}
puts "Gram channel read cells moved: $moved"

# ---------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------

# The scan controls are constant under the functional constraints, so
# repair_design would leave scan_en driving every flop from one buffer. The
# case analysis is lifted for electrical repair and set again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------
# Legalize and repair setup
# ---------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 80

# repair_timing can leave long strings of rebuffer cells on a side path,
# which legalization then stretches. They go, and a second pass repairs
# without them. An empty list would make remove_buffers strip every buffer.
set strings [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match rebuffer* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $strings]} {
    remove_buffers {*}$strings
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 80 -skip_buffering
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out_dir/placed.odb

# ---------------------------------------------------------------
# Timing reports
# ---------------------------------------------------------------

estimate_parasitics -placement

set handle [open $out_dir/place_timing.rpt w]
puts $handle "# Generated by flow/place.tcl, slow corner, placement parasitics"
close $handle
sta::redirect_file_append_begin $out_dir/place_timing.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3
sta::redirect_file_end

# ---------------------------------------------------------------
# Density and congestion around the Gram column
# ---------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The window holds the Gram column and 320 um of estimator west of it.
proc gram_window {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set lx [$core xMax]
    set uy [$core yMin]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp {(^|[./])u_gram[0-3]([./]|$)} [$inst getName]]} continue
        set lx [expr {min($lx, [[$inst getBBox] xMin])}]
        set uy [expr {max($uy, [[$inst getBBox] yMax])}]
    }
    return [list [expr {$lx - round(320.0 * $dbu)}] [$core yMin] [$core xMax] [expr {$uy + round(40.0 * $dbu)}]]
}

# Cell density in 40 um bins, as a percentage of the bin's row area.
set bin [expr {round(40.0 * $dbu)}]
lassign [gram_window] window_lx window_ly window_ux window_uy
set columns [expr {($window_ux - $window_lx) / $bin}]
set rows    [expr {($window_uy - $window_ly) / $bin}]
set used [dict create]
set free [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [[$row getSite] getWidth]} {
        set column [expr {($x - $window_lx) / $bin}]
        set line   [expr {([$box yMin] - $window_ly) / $bin}]
        if {$column < 0 || $line < 0 || $column >= $columns || $line >= $rows} continue
        dict incr free "$column,$line" [expr {[[$row getSite] getWidth] * [$box dy]}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column [expr {([$box xMin] - $window_lx) / $bin}]
    set line   [expr {([$box yMin] - $window_ly) / $bin}]
    if {$column < 0 || $line < 0 || $column >= $columns || $line >= $rows} continue
    dict incr used "$column,$line" [expr {[$box getDX] * [$box getDY]}]
}

set handle [open $out_dir/place_density_gram.rpt w]
puts $handle "# Generated by flow/place.tcl"
puts $handle "# Cell density (%) in 40 um bins, x from [expr {$window_lx / $dbu}] um, north row first, '--' where no row is free"
for {set line [expr {$rows - 1}]} {$line >= 0} {incr line -1} {
    set text [format "y %6.0f " [expr {double($window_ly + $line * $bin) / $dbu}]]
    for {set column 0} {$column < $columns} {incr column} {
        set key "$column,$line"
        if {![dict exists $free $key] || [dict get $free $key] < $bin * $bin / 4} {
            append text "  --"
        } else {
            set share [expr {[dict exists $used $key] ? 100.0 * [dict get $used $key] / [dict get $free $key] : 0}]
            append text [format " %3.0f" [expr {min($share, 999)}]]
        }
    }
    puts $handle $text
}
close $handle

# Global routing measures congestion only. Its guides are not kept.
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out_dir/place_congestion.rpt -verbose

# ---------------------------------------------------------------
# Picture
# ---------------------------------------------------------------

save_image -resolution 2.0 $out_dir/placed.png
