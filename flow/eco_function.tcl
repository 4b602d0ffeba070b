# ---------------------------------------------------------------
# eco_function.tcl  Peak-suppression ECO on the base routed database
# ---------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set out_dir $::env(FLOW_OUT)
set eco_dir $::env(ECO_OUT)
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

read_db $out_dir/final.odb
set_thread_count $threads

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The patch: new registers, new gates and rewired register inputs
source $eco_dir/eco_patch.tcl

# Every cell's master, place and orientation before the ECO
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers

# ---------------------------------------------------------------
# Names
# ---------------------------------------------------------------

# The database escapes the brackets of a flat name (ctrl_soft_offset\[0\]),
# except in the bits of a port bus. finish.tcl renames a net that shares a
# cell's name to NAME_net.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list [db_name $name] $name "[db_name $name]_net"] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "net $name of the synthesized netlist is not in the routed database"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "register $name of the synthesized netlist is not in the routed database"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A net and the repair-buffer copies below it, which carry the same value
proc net_copies {net} {
    set copies [list $net]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$net getSigType] ne "CLOCK"} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend copies {*}[net_copies $output]
            }
        }
    }
    return $copies
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# ---------------------------------------------------------------
# CTRL leaf and neighbours
# ---------------------------------------------------------------

# The CTRL flops of the base revision are spread over several leaves. The
# new bit takes the leaf that holds most of them, because a sorter leaf is
# gated off between bursts and would miss a CTRL write.
set new_registers [lmap {name master pins} $eco_registers {set name}]
set ctrl_flops {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ctrl_*_reg $name] && $name ni $new_registers && [$inst findITerm CLK] ne "NULL"} {
        lappend ctrl_flops $inst
    }
}
if {![llength $ctrl_flops]} {
    error "no CTRL flops in the routed database"
}
set leaf_count [dict create]
foreach inst $ctrl_flops {
    dict incr leaf_count [[[$inst findITerm CLK] getNet] getName]
}
set ctrl_leaf ""
foreach {name count} $leaf_count {
    set net [$block findNet $name]
    set key [list $count [expr {-[llength [$net getITerms]]}]]
    if {$ctrl_leaf eq "" || [lindex $key 0] > [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] > [lindex $best 1])} {
        set ctrl_leaf $net
        set best $key
    }
}
set leaf_flops [lmap inst $ctrl_flops {expr {[[$inst findITerm CLK] getNet] eq $ctrl_leaf ? $inst : [continue]}}]
puts "CTRL leaf [$ctrl_leaf getName]: [llength $leaf_flops] of [llength $ctrl_flops] CTRL flops, [llength [loads_of $ctrl_leaf]] loads"

set sum_x 0.0
set sum_y 0.0
foreach inst $leaf_flops {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set ctrl_spot [list [expr {round($sum_x / [llength $leaf_flops])}] [expr {round($sum_y / [llength $leaf_flops])}]]

# ---------------------------------------------------------------
# New cells and nets
# ---------------------------------------------------------------

set touched_nets [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched_nets [$net getName] $net
    }
}

set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net_name [db_name $name]
        if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
            set net_name ${net_name}_eco
        }
        dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] $net_name]
    }
    return [dict get $::new_nets $name]
}

# Constants get a tie cell of their own beside the load.
set tie_cells 0
proc tie_net {value} {
    set master [lindex [expr {$value ? $::tie_high : $::tie_low}] 0]
    set pin    [lindex [expr {$value ? $::tie_high : $::tie_low}] 1]
    set inst [odb::dbInst_create [ord::get_db_block] [$::db findMaster $master] eco_tie_$::tie_cells]
    set net  [odb::dbNet_create [ord::get_db_block] eco_tie_$::tie_cells]
    [$inst findITerm $pin] connect $net
    lappend ::new_cells $inst
    incr ::tie_cells
    return $net
}

# A base net stands for all its copies until the cells are placed.
proc net_of {token} {
    lassign $token kind name
    switch $kind {
        base  {return [find_net $name]}
        new   {return [new_net $name]}
        const {return [tie_net $name]}
    }
    error "unknown net token $token"
}

# A renamed register that gives up its output net to new logic drives a
# net of its own from here on.
foreach {old name output} $eco_redriven {
    set pin [[find_inst $old] findITerm Q]
    touch [$pin getNet]
    $pin disconnect
    $pin connect [odb::dbNet_create $block [db_name $output]]
}

set new_cells {}
set new_inputs {}
foreach {name master pins} $eco_gates {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name ($master) could not be created"
    }
    lappend new_cells $inst
    foreach {pin token} $pins {
        set net [net_of $token]
        set iterm [$inst findITerm $pin]
        $iterm connect $net
        if {[lindex $token 0] eq "base" && [$iterm isInputSignal]} {
            lappend new_inputs $iterm
        }
        touch $net
    }
}

