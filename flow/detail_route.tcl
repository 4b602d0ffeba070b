# ---------------------------------------------------------------
# detail_route.tcl  Detailed routing with antenna and DRC checks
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
read_db $out_dir/grouted.odb
set_thread_count $threads

if {![grt::have_routes]} {
    error "grouted.odb holds no global routes"
}

# ---------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------

# The router takes its layers from set_routing_layers. Metal1 carries only
# the cells' pins.
set_routing_layers -signal Metal1-$signal_top_layer

set route_args [list \
    -output_drc $out_dir/routed_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]

# The router stops after 30 iterations: a route that has not converged by
# then is judged from its DRC count. Each antenna round reruns the
# router's first passes, so there is one. Both may be set for a trial.
set end_iter 30
if {[info exists ::env(DETAIL_ROUTE_END_ITER)]} {
    set end_iter $::env(DETAIL_ROUTE_END_ITER)
}
lappend route_args -droute_end_iter $end_iter
set antenna_rounds 1
if {[info exists ::env(DETAIL_ROUTE_ANTENNA_ROUNDS)]} {
    set antenna_rounds $::env(DETAIL_ROUTE_ANTENNA_ROUNDS)
}

file delete -force $out_dir/routed_drc.rpt
detailed_route {*}$route_args

# Each new diode costs another pass of the router, so the rounds are few.
set round 0
while {$round < $antenna_rounds && [check_antennas]} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_route {*}$route_args
}

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

set antenna_nets [check_antennas -report_file $out_dir/routed_antennas.rpt]
global_connect

# The router keeps its final markers in the database, and writes the
# report file only when there are some.
set violations 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
    set violations [$category getMarkerCount]
}
if {[file exists $out_dir/routed_drc.rpt]} {
    set listed 0
    set handle [open $out_dir/routed_drc.rpt]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr listed
        }
    }
    close $handle
    set violations [expr {max($violations, $listed)}]
}

# A database with DRC violations is kept under another name, so that make
# never takes it for a finished stage. Nets still over the antenna ratio
# pass on to the ECO stage, whose own antenna round follows its route and
# which fails on any net left (run 09 left 7 here, run 11 left 6).
puts "Detailed routing: $violations DRC violations, $antenna_nets nets over the antenna ratio, $round antenna rounds"
if {$violations} {
    write_db $out_dir/routed_failed.odb
    exit 1
}
if {$antenna_nets} {
    puts "Warning: $antenna_nets nets over the antenna ratio are left to the ECO stage's antenna round"
}
write_db $out_dir/routed.odb
