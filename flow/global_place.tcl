# ---------------------------------------------------------------
# global_place.tcl  Global placement and scan stitching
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
read_db $out_dir/pdn.odb

set_thread_count $threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------

# Metal2 carries most of the cell pin access, so it gets the largest
# reduction. The placer sees the same adjustments.
set_routing_layers -signal Metal2-$signal_top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------
# Gram read registers
# ---------------------------------------------------------------

# Each Gram bank's read register sits in the channel under the bank's data
# pin, in two staggered rows, with the cells that load it in the rows
# beyond. Left to the placer they follow the lanes west and north, and each
# read-data net then crosses a bank, where Metal2 to Metal4 are blocked.
# They stay fixed through global placement, so that the lanes are placed
# against them.

# The first flop that a bank data pin reaches through at most three
# cells, followed by those cells, nearest the flop first.
proc read_path {macro pin} {
    set net [[$macro findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set frontier [list [list $net {}]]
    for {set depth 0} {$depth <= 3} {incr depth} {
        set next_frontier {}
        foreach entry $frontier {
            lassign $entry net cells
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $macro || ![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
                if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
                    return [concat [list $inst] [lreverse $cells]]
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next_frontier [list [$output getNet] [concat $cells [list $inst]]]
                    }
                }
            }
        }
        set frontier $next_frontier
    }
    return {}
}

set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_origin [[$block getCoreArea] yMin]
set gram_halo  [expr {round(10.0 * $dbu)}]
set read_cells {}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![regexp {(^|\.)u_gram[0-3]\.} [$macro getName]]} continue
    set box [$macro getBBox]
    for {set bit 0} {$bit < 64} {incr bit} {
        set cells [read_path $macro "A_DOUT\[$bit\]"]
        if {[llength $cells] == 0} {
            error "no read register on [$macro getName] A_DOUT\[$bit\]"
        }
        lassign [[$macro findITerm "A_DOUT\[$bit\]"] getAvgXY] found pin_x pin_y
        set x [expr {$pin_x - $pin_x % $site_width}]
        set levels [list [expr {$bit % 2}]]
        for {set level 2} {[llength $levels] < [llength $cells]} {incr level} {
            lappend levels $level
        }
        foreach cell $cells level $levels {
            if {[$macro getOrient] eq "MX"} {
                set row [expr {([$box yMax] + $gram_halo - $row_origin + $row_height - 1) / $row_height + $level}]
            } else {
                set row [expr {([$box yMin] - $gram_halo - $row_origin) / $row_height - $level - 1}]
            }
            set y [expr {$row_origin + $row * $row_height}]
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            lappend read_cells $cell
        }
    }
}
puts "Gram read cells fixed in the channels: [llength $read_cells]"

# Each channel's write-data register drives the data pins of both banks
# across it. Its flops go in the middle rows of the channel, under the
# data pins of the lower bank (the one drawn MX, pins up), three rows
# staggered, between the read cells of the two banks.
set write_cells {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![regexp {(^|\.)u_gram[0-3]\.} [$macro getName]]} continue
    if {[$macro getOrient] ne "MX"} continue
    set box [$macro getBBox]
    set lower_row [expr {([$box yMax] + $gram_halo - $row_origin + $row_height - 1) / $row_height}]
    set facing_y ""
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock] || ![regexp {(^|\.)u_gram[0-3]\.} [$other getName]]} continue
        set other_y [[$other getBBox] yMin]
        if {$other_y > [$box yMax] && ($facing_y eq "" || $other_y < $facing_y)} {
            set facing_y $other_y
        }
    }
    if {$facing_y eq ""} {
        error "no Gram bank faces [$macro getName] across a channel"
    }
    set upper_row [expr {($facing_y - $gram_halo - $row_origin) / $row_height - 1}]
    set middle_row [expr {($lower_row + $upper_row) / 2}]
    for {set bit 0} {$bit < 64} {incr bit} {
        set net [[$macro findITerm "A_DIN\[$bit\]"] getNet]
        if {$net eq "NULL"} {
            error "[$macro getName] A_DIN\[$bit\] is not connected"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] findMTerm CLK] eq "NULL"} {
            error "no write-data flop drives [$macro getName] A_DIN\[$bit\]"
        }
        lassign [[$macro findITerm "A_DIN\[$bit\]"] getAvgXY] found pin_x pin_y
        set x [expr {$pin_x - $pin_x % $site_width}]
        set y [expr {$row_origin + ($middle_row + $bit % 3 - 1) * $row_height}]
        $driver setLocation $x $y
        $driver setPlacementStatus FIRM
        lappend write_cells $driver
    }
}
if {[llength $write_cells] != 128} {
    error "expected 128 Gram write-data flops in the channels, found [llength $write_cells]"
}
puts "Gram write-data flops fixed in the channels: [llength $write_cells]"

