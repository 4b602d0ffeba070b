# ---------------------------------------------------------------
# cts.tcl  Clock trees, early SRAM branch and timing repair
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

read_db $out_dir/placed.odb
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

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]

# ---------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------

# The macros' clock pins leave the clock port nets before the register
# trees are built, so that the tree builder neither balances them with the
# registers nor counts them in its clusters. They get their own branch below.
set clock_ports [dict create]
set macro_clock_pins [dict create]
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set clock_ports $port [get_name $clock]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend macro_clock_pins $port $iterm
    }
}
# Outlines of all macros in um, which the branch's wires go around
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

dict for {port iterms} $macro_clock_pins {
    puts "Clock port $port reaches [llength $iterms] macro clock pins"
    foreach iterm $iterms {
        $iterm disconnect
    }
}

# ---------------------------------------------------------------
# Register trees
# ---------------------------------------------------------------

# Liberty limits every net to a fanout of 8, clock nets too, so clusters
# hold at most 8 sinks and the trunk is buffered every 200 um.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -apply_ndr none \
    -repair_clock_nets

# The tree builder leaves a root with fanout over the limit where a clock
# has few sinks (run 09: 32 loads at the tap registers' gated clock root,
# 16 at the APB clock root). Each such net's loads are split by position
# into groups of at most 8, each behind a buffer at the group's centre;
# timing repair below then sees the added stage.
proc bisect_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [bisect_loads [lrange $sorted $half end] $limit]]
}

proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set split 0
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && [$net getName] ni {clk_core clk_apb}} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] > $limit} {
            lappend nets [list $net $loads]
        }
    }
    foreach entry $nets {
        lassign $entry net loads
        set name [$net getName]
        puts "Clock net $name drives [llength $loads] loads; splitting into groups of $limit at most"
        foreach group [bisect_loads $loads $limit] {
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach iterm $group {
                lassign [$iterm getAvgXY] ok x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set n [llength $group]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
                -location [list [expr {$sum_x / $n / $dbu}] [expr {$sum_y / $n / $dbu}]] \
                -buffer_name clksplit_$split -net_name clksplit_${split}_net
            incr split
        }
    }
    puts "Clock fanout split: $split buffers on [llength $nets] nets"
}

set_propagated_clock [all_clocks]
split_clock_fanout 8

# Room on the CTRL leaf for the functional ECO. The ECO's new CTRL bit
# joins the leaf that holds most of the CTRL register's flops (review
# finding R4), and Liberty's fanout limit of 8 binds clock nets too: in
# run 16 that leaf already drove 8 flops, 3 of them outside CTRL, and the
# ECO revision left it at 9. A full leaf hands its other flops, farthest
# from the CTRL flops first, to the nearest leaf of the same clock root
# with room, until it drives 7 pins.
proc ctrl_leaf_room {limit} {
    set block [ord::get_db_block]
    set leaf_count [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ctrl_*_reg $name]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict incr leaf_count [[$clock_pin getNet] getName]
    }
    if {![dict size $leaf_count]} {
        error "CTRL leaf room: no ctrl_*_reg flop with a clock net"
    }
    # As the ECO stage chooses: most CTRL flops, then fewest pins.
    set best ""
    dict for {name count} $leaf_count {
        set key [list $count [expr {-[llength [[$block findNet $name] getITerms]]}]]
        if {$best eq "" || [lindex $key 0] > [lindex $best 0] ||
            ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] > [lindex $best 1])} {
            set leaf_name $name
            set best $key
        }
    }
    set leaf [$block findNet $leaf_name]
    set loads [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    puts "CTRL leaf $leaf_name: [dict get $leaf_count $leaf_name] CTRL flops, [llength $loads] loads"
    if {[llength $loads] <= $limit} return
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} $leaf_name -> root]} {
        error "CTRL leaf room: $leaf_name is no leaf of the tree builder, so there is no sibling leaf to take a load"
    }
    set ctrl_x 0.0
    set ctrl_y 0.0
    set ctrl_n 0
    set others {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        if {[string match ctrl_*_reg [[$iterm getInst] getName]]} {
            set ctrl_x [expr {$ctrl_x + $x}]
            set ctrl_y [expr {$ctrl_y + $y}]
            incr ctrl_n
        } else {
            lappend others [list $iterm $x $y]
        }
    }
    set ctrl_x [expr {$ctrl_x / $ctrl_n}]
    set ctrl_y [expr {$ctrl_y / $ctrl_n}]
    set others [lsort -real -decreasing -index 0 [lmap entry $others {
        lassign $entry iterm x y
        list [expr {abs($x - $ctrl_x) + abs($y - $ctrl_y)}] $iterm $x $y
    }]]
    set siblings {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {$name eq $leaf_name || ![string match clknet_leaf_*_$root $name]} continue
        lappend siblings $net
    }
    while {[llength $loads] > $limit && [llength $others]} {
        lassign [lindex $others 0] distance iterm x y
        set others [lrange $others 1 end]
        set best ""
        foreach net $siblings {
            set count 0
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isInputSignal]} { incr count } elseif {[$pin isOutputSignal]} { set driver $pin }
            }
            if {$count >= $limit || $driver eq ""} continue
            lassign [$driver getAvgXY] ok dx dy
            set gap [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $net $gap]
            }
        }
        if {$best eq ""} {
            error "CTRL leaf room: no leaf of $root has room for [[$iterm getInst] getName]"
        }
        lassign $best net gap
        $iterm disconnect
        $iterm connect $net
        set loads [lmap pin [$leaf getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        puts [format "  %s moves to %s, whose driver is %.0f um away" [[$iterm getInst] getName] [$net getName] [expr {$gap / double([$block getDbUnitsPerMicron])}]]
    }
    if {[llength $loads] > $limit} {
        error "CTRL leaf room: $leaf_name still drives [llength $loads] loads"
    }
}
ctrl_leaf_room 7
estimate_parasitics -placement