# Registers: the scan twin of the synthesized flop. A CTRL bit goes on the
# CTRL leaf. Any other new register is placed by its data pins like a gate
# and later hangs on a leaf of its own clock's tree.
set scan_links {}
set tree_registers {}
set register_root [dict create]
foreach {name master pins} $eco_registers {
    if {$master ne $flop_cell} {
        error "new register $name is a $master, which the ECO does not place"
    }
    set inst [odb::dbInst_create $block [$db findMaster $scan_cell] [db_name $name]]
    lappend new_cells $inst
    set ctrl_bit [string match ctrl_*_reg $name]
    foreach {pin token} $pins {
        if {$pin eq "CLK"} {
            if {!$ctrl_bit} {
                if {[lindex $token 0] ne "base"} {
                    error "new register $name is clocked by the new net [lindex $token 1]"
                }
                dict set register_root $inst [find_net [lindex $token 1]]
            }
            continue
        }
        set net [net_of $token]
        set iterm [$inst findITerm $pin]
        $iterm connect $net
        if {[lindex $token 0] eq "base" && [$iterm isInputSignal]} {
            lappend new_inputs $iterm
        }
        touch $net
    }
    if {$ctrl_bit} {
        [$inst findITerm CLK] connect $ctrl_leaf
        touch $ctrl_leaf
        $inst setLocation {*}$ctrl_spot
        $inst setPlacementStatus PLACED
        lappend scan_links $inst
    } else {
        lappend tree_registers $inst
    }
}

# Rewired inputs of existing registers
set released {}
foreach {name pin token} $eco_rewired {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [net_of $token]
    $iterm connect $net
    lappend released $old
    touch $old
    touch $net
}
# Registers that the patched RTL names differently keep their cells and
# take the new names, so that every register pairs by name with the
# patched netlist.
foreach {old name} $eco_renamed {
    set inst [find_inst $old]
    if {![$inst rename [db_name $name]]} {
        error "register $old could not be renamed $name"
    }
}
puts "Patch: [llength $new_cells] cells and [dict size $new_nets] nets added, [expr {[llength $eco_rewired] / 3}] register inputs rewired, [expr {[llength $eco_renamed] / 2}] registers renamed"

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

# Each new gate goes to the mean of the pins that pull it, over enough
# rounds for the chains of new gates to settle, and is then legalized with
# every existing cell held in place. On a base net that it loads, a gate is
# pulled only by the drivers of the net and its copies, because the other
# loads may sit anywhere and the new gate should hang close to its source.
# The new CTRL flop pulls nothing: it stays by the CTRL leaf, and its one
# long output net is buffered in the repair below.
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new $inst 1
}

set net_weight [dict create]
proc weight_of {net} {
    return [expr {[dict exists $::net_weight $net] ? [dict get $::net_weight $net] : 1.0}]
}

proc pull_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [driver_of $net]
        set weight [weight_of $net]
        if {[$iterm isInputSignal] && $driver ne "" && [lsearch -exact $::scan_links [$driver getInst]] >= 0} continue
        if {[$iterm isInputSignal] && ($driver eq "" || ![dict exists $::is_new [$driver getInst]])} {
            foreach copy [net_copies $net] {
                set source [driver_of $copy]
                if {$source ne ""} {
                    lappend points [list {*}[pin_xy $source] $weight]
                }
            }
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "UNPLACED" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
            lappend points [list {*}[pin_xy $other] $weight]
        }
    }
    return $points
}

proc settle {gates} {
    for {set round 0} {$round < 40} {incr round} {
        set shift 0
        foreach inst $gates {
            set points [pull_points $inst]
            if {![llength $points]} continue
            set sum_x 0.0
            set sum_y 0.0
            set sum_weight 0.0
            foreach point $points {
                lassign $point x y weight
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                set sum_weight [expr {$sum_weight + $weight}]
            }
            set x [expr {round($sum_x / $sum_weight)}]
            set y [expr {round($sum_y / $sum_weight)}]
            if {[$inst getPlacementStatus] ne "UNPLACED"} {
                lassign [$inst getLocation] old_x old_y
                set shift [expr {max($shift, abs($x - $old_x) + abs($y - $old_y))}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        if {$round > 0 && $shift < $::dbu} break
    }
    set unplaced [lmap inst $gates {expr {[$inst getPlacementStatus] eq "UNPLACED" ? [$inst getName] : [continue]}}]
    if {[llength $unplaced]} {
        error "new cells without a placed neighbour: [join [lrange $unplaced 0 4] {, }]"
    }
    puts "Placement settled after [expr {$round + 1}] rounds"
}

set gates [lmap inst $new_cells {expr {[lsearch -exact $scan_links $inst] < 0 ? $inst : [continue]}}]
settle $gates

# A second pass pulls harder along failing paths: each net weighs 1 plus up
# to 10 by its driver's setup slack against the worst, so that a critical
# chain of new gates runs straight from its source register to its end
# instead of following every side input.
estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$worst < 0} {
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $net_weight $net]} continue
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack >= 0} continue
            dict set net_weight $net [expr {1.0 + 10.0 * min(1.0, $slack / $worst)}]
        }
    }
    puts "Placement: [dict size $net_weight] failing nets weighted, worst slack $worst ns"
    settle $gates
}

