# ---------------------------------------------------------------
# global_route.tcl  Global routing, antenna repair and timing
# ---------------------------------------------------------------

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

read_db $out_dir/cts.odb
set_thread_count $threads

set ::clock_tree_built 1

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ---------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------

# Metal1 carries only the cells' pins. The derating leaves Metal2 and
# Metal3 mostly to pin access, which shortens detailed routing at this size.
# Placement plans with 0.65, 0.5 and 0.15 on Metal2 to Metal5. In run 07
# that left 2,231 overflows after 50 iterations, 79% of them vertical and
# at most 2 tracks over in any gcell, along the Gram column's west edge,
# while Metal4 and Metal5 were 22% used over the die. The router gets a
# little more of each layer than the placer planned for.
#
# Every net that leaves the north sample channel eastwards crosses the
# TopMetal1 strap at x = 401.6 um, whose via stacks down to the Metal1
# rails take about two Metal3 and two Metal5 tracks from each gcell there.
# With Metal3 derated by 0.40 and Metal5 by 0.05 that column overflows by
# up to 3 tracks a gcell, however many congestion iterations run. Metal5
# carries no pins and takes no derating, and Metal3 is derated by 0.35.
set_routing_layers -signal Metal2-$signal_top_layer -clock Metal2-$signal_top_layer
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0

pin_access

proc congestion_picture {path} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution 4.0 $path
    gui::set_display_controls "Heat Maps/Routing Congestion" visible false
}

# Overflow left after the congestion iterations goes on to the repairs and
# detailed routing, so that the stage ends with its database and report.
# Every route prints its congestion table, and scripts/check_global_route.py
# fails the layout on any overflow in the last one (make
# check-global-route). GLOBAL_ROUTE_STRICT=1 stops the stage on any
# overflow instead, with the report kept.
set strict [expr {[info exists ::env(GLOBAL_ROUTE_STRICT)] && $::env(GLOBAL_ROUTE_STRICT) == 1}]
set route_args [list -congestion_iterations 30 -congestion_report_file $out_dir/grouted_congestion.rpt -verbose]
set incremental_args {-verbose}
if {!$strict} {
    lappend route_args -allow_congestion
    lappend incremental_args -allow_congestion
}
if {[catch {global_route {*}$route_args} message]} {
    puts "Global routing failed: $message"
    catch {congestion_picture $out_dir/grouted_congestion.png}
    exit 1
}

# The constraints are read on the global-route wires, as sign-off reads
# them after the parasitics: the port budgets count from the register
# nearest the mean clock arrival at the moment they are read. Read before
# routing (runs 09 to 16), that register was chosen on wireless clock
# nets, which put it hundreds of ps off the mean once the wires came in.
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Repair with global-route parasitics
# ---------------------------------------------------------------

# Placement parasitics do not see the detours round the macros. In run 11 a
# Gram channel read register stood 380 um from the o21ai_1 that feeds it,
# in the next channel, and the route round the bank between them carried
# 450 fF: after detailed routing 143 slew and 47 capacitance misses were
# left and setup stood at -3.9 ns, and the ECO on the routed wires could
# not buffer them (every buffering move ended in RSZ-0075). Here the
# routes are known and the resizer can still buffer, so slew, capacitance
# and fanout are repaired, then setup (bounded) and hold, each followed by
# legalization and an incremental route of the nets it moved.
# GLOBAL_ROUTE_REPAIR=0 leaves this out.
if {![info exists ::env(GLOBAL_ROUTE_REPAIR)] || $::env(GLOBAL_ROUTE_REPAIR) != 0} {
    estimate_parasitics -global_routing
    # Global-route slew at SRAM inputs reads at least 0.647 of sign-off's,
    # and their wire capacitance 0.759, for 90% of pins in run 11.
    repair_design -slew_margin 35 -cap_margin 25 -max_utilization 80 -verbose
    global_route -start_incremental {*}$incremental_args
    detailed_placement
    global_route -end_incremental {*}$incremental_args -congestion_report_file $out_dir/grouted_congestion_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 50 -max_iterations 1500 -max_utilization 80 \
        -skip_last_gasp -verbose

    # The routed ECO moves port registers' clocks toward the mean arrival,
    # which cost the sample inputs up to 0.14 ns of hold in run 11. Their
    # hold is repaired here as if the inputs could change 0.2 ns early,
    # and the constraint's own value is set again afterwards.
    # Only paths from inputs are repaired here. In run 16 the global-route
    # estimate gave 817 hold misses down to -0.896 ns at scan inputs, the
    # worst of which the placement estimate after the tree read at +0.149
    # ns, and the single-threaded repair added 340 buffers in 50 minutes
    # without ending. The ECO stage repairs hold on extracted parasitics.
    set sample_inputs [get_ports smp_*]
    set_input_delay {*}[at_mean_arrival clk_core] -min -0.2 $sample_inputs
    set_false_path -hold -from [all_registers]
    repair_timing -hold -hold_margin 0.05 -max_utilization 80 -max_buffer_percent 30
    unset_path_exceptions -hold -from [all_registers]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $sample_inputs
    global_route -start_incremental {*}$incremental_args
    detailed_placement
    global_route -end_incremental {*}$incremental_args -congestion_report_file $out_dir/grouted_congestion_timing.rpt
}

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------

# With overflow left to detailed routing, each repair iteration's
# incremental route runs the congestion iterations again (in run 06 and
# run 07 the first had not ended after 15 to 45 minutes), so the repair is
# left to the detailed-route stage unless GLOBAL_ROUTE_ANTENNA_ITERATIONS
# asks for it here.
set antenna_iterations 0
if {[info exists ::env(GLOBAL_ROUTE_ANTENNA_ITERATIONS)]} {
    set antenna_iterations $::env(GLOBAL_ROUTE_ANTENNA_ITERATIONS)
}
if {$antenna_iterations > 0} {
    repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin 20
}
check_placement -verbose
check_antennas -report_file $out_dir/grouted_antennas.rpt
global_connect

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

estimate_parasitics -global_routing

set handle [open $out_dir/grouted_timing.rpt w]
puts $handle "# Generated by flow/global_route.tcl, global routing parasitics"
close $handle
sta::redirect_file_append_begin $out_dir/grouted_timing.rpt
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Corner %-4s  setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3
sta::redirect_file_end

congestion_picture $out_dir/grouted_congestion.png

write_db $out_dir/grouted.odb
