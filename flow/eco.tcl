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

# The stage runs in rounds, each on the routed database of the one before
# with parasitics extracted from it: the repairs time the nets that they
# create without wires (EST-0027), and in run 17 the port registers that
# round 1 hung on new clock buffers ended 0.75 ns after the mean, their
# hold 0.47 ns short, where the round had expected them near the mean.
# The second round sees them as routed. ECO_IN, ECO_SPEF, ECO_DRC_IN,
# ECO_OUT_DB and ECO_TAG name a round's inputs, output and reports; the
# defaults are a single round on the routed database.
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set eco_in     [eco_setting ECO_IN $out_dir/routed.odb]
set eco_spef   [eco_setting ECO_SPEF $out_dir/eco_before.spef]
set eco_drc_in [eco_setting ECO_DRC_IN $out_dir/routed_drc.rpt]
set eco_out_db [eco_setting ECO_OUT_DB $out_dir/eco.odb]
set eco_tag    [eco_setting ECO_TAG eco]
# The cells and nets that a round creates carry its name (eco, eco2), since
# a second round's names must not meet the first's.
set eco_name   [eco_setting ECO_NAME eco]
puts "ECO round: $eco_in with [file tail $eco_spef] to [file tail $eco_out_db]"

read_db $eco_in
set_thread_count $threads

set ::clock_tree_built 1

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO_FROZEN_CELLS names a list of cells, one a line as name and master
# first: the base cells of the functional ECO revision (base_cells.txt of
# flow/eco_function.tcl). The round may resize at most ECO_RESIZE_BUDGET of
# them (default 0), and moves or takes out none but those it resizes: the
# steps of this script that resize or take out cells themselves pass them
# by, the legalizer holds the others in place, and after the sizing
# repairs every held cell beyond the budget gets its base master back. (Held as dont-touch, they make the
# repairs stop where a buffer goes ahead of their pins: RSZ-3006.)
set frozen_cells [dict create]
if {[info exists ::env(ECO_FROZEN_CELLS)] && $::env(ECO_FROZEN_CELLS) ne ""} {
    set handle [open $::env(ECO_FROZEN_CELLS)]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match #* $line]} continue
        set inst [$block findInst [lindex $line 0]]
        if {$inst ne "NULL"} {
            dict set frozen_cells $inst [lindex $line 1]
        }
    }
    close $handle
    if {![dict size $frozen_cells]} {
        error "ECO_FROZEN_CELLS $::env(ECO_FROZEN_CELLS) names no cell of $eco_in"
    }
    puts "Frozen cells: [dict size $frozen_cells] from [file tail $::env(ECO_FROZEN_CELLS)]"
}
set resize_budget [eco_setting ECO_RESIZE_BUDGET 0]
proc is_frozen {inst} {
    return [dict exists $::frozen_cells $inst]
}

# ---------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------

# Parasitics come from flow/extract.tcl, run in a session of its own on
# the same database, because extraction drops the router's patches, and the
# ECO route of run 09 read back such wires as 937,873 violations.
# ECO_PARASITICS=placement estimates them instead, for a trial of the
# script on a database that is not yet routed.
proc read_parasitics {path} {
    if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "placement"} {
        estimate_parasitics -placement
        return
    }
    set base [file rootname $path]
    read_spef -corner slow ${base}_max.spef
    read_spef -corner fast ${base}_min.spef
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

# ---------------------------------------------------------------
# SRAM clock leads of the routed branch
# ---------------------------------------------------------------

# The clock-tree stage trims each SRAM clock pin to lead the mean register
# arrival by 0.9 to 1.0 ns with placement parasitics. A pin that the routed
# wires leave short of 0.9 ns loses trim cells, the stages between its
# group head and its driver, until it nears 0.95 ns.
set sram_lead_min 0.90
set sram_lead_max 1.00
set sram_lead_aim 0.95

# ECO_CLOCK_EDITS=0 leaves the clock trees as they are: no SRAM trims, port
# register moves or leaf buffers, only the repairs. Each round that edits
# the clocks creates clock nets that its own hold repair times without
# wires: in run 18 the second round hung 20 port registers on 26 new
# buffers, and sign-off found hold -0.070 ns fast between count registers
# on two of them and 252.5 ps of clock slew behind another. A last round
# without clock edits repairs against every clock net as routed.
set clock_edits 1
if {[info exists ::env(ECO_CLOCK_EDITS)] && $::env(ECO_CLOCK_EDITS) == 0} {
    set clock_edits 0
    puts "Clock edits left out (ECO_CLOCK_EDITS=0)"
}
if {$clock_edits && [dict size $frozen_cells]} {
    error "ECO_FROZEN_CELLS needs ECO_CLOCK_EDITS=0: the clock edits move and resize cells of the clock trees"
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

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [$inst findITerm A_CLK]
        }
    }
    return $pins
}

proc report_leads {title mean} {
    puts [format "%s, mean register arrival %.3f ns:" $title $mean]
    foreach iterm [sram_clock_pins] {
        puts [format "  %-40s lead %.3f ns" [[$iterm getInst] getName] [expr {$mean - [pin_arrival $iterm]}]]
    }
}

# The trim cells ahead of a clock pin's driver, nearest the driver first
proc trim_chain {iterm} {
    set cells {}
    set net [$iterm getNet]
    set driver [lindex [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [$load getInst] : [continue]}}] 0]
    set net [[$driver findITerm A] getNet]
    while {1} {
        set source [lindex [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [$load getInst] : [continue]}}] 0]
        if {$source eq "" || ![string match *_trim* [$source getName]]} break
        lappend cells $source
        set net [[$source findITerm A] getNet]
    }
    return $cells
}