# ---------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------

global_placement \
    -timing_driven \
    -routability_driven \
    -density 0.62 \
    -pad_left 1 -pad_right 1

foreach cell [concat $read_cells $write_cells] {
    $cell setPlacementStatus PLACED
}

# ---------------------------------------------------------------
# Ties
# ---------------------------------------------------------------

# Synthesis leaves one tie cell of each kind. Every flop without a reset
# ties its reset pin high, so one tie for each pin would add some 12,000
# cells. Loads are taken in place order instead, eight to a tie (the
# Liberty fanout limit), and each tie is set at its loads' centre.
proc load_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set band [expr {round(20.0 * $dbu)}]
set tie_count 0
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    set keyed {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $tie} continue
        lassign [load_center $iterm] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    for {set first 0} {$first < [llength $keyed]} {incr first 8} {
        set loads [lrange $keyed $first [expr {$first + 7}]]
        set name "tie_[incr tie_count]"
        set new_tie [odb::dbInst_create $block $master $name]
        set new_net [odb::dbNet_create $block "${name}_net"]
        [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
        set sum_x 0
        set sum_y 0
        foreach entry $loads {
            lassign $entry row along x y iterm
            $iterm disconnect
            $iterm connect $new_net
            incr sum_x $x
            incr sum_y $y
        }
        $new_tie setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $new_tie setPlacementStatus PLACED
    }
    if {[llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "ties: $tie_count"

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------

# Seven chains shift on clk_core and one on clk_apb, so no chain crosses a
# domain. Flops are ordered by place, the core domain in seven columns
# of equal count, each walked as a serpentine of 20 um bands.
proc scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A flop whose D comes from a flop of the other clock, or from a tie (a
# reset synchronizer), is a synchronizer's first stage.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        if {[scan_flop $driver] && [dict get $::flop_domain [$driver getName]] ne $domain} {
            return 1
        }
    }
    return 0
}

set flop_domain [dict create]
foreach clock {clk_core clk_apb} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $flop_domain $name]} {
            error "$name is clocked by both clk_core and clk_apb"
        }
        dict set flop_domain $name $clock
    }
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    set name [$inst getName]
    if {![dict exists $flop_domain $name]} {
        error "scan flop $name is clocked by neither clk_core nor clk_apb"
    }
    if {[dict get $flop_domain $name] eq "clk_core"} {
        lappend core_flops $inst
    } else {
        lappend apb_flops $inst
    }
}

set core_chains 7
set by_x [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [center $inst] 0] $inst}]]
set per_chain [expr {int(ceil(double([llength $by_x]) / $core_chains))}]

set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
    set column [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    lappend chains [list clk_core [serpentine [lmap entry $column {lindex $entry 1}] $band]]
}
lappend chains [list clk_apb [serpentine $apb_flops $band]]

set scan_enable [[$block findBTerm scan_en] getNet]

set report [open $out_dir/scan_chains.rpt w]
puts $report "# Generated by flow/global_place.tcl"
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]

set index 0
foreach chain $chains {
    lassign $chain clock flops

    # A chain never ends on a synchronizer's first stage.
    while {[first_stage [lindex $flops end] $clock]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    # scan_out is tied low in the RTL. The tie goes and the port takes the
    # last flop's output.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
        }
    }

    puts $report [format "%-6d %-9s %7d  %-40s %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}
close $report

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------

# buffer_ports leaves out inputs under case analysis, so the scan controls
# get their buffers from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en scan_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port_buffer
}

global_connect

# ---------------------------------------------------------------
# Reports and write
# ---------------------------------------------------------------

# The partial blockages over the Gram channels have shaped global
# placement. The legalizer would read them as full and fail on the read
# registers and ties at the bank pins, so they go here.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/global_place.odb