# ---------------------------------------------------------------
# Early SRAM branch
# ---------------------------------------------------------------

# The SRAM clock pins take a branch of their own from the clock port: a
# root buffer, wires repeated every 600 um by the strongest buffer to a head
# at the centre of each group of nearby macros, and a driver beside each
# clock pin. The far macros' branch must still arrive 0.9 ns before the
# registers' mean, hence the long, strongly driven segments. Common delay ahead of
# the root and trim delay ahead of each driver then bring every pin to a
# lead of 0.9 to 1.0 ns over the mean register arrival at the slow corner.
# The read path launches from the SRAM clock, so it gains that lead, and
# the macros' long input hold is met without delay cells.
#
# The routed wires move the leads. In run 07 the register trees arrived
# 0.29 ns earlier with extracted parasitics than placement had estimated,
# while the SRAM branch moved by -0.04 to +0.07 ns, so every lead fell by
# 0.25 to 0.36 ns. Run 09 aimed 0.30 ns above the range; its SRAM branch,
# now routed round the macros, arrived 0.3 to 0.5 ns earlier as well, and
# the routed leads (0.938 to 1.389 ns) stayed within -0.13 to +0.13 ns of
# the placement estimates (1.069 to 1.259 ns). This stage therefore aims at
# the range itself, and the ECO stage measures the routed leads and trims
# them into it. scripts/measure_clock.tcl shifts its range by the same
# allowance when it reads no extracted parasitics.
set sram_route_allowance 0.00
set sram_lead_min  [expr {0.90 + $sram_route_allowance}]
set sram_lead_max  [expr {1.00 + $sram_route_allowance}]
set sram_lead_aim  [expr {0.95 + $sram_route_allowance}]
set sram_lead_high [expr {0.97 + $sram_route_allowance}]