# The output pin that drives a net, or an empty string.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Takes a buffer out: its loads move to its input net, whose wire is taken
# up so that the router draws it again.
proc bypass {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set wire [$input getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

read_parasitics $eco_spef

# The constraints are read once the routed parasitics are in, as sign-off
# reads them: the port budgets count from the register whose clock
# arrival lies nearest the mean when the constraints are read. Read before
# the parasitics (runs 09 to 16), that register was chosen on wireless
# clock nets, and on run 16's final database it then stood 0.51 ns (slow)
# and 0.31 ns (fast) after the mean that sign-off counts from.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_slacks "Before the repair"
set sram_clock clk_core
set mean [mean_clock_arrival $sram_clock slow]
report_leads "SRAM clock leads with the routed wires" $mean

# ECO_DRY_RUN=1 reports the leads and the slacks and changes nothing.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) == 1} {
    foreach iterm [sram_clock_pins] {
        puts [format "  %-40s trim cells ahead of the driver: %d" [[$iterm getInst] getName] [llength [trim_chain $iterm]]]
    }
    exit 0
}

global_route -start_incremental

# Nominal slow-corner delay of each trim master, to choose how many trim
# cells come out. The router draws the joined nets again, so the leads are
# known again only at sign-off.
set trim_delays {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.20}
proc trim_delay {inst} {
    set master [[$inst getMaster] getName]
    if {[dict exists $::trim_delays $master]} {
        return [dict get $::trim_delays $master]
    }
    return $::sram_trim_buffer_ns
}

# A pin short of the range loses trim cells, nearest its driver first,
# while each cell's delay brings it nearer the aim. A pin beyond the range
# gets buffers ahead of its driver. Each buf_2 there was taken for 0.12 ns
# until run 17, where u_smp_buf1's two buffers gave 0.09 ns each with the
# routed wires (lead 1.188 ns before, 1.005 ns after, against 0.948 ns
# expected), so the count is now chosen at 0.09 ns a buffer.
set sram_trim_buffer_ns 0.09
set bypassed 0
set added 0
foreach iterm [expr {$clock_edits ? [sram_clock_pins] : {}}] {
    set lead [expr {$mean - [pin_arrival $iterm]}]
    set name [[$iterm getInst] getName]
    if {$lead < $sram_lead_min} {
        # A cell comes out while the pin's lead falls short of the range and the
        # cell's delay lands it nearer the range. Until run 19 a cell came
        # out only if that brought its lead nearer the aim (0.95 ns): there
        # u_smp_buf1 stood at 0.891 ns in the last round, a buffer of the
        # first round would have made it about 0.98 ns, and the rule, with
        # the buffer taken for 0.12 ns, kept it (0.059 ns short of the aim
        # against half the buffer, 0.060 ns).
        foreach inst [trim_chain $iterm] {
            if {$lead >= $sram_lead_min} break
            set delay [trim_delay $inst]
            if {max(0.0, $lead + $delay - $sram_lead_max) >= $sram_lead_min - $lead} break
            bypass $inst
            incr bypassed
            set lead [expr {$lead + $delay}]
        }
        puts [format "  %-40s lead expected near %.3f ns after its trims came out" $name $lead]
    } elseif {$lead > $sram_lead_max} {
        set net [$iterm getNet]
        set driver [lindex [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [$load getInst] : [continue]}}] 0]
        # The count whose predicted lead lies nearest the range, then the aim
        set count 0
        set best ""
        for {set trial 0} {$trial <= int(ceil(($lead - $sram_lead_min) / $sram_trim_buffer_ns))} {incr trial} {
            set predicted [expr {$lead - $sram_trim_buffer_ns * $trial}]
            set outside [expr {max(0.0, $sram_lead_min - $predicted, $predicted - $sram_lead_max)}]
            set cost [list $outside [expr {abs($predicted - $sram_lead_aim)}]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
                ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
                set best $cost
                set count $trial
            }
        }
        if {$count == 0} {
            puts [format "  %-40s lead %.3f ns left, since a buffer would take it further from the range" $name $lead]
            continue
        }
        lassign [$driver getLocation] x y
        set wire [[[$driver findITerm A] getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list "[$driver getName]/A"] \
                -location [list [expr {double($x) / $::dbu + 3.0 * ($index + 1)}] [expr {double($y) / $::dbu}]] \
                -buffer_name "[$driver getName]_trim_$::eco_name" -net_name "[$driver getName]_trim_${::eco_name}_net"
            incr added
        }
        puts [format "  %-40s lead expected near %.3f ns after %d buffers" $name [expr {$lead - $sram_trim_buffer_ns * $count}] $count]
    }
}
puts "SRAM branch: $bypassed trim cells taken out, $added buffers added"
if {$bypassed || $added} {
    report_leads "SRAM clock leads after the trims changed (wires of the changed nets not yet drawn)" $mean
}
# ---------------------------------------------------------------
# Clock arrival at the port registers
# ---------------------------------------------------------------

# Sign-off holds every register on a port path within 0.5 ns of its
# clock's mean register arrival (run 09: out_data registers 0.857 ns late).
# A late register is taken off its leaf and hung, in groups of at most 8
# by position, on a buffer fed from the ancestor clock net whose arrival,
# plus the buffer, lies nearest the mean. An early register gets buffers
# ahead of its clock pin, about 0.12 ns each. Clock gates and the SRAM
# branch's trim cells end the walk up the tree, so no register leaves its
# gate.
# A new branch on a trunk net costs more than the buffer: in run 16
# count_packets_out[11] was hung on clknet_4_11_0_clk_core_regs by a
# buffer at its registers, and the new wire (0.54 pF on the trunk net,
# 0.63 ns of slew at the buffer) put the register 0.56 ns after the mean;
# in a trial on the same database the trunk nets that gained such branches
# slowed every register below them, and the count registers ended 0.83 ns
# late and missed hold by 0.53 ns. So a late register first moves to a
# leaf of the same gated tree whose driver lies within 100 um and which has
# room under the fanout limit, if that brings it within the aim; otherwise
# it hangs on the ancestor whose pin lies within 400 um, the buffer beside
# that pin so that the trunk gains only a stub, charged 0.3 ns a millimetre
# for the buffer's way to its registers. The better of the two serves if
# it lands within 0.40 ns of the mean.
# The aim is 0.42 ns: a register that already lies within it stays on its
# leaf. Until run 18 the aim was 0.30 ns, and run 18's first round moved the
# sample port's write_data0 registers, at +0.34 to +0.38 ns and so within
# sign-off's 0.5 ns, onto new buffers; the second round found them at
# +0.43 ns and moved them again, and sign-off found write_data0[4] at
# +0.540 ns, since each new clock connection is timed without its wire.
set port_skew_aim 0.42
if {!$clock_edits} {
    set port_skew_aim 1e9
}
set port_wire_ns_per_um 0.0003
set port_reach_limit 400.0
set port_leaf_reach 100.0
set port_skew_accept 0.40
set port_span_limit [expr {60.0 * $dbu}]
set ::eco_extra_nets {}

# The registers that an input port reaches, or that reach an output port,
# through combinational cells only: a walk over the netlist from each port.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]}]
}

proc port_register_clock_pins {} {
    set block [ord::get_db_block]
    set inputs  {smp_* out_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in*}
    set outputs {out_valid out_first out_last out_data* apb_prdata* apb_pready apb_pslverr scan_out*}
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set forward 0
        set backward 0
        foreach pattern $inputs {
            if {[string match $pattern $name]} { set forward 1 }
        }
        foreach pattern $outputs {
            if {[string match $pattern $name]} { set backward 1 }
        }
        if {!$forward && !$backward} continue
        set queue [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward && ![$iterm isInputSignal]} continue
                if {$backward && ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[is_register $inst]} {
                    dict set registers [$inst getName] $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal])} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    set pins {}
    foreach inst [dict values $registers] {
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] ne "NULL"} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

proc pin_clock {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set clocks [dict keys [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]]
    return [lindex $clocks 0]
}

# The clock nets above a pin, through buffers only, each with the arrival
# at the input of the buffer that it feeds.
proc nearest_pin_um {net iterm} {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] ok px py
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    return [expr {$best eq "" ? 1e9 : double($best) / $::dbu}]
}

proc clock_ancestors {iterm} {
    set result {}
    set net [$iterm getNet]
    while {1} {
        set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] || [string match *_trim* [$inst getName]]} break
        set input [$inst findITerm A]
        set up [$input getNet]
        if {$up eq "NULL"} break
        lappend result [list $up [pin_arrival $input]]
        set net $up
    }
    return $result
}

proc bisect_pins {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set use_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach iterm $pins x $xs y $ys {
        lappend keyed [list [expr {$use_x ? $x : $y}] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [bisect_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [bisect_pins [lrange $sorted $half end] $limit]]
}

proc span_groups {pins limit} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $pins] < 2 || $span <= $limit} {
        return [list $pins]
    }
    set halves [bisect_pins $pins [expr {([llength $pins] + 1) / 2}]]
    return [concat [span_groups [lindex $halves 0] $limit] [span_groups [lindex $halves 1] $limit]]
}

