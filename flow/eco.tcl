# ---------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ---------------------------------------------------------------

# The last setup and hold misses after detailed routing are repaired here,
# with parasitics extracted from the routed wires. Only the cells that the
# repair adds, resizes or moves are rerouted. A database that meets timing
# at both corners passes through unchanged.

source [file dirname [info script]]/platform.tcl

set out_dir $::env(FLOW_OUT)
set threads $::env(FLOW_THREADS)

set fast_cell_lib  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_sram_libs [lmap lib $sram_libs {string map {slow_1p08V_125C fast_1p32V_m55C} $lib}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $fast_cell_lib
foreach slow_lib $sram_libs fast_lib $fast_sram_libs {
    read_liberty -corner slow $slow_lib
    read_liberty -corner fast $fast_lib
}

read_db $out_dir/routed.odb
set_thread_count $threads

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ---------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------

proc extract {path} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $path
    read_spef -corner slow $path
    read_spef -corner fast $path
}

proc slacks {} {
    set result {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend result [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $result
}

proc report_slacks {title} {
    lassign [slacks] slow_setup slow_hold fast_setup fast_hold
    puts [format "%s: setup %.3f slow %.3f fast, hold %.3f slow %.3f fast ns" $title $slow_setup $fast_setup $slow_hold $fast_hold]
}

extract $out_dir/eco_before.spef
report_slacks "Before the repair"
lassign [slacks] slow_setup slow_hold fast_setup fast_hold

if {min($slow_setup, $fast_setup, $slow_hold, $fast_hold) >= 0} {
    puts "Timing is met at both corners: nothing to repair"
    write_db $out_dir/eco.odb
    exit 0
}

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

# Each cell's master and place before the repair, to find what it touched.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 0.02 -max_utilization 80
detailed_placement
check_placement -verbose

# The wires of every net on a new, resized or moved cell are taken away, so
# that the router draws them again.
set touched_nets [dict create]
set touched_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr touched_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched_nets [$net getName] $net
    }
}
set destroyed 0
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "Repair touched $touched_cells cells; $destroyed routed nets taken up"

global_route -end_incremental
global_connect

set_routing_layers -signal Metal1-$signal_top_layer
file delete -force $out_dir/eco_drc.rpt
detailed_route -output_drc $out_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

set antenna_nets [check_antennas -report_file $out_dir/eco_antennas.rpt]
set violations 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set violations [$category getMarkerCount]
}

extract $out_dir/eco_after.spef
report_slacks "After the repair"

puts "ECO: $violations DRC violations, $antenna_nets nets over the antenna ratio"
if {$violations || $antenna_nets} {
    write_db $out_dir/eco_failed.odb
    exit 1
}
write_db $out_dir/eco.odb