# ---------------------------------------------------------------
# Room for the patch
# ---------------------------------------------------------------

# Settled at the mean of their pins, the new gates gather on the same few
# sites inside the sorter, and the legalizer then pushes them out in
# whatever order it meets them. Here each 10 um bin of the core takes new
# gates only up to a share of its row area (ECO_ROOM_CAP, 0.65 by default),
# counting the existing cells without the dead logic that the patch
# leaves. The gates take their bins in order of their worst net's weight,
# the heaviest first, so that the failing chains keep their settled
# places; a gate that finds its bin full goes to the nearest point of the
# nearest bin with room. In dry runs of this stage on run 26's final
# database (placement and repair, without the route), caps of 0.55, 0.60
# and 0.65 ended the repair at -1.231, -0.505 and -0.291 ns by the
# placement estimate (the last at an estimator path that the patch does
# not touch); without the cap it ended at -0.341 ns, and with 4 or 6 sites
# of padding on every new cell at -1.618 and -1.891 ns.
set room_cap 0.65
if {[info exists ::env(ECO_ROOM_CAP)]} {
    set room_cap $::env(ECO_ROOM_CAP)
}
set room_bin [expr {10 * $dbu}]

# The cells that will be dead once the rewired inputs are released, found
# as the dead-logic removal below finds them, without removing them.
proc dead_cells {released} {
    set dead [dict create]
    set queue [lmap net $released {expr {$net eq "NULL" ? [continue] : $net}}]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength [$net getBTerms]]} continue
        set live 0
        foreach iterm [loads_of $net] {
            if {![dict exists $dead [$iterm getInst]]} {
                set live 1
                break
            }
        }
        if {$live} continue
        set driver [driver_of $net]
        if {$driver eq "" || ![is_logic [$driver getInst]] || [dict exists $dead [$driver getInst]]} continue
        set inst [$driver getInst]
        dict set dead $inst 1
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
                lappend queue $input
            }
        }
    }
    return $dead
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] eq "NULL" && ![string match sg13g2_tie* [$master getName]]}]
}

# Adds the overlap of a box with the bins to the array named by var
proc add_to_bins {var x0 y0 x1 y1} {
    upvar $var bins
    set step $::room_bin
    for {set bx [expr {$x0 / $step}]} {$bx * $step < $x1} {incr bx} {
        set left  [expr {max($x0, $bx * $step)}]
        set right [expr {min($x1, ($bx + 1) * $step)}]
        if {$right <= $left} continue
        for {set by [expr {$y0 / $step}]} {$by * $step < $y1} {incr by} {
            set bottom [expr {max($y0, $by * $step)}]
            set top    [expr {min($y1, ($by + 1) * $step)}]
            if {$top <= $bottom} continue
            set key $bx,$by
            if {![info exists bins($key)]} {
                set bins($key) 0.0
            }
            set bins($key) [expr {$bins($key) + double($right - $left) * ($top - $bottom)}]
        }
    }
}

set dead_soon [dead_cells $released]
array set room_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_to_bins room_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
array set room_used {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || [dict exists $dead_soon $inst] || [$inst getPlacementStatus] eq "UNPLACED"} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    add_to_bins room_used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc room_share {key} {
    set used [expr {[info exists ::room_used($key)] ? $::room_used($key) : 0.0}]
    return [expr {[info exists ::room_rows($key)] && $::room_rows($key) > 0 ? $used / $::room_rows($key) : 1.0}]
}

proc cell_weight {inst} {
    set weight 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set weight [expr {max($weight, [weight_of $net])}]
        }
    }
    return $weight
}