set port_pins [port_register_clock_pins]
set port_means [dict create]
foreach clock {clk_core clk_apb} {
    dict set port_means $clock [mean_clock_arrival $clock slow]
}

# The net under the clock gate or port that a register pin's tree hangs
# from, through buffers only.
proc tree_top {iterm} {
    set chain [clock_ancestors $iterm]
    if {![llength $chain]} {
        return [[$iterm getNet] getName]
    }
    return [[lindex $chain end 0] getName]
}

# Leaves with room: clock nets driven by a buffer, at least one register
# among their loads and fewer loads than the fanout limit, each with its
# tree, its first register's arrival and its driver's place.
set room_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set register ""
    set count 0
    set ctrl 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            incr count
            if {[string match ctrl_*_reg [[$iterm getInst] getName]]} {
                set ctrl 1
            }
            if {$register eq "" && [is_register [$iterm getInst]]} {
                set register $iterm
            }
        }
    }
    # The CTRL flops' leaves keep their room for the functional ECO's bit.
    if {$driver eq "" || $register eq "" || $count >= 8 || $ctrl} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] || [string match *_trim* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] ok x y
    lappend room_leaves [list $net [tree_top $register] [pin_arrival $register] $x $y $count]
}
set leaf_room [dict create]
foreach leaf $room_leaves {
    dict set leaf_room [[lindex $leaf 0] getName] [lindex $leaf 5]
}

