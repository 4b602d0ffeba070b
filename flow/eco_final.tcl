# ---------------------------------------------------------------
# eco_final.tcl  Last setup misses after the closure rounds
# ---------------------------------------------------------------

# A register that drives loads spread along a row of the die gets a chain
# of fanout buffers from the placement's repair, each buffer driving seven
# loads and the next buffer. The closure rounds can only resize and swap
# pins on the routed database (RSZ-0075 on every buffering move), and they
# time their own edits without wires (EST-0027), so a chain stays on the
# path round after round. In run 24 a history bit of trellis lane 0 reached
# error_scaled[13] of branch 3 through ten buffers over about 1.4 mm, 2.6
# ns of the path, and the third and fourth rounds each found it failing
# again after their repair had read it met. Here the last buffer of such a chain on a
# failing path takes its input from a new buf_16 beside the chain's first
# buffer, on that buffer's output net, so that its loads skip the buffers
# between. Hung on the first buffer's net directly, the long wire slowed
# that buffer's other loads: in the stage's first run the path through
# the chain's fourth buffer into the same register fell to -0.107 ns.
#
# The rounds also left the paths from out_ready into count_packets_out[15]
# and [14] at -0.15 and -0.10 ns: the enable enters the counter's carry
# chain at its first bit, 16 gates from the last, and the capture
# registers' clock came 0.07 ns before the mean arrival that the port
# budget counts from. A capture register of a failing input-port path gets
# the shortest clock delay from the list below that its slack needs with
# 0.02 ns to spare, or the longest that keeps its clock within 0.45 ns of
# the mean arrival. Sign-off's port skew limit is 0.5 ns, and its clock
# arrivals read about 5% above this session's, which has no clock derate:
# two buf_4 on each, in the stage's third run, put count_packets_out[14]'s
# clock 0.484 ns after the mean here and 0.5005 ns after it at sign-off.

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