set keyed [lmap inst $gates {list [cell_weight $inst] [$inst getName] $inst}]
set ordered [lmap entry [lsort -real -decreasing -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $entry 2}]
set room_moved 0
set room_far 0
foreach inst $ordered {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set cx [expr {$x + [$master getWidth] / 2}]
    set cy [expr {$y + [$master getHeight] / 2}]
    set home_x [expr {$cx / $room_bin}]
    set home_y [expr {$cy / $room_bin}]
    set best ""
    for {set ring 0} {$ring <= 12 && $best eq ""} {incr ring} {
        for {set bx [expr {$home_x - $ring}]} {$bx <= $home_x + $ring} {incr bx} {
            for {set by [expr {$home_y - $ring}]} {$by <= $home_y + $ring} {incr by} {
                if {max(abs($bx - $home_x), abs($by - $home_y)) != $ring} continue
                set key $bx,$by
                if {![info exists room_rows($key)]} continue
                set used [expr {[info exists room_used($key)] ? $room_used($key) : 0.0}]
                if {$used + $area > $room_cap * $room_rows($key)} continue
                set px [expr {min(max($cx, $bx * $room_bin + 1), ($bx + 1) * $room_bin - 1)}]
                set py [expr {min(max($cy, $by * $room_bin + 1), ($by + 1) * $room_bin - 1)}]
                set distance [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $key $px $py]
                }
            }
        }
    }
    if {$best eq ""} {
        # No bin within 12 rings has room: the gate stays, and the
        # legalizer finds it a site.
        incr room_far
        set key $home_x,$home_y
        set px $cx
        set py $cy
    } else {
        lassign $best distance key px py
    }
    if {![info exists room_used($key)]} {
        set room_used($key) 0.0
    }
    set room_used($key) [expr {$room_used($key) + $area}]
    if {$px != $cx || $py != $cy} {
        $inst setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
        incr room_moved
    }
}
set room_peak 0.0
foreach key [array names room_used] {
    set room_peak [expr {max($room_peak, [room_share $key])}]
}
puts "Room: [llength $gates] new gates over bins of [expr {$room_bin / $dbu}] um capped at $room_cap of their rows, [dict size $dead_soon] dead cells left out, $room_moved gates moved to a bin with room, $room_far without one; highest share [format %.2f $room_peak]"

# The legalizer keeps two free sites beside each new cell. Without them it
# packed the patch into the free sites around the sorter, up to 70% of a
# 20 um square in new cells on run 22's final database (49% with the
# padding), and in each pass the detailed route spent most of its time in
# those squares: the 0th pass took 42 minutes at 10 threads on run 23's
# final database, against 8 minutes for the base's whole route. In a trial
# with the padding it passed the first such squares in a fifth of the
# time. The padding costs about 0.6 ns of setup by the placement estimate
# (-1.18 ns against -0.55 ns on run 22's final database).
set new_cell_padding 2
if {[info exists ::env(ECO_PADDING)]} {
    set new_cell_padding $::env(ECO_PADDING)
}
# The padding holds only while the new cells are legalized; the checks
# and the fill after it see the cells as placed.
proc pad_new_cells {cells {padding ""}} {
    if {$padding eq ""} {
        set padding $::new_cell_padding
    }
    foreach inst $cells {
        dpl::set_padding_inst $inst $padding $padding
    }
}

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
pad_new_cells $new_cells
detailed_placement
pad_new_cells $new_cells 0
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each base input now takes the copy of its net with the nearest pin, below
# the kit's fanout limit of 8.
set max_fanout 8
foreach iterm $new_inputs {
    set net [$iterm getNet]
    lassign [pin_xy $iterm] x y
    set copies [lmap copy [net_copies $net] {expr {[llength [loads_of $copy]] < $max_fanout ? $copy : [continue]}}]
    if {![llength $copies]} {
        set copies [net_copies $net]
    }
    set best ""
    foreach copy $copies {
        foreach other [$copy getITerms] {
            if {$other eq $iterm || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [pin_xy $other] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $copy]
            }
        }
    }
    set copy [lindex $best 1]
    if {$copy ne "" && $copy ne $net} {
        $iterm disconnect
        $iterm connect $copy
        touch $copy
    }
}

# ---------------------------------------------------------------
# Clock leaves of the new registers
# ---------------------------------------------------------------