# A group holds the macros that face each other across one channel, so
# that its head sits in the channel: the banks' pins on the two sides of a
# channel lie 100 to 130 um apart, the pins of neighbouring pairs over
# 270 um.
set repeater_pitch 600.0
set group_span     200.0
set group_size     4
set driver_gap     14.0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# A clock buffer at x, y (um) on input_net, driving a new net of its own
proc add_buffer {name master input_net location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round([lindex $location 0] * $::dbu)}] [expr {round([lindex $location 1] * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# A leg crosses a macro if it runs through the macro's inside; a leg along
# its edge, where the clock pins lie (their centres 1 um or less inside),
# does not.
proc leg_is_free {x1 y1 x2 y2} {
    foreach box $::macro_boxes {
        lassign $box lx ly ux uy
        set lx [expr {$lx + 2.0}]
        set ly [expr {$ly + 2.0}]
        set ux [expr {$ux - 2.0}]
        set uy [expr {$uy - 2.0}]
        if {$x1 == $x2} {
            if {$x1 > $lx && $x1 < $ux && max($y1, $y2) > $ly && min($y1, $y2) < $uy} {
                return 0
            }
        } elseif {$y1 > $ly && $y1 < $uy && max($x1, $x2) > $lx && min($x1, $x2) < $ux} {
            return 0
        }
    }
    return 1
}

# Repeaters along the shortest path of a horizontal, a vertical and a
# horizontal leg from one point to another that crosses no macro, since
# Metal2 to Metal4 are blocked over them and a wire into a channel between
# two macros must enter from the channel's open end. The vertical leg runs
# at the start's x or 20 um beside a macro. The net that arrives is returned.
proc add_wire {prefix net from to} {
    lassign $from x_from y_from
    lassign $to x_to y_to
    set candidates [list $x_from $x_to]
    foreach box $::macro_boxes {
        lappend candidates [expr {[lindex $box 0] - 20.0}] [expr {[lindex $box 2] + 20.0}]
    }
    set best {}
    foreach x $candidates {
        if {![leg_is_free $x_from $y_from $x $y_from] || ![leg_is_free $x $y_from $x $y_to] || ![leg_is_free $x $y_to $x_to $y_to]} continue
        set length [expr {abs($x - $x_from) + abs($y_to - $y_from) + abs($x_to - $x)}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $x]
        }
    }
    if {$best eq ""} {
        error "no path around the macros from $from to $to"
    }
    set x_leg [lindex $best 1]
    set corners [list $from [list $x_leg $y_from] [list $x_leg $y_to] $to]
    set points {}
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        set length [distance $start $end]
        set count  [expr {int(floor($length / $::repeater_pitch))}]
        for {set step 1} {$step <= $count} {incr step} {
            set share [expr {$step * $::repeater_pitch / $length}]
            lappend points [list \
                [expr {[lindex $start 0] + $share * ([lindex $end 0] - [lindex $start 0])}] \
                [expr {[lindex $start 1] + $share * ([lindex $end 1] - [lindex $start 1])}]]
        }
    }
    set index 0
    foreach point $points {
        incr index
        set net [add_buffer ${prefix}_repeater_$index sg13g2_buf_16 $net $point]
    }
    return $net
}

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

# The register trees stay as they are while the branch is tuned, so their
# mean arrival is taken once.
proc sram_leads {mean pins} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    return [lmap iterm $pins {expr {$mean - [pin_arrival $iterm]}}]
}

proc report_leads {pins leads} {
    foreach iterm $pins lead $leads {
        puts [format "  %-40s lead %.3f ns" [[$iterm getInst] getName] $lead]
    }
}

# Delay cells in series ahead of load_pin; insert_buffer appends a number
# to each name, so the new cells are found as the pin's drivers.
proc add_delay {prefix cells load_pin location} {
    set added {}
    set index 0
    foreach cell $cells {
        incr index
        insert_buffer -buffer_cell $cell -load_pins [list $load_pin] \
            -location [list [expr {[lindex $location 0] + 3.0 * ($index % 12)}] [lindex $location 1]] \
            -buffer_name ${prefix} -net_name ${prefix}_net
        set net [[sta::sta_to_db_pin [sta::find_pin $load_pin]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend added [[$iterm getInst] getName]
            }
        }
    }
    return $added
}

# Cells for about excess ns at the slow corner: long delay cells, then
# buffers. The nominal delays are scaled by what the last round measured.
proc delay_cells {excess} {
    set long_delay  [expr {$::long_delay * $::delay_scale}]
    set short_delay [expr {$::short_delay * $::delay_scale}]
    set long  [expr {max(0, int(floor(($excess - 0.5 * $short_delay) / $long_delay)))}]
    set short [expr {max(0, int(round(($excess - $long * $long_delay) / $short_delay)))}]
    return [concat [lrepeat $long $::long_delay_cell] [lrepeat $short $::short_delay_cell]]
}

proc nominal_delay {cells} {
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + ($cell eq $::long_delay_cell ? $::long_delay : $::short_delay)}]
    }
    return $total
}