read_db $out_dir/eco.odb
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Parasitics of eco.odb, extracted in a session of their own
read_spef -corner slow $out_dir/eco_final_in_max.spef
read_spef -corner fast $out_dir/eco_final_in_min.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc report_slacks {title} {
    set values {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    lassign $values slow_setup slow_hold fast_setup fast_hold
    puts [format "%s: setup %.3f slow %.3f fast, hold %.3f slow %.3f fast ns" $title $slow_setup $fast_setup $slow_hold $fast_hold]
}
report_slacks "Before the edits"

# ---------------------------------------------------------------
# Chains on failing paths
# ---------------------------------------------------------------

set chain_min   4
set fanout_max  8
set head_master sg13g2_buf_16

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

# Slow-corner clock arrival at a register's clock pin
proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    set found {}
    dict for {clock corners} $times {
        if {[dict exists $corners slow]} {
            lappend found [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    if {[llength $found] != 1} {
        error "$name has [llength $found] clock arrivals at the slow corner"
    }
    return [lindex $found 0]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The paths are all read before the first edit, since an edit invalidates
# the timer's path objects. A path's pins run from the endpoint back to
# the source, so they are reversed here.
set chains [dict create]
set port_captures [dict create]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_slacks [dict create]
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max 0.0]
set failing [llength $ends]
foreach end $ends {
    # A register's path runs back to its clock's port, an input port's path
    # to the data port.
    set source [get_full_name [lindex [[$end path] pins] end]]
    if {[get_ports -quiet $source] ne "" && [lsearch -exact $clock_ports $source] < 0} {
        set iterm [sta::sta_to_db_pin [$end pin]]
        if {$iterm ne "" && $iterm ne "NULL" && [$iterm getInst] ne "NULL" && [[$iterm getInst] findITerm CLK] ne "NULL"} {
            dict set port_captures [[$iterm getInst] getName] [$iterm getInst]
            dict set port_slacks [[$iterm getInst] getName] [get_property [$end pin] slack_max]
        }
    }

    # Clock tree buffers of the launch clock break a run like any other cell.
    set drivers {}
    foreach pin [lreverse [[$end path] pins]] {
        if {![$pin is_driver]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend drivers ""
            continue
        }
        lappend drivers [$iterm getInst]
    }
    lappend drivers ""
    set run {}
    foreach inst $drivers {
        if {$inst ne "" && [is_buffer $inst]} {
            lappend run $inst
            continue
        }
        if {[llength $run] >= $chain_min} {
            dict set chains [[lindex $run end] getName] [list [lindex $run 0] [lindex $run end] [llength $run]]
        }
        set run {}
    }
}
unset ends
puts "Failing setup endpoints at the slow corner: $failing; buffer chains of $chain_min or more on them: [dict size $chains]; capture registers of input ports: [dict size $port_captures]"

# Every cell's master, place and orientation before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental -allow_congestion

set extra_nets {}
set edits 0
dict for {name chain} $chains {
    lassign $chain first last length
    set head_net [[$first findITerm X] getNet]
    set loads [llength [lmap iterm [$head_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads >= $fanout_max} {
        puts "  chain to [$last getName]: [$first getName] already drives $loads loads, left as it is"
        continue
    }

    # A new buf_16 beside the chain's first buffer, on its output net,
    # drives the last buffer over the long wire.
    lassign [$first getLocation] first_x first_y
    lappend extra_nets [[$last findITerm A] getNet] $head_net
    insert_buffer -buffer_cell $head_master -load_pins [list "[$last getName]/A"] \
        -location [list [expr {double($first_x) / $dbu + 4.0}] [expr {double($first_y) / $dbu}]] \
        -buffer_name "[$last getName]_chain_final" -net_name "[$last getName]_chain_final_net"
    set bypass_input [[[net_driver [[$last findITerm A] getNet]] getInst] findITerm A]
    lappend extra_nets [$bypass_input getNet]
    $bypass_input disconnect
    $bypass_input connect $head_net
    lassign [$last getLocation] last_x last_y
    puts [format "  %s (%d buffers from %s) now driven from %s by %s, %.0f um away" [$last getName] $length [$first getName] \
        [$head_net getName] [[$bypass_input getInst] getName] \
        [expr {double(abs($last_x - $first_x) + abs($last_y - $first_y)) / $dbu}]]
    incr edits
}
puts "Chain edits: $edits"

# Port capture clocks
# Slow-corner delay of each clock delay that a register can get, as the
# closure rounds and this stage's first runs read them
set clock_delays {
    {sg13g2_buf_4}                          0.12
    {sg13g2_dlygate4sd1_1}                  0.20
    {sg13g2_buf_4 sg13g2_dlygate4sd1_1}     0.32
}
set clock_spare_ns  0.02
set clock_offset_ns 0.45
set port_mean [mean_clock_arrival clk_core slow]
dict for {name inst} $port_captures {
    set clock_pin [$inst findITerm CLK]
    set offset [expr {[pin_arrival $clock_pin] - $port_mean}]
    set needed [expr {$clock_spare_ns - [dict get $port_slacks $name]}]
    set chosen {}
    set chosen_ns 0.0
    foreach {cells delay} $clock_delays {
        if {$offset + $delay > $clock_offset_ns} break
        set chosen $cells
        set chosen_ns $delay
        if {$delay >= $needed} break
    }
    puts [format "  %s: clock %.3f ns from the mean, slack %.3f ns, %s ahead of its clock pin (%.2f ns)" $name $offset \
        [dict get $port_slacks $name] [expr {[llength $chosen] ? [join $chosen " and "] : "nothing"}] $chosen_ns]
    if {![llength $chosen]} continue
    lappend extra_nets [$clock_pin getNet]
    lassign [$inst getLocation] x y
    set index 0
    foreach cell $chosen {
        incr index
        insert_buffer -buffer_cell $cell -load_pins [list "$name/CLK"] \
            -location [list [expr {double($x) / $dbu + 3.0 * $index}] [expr {double($y) / $dbu}]] \
            -buffer_name "${name}_clock_final" -net_name "${name}_clock_final_net"
    }
    incr edits
}

# ---------------------------------------------------------------
# Spare clock loads in the sorter
# ---------------------------------------------------------------

# The ECO revision adds 96 registers to the sorter, and each must join an
# existing leaf of the sorter's gated clock tree, since the ECO may add no
# clock buffer. The clock-tree stage gives that tree 16 leaves of 7
# loads each (registers and the tree builder's dummy loads) under the
# kit's fanout limit of 8, while each net of the level above drives only 2
# leaf buffers. Each leaf of the tree with more than leaf_keep registers
# is split here: the half of its registers farther from its driver, split
# by position, moves to a new buffer of the driver's master on the
# driver's input net, at their centre, so that they keep the insertion
# delay of their level. The new leaves' wires are timed from the route, at
# sign-off.
set leaf_keep 4
set leaf_splits 0
set sorter_gate [$block findInst u_front.u_sorter.u_gate.u_cell]
if {$sorter_gate eq "NULL"} {
    error "the sorter's clock gate u_front.u_sorter.u_gate.u_cell is not in the database"
}
set queue [list [[$sorter_gate findITerm GCLK] getNet]]
set sorter_leaves {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm X] getNet]
        } elseif {[[$inst getMaster] findMTerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
            # A dummy load of the tree builder stays with the driver.
        } else {
            # A leaf that also clocks something else is left as it is.
            set registers {}
            break
        }
    }
    if {[llength $registers]} {
        lappend sorter_leaves [list $net $registers]
    }
}
foreach entry $sorter_leaves {
    lassign $entry net registers
    if {[llength $registers] <= $leaf_keep} continue
    set driver [[net_driver $net] getInst]
    set parent [[$driver findITerm A] getNet]
    set parent_loads [llength [lmap iterm [$parent getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$parent_loads >= $fanout_max} {
        puts "  [$net getName]: its driver's input net [$parent getName] already drives $parent_loads loads, left as it is"
        continue
    }
    lassign [$driver getLocation] drive_x drive_y
    set xs [lmap iterm $registers {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $registers {lindex [$iterm getAvgXY] 2}]
    set use_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lmap iterm $registers x $xs y $ys {list [expr {$use_x ? $x : $y}] $iterm}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    set low  [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    # The group whose centre lies farther from the driver moves.
    set far {}
    set far_distance -1
    foreach group [list $low $high] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set distance [expr {abs($centre_x - $drive_x) + abs($centre_y - $drive_y)}]
        if {$distance > $far_distance} {
            set far $group
            set far_distance $distance
            set far_centre [list $centre_x $centre_y]
        }
    }
    set name eco_room_leaf_$leaf_splits
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {round([lindex $far_centre 0])}] [expr {round([lindex $far_centre 1])}]
    $buffer setPlacementStatus PLACED
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $leaf
    }
    lappend extra_nets $parent $net $leaf
    puts [format "  %s: %d of its %d registers moved to %s on %s" [$net getName] [llength $far] [llength $registers] $name [$parent getName]]
    incr leaf_splits
    incr edits
}
puts "Sorter clock leaves split for spare loads: $leaf_splits of [llength $sorter_leaves]"

report_slacks "After the edits, edited nets without wires"

if {$edits == 0} {
    global_route -end_incremental -allow_congestion
    write_db $out_dir/eco_final.odb
    exit 0
}

# ---------------------------------------------------------------
# Legalization and route
# ---------------------------------------------------------------

detailed_placement
check_placement -verbose

set touched_nets [dict create]
foreach net $extra_nets {
    dict set touched_nets [$net getName] $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
puts "Routed nets taken up: $destroyed"

global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco_final_congestion.rpt
global_connect

set_routing_layers -signal Metal1-$signal_top_layer
file delete -force $out_dir/eco_final_drc.rpt
set route_args [list -output_drc $out_dir/eco_final_drc.rpt -drc_report_iter_step 10 -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_args

# Antenna rounds as in the closure rounds
set round 0
while {$round < 2 && [check_antennas]} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion -diode_only
    detailed_route {*}$route_args
}
global_connect

set antenna_nets [check_antennas -report_file $out_dir/eco_final_antennas.rpt]
set violations 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set violations [$category getMarkerCount]
}
puts "Final edits: $violations DRC violations, $antenna_nets nets over the antenna ratio, $round antenna rounds"
if {$violations} {
    write_db $out_dir/eco_final_failed.odb
    exit 1
}
write_db $out_dir/eco_final.odb