# Leaves of a clock tree: the nets below its root, through the tree's
# buffers, that drive registers from a buffer of the tree.
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                incr sinks
            }
        }
        set driver [driver_of $net]
        if {$sinks && $driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Halves by position until each group has at most limit cells
proc split_cells {cells limit} {
    if {[llength $cells] <= $limit} {
        return [list $cells]
    }
    set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
    set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
    set use_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lmap inst $cells x $xs y $ys {list [expr {$use_x ? $x : $y}] $inst}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [split_cells [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_cells [lrange $sorted $half end] $limit]]
}

# A new register takes a spare load of a leaf within leaf_reach of it,
# nearest pairs first, below the kit's fanout limit. The others share new
# leaf buffers, eight registers at most each, of the master of the nearest
# leaf's driver and on that driver's input net, so that they see the
# insertion delay of their neighbours. These buffers change the frozen
# clock tree.
set leaf_reach [expr {40 * $dbu}]
set clock_buffers {}
foreach root [lsort -unique [dict values $register_root]] {
    set leaves [tree_leaves $root]
    if {![llength $leaves]} {
        error "the clock net [$root getName] of the new registers has no leaf"
    }
    set registers [lmap inst [dict keys $register_root] {expr {[dict get $register_root $inst] eq $root ? $inst : [continue]}}]
    set pairs {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        foreach leaf $leaves {
            lassign [pin_xy [driver_of $leaf]] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance <= $leaf_reach} {
                lappend pairs [list $distance $inst $leaf]
            }
        }
    }
    set hung [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance inst leaf
        if {[dict exists $hung $inst] || [llength [loads_of $leaf]] >= $max_fanout} continue
        [$inst findITerm CLK] connect $leaf
        touch $leaf
        dict set hung $inst 1
    }
    set waiting [lmap inst $registers {expr {[dict exists $hung $inst] ? [continue] : $inst}}]
    foreach group [split_cells $waiting $max_fanout] {
        if {![llength $group]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $group {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {round($sum_x / [llength $group])}]
        set y [expr {round($sum_y / [llength $group])}]
        set best ""
        foreach leaf $leaves {
            set driver [[driver_of $leaf] getInst]
            set parent [[$driver findITerm A] getNet]
            if {[llength [loads_of $parent]] >= $max_fanout} continue
            lassign [$driver getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $driver $parent]
            }
        }
        if {$best eq ""} {
            error "no leaf driver of [$root getName] has a parent net with a spare load"
        }
        lassign $best distance driver parent
        set name eco_clock_[llength $clock_buffers]
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set leaf [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach inst $group {
            [$inst findITerm CLK] connect $leaf
        }
        lappend clock_buffers $buffer
        lappend new_cells $buffer
        touch $parent
        touch $leaf
    }
    puts "Clock [$root getName]: [dict size $hung] new registers on existing leaves, [expr {[llength $registers] - [dict size $hung]}] on [llength $clock_buffers] new leaf buffers"
}

# ---------------------------------------------------------------
# Scan chain
# ---------------------------------------------------------------

# A new CTRL bit takes one link of the registers' chain: a CTRL flop on the
# leaf that drives the scan input of the next flop now drives the new
# flop, and the new flop drives that scan input. The other new registers
# join in the same way, each after the nearest register of its clock's tree
# that drives a scan input, the new ones among them, so that they form one
# stretch of a chain in their own clock domain.
set tree_flops [dict create]
foreach root [lsort -unique [dict values $register_root]] {
    set flops {}
    foreach leaf [tree_leaves $root] {
        foreach iterm [loads_of $leaf] {
            set inst [$iterm getInst]
            if {[$inst findITerm SCD] ne "NULL" && [dict exists $is_new $inst] == 0} {
                lappend flops $inst
            }
        }
    }
    dict set tree_flops $root $flops
}
set tree_registers [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $tree_registers]
foreach inst [concat $scan_links $tree_registers] {
    lassign [$inst getLocation] x y
    set link ""
    if {[dict exists $register_root $inst]} {
        set root [dict get $register_root $inst]
        set candidates [dict get $tree_flops $root]
    } else {
        set candidates $ctrl_flops
    }
    foreach flop $candidates {
        set output [[$flop findITerm Q] getNet]
        foreach load [loads_of $output] {
            if {[[$load getMTerm] getName] ne "SCD"} continue
            lassign [pin_xy $load] load_x load_y
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y) + abs($load_x - $x) + abs($load_y - $y)}]
            set on_leaf [expr {[[$flop findITerm CLK] getNet] eq $ctrl_leaf ? 0 : 1}]
            if {$link eq "" || $on_leaf < [lindex $link 0] || ($on_leaf == [lindex $link 0] && $distance < [lindex $link 1])} {
                set link [list $on_leaf $distance $flop $load]
            }
        }
    }
    if {$link eq ""} {
        error "no register of the clock of [$inst getName] drives a scan input directly"
    }
    lassign $link on_leaf distance flop load
    set chain_net [$load getNet]
    $load disconnect
    $load connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $chain_net
    [$inst findITerm SCE] connect [[$flop findITerm SCE] getNet]
    touch $chain_net
    touch [[$flop findITerm SCE] getNet]
    if {[dict exists $register_root $inst]} {
        dict lappend tree_flops $root $inst
    }
    puts "Scan: [$flop getName] -> [$inst getName] -> [[$load getInst] getName]"
}
set stitched [concat $scan_links $tree_registers]