proc sibling_leaf {iterm mean offset} {
    set top [tree_top $iterm]
    set own [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach leaf $::room_leaves {
        lassign $leaf net leaf_top arrival dx dy count
        if {$net eq $own || $leaf_top ne $top} continue
        if {[dict get $::leaf_room [$net getName]] >= 8} continue
        set reach [expr {double(abs($dx - $x) + abs($dy - $y)) / $::dbu}]
        if {$reach > $::port_leaf_reach} continue
        set predicted [expr {$arrival + $::port_wire_ns_per_um * $reach - $mean}]
        if {$best eq "" || abs($predicted) < abs([lindex $best 1])} {
            set best [list $net $predicted $reach]
        }
    }
    return $best
}

set leaf_moves_port 0
set rehook [dict create]
set early {}
set port_worst 0.0
# A port register on a failing port path has a tighter aim on the side
# that costs that path time: a capture register of an input port's path
# that is early, or a launch register of an output port's path that is
# late, since the port budget counts from the mean. In run 19 the second
# round moved count_packets_out[11] to [15] from +0.43 and +0.67 ns onto a
# leaf that it expected at -0.35 ns, within the aim, and the paths from
# the out_ready input port into them missed setup by 0.415 ns with their
# capture clock 0.61 ns before the one that the budget counts from.
set port_path_aim [expr {$clock_edits ? 0.15 : 1e9}]
set port_starved_target 0.15
set port_starved_slack 0.06
set starved_early [dict create]
set starved_late [dict create]
foreach end [expr {$clock_edits ? [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] : {}}] {
    set pins [[$end path] pins]
    set end_name [get_full_name [$end pin]]
    if {[get_ports -quiet $end_name] ne ""} {
        # An output port: the launch register is the first register on the
        # way back from the port.
        foreach pin [lrange $pins 1 end] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL"} continue
            if {[is_register [$iterm getInst]]} {
                dict set starved_late [[$iterm getInst] getName] 1
                break
            }
        }
    } elseif {[get_ports -quiet [get_full_name [lindex $pins end]]] ne ""} {
        set iterm [sta::sta_to_db_pin [$end pin]]
        if {$iterm ne "" && $iterm ne "NULL"} {
            dict set starved_early [[$iterm getInst] getName] 1
        }
    }
}
puts "Port registers on failing port paths: [dict size $starved_early] capture registers of input ports, [dict size $starved_late] launch registers of output ports"
foreach iterm $port_pins {
    set clock [pin_clock $iterm]
    if {![dict exists $port_means $clock]} continue
    set mean [dict get $port_means $clock]
    set offset [expr {[pin_arrival $iterm] - $mean}]
    set port_worst [expr {max($port_worst, abs($offset))}]
    set inst_name [[$iterm getInst] getName]
    set late_aim [expr {[dict exists $starved_late $inst_name] ? $port_path_aim : $port_skew_aim}]
    set early_aim [expr {[dict exists $starved_early $inst_name] ? $port_path_aim : $port_skew_aim}]
    if {$offset > $late_aim} {
        set sibling [sibling_leaf $iterm $mean $offset]
        if {$sibling ne "" && abs([lindex $sibling 1]) <= $late_aim} {
            lassign $sibling net predicted reach
            lappend ::eco_extra_nets [$iterm getNet] $net
            $iterm disconnect
            $iterm connect $net
            dict incr leaf_room [$net getName]
            incr leaf_moves_port
            puts [format "  %-50s %+.3f ns from the mean, moves to %s (%.0f um, expected %+.3f ns)" \
                [[$iterm getInst] getName] $offset [$net getName] $reach $predicted]
            continue
        }
        set best ""
        foreach ancestor [lrange [clock_ancestors $iterm] 0 end] {
            lassign $ancestor net arrival
            set reach [nearest_pin_um $net $iterm]
            if {$reach > $port_reach_limit} continue
            # Liberty's fanout limit of 8 binds clock nets too: a net with
            # 7 loads or more takes no port buffer (the second round's trial
            # on run 17 left clkbuf_6_0__f_clk_core_regs at 9).
            set net_loads [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
            if {$net_loads >= 7} continue
            set predicted [expr {$arrival + 0.12 + $port_wire_ns_per_um * $reach - $mean}]
            if {$best eq "" || abs($predicted) < abs([lindex $best 1])} {
                set best [list $net $predicted]
            }
        }
        # A leaf or an ancestor that misses the aim still serves if it
        # lands within 0.40 ns of the mean (sign-off's limit is 0.5), the
        # nearer to the mean the better; an overshoot past it does not (in
        # a trial, clknet_2_2_1 would have put four count registers 0.69 ns
        # early).
        set sibling_off [expr {$sibling eq "" ? 1e9 : abs([lindex $sibling 1])}]
        set ancestor_off [expr {$best eq "" ? 1e9 : abs([lindex $best 1])}]
        if {min($sibling_off, $ancestor_off) > $port_skew_accept} {
            puts [format "  %-50s %+.3f ns from the mean, no leaf or clock net above it within %.2f ns of the mean" [[$iterm getInst] getName] $offset $port_skew_accept]
            continue
        }
        if {$sibling_off <= $ancestor_off} {
            lassign $sibling net predicted reach
            lappend ::eco_extra_nets [$iterm getNet] $net
            $iterm disconnect
            $iterm connect $net
            dict incr leaf_room [$net getName]
            incr leaf_moves_port
            puts [format "  %-50s %+.3f ns from the mean, moves to %s (%.0f um, expected %+.3f ns)" \
                [[$iterm getInst] getName] $offset [$net getName] $reach $predicted]
            continue
        }
        puts [format "  %-50s %+.3f ns from the mean, hangs on %s (expected %+.3f ns)" \
            [[$iterm getInst] getName] $offset [[lindex $best 0] getName] [lindex $best 1]]
        dict lappend rehook [[lindex $best 0] getName] $iterm
    } elseif {[dict exists $starved_early $inst_name] && $offset < $port_starved_target - $port_starved_slack} {
        # A capture register of a failing input port's path gets buffers
        # to about 0.15 ns after the mean, since in run 19 sign-off timed
        # out_ready's paths with a launch clock of 3.020 ns against a mean
        # register arrival of 2.877 ns. In the fourth round's trial on run
        # 19 two buffers took count_packets_out[15] from about -0.46 to
        # -0.20 ns, and its path from out_ready still missed by 0.144 ns;
        # a fifth round then found it within the 0.15 ns early aim and
        # added none. Such a register is therefore acted on whenever it
        # stands more than half a buffer (0.06 ns) before that target.
        set count [expr {max(1, int(ceil(($port_starved_target - $offset) / 0.12)))}]
        puts [format "  %-50s %+.3f ns from the mean, capture register of a failing input port's path: %d clock buffers" $inst_name $offset $count]
        lappend early [list $iterm $count]
    } elseif {$offset < -$early_aim} {
        # An early register gets buffers to about 0.10 ns before the mean.
        lappend early [list $iterm [expr {max(1, int(ceil((-0.10 - $offset) / 0.12)))}]]
    }
}
puts [format "Port registers: %d clock pins, worst %.3f ns from the mean; %d moved to a sibling leaf, %d to hang on an ancestor, %d early" \
    [llength $port_pins] $port_worst $leaf_moves_port [llength [concat {*}[dict values $rehook]]] [llength $early]]

set port_buffers 0
dict for {net_name pins} $rehook {
    set source [$block findNet $net_name]
    # Run 14 hung a scan-out register 800 um from seven port registers on
    # one buffer (884 ps of clock slew), so the groups are split by span too.
    set groups {}
    foreach group [bisect_pins $pins 8] {
        lappend groups {*}[span_groups $group $port_span_limit]
    }
    foreach group $groups {
        set source_loads [llength [lmap pin [$source getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
        if {$source_loads >= 8} {
            puts "  $net_name already drives $source_loads loads: [llength $group] registers stay on their leaves"
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set n [llength $group]
        # The buffer stands beside the source net's pin nearest the group,
        # so that the trunk gains a short stub and no long branch; the
        # buffer drives the way to its registers.
        set centre_x [expr {$sum_x / $n}]
        set centre_y [expr {$sum_y / $n}]
        set spot ""
        foreach pin [$source getITerms] {
            lassign [$pin getAvgXY] ok px py
            set gap [expr {abs($px - $centre_x) + abs($py - $centre_y)}]
            if {$spot eq "" || $gap < [lindex $spot 0]} {
                set spot [list $gap $px $py]
            }
        }
        lassign $spot gap px py
        set step [expr {min(1.0, 5.0 * $dbu / max($gap, 1.0))}]
        set place_x [expr {round($px + ($centre_x - $px) * $step)}]
        set place_y [expr {round($py + ($centre_y - $py) * $step)}]
        set name port_clock_${eco_name}_$port_buffers
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set net  [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $net
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        foreach iterm $group {
            lappend ::eco_extra_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        }
        lappend ::eco_extra_nets $source
        incr port_buffers
        puts "  $name on $net_name drives [join [lmap iterm $group {[$iterm getInst] getName}] {, }]"
    }
}
foreach entry $early {
    lassign $entry iterm count
    set inst [$iterm getInst]
    lappend ::eco_extra_nets [$iterm getNet]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list "[$inst getName]/CLK"] \
            -location [list [expr {double($x) / $::dbu + 3.0 * ($index + 1)}] [expr {double($y) / $::dbu}]] \
            -buffer_name "[$inst getName]_clock_$eco_name" -net_name "[$inst getName]_clock_${eco_name}_net"
        incr port_buffers
    }
}
puts "Port registers: $port_buffers clock buffers added"

# ---------------------------------------------------------------
# Leaf clock buffers sized to their load
# ---------------------------------------------------------------

# The clock-tree stage drives every leaf with a buf_16, and the clock
# trees' 3,524 buf_16 took 3.5 points of the core in run 18 (layout
# utilization 58.5% against 56% within 2 points). A leaf that drives
# only register and clock-gate pins takes a buf_8 (23.6 um2 against 45.4)
# if its worst sink's clock slew at the slow corner stays at most 0.15 ns
# with the routed wires; otherwise the buf_16 goes back. The swap keeps
# each net's extracted wire, so this is timed as it will be routed. On the
# third round's trial database of run 18 all 1,977 such leaves as buf_8
# moved the mean register arrival by -4 ps and the worst setup slack from
# -0.234 to -0.229 ns, and left 5 hold misses where there were 7.
set leaf_slew_max 0.15
set leaf_sized 0
set leaf_kept 0
if {$clock_edits} {
    set small_leaf [[ord::get_db] findMaster sg13g2_buf_8]
    set large_leaf [[ord::get_db] findMaster sg13g2_buf_16]
    set swapped {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                set sinks {}
                break
            }
            lappend sinks $iterm
        }
        if {$driver eq "" || ![llength $sinks]} continue
        set inst [$driver getInst]
        if {[$inst getMaster] ne $large_leaf} continue
        $inst swapMaster $small_leaf
        lappend swapped [list $inst $sinks]
    }
    foreach entry $swapped {
        lassign $entry inst sinks
        set worst 0.0
        foreach iterm $sinks {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $leaf_slew_max} {
            $inst swapMaster $large_leaf
            incr leaf_kept
        } else {
            # Its pins moved with the master, so both its nets are drawn
            # again.
            lappend ::eco_extra_nets [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
            incr leaf_sized
        }
    }
}
puts "Leaf clock buffers: $leaf_sized now buf_8, $leaf_kept kept as buf_16 for clock slew"

# ---------------------------------------------------------------
# Clock leaves that reach across a macro
# ---------------------------------------------------------------

# Sign-off holds the clock-pin slew of every register to 150 ps at the
# typical corner. In run 11 a leaf buffer of a Gram channel read register
# tree drove a register 180 um away, across a Gram bank (412 ps). A leaf
# with a register clock pin over 0.18 ns at the slow corner, whose
# registers spread over more than 120 um, keeps the group nearest its
# driver; each other group, split by position, gets a buffer of its own at
# its centre, fed from the leaf. (A trial on run 11's routed database with
# placement parasitics split 5 leaves with 12 buffers; without the slew
# condition it split 145.)
set leaf_span_limit [expr {120.0 * $dbu}]
set leaf_slew_limit 0.18
if {!$clock_edits} {
    set leaf_slew_limit 1e9
}


set leaf_buffers 0
set leaf_nets {}
set leaf_moves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
            if {[is_register [$iterm getInst]]} {
                lappend loads $iterm
            }
        }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set worst_slew 0.0
    foreach iterm $loads {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    if {$worst_slew <= $leaf_slew_limit} continue
    puts [format "  leaf %s: worst register clock slew %.3f ns" [$net getName] $worst_slew]
    set groups [span_groups $loads $leaf_span_limit]
    if {[llength $groups] >= 2} {
        lappend leaf_nets [list $net $driver $groups 1]
        continue
    }
    # One group of registers far from a driver that also feeds buffers
    # near it gets a buffer of its own: in run 16 clknet_6_58_0 of lane 0's
    # clock drove five buffers beside it and one register of lane 3 over
    # 0.73 pF of wire (0.63 ns of clock slew at the typical corner), and a
    # move of the driver would have taken the long wire to the buffers.
    lassign [$driver getAvgXY] ok drive_x drive_y
    set far 1
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $drive_x) + abs($y - $drive_y) <= $leaf_span_limit} {
            set far 0
        }
    }
    if {$far && [llength $sinks] > [llength $loads]} {
        lappend leaf_nets [list $net $driver $groups 0]
        continue
    }
    lappend leaf_moves [list $net $driver $sinks]
}
foreach entry $leaf_nets {
    lassign $entry net driver groups keep_nearest
    lassign [$driver getAvgXY] ok drive_x drive_y
    set centres {}
    set nearest 0
    set best ""
    foreach group $groups index [lsearch -all $groups *] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        lappend centres $centre
        set distance [expr {abs([lindex $centre 0] - $drive_x) + abs([lindex $centre 1] - $drive_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    foreach group $groups centre $centres index [lsearch -all $groups *] {
        if {$keep_nearest && $index == $nearest} continue
        set name leaf_clock_${eco_name}_$leaf_buffers
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set new_net [odb::dbNet_create $block ${name}_net]
        $new_net setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $new_net
        $inst setLocation [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}]
        $inst setPlacementStatus PLACED
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $new_net
        }
        lappend ::eco_extra_nets $net
        incr leaf_buffers
        puts "  $name on [$net getName] drives [llength $group] registers"
    }
}
puts "Clock leaves over [expr {$leaf_span_limit / $dbu}] um: [llength $leaf_nets] nets, $leaf_buffers buffers added"

# A slow leaf whose driver lies farther from its sinks' centre than the
# sinks' own spread, and over 60 um, gets its buffer moved to that centre.
# The long wire then lies ahead of the buffer and loads no register. In
# run 15, clknet_6_46__leaf_clk_core_regs fed one register and four leaf
# buffers between two Gram banks over 1,920 um of wire around the banks
# (435 ps at the slow corner), and the split above looks only at leaves
# with two registers or more.
set leaf_reach_limit [expr {60.0 * $dbu}]
set leaf_moved 0
foreach entry $leaf_moves {
    lassign $entry net driver sinks
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match *_trim* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set centre_x [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}]
    set centre_y [expr {[tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [$driver getAvgXY] ok drive_x drive_y
    set distance [expr {abs($centre_x - $drive_x) + abs($centre_y - $drive_y)}]
    if {$distance <= $leaf_reach_limit || $distance <= $span} continue
    set master [$inst getMaster]
    $inst setLocation [expr {round($centre_x - [$master getWidth] / 2)}] [expr {round($centre_y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_extra_nets $net [[$inst findITerm A] getNet]
    incr leaf_moved
    puts [format "  %s moved %.0f um to the %d sinks of %s" [$inst getName] [expr {$distance / $dbu}] [llength $sinks] [$net getName]]
}
puts "Clock leaves far from their driver: $leaf_moved buffers moved"

# ECO_CLOCK_TRIAL=1 stops here, writing nothing: a trial of the clock edits.
if {[info exists ::env(ECO_CLOCK_TRIAL)] && $::env(ECO_CLOCK_TRIAL) == 1} {
    # The port registers against the mean, with every wire estimated from
    # placement, since the new connections have no extracted parasitics.
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk_core slow]
    set worst 0.0
    set over 0
    foreach iterm $port_pins {
        if {[pin_clock $iterm] ne "clk_core"} continue
        set offset [expr {[pin_arrival $iterm] - $mean}]
        set worst [expr {max($worst, abs($offset))}]
        if {abs($offset) > 0.5} {
            incr over
            puts [format "  %-50s %+.3f ns from the mean (placement estimate)" [[$iterm getInst] getName] $offset]
        }
    }
    puts [format "Clock trial: clk_core mean %.3f ns, port registers worst %.3f ns, %d over 0.5 ns (placement estimate)" $mean $worst $over]
    exit 0
}

# ---------------------------------------------------------------
# Tie cells of the SRAM BIST inputs
# ---------------------------------------------------------------

# Synthesis shares one tie cell among up to eight BIST inputs, and a few
# of these nets run across the die (run 15: u_gram2 A_BIST_DIN[63] tied
# over 2,250 um, 0.653 ns of slew against 0.595). The pins of such a net
# are grouped by position within 150 um, and every group but the one
# nearest the tie cell gets a tie cell of its own at its centre.
set tie_span_limit [expr {150.0 * $dbu}]
set tie_cells 0
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set on_macro 0
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set on_macro 1
        }
    }
    if {!$on_macro} continue
    set groups [span_groups $loads $tie_span_limit]
    if {[llength $groups] < 2} continue
    lassign [$driver getAvgXY] ok tie_x tie_y
    set centres {}
    set nearest 0
    set best ""
    foreach group $groups index [lsearch -all $groups *] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        lappend centres $centre
        set distance [expr {abs([lindex $centre 0] - $tie_x) + abs([lindex $centre 1] - $tie_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    foreach group $groups centre $centres index [lsearch -all $groups *] {
        if {$index == $nearest} continue
        set name tie_${eco_name}_$tie_cells
        set inst [odb::dbInst_create $block $master $name]
        set new_net [odb::dbNet_create $block ${name}_net]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $new_net
            }
        }
        $inst setLocation [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}]
        $inst setPlacementStatus PLACED
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $new_net
        }
        incr tie_cells
    }
    lappend ::eco_extra_nets $net
    puts "  [$net getName]: [llength $loads] pins over [llength $groups] groups"
}
puts "BIST tie nets: $tie_cells tie cells added"

lassign [slacks] slow_setup slow_hold fast_setup fast_hold

# A round may end here only if it changed nothing and every signal net
# still has its wire. In run 20 the fourth round tried one leaf as buf_8,
# put the buf_16 back for clock slew, found timing met by its own count and
# ended here, where no detailed route follows the incremental global
# route. The database that it wrote had no wires on the leaf's input and
# output nets (clknet_1_1_1_clk_core, clknet_leaf_8_clk_core), which the
# database before the round had, and the finish report read setup -0.372
# ns and hold -0.228 ns slow. Leaves put back and port registers moved to
# a sibling leaf now count as changes, and unrouted nets are counted.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "Signal nets without a wire before the repair: $unrouted"
if {!$bypassed && !$added && !$port_buffers && !$leaf_sized && !$leaf_kept && !$leaf_buffers && !$leaf_moved && !$leaf_moves_port && !$tie_cells && !$unrouted && min($slow_setup, $fast_setup, $slow_hold, $fast_hold) >= 0} {
    puts "Timing is met at both corners: nothing to repair"
    global_route -end_incremental
    write_db $eco_out_db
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

# Hold cells on the failing paths
# A hold cell that an earlier repair put on a path's shared trunk delays
# every endpoint behind it, and the later port-register moves can leave it
# needed by none. In the fourth round's trial on run 19, hold39426 (buf_2)
# and hold39427 (buf_16) stood on out_ready's trunk into the
# count_packets_out incrementer, 0.309 ns of the -0.144 ns path at the
# slow corner, while the worst hold path through them (count_packets_out[7])
# kept 0.235 ns at the fast corner, against their 0.05 and 0.045 ns there.
# A hold cell on a path short of the setup margin comes out when the worst
# fast-corner hold slack through it, less its own fast delay, keeps
# hold_cell_keep; the timer is asked again after each removal, so cells in
# series share the slack. The keep lies 0.04 ns above the hold repair's
# margin, since the joined net is timed without its wire until the router
# draws it again.
set hold_cell_keep 0.12
proc fast_cell_delay {name} {
    set delay 0.0
    foreach edge {rise fall} {
        set in  [get_property [get_pins $name/A] arrival_min_$edge]
        set out [get_property [get_pins $name/X] arrival_min_$edge]
        if {![string is double -strict $in] || ![string is double -strict $out]} {
            return ""
        }
        set delay [expr {max($delay, $out - $in)}]
    }
    return $delay
}
set hold_candidates {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.10] {
    foreach pin [[$end path] pins] {
        if {![$pin is_driver]} continue
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || $db_pin eq ""} continue
        if {[$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] eq "CLOCK"} break
        set inst [$db_pin getInst]
        set master [[$inst getMaster] getName]
        if {![string match hold* [$inst getName]]} continue
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate4sd* $master]} continue
        if {[$inst getName] ni $hold_candidates} {
            lappend hold_candidates [$inst getName]
        }
    }
}
set hold_removed 0
foreach name $hold_candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [is_frozen $inst]} continue
    set ends [find_timing_paths -through [get_pins $name/X] -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set hold [sta::time_sta_ui [[lindex $ends 0] slack]]
    set delay [fast_cell_delay $name]
    if {$delay eq ""} {
        puts "  $name: no fast-corner arrival, kept"
        continue
    }
    # A hold cell behind a weak driver stays: in a fifth round on that
    # trial's database, taking hold39426 out as well left its driver, a
    # nand3_1, on the long net to place32292, and the path gained 0.05 ns
    # of the 0.31 ns expected.
    set source [net_driver [[$inst findITerm A] getNet]]
    if {$source ne "" && $source ne "NULL" && [regexp {_([12])$} [[[$source getInst] getMaster] getName]]} {
        puts [format "  %s kept: its driver %s (%s) is weak" $name [[$source getInst] getName] [[[$source getInst] getMaster] getName]]
        continue
    }
    if {$hold - $delay < $hold_cell_keep} {
        puts [format "  %s kept: hold %.3f ns through it, %.3f ns its own, at the fast corner" $name $hold $delay]
        continue
    }
    puts [format "  %s (%s) out: hold %.3f ns through it, %.3f ns its own, at the fast corner" $name [[$inst getMaster] getName] $hold $delay]
    set input_net [[$inst findITerm A] getNet]
    bypass $inst
    lappend ::eco_extra_nets $input_net
    incr hold_removed
}
puts "Hold cells on paths under 0.10 ns: [llength $hold_candidates] found, $hold_removed taken out"