# Trim delay ahead of each pin's driver, in rounds that take most of the
# excess and learn the real delay of the cells as they go, then fine sizing
# of the last trim cell of each pin that is still off the aim. Trims only
# add delay, so the first trims aim high and the last ones at the middle.
proc trim_leads {mean iterms leads aim} {
    global drivers trims delay_scale fine_cells block
    # Trim delay ahead of each pin's driver, in rounds that take most of
    # the excess and learn the real delay of the cells as they go.
    for {set round 0} {$round < 5} {incr round} {
        set predicted [dict create]
        foreach iterm $iterms lead $leads {
            lassign [dict get $drivers $iterm] driver location
            set excess [expr {$lead - $aim}]
            if {$excess <= 0.04} continue
            set cells [delay_cells [expr {$round ? $excess : 0.85 * $excess}]]
            if {![llength $cells]} continue
            dict lappend trims $driver {*}[add_delay ${driver}_trim $cells $driver/A $location]
            dict set predicted $iterm [nominal_delay $cells]
        }
        if {![dict size $predicted]} break
        set before $leads
        set leads [sram_leads $mean $iterms]
        set actual 0.0
        set nominal 0.0
        foreach iterm $iterms old $before new $leads {
            if {![dict exists $predicted $iterm]} continue
            set actual  [expr {$actual + $old - $new}]
            set nominal [expr {$nominal + [dict get $predicted $iterm]}]
        }
        set delay_scale [expr {$actual / $nominal}]
        puts [format "Trim round %d: cells delay %.2f times their nominal value" $round $delay_scale]
    }

    # Fine sizing of the last trim cell of each pin that is still off the aim
    set off [dict create]
    foreach iterm $iterms lead $leads {
        lassign [dict get $drivers $iterm] driver location
        if {abs($lead - $aim) > 0.02 && [dict exists $trims $driver]} {
            set cell [lindex [dict get $trims $driver] end]
            dict set off $iterm [list $cell [[[$block findInst $cell] getMaster] getName] $lead]
        }
    }
    if {[dict size $off]} {
        foreach master $fine_cells {
            dict for {iterm entry} $off {
                replace_cell [lindex $entry 0] $master
            }
            foreach iterm $iterms lead [sram_leads $mean $iterms] {
                if {![dict exists $off $iterm]} continue
                lassign [dict get $off $iterm] cell best best_lead
                if {abs($lead - $aim) < abs($best_lead - $aim)} {
                    dict set off $iterm [list $cell $master $lead]
                }
            }
        }
        dict for {iterm entry} $off {
            replace_cell [lindex $entry 0] [lindex $entry 1]
        }
    }

    return [sram_leads $mean $iterms]
}

set long_delay_cell  sg13g2_dlygate4sd3_1
set short_delay_cell sg13g2_buf_2
set long_delay       0.60
set short_delay      0.12
set delay_scale      1.0

# The last trim cell of a pin is finally sized to the master that brings
# the pin nearest the aim.
set fine_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

set ::clock_tree_built 1
dict for {port iterms} $macro_clock_pins {
    set clock [dict get $clock_ports $port]
    set port_net [[$block findBTerm $port] getNet]
    set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set root_location [list [um [$port_box xMin]] [expr {[um [$core_box yMax]] - 20.0}]]

    # Groups of at most four macros within 800 um of the first, farthest first
    set left $iterms
    set groups {}
    while {[llength $left]} {
        set ranked [lsort -real -decreasing -index 0 [lmap iterm $left {list [distance [pin_centre $iterm] $root_location] $iterm}]]
        set first [lindex $ranked 0 1]
        set members {}
        foreach pair [lsort -real -index 0 [lmap iterm $left {list [distance [pin_centre $iterm] [pin_centre $first]] $iterm}]] {
            lassign $pair gap iterm
            if {$gap <= $group_span && [llength $members] < $group_size} {
                lappend members $iterm
            }
        }
        lappend groups $members
        set left [lmap iterm $left {expr {$iterm in $members ? [continue] : $iterm}}]
    }

    set root_net [add_buffer ${clock}_sram_root sg13g2_buf_16 $port_net $root_location]

    set drivers [dict create]
    set index 0
    foreach members $groups {
        incr index
        set centre [list 0.0 0.0]
        foreach iterm $members {
            lassign [pin_centre $iterm] x y
            set centre [list [expr {[lindex $centre 0] + $x / [llength $members]}] [expr {[lindex $centre 1] + $y / [llength $members]}]]
        }
        set net [add_wire ${clock}_sram_group_$index $root_net $root_location $centre]
        set head_net [add_buffer ${clock}_sram_head_$index sg13g2_buf_8 $net $centre]
        foreach iterm $members {
            # Beside the pin, beyond the macro's halo on the side its pins face
            lassign [pin_centre $iterm] x y
            set side [expr {[[$iterm getInst] getOrient] eq "MX" ? 1.0 : -1.0}]
            set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
            set location [list $x [expr {$y + $side * $::driver_gap}]]
            set driver_net [add_buffer ${clock}_sram_driver_$name sg13g2_buf_8 $head_net $location]
            $iterm connect $driver_net
            dict set drivers $iterm [list ${clock}_sram_driver_$name $location]
        }
    }
    puts "SRAM branch of $clock: [llength $groups] groups of [join [lmap members $groups {llength $members}] /] macros"

    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    set leads [sram_leads $mean $iterms]
    puts [format "SRAM branch of %s as built, mean register arrival %.3f ns:" $clock $mean]
    report_leads $iterms $leads

    # Common delay ahead of the root brings the latest pin near the top of
    # the range. Repair, legalization and mirroring later take a few tens of
    # ps from every lead.
    set common {}
    set excess [expr {[tcl::mathfunc::min {*}$leads] - $sram_lead_high}]
    if {$excess > 0.03} {
        set common [add_delay ${clock}_sram_delay [delay_cells $excess] ${clock}_sram_root/A $root_location]
        set leads [sram_leads $mean $iterms]
        set last [lindex $common end]
        set best [list [[[$block findInst $last] getMaster] getName] $leads]
        foreach master $fine_cells {
            replace_cell $last $master
            set trial [sram_leads $mean $iterms]
            if {abs([tcl::mathfunc::min {*}$trial] - $sram_lead_high) < abs([tcl::mathfunc::min {*}[lindex $best 1]] - $sram_lead_high)} {
                set best [list $master $trial]
            }
        }
        replace_cell $last [lindex $best 0]
    }

    # The branch loads the clock port, which moves the register trees a
    # little, so their mean is taken again before the trims.
    estimate_parasitics -placement
    set mean  [mean_clock_arrival $clock slow]
    set leads [sram_leads $mean $iterms]

    set trims [dict create]
    set leads [trim_leads $mean $iterms $leads $sram_lead_high]

    set mean [mean_clock_arrival $clock slow]
    set leads [sram_leads $mean $iterms]
    puts [format "SRAM branch of %s after %d common and %d trim stages, mean register arrival %.3f ns:" $clock \
        [llength $common] [llength [concat {*}[dict values $::trims]]] $mean]
    report_leads $iterms $leads
}

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------