# The chain report of the base, with the chain that takes the new flop one
# longer and renamed registers under their new names, for the scan flush
# of the ECO netlist. The walk follows Q to the next scan input, through
# the buffers of the base's hold repair, to the end of the chain.
proc next_in_chain {inst} {
    set queue [list [[$inst findITerm Q] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [loads_of $net] {
            set other [$load getInst]
            if {[[$load getMTerm] getName] eq "SCD"} {
                return $other
            }
            if {[string match sg13g2_buf_* [[$other getMaster] getName]] || [string match sg13g2_dlygate* [[$other getMaster] getName]]} {
                lappend queue [[$other findITerm X] getNet]
            }
        }
    }
    return ""
}

set chain_lasts {}
foreach inst $stitched {
    set current $inst
    for {set steps 0} {$steps < 100000} {incr steps} {
        set next [next_in_chain $current]
        if {$next eq ""} break
        set current $next
    }
    lappend chain_lasts [$current getName]
}
set renames [dict create]
foreach {old name} $eco_renamed {
    dict set renames [db_name $old] [db_name $name]
}
set handle [open $out_dir/scan_chains.rpt]
set rows [split [string trimright [read $handle] \n] \n]
close $handle
set handle [open $eco_dir/scan_chains.rpt w]
set grown 0
foreach row $rows {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $row -> index clock length first last]} {
        set first [expr {[dict exists $renames $first] ? [dict get $renames $first] : $first}]
        set last  [expr {[dict exists $renames $last] ? [dict get $renames $last] : $last}]
        set added [llength [lsearch -all -exact $chain_lasts $last]]
        incr grown $added
        puts $handle [format "%-6s %-10s %6d  %-40s %s" $index $clock [expr {$length + $added}] $first $last]
    } elseif {[string match "# Generated*" $row]} {
        puts $handle "# Generated by flow/eco_function.tcl from the base chain report"
    } else {
        puts $handle $row
    }
}
close $handle
if {$grown != [llength $stitched]} {
    error "the chains of [expr {[llength $stitched] - $grown}] new registers were not found in $out_dir/scan_chains.rpt"
}

# ---------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------

# Gates that fed only the old inputs of the rewired registers now drive
# nothing, and are taken out back to the first gate with another load.

# The queue holds net names, since a net can be released or reached more
# than once. The dead nets themselves are destroyed just before the
# global route below.
set removed {}
set dead_nets {}
set queue [lmap net $released {expr {$net eq "NULL" ? [continue] : [$net getName]}}]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_logic [$driver getInst]]} continue
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
            lappend queue [$input getName]
            touch $input
        }
    }
    lappend removed [$inst getName]
    dict unset ::touched_nets [$net getName]
    lappend dead_nets [$net getName]
    odb::dbInst_destroy $inst
}
puts "Dead logic: [llength $removed] cells removed"

# ---------------------------------------------------------------
# Repair of the new logic
# ---------------------------------------------------------------

# The patch comes from synthesis without buffers, and its high-fanout nets
# are slow (trial on run 11: setup -5.747 ns at the slow corner, 2.3 ns on
# one unbuffered net). Each new net over the kit's fanout limit of 8 gets a
# tree of buffers, one for each group of at most 8 loads by position.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set use_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$use_x ? $x : $y}] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

set tree_buffers 0
proc buffer_net {net movable} {
    set loads [loads_of $net]
    if {[llength $loads] <= $::max_fanout || [llength $movable] < 2} return
    foreach group [split_loads $movable $::max_fanout] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [pin_xy $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set name eco_fanout_$::tree_buffers
        set inst [odb::dbInst_create [ord::get_db_block] [$::db findMaster sg13g2_buf_4] $name]
        set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        $inst setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
        $inst setPlacementStatus PLACED
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        lappend ::new_cells $inst
        touch $output
        incr ::tree_buffers
    }
    buffer_net $net [loads_of $net]
}

# A net that a new cell drives may have all its loads moved. An existing
# net that new cells joined moves only those, since the cells that hung on
# it before keep their pins (the comparator net of the sorter had 48 loads
# after the dead logic went, 40 of them new).
set patch_cells [dict create]
foreach inst $new_cells {
    dict set patch_cells $inst 1
}
set driven [dict create]
set joined [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            dict set driven $net 1
        } else {
            dict set joined $net 1
        }
    }
}
# A new gate over the fanout limit drives one sg13g2_buf_8 beside it, and
# that buffer drives the tree. The patch's gates come mostly in size 1 only
# (sg13g2_nand3_1, sg13g2_o21ai_1), and a trial with the gate driving the
# tree directly lost 1 ns on the kept_energy write enable (51 loads).
set root_buffers 0
proc root_buffer {net} {
    set driver [driver_of $net]
    set name eco_root_$::root_buffers
    set inst [odb::dbInst_create [ord::get_db_block] [$::db findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    foreach iterm [loads_of $net] {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation {*}[[$driver getInst] getLocation]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    touch $output
    incr ::root_buffers
    return $output
}

foreach net [dict keys $driven] {
    set driver [driver_of $net]
    if {[llength [loads_of $net]] > $max_fanout && $driver ne "" && ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [root_buffer $net]
    }
    buffer_net $net [loads_of $net]
}
foreach net [dict keys $joined] {
    if {[dict exists $driven $net]} continue
    buffer_net $net [lmap iterm [loads_of $net] {expr {[dict exists $patch_cells [$iterm getInst]] ? $iterm : [continue]}}]
}
puts "Fanout: $root_buffers root and $tree_buffers tree buffers added"

# Only the patch may change in the repair. Every net that no new gate
# drives or loads is held, the clock and scan nets of the new flop among
# them, and any buffer that the resizer adds counts as a new cell.
set new_set [dict create]
foreach inst $new_cells {
    dict set new_set $inst 1
}
set open_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SCD SCE}} continue
        dict set open_nets $net 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $open_nets $net] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "Repair: [dict size $open_nets] nets open, [llength $held_nets] held"