# Long wires on the failing paths
# On the routed database every buffering move of the repair fails
# (RSZ-0075, makeBufferedNet), so it can only resize and swap pins, and a
# weak cell that drives a long routed wire stays on the path: in the third
# round's trial on run 18, _156772_ (nand2_1) drove the residual tap clock
# gate's enable over 700 um, 1.539 ns of the -0.234 ns path. On each path
# short of 0.02 ns, a stage whose driver is a cell of drive strength 1 or 2
# and whose next pin lies more than 150 um away gets a buf_8 beside the
# driver, which takes over the loads farther than 100 um. This comes ahead
# of the repairs, while every net still has its extracted wire: the nets
# that the repairs create are timed without one (EST-0027), and after them
# the paths look met (a trial of this step after the setup repair, on the
# same database, found no path under 0.02 ns).
#
# ECO_LONG_WIRES=0 leaves this step out. In the functional ECO revision of
# run 28, the first repair round added 181 such buffers on the patch's
# paths, and setup went from -5.3 to -15.5 ns after its route.
set long_reach [expr {150.0 * $dbu}]
set long_far   [expr {100.0 * $dbu}]
set long_buffers 0
set long_nets [dict create]
# The paths' wires are all read before the first edit, since an edit
# invalidates the timer's path objects.
set ends {}
if {[eco_setting ECO_LONG_WIRES 1]} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -slack_max 0.02]
}
set long_stages {}
foreach end $ends {
    # The path's pins run from the endpoint back to the clock source; each
    # driver and the load before it in the list make one wire, and the walk
    # ends at the launch clock's nets.
    set pins [[$end path] pins]
    foreach load_pin [lrange $pins 0 end-1] driver_pin [lrange $pins 1 end] {
        if {![$driver_pin is_driver] || [$load_pin is_driver]} continue
        set driver [sta::sta_to_db_pin $driver_pin]
        set load [sta::sta_to_db_pin $load_pin]
        if {$driver eq "NULL" || $driver eq "" || $load eq "NULL" || $load eq ""} continue
        if {[$driver getNet] eq "NULL" || [[$driver getNet] getSigType] eq "CLOCK"} break
        lappend long_stages [list $driver $load]
    }
}
set path_count [llength $ends]
unset ends
foreach stage $long_stages {
    lassign $stage driver load
    set net [$driver getNet]
    if {[dict exists $long_nets [$net getName]]} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {_([12])$} [[$inst getMaster] getName]]} continue
    lassign [$driver getAvgXY] ok drive_x drive_y
    lassign [$load getAvgXY] ok load_x load_y
    if {abs($load_x - $drive_x) + abs($load_y - $drive_y) <= $long_reach} continue
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $drive_x) + abs($y - $drive_y) > $long_far} {
            lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict set long_nets [$net getName] 1
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far \
        -location [list [expr {double($drive_x) / $dbu + 4.0}] [expr {double($drive_y) / $dbu}]] \
        -buffer_name long_${eco_name}_$long_buffers -net_name long_${eco_name}_${long_buffers}_net
    puts [format "  long_%s_%d beside %s drives %d loads, the path's next pin %.0f um away" $eco_name $long_buffers [$inst getName] [llength $far] \
        [expr {double(abs($load_x - $drive_x) + abs($load_y - $drive_y)) / $dbu}]]
    incr long_buffers
}
puts "Long wires on $path_count paths under 0.02 ns: $long_buffers buffers added"