# The constraints are read again with the tree built, so that the port
# budgets count from the mean register arrival. The shift enable is left
# free, so that hold repair also covers the scan paths of the shift mode.
# They follow a fresh estimate of the wires, as sign-off reads them after
# the parasitics: the port budgets count from the register nearest the
# mean clock arrival at the moment they are read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The shift enable is constant in the functional constraints, so an
# earlier repair may have passed over its loads. Freed here, it is held to
# the fanout limit of 8 like every other net.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

detailed_placement
estimate_parasitics -placement

# Setup repair gets a bounded effort here, because its misses belong to
# the RTL's stages and it costs most of the stage at this size. Buffering
# is left out, because it strung up to 29 rebuffer cells on one side path.
repair_timing -setup -setup_margin 0.0 -repair_tns 20 -max_iterations 400 -max_utilization 80 \
    -skip_buffering -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05 -max_utilization 80 -max_buffer_percent 30

detailed_placement
optimize_mirroring

# ---------------------------------------------------------------
# Final trim of the SRAM branch
# ---------------------------------------------------------------

# Repair, legalization and mirroring move the register trees' mean by a
# few tens of ps, so each SRAM pin's lead is measured and trimmed once more.
estimate_parasitics -placement
dict for {port iterms} $macro_clock_pins {
    set clock [dict get $clock_ports $port]
    set mean  [mean_clock_arrival $clock slow]
    set leads [trim_leads $mean $iterms [sram_leads $mean $iterms] $sram_lead_aim]
    puts [format "SRAM branch of %s after repair, mean register arrival %.3f ns:" $clock $mean]
    report_leads $iterms $leads
    foreach iterm $iterms lead $leads {
        if {$lead < $sram_lead_min || $lead > $sram_lead_max} {
            puts [format "Warning: %s leads by %.3f ns, outside %.2f to %.2f ns (the range plus the routing allowance)" [[$iterm getInst] getName] $lead $sram_lead_min $sram_lead_max]
        }
    }
}

detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

estimate_parasitics -placement

set handle [open $out_dir/cts_timing.rpt w]
puts $handle "# Generated by flow/cts.tcl, placement parasitics, scan_en free"
close $handle
sta::redirect_file_append_begin $out_dir/cts_timing.rpt
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Corner %-4s  setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
        set values {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend values [dict get $corners $corner]
            }
        }
        puts [format "Insertion delay %s %s: mean %.3f min %.3f max %.3f ns over %d registers" $name $corner \
            [sta::time_sta_ui $mean] [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] \
            [sta::time_sta_ui [tcl::mathfunc::max {*}$values]] [llength $values]]
    }
}
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3
sta::redirect_file_end

write_db $out_dir/cts.odb