# repair_design runs with the existing cells free, because it stops on a
# held load pin (RSZ-3006) of an open net. An existing cell that it resizes
# takes its base master back before sizing.
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design -max_wire_length 300 -slew_margin 20 -cap_margin 20 -max_utilization 80

set held_cells {}
set existing [dict create]
set restored 0
foreach inst [$block getInsts] {
    if {[dict exists $new_set $inst] || ![dict exists $before [$inst getName]]} continue
    dict set existing $inst 1
    set master [lindex [dict get $before [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        incr restored
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
puts "Repair: $restored existing cells given their base master back"

# Sizing and load splitting only: with its rebuffering move, repair_timing
# strung chains of a dozen buffers on patch paths.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 80 -sequence sizeup,split

# Existing cells on the patch's paths
# The placement estimate takes no detour: in run 18 the patch's paths
# passed this repair by it (u_front.u_sorter.kept_energy[2][9] at -0.030
# ns) and missed by 0.582 ns with the extracted wires, through the
# sorter's comparison chain ahead of the patch (nor2b_1 and nand2_1 cells
# of 0.70 and 0.82 ns), which the repair above holds. So each path through
# a new cell whose estimated slack lies under 0.60 ns frees its existing
# combinational cells for sizing, at most 200 in all (the ECO may move or
# resize 300), and the repair runs again with that margin. Registers,
# clock gates and clock nets stay held, so the clock tree is untouched.
#
# A path also counts as the patch's when it runs through a net that a new
# cell loads: the new loads lengthen the existing driver's net. In a trial
# on a base database whose own sign-off met setup, the revision missed by
# 0.437 ns at u_regs.address[6] into access_read_data[19], through the
# register decode's _168398_ (nor3_1, 1.06 ns) and _168399_ (inv_1, 0.90
# ns), whose nets had gained eco_cell_318 to eco_cell_320 and a repair
# buffer; no new cell lay on the path, so neither was freed.
set patch_margin 0.60
set patch_free_limit 200
set patch_nets [dict create]
foreach inst [dict keys $new_set] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set patch_nets $net 1
        }
    }
}
set candidates {}
set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -slack_max $patch_margin]
foreach end $ends {
    set cells {}
    set through_patch 0
    foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} break
        if {$net ne "NULL" && [dict exists $patch_nets $net]} {
            set through_patch 1
        }
        set inst [$iterm getInst]
        if {[dict exists $new_set $inst]} {
            set through_patch 1
        } elseif {[dict exists $existing $inst]} {
            lappend cells $inst
        }
    }
    if {$through_patch} {
        lappend candidates {*}$cells
    }
}
set patch_paths [llength $ends]
unset ends
set freed {}
set freed_set [dict create]
foreach inst $candidates {
    if {[llength $freed] >= $patch_free_limit} break
    if {[dict exists $freed_set $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} continue
    dict set freed_set $inst 1
    lappend freed $inst
    $inst setDoNotTouch 0
}
puts "Patch paths under $patch_margin ns by the placement estimate: $patch_paths; [llength $freed] existing cells freed for sizing"
# The sizing move also swaps like input pins, which a held net refuses
# (ODB-0372), so the signal nets of the freed cells are freed with them.
if {[llength $freed]} {
    set freed_nets {}
    foreach inst $freed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend freed_nets $net
            }
        }
    }
    repair_timing -setup -setup_margin $patch_margin -repair_tns 100 -max_utilization 80 -sequence sizeup
    set sized 0
    foreach inst $freed {
        if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
            incr sized
        }
        $inst setDoNotTouch 1
    }
    foreach net $freed_nets {
        $net setDoNotTouch 1
    }
    puts "Patch paths: $sized existing cells resized"
}

foreach inst [$block getInsts] {
    if {![dict exists $existing $inst] && ![dict exists $new_set $inst]} {
        lappend new_cells $inst
    }
}