# Slew, capacitance and fanout with the routed wires: run 09's routed
# database, repaired only at placement, had 285 slew and 146 capacitance
# misses at the slow corner. The two smallest buffers are barred here:
# the repair sizes its new buffers from a wire estimate, and in run 16 two
# buf_1 on gram_bank_q[1]'s routed nets took 1.6 to 1.8 ns each.
#
# The scan controls are constant under the functional constraints, and the
# repair leaves constant nets alone: in run 17 the scan enable's buf_1
# fanout tree kept 3.46 ns of slew at fanout35451/A (limit 2.51) through
# both ECO rounds of the trial, and sign-off counts it. As at placement,
# the case analysis is lifted for the electrical repairs and the
# capacitance step below, and set again before the timing repairs.
set small_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
unset_case_analysis [get_ports {scan_en scan_mode}]
set_dont_use $small_buffers
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 80
unset_dont_use $small_buffers

# Drivers of detoured nets
# repair_design buffers from its own wire estimate, which takes the routes
# detoured around the Gram banks for a fraction of their length (_166301_:
# 177 um between its pins, 1,480 um routed), so it leaves them over the
# limit (run 15 at sign-off: _166301_/Y 359 fF against 300).
# A driver still over 85% of its limit with the routed wires takes the
# next drive strength. One that has none, or is still over, gets a buffer
# beside it.
proc capacitance_pins {ratio {macros 0}} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_count 1000 -digits 4 -scenes slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s} $line -> inst_name pin_name limit cap]} continue
        if {$limit <= 0 || $cap <= $ratio * $limit} continue
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL" || ([[$inst getMaster] isBlock] && !$macros)} continue
        lappend pins [list $inst $pin_name]
    }
    return $pins
}

