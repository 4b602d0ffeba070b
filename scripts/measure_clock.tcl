# ---------------------------------------------------------------
# measure_clock.tcl  SRAM clock lead and SRAM input hold
# ---------------------------------------------------------------

source [file dirname [info script]]/../flow/platform.tcl

set corner $::env(MEASURE_CORNER)
set report $::env(MEASURE_REPORT)

# Each corner is measured in a session of its own, because with several
# corners loaded a clock's latency can mix them.
set corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_corner sram_corner

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty [string map [list slow_1p08V_125C $cell_corner] $cell_lib]
foreach lib $sram_libs {
    read_liberty [string map [list slow_1p08V_125C $sram_corner] $lib]
}
read_db $::env(MEASURE_DB)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    read_spef $::env(MEASURE_SPEF)
} else {
    estimate_parasitics -placement
}

if {[info exists ::env(MEASURE_EDITS)] && $::env(MEASURE_EDITS) ne ""} {
    source $::env(MEASURE_EDITS)
}

# ---------------------------------------------------------------
# Rules
# ---------------------------------------------------------------

# At the slow corner every SRAM clock pin leads the mean register arrival
# of its clock by 0.9 to 1.0 ns. At the fast corner the SRAM clock only
# has to arrive ahead of the registers. At both corners every SRAM input
# meets hold, which is what the early branch is for.
#
# With placement parasitics, after the clock-tree stage, the range moves up
# by the routing allowance of flow/cts.tcl (0.00 ns since run 09, whose
# routed leads stayed within 0.13 ns of the placement estimates), and the
# ECO stage trims the routed leads into the range itself.
set lead_range [dict get {slow {0.90 1.00} fast {0.0 1.00}} $corner]
lassign $lead_range lead_min lead_max
set route_allowance 0.00
if {![info exists ::env(MEASURE_SPEF)] || $::env(MEASURE_SPEF) eq ""} {
    if {$corner eq "slow"} {
        set lead_min [expr {$lead_min + $route_allowance}]
    }
    set lead_max [expr {$lead_max + $route_allowance}]
}

# ---------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------

set block [ord::get_db_block]
set failures 0
set lines {}

proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

set means [dict create]
foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {![llength $macros]} {
    error "the database holds no macros"
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set name [$inst getName]
    set clock_pins {}
    set hold_worst ""
    set read_worst ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL"} continue
        if {[sta::is_clock $pin]} {
            lappend clock_pins $pin
            continue
        }
        if {[$iterm isInputSignal]} {
            set slack [pin_slack $pin min]
            if {$slack ne "" && ($hold_worst eq "" || $slack < $hold_worst)} {
                set hold_worst $slack
            }
        } elseif {[$iterm isOutputSignal]} {
            set slack [pin_slack $pin max]
            if {$slack ne "" && ($read_worst eq "" || $slack < $read_worst)} {
                set read_worst $slack
            }
        }
    }
    if {[llength $clock_pins] != 1} {
        incr failures
        lappend lines [format "FAIL %-32s %d clock pins carry a clock" $name [llength $clock_pins]]
        continue
    }
    set pin [lindex $clock_pins 0]

    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $arrivals] != 1} {
        incr failures
        lappend lines [format "FAIL %-32s clock pin reached by %d clocks" $name [dict size $arrivals]]
        continue
    }
    dict for {clock corners} $arrivals {
        set arrival [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    set lead [expr {[dict get $means $clock] - $arrival}]

    set problems {}
    if {$lead < $lead_min || $lead > $lead_max} {
        lappend problems [format "lead outside %.2f to %.2f ns" $lead_min $lead_max]
    }
    if {$hold_worst eq ""} {
        lappend problems "no input is timed for hold"
    } elseif {$hold_worst < 0.0} {
        lappend problems "input hold fails"
    }
    if {[llength $problems]} {
        incr failures
    }
    lappend lines [format "%s %-32s %-8s arrival %6.3f  lead %6.3f  input hold %7s  read setup %7s ns%s" \
        [expr {[llength $problems] ? "FAIL" : "PASS"}] $name $clock $arrival $lead \
        [expr {$hold_worst eq "" ? "--" : [format %.3f $hold_worst]}] \
        [expr {$read_worst eq "" ? "--" : [format %.3f $read_worst]}] \
        [expr {[llength $problems] ? "  ([join $problems {, }])" : ""}]]
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

set handle [open $report w]
puts $handle "# Generated by scripts/measure_clock.tcl from $::env(MEASURE_DB)"
puts $handle "# Corner $corner, parasitics [expr {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne "" ? "from $::env(MEASURE_SPEF)" : "estimated from placement"}]"
dict for {clock mean} $means {
    puts $handle [format "Mean register clock arrival %s: %.3f ns" $clock $mean]
}
puts $handle [format "Rule: lead %.2f to %.2f ns, worst hold slack at every SRAM input at least 0" $lead_min $lead_max]
foreach line $lines {
    puts $handle $line
}
if {$failures} {
    puts $handle "SRAM CLOCK FAIL ($corner): $failures macros"
} else {
    puts $handle "SRAM CLOCK PASS ($corner)"
}
close $handle

set handle [open $report]
puts [read $handle]
close $handle
exit [expr {$failures ? 1 : 0}]