# Existing cells stay where they are, except those resized above, which
# the legalizer may shift to fit their new master.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $existing $inst] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq [lindex [dict get $before [$inst getName]] 0]} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}
pad_new_cells $new_cells
detailed_placement
pad_new_cells $new_cells 0
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# ---------------------------------------------------------------
# Changes against the base
# ---------------------------------------------------------------

set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
puts "Existing cells: $moved moved, $resized resized"

# ECO_DRY_RUN=1 stops here, writing nothing but the chain report: a trial
# of the patch and its placement without the route.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) == 1} {
    exit 0
}

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------

# As in the base ECO stage, the nets on macro pins and ports are drawn
# again too, because the route read back from the database holds off-grid
# patches there that the router refuses (DRT-1010).
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
foreach bterm [$block getBTerms] {
    touch [$bterm getNet]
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

foreach name $dead_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
global_connect

# Every other signal net is taken up too, and the patched design is then
# routed globally as a whole, on the layers and with the derating of the
# base's global route (flow/global_route.tcl), before the detailed route
# draws every signal net again along its new guide. The global router
# skips a net that has wires and takes its wires as obstructions: with the
# untouched nets' wires kept, on run 26's final database it routed only
# the 2,525 nets taken up above, incrementally, into the tracks that the
# base's wires left (its Metal2 resource was 169,328 against 392,652 in the
# base's global route), on Metal1 to Metal5 without derating, and printed
# no overflow. The detailed route, which drew every signal net again along
# the base's guides and those, then left 399 violations after 11 passes,
# all in one square beside the sorter, and from the fifth pass on worked
# at about one thread. Clock nets keep their wires, so that the tree's
# delays stay the base's, except those of the new leaf buffers and the
# leaves that gain registers. The route prints its congestion table for
# make eco-global-route-check.
set redrawn 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr redrawn
    }
}
puts "Signal nets drawn again: $redrawn"
incr destroyed $redrawn

set_routing_layers -signal Metal2-$signal_top_layer -clock Metal2-$signal_top_layer
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose

# Up to 21 passes: on run 26's final database the route still lowered its
# count in its last passes (1,087, 990 and 399 violations), and a route
# that ends with violations leaves the stage without a database.
set_routing_layers -signal Metal1-$signal_top_layer
file delete -force $eco_dir/route_drc.rpt
set route_args [list -output_drc $eco_dir/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args

if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_route {*}$route_args
}

set antenna_nets [check_antennas -report_file $eco_dir/antennas.rpt]
set violations 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set violations [$category getMarkerCount]
}
puts "ECO route: $violations DRC violations, $antenna_nets nets over the antenna ratio"
if {$violations} {
    write_db $eco_dir/failed.odb
    exit 1
}

# ---------------------------------------------------------------
# Fill and views
# ---------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect

# Database and DEF are written before extraction, which drops the
# router's patches.
write_db $eco_dir/final.odb.part
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $eco_dir/final_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $eco_dir/final_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $eco_dir/final_min.spef
read_spef -corner slow $eco_dir/final_max.spef
read_spef -corner fast $eco_dir/final_min.spef

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

set handle [open $eco_dir/eco.rpt w]
puts $handle "# Generated by flow/eco_function.tcl, parasitics by OpenRCX, capacitance x1.12 slow and x0.88 fast"
puts $handle [format "%-28s %s" ctrl_leaf [$ctrl_leaf getName]]
puts $handle [format "%-28s %d" cells_added [llength $new_cells]]
puts $handle [format "%-28s %d" registers_added [expr {[llength $scan_links] + [llength $tree_registers]}]]
puts $handle [format "%-28s %d" clock_buffers_added [llength $clock_buffers]]
puts $handle [format "%-28s %d" cells_removed [llength $removed]]
puts $handle [format "%-28s %d" cells_moved $moved]
puts $handle [format "%-28s %d" cells_resized $resized]
puts $handle [format "%-28s %d" nets_rerouted $destroyed]
puts $handle [format "%-28s %d" drc_violations $violations]
puts $handle [format "%-28s %d" antenna_nets $antenna_nets]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-28s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f ns" "corner $corner" \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts $handle "new cells:"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $handle [format "  %-32s %-20s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
sta::redirect_file_begin $eco_dir/eco_timing.rpt
foreach inst $new_cells {
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        report_checks -through [get_pins "[$inst getName]/D"] -path_delay max -digits 3
        report_checks -from [get_pins "[$inst getName]/CLK"] -path_delay max -digits 3
    }
}
report_checks -path_delay max -group_path_count 5 -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
sta::redirect_file_end
puts [exec cat $eco_dir/eco.rpt]

file rename -force $eco_dir/final.odb.part $eco_dir/final.odb