proc usable {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

set cap_ratio 0.85
set resized 0
foreach entry [capacitance_pins $cap_ratio] {
    lassign $entry inst pin_name
    if {[is_frozen $inst]} continue
    if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family drive]} continue
    foreach size {2 4 8 16} {
        set bigger [[ord::get_db] findMaster ${family}_$size]
        if {$size <= $drive || $bigger eq "NULL" || ![usable ${family}_$size]} continue
        $inst swapMaster $bigger
        incr resized
        break
    }
}
# A macro output over its limit cannot be resized and gets the buffer too
# (run 22: u_front.u_cand_mem.u_macro/A_DOUT[3] at 64.42 fF against 64 at
# sign-off, which the rounds had left alone).
set cap_buffers 0
foreach entry [capacitance_pins $cap_ratio 1] {
    lassign $entry inst pin_name
    set net [[$inst findITerm $pin_name] getNet]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lassign [$iterm getAvgXY] ok load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
        }
    }
    if {![llength $loads]} continue
    # The buffer goes halfway between the driver and its loads' centre, so
    # that each drives about half the wire. Beside the driver (run 16 and
    # its trials) it took over the whole wire, and a trial on run 16's
    # routed database still left _121823_/Y at 450 fF against 300.
    if {[[$inst getMaster] isBlock]} {
        lassign [[$inst findITerm $pin_name] getAvgXY] ok x y
    } else {
        lassign [$inst getLocation] x y
    }
    set x [expr {($x + $sum_x / [llength $loads]) / 2.0}]
    set y [expr {($y + $sum_y / [llength $loads]) / 2.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name cap_${eco_name}_$cap_buffers -net_name cap_${eco_name}_${cap_buffers}_net
    incr cap_buffers
}
puts "Drivers over [expr {round($cap_ratio * 100)}]% of their capacitance limit: $resized resized, $cap_buffers buffers added"

# Drivers of slow nets
# The same holds for slew: in run 18 _109273_, an o21ai_1 (the kit has no
# stronger o21ai), drove u_front.buffer_address[4]_reg/D over a detoured
# route, and sign-off found 2.648 ns against 2.507 after two rounds whose
# repair_design had seen it. A net with a pin over 90% of its slew limit
# at the slow corner, with the routed wires, takes the next drive strength
# at its driver, or a buffer halfway to its loads as above.
proc slew_nets {ratio} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 1000 -digits 4 -scenes slow
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s} $line -> inst_name pin_name limit slew]} continue
        if {$limit <= 0 || $slew <= $ratio * $limit} continue
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}
set slew_ratio 0.90
set slew_resized 0
set slew_buffers 0
foreach net [slew_nets $slew_ratio] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [is_frozen $inst]} continue
    if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> family drive]} continue
    foreach size {2 4 8 16} {
        set bigger [[ord::get_db] findMaster ${family}_$size]
        if {$size <= $drive || $bigger eq "NULL" || ![usable ${family}_$size]} continue
        $inst swapMaster $bigger
        incr slew_resized
        break
    }
}
foreach net [slew_nets $slew_ratio] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lassign [$iterm getAvgXY] ok load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
        }
    }
    if {![llength $loads]} continue
    if {[[$inst getMaster] isBlock]} {
        lassign [[$inst findITerm $pin_name] getAvgXY] ok x y
    } else {
        lassign [$inst getLocation] x y
    }
    set x [expr {($x + $sum_x / [llength $loads]) / 2.0}]
    set y [expr {($y + $sum_y / [llength $loads]) / 2.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slew_${eco_name}_$slew_buffers -net_name slew_${eco_name}_${slew_buffers}_net
    incr slew_buffers
}
puts "Nets over [expr {round($slew_ratio * 100)}]% of their slew limit: $slew_resized drivers resized, $slew_buffers buffers added"
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The margins of the setup and hold repairs are 0.10 and 0.08 ns. The
# reroute of the touched nets moves slacks by about that much: in the
# fourth round's trial on run 18 the setup repair ended at +0.056 ns by its
# own count, and the extracted result was -0.031 ns on a trellis path that
# had been at -0.034 ns; its hold repair ended at +0.050 ns, and the
# extracted result was -0.035 ns at a register that it had passed.
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_utilization 80


# Hold takes the kit's delay cells here, otherwise barred. Run 16's routed
# database had 711 hold misses down to -0.638 ns by this stage's count (an
# STA session on it found 365, 236 of them at scan data pins; the worst a
# scan link from the register bank's gated tree to a late leaf of the main
# tree); buffers alone took 2,292 cells (58.5% utilization against 56%
# within 2 points), and a trial with the delay cells on the same database
# took 762.
#
# The repair weighs a fast-corner hold deficit against the slow-corner
# setup slack, but a delay cell is slower there: dlygate4sd3_1 gave 0.27 ns
# at the fast corner and 0.73 ns at the slow one in the trial of the
# second round on run 17's database, where two of them went onto
# issue_valid's net with 0.506 ns of setup slack and took the trellis
# lane_present path from +0.506 to -0.363 ns. The setup margin of 0.45 ns
# covers that gap for one cell per pass; the repair checks the slacks
# again before each further cell.
set hold_setup_margin 0.45
set delay_cells [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.08 -setup_margin $hold_setup_margin -max_utilization 80

# Shift-mode hold at the scan inputs
# The func constraints hold scan_en and scan_mode at 0 and leave scan_in
# untimed, so no earlier repair sees the path from scan_in to the first
# register of each chain (run 14, shift mode, fast corner: -0.075 ns at
# scan_in[2]). For this one repair they take their shift values, and the
# paths from registers are set aside: with the whole shift mode in view,
# run 15's repair added 1,291 buffers and global route overflowed.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -hold -from [all_registers]
report_checks -path_delay min -from [get_ports scan_in*] -format end -group_path_count 8
repair_timing -hold -hold_margin 0.10 -setup_margin $hold_setup_margin -max_utilization 80
report_checks -path_delay min -from [get_ports scan_in*] -format end -group_path_count 8
unset_path_exceptions -hold -from [all_registers]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports scan_in*]

# Hold left by the repair
# The repair can leave a few endpoints (RSZ-0064), and in run 18 its last
# round left count_packets_out[7] to [11] at -0.070 ns (fast). Each data
# pin still short of hold at the fast corner gets a delay cell of its own
# beside it, the smallest that meets hold by 0.05 ns while slow-corner
# setup at the pin keeps 0.05 ns; where even the smallest takes setup
# below that, the cell comes out again.
proc pin_slack_at {pin side scene} {
    set ends [find_timing_paths -path_delay $side -to $pin -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return 1e9
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set hold_left 0
set hold_cells 0
# The data pins are named before the first edit, since an edit
# invalidates the timer's path objects.
set hold_pins [lmap end [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
    get_full_name [$end pin]
}]
foreach name $hold_pins {
    if {[get_ports -quiet $name] ne ""} continue
    set pin [get_pins $name]
    incr hold_left
    set cell_name hold_left_${eco_name}_$hold_cells
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $name] \
        -location [list [expr {double($x) / $dbu - 4.0}] [expr {double($y) / $dbu}]] \
        -buffer_name $cell_name -net_name ${cell_name}_net
    # insert_buffer appends a number to the names that it is given, so the
    # new cell is found as the data pin's driver.
    set load [sta::sta_to_db_pin [get_pins $name]]
    set cell [[net_driver [$load getNet]] getInst]
    set kept 1
    foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        $cell swapMaster [[ord::get_db] findMaster $master]
        set hold [pin_slack_at [get_pins $name] min fast]
        set setup [pin_slack_at [get_pins $name] max slow]
        if {$setup < 0.05} {
            if {$master eq "sg13g2_dlygate4sd1_1"} {
                # Taken out by hand: remove_buffers with a name that it
                # does not match would strip every buffer.
                set input_net [[$cell findITerm A] getNet]
                set output_net [[$cell findITerm X] getNet]
                $load disconnect
                $load connect $input_net
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $output_net
                set kept 0
            } else {
                $cell swapMaster [[ord::get_db] findMaster $previous]
            }
            break
        }
        set previous $master
        if {$hold >= 0.05} break
    }
    if {$kept} {
        incr hold_cells
        puts [format "  %s: %s, hold %.3f ns fast, setup %.3f ns slow" $name [[$cell getMaster] getName] \
            [pin_slack_at [get_pins $name] min fast] [pin_slack_at [get_pins $name] max slow]]
    } else {
        puts "  $name: no delay cell leaves setup 0.05 ns"
    }
}
puts "Hold left after the repair: $hold_left data pins, $hold_cells delay cells added"
set_dont_use $delay_cells

# Hold cells beside their loads
# The repair places a hold cell on its driver's net without regard to where
# its loads stand, and times its output without a wire. In run 18
# hold40636 stood 503 um from its two loads (u_regs.address[3] into
# access_read_data[13]) and took 1.390 ns at the slow corner where its
# nominal delay is about 0.73 ns: setup -0.602 ns at finish. A hold cell
# whose loads lie more than 20 um away therefore moves to their centre,
# where its output wire is short, as its timing assumed; the driver keeps
# the long wire it drove before. A chain of hold cells follows its last
# cell in a second pass. Legalization follows the repairs below.
set hold_moved 0
foreach pass {1 2} {
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        if {[[$inst getMaster] getName] ni {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] ok load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
            incr loads
        }
        if {!$loads} continue
        set to_x [expr {int($sum_x / $loads)}]
        set to_y [expr {int($sum_y / $loads)}]
        lassign [$inst getLocation] x y
        if {abs($to_x - $x) + abs($to_y - $y) <= 20 * $dbu} continue
        $inst setLocation $to_x $to_y
        if {$pass == 1} {
            incr hold_moved
        }
    }
}
puts "Hold cells moved beside their loads: $hold_moved"

# The nets that the repairs created have no parasitics (EST-0027), so a
# hold cell that took over a long routed net was sized as if it drove none:
# in run 16 hold41230/X drove 600.9 fF against 300, and 83 slew and 32
# capacitance misses stood at sign-off, most on such cells. Every wire is
# now estimated from placement, and slew, capacitance and fanout are
# repaired once more, the two smallest buffers barred as above.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_dont_use $small_buffers
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 80
unset_dont_use $small_buffers
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Held cells that the repairs resized beyond the budget get their base
# master back, in name order.
set frozen_resized {}
dict for {inst master} $frozen_cells {
    if {[[$inst getMaster] getName] ne $master} {
        lappend frozen_resized [list [$inst getName] $inst $master]
    }
}
set reverted 0
foreach entry [lrange [lsort -index 0 $frozen_resized] $resize_budget end] {
    lassign $entry name inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr reverted
}
puts "Held cells resized by the repairs: [llength $frozen_resized], budget $resize_budget, $reverted given their base master back"
# A held cell that keeps another size may move as far as the legalizer
# needs to fit it: locked, a larger master overlaps its neighbours and the
# placement check fails (DPL-0033).
set held {}
dict for {inst master} $frozen_cells {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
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
# A route read back from the database can hold off-grid patches at macro
# pins and ports that the router then refuses (DRT-1010, at a macro pin in
# run 07 and at an output port in run 09), so the nets on macro pins and
# ports are drawn again too.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched_nets [$net getName] $net
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched_nets [$net getName] $net
}
# Nets that the detailed route left in a violation are drawn again too.
if {[file exists $eco_drc_in]} {
    set handle [open $eco_drc_in]
    foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
        if {[string match net:* $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
    close $handle
}

foreach net $::eco_extra_nets {
    if {[$net getSigType] ni {POWER GROUND}} {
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

# Run 15's incremental route stopped with GRT-0232 after 1,353 touched
# cells. Overflow left here goes to the detailed route, whose violations
# still stop the stage below.
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/${eco_tag}_congestion.rpt
global_connect

set_routing_layers -signal Metal1-$signal_top_layer
file delete -force $out_dir/${eco_tag}_drc.rpt
# The router's passes after the edits stop after 10 iterations, like a
# route that has not converged by then.
set end_iter 10
if {[info exists ::env(ECO_ROUTE_END_ITER)]} {
    set end_iter $::env(ECO_ROUTE_END_ITER)
}
set route_args [list -output_drc $out_dir/${eco_tag}_drc.rpt -drc_report_iter_step 10 -droute_end_iter $end_iter -verbose 1]
detailed_route {*}$route_args

# Antenna rounds
# repair_antennas sets the global router's congestion switch from its own
# -allow_congestion flag. Without it, the diodes' incremental route on the
# congested ECO grid marks the repaired nets' guides congested, and the
# router refuses them (DRT-0352, run 15). One iteration is all it takes
# when the source is the detailed route. Each round reruns the router's
# pin access, about 6 minutes at 4 threads. Diodes only, so that jumpers
# break up no routed net. In the trial of these rounds on run 15 the clock
# net ahead of the write-data gate came out slower and cost 0.09 ns of
# fast-corner hold at bank_write_data; its cause was not found.
set antenna_rounds 2
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
set round 0
while {$round < $antenna_rounds && [check_antennas]} {
    incr round
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion -diode_only
    detailed_route {*}$route_args
}
global_connect

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

set antenna_nets [check_antennas -report_file $out_dir/${eco_tag}_antennas.rpt]
set violations 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set violations [$category getMarkerCount]
}

# DRC violations stop the flow. A net still over the antenna ratio after
# the antenna rounds goes on to sign-off, whose antenna check judges it (run
# 11: one net into the data inputs of two sample buffers, ratio 305 on
# Metal4 against 200, that the round's diodes did not cure).
puts "ECO: $violations DRC violations, $antenna_nets nets over the antenna ratio, $round antenna rounds"
if {$violations} {
    write_db $out_dir/${eco_tag}_failed.odb
    exit 1
}
if {$antenna_nets} {
    puts "Warning: $antenna_nets nets over the antenna ratio go on to sign-off (${eco_tag}_antennas.rpt)"
}
write_db $eco_out_db
