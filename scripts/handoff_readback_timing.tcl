# ---------------------------------------------------------------
# handoff_readback_timing.tcl  Netlist, SPEF and SDC read back
# ---------------------------------------------------------------

source [file dirname [info script]]/../flow/platform.tcl

set views_dir $::env(READBACK_DIR)
set top       $::env(DESIGN_TOP)
set mode      $::env(READBACK_MODE)
set corner    $::env(READBACK_CORNER)

set corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_corner sram_corner
set session ${mode}_$corner

set failures 0
proc verdict {name problems detail} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $name: [join $problems {; }]"
    } else {
        puts "PASS $name: $detail"
    }
}

proc finish {} {
    puts "READBACK [expr {$::failures ? "FAIL" : "PASS"}] timing $::session"
    exit [expr {$::failures ? 1 : 0}]
}

# A command that errors or warns fails its check with the first such line.
proc quiet_read {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set messages [sta::redirect_string_end]
    if {$status} {
        if {[regexp -line {^.*ERROR.*$} $messages line]} {
            return [list $line]
        }
        return [list $message]
    }
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
        return [list $line]
    }
    return {}
}

proc view {name} {
    set path $::views_dir/$name
    if {![file exists $path]} {
        return -code error "$path is missing"
    }
    return $path
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty [string map [list slow_1p08V_125C $cell_corner] $cell_lib]
foreach lib $sram_libs {
    read_liberty [string map [list slow_1p08V_125C $sram_corner] $lib]
}

# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------

set problems [quiet_read {read_verilog [view $top.v]}]
if {![llength $problems]} {
    set problems [quiet_read {link_design $top}]
}
set block [ord::get_db_block]
if {![llength $problems] && ($block eq "NULL" || [llength [$block getInsts]] == 0)} {
    lappend problems "no instance after linking"
}
verdict netlist_$session $problems "[expr {$block eq "NULL" ? 0 : [llength [$block getInsts]]}] instances linked with the $cell_corner views"
if {[llength $problems]} {
    finish
}

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------

# Every driver with a load must be annotated. Drivers without one (clock
# tree dummy loads, unread inputs, unused SRAM outputs) have no wire.
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $outputs]}]
}

set spef ${top}_$cell_corner.spef
set problems [quiet_read {read_spef [view $spef]}]
set unloaded 0
if {![llength $problems]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] "\n"]
    if {![regexp {Found ([0-9]+) unannotated drivers} [lindex $annotation 0] -> count]} {
        lappend problems "report_parasitic_annotation gave no count: [lindex $annotation 0]"
    } else {
        set listed 0
        set missing {}
        foreach line [lrange $annotation 1 end] {
            set name [string trim $line]
            if {$name eq ""} continue
            if {[regexp {^Found ([0-9]+) partially unannotated drivers} $name -> partial]} {
                if {$partial > 0} {
                    lappend problems "$partial drivers partially annotated"
                }
                break
            }
            incr listed
            if {[load_count $name] > 0} {
                lappend missing $name
            } else {
                incr unloaded
            }
        }
        if {$listed != $count} {
            lappend problems "report_parasitic_annotation listed $listed of $count unannotated drivers"
        }
        if {[llength $missing]} {
            lappend problems "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
        }
    }
}
verdict spef_$session $problems "$spef annotates every loaded driver ($unloaded drivers without a load have no wire)"

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

# The SDC must read without a warning, define both clocks and leave
# check_setup clean apart from the endpoints that the mode leaves untimed.
set sdc ${top}_$mode.sdc
set problems [quiet_read {read_sdc [view $sdc]}]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk_apb clk_core}} {
    lappend problems "clocks $clocks, expected clk_apb and clk_core"
}
if {![llength $problems]} {
    sta::redirect_string_begin
    check_setup -multiple_clock -no_clock -loops -generated_clocks
    set messages [string trim [sta::redirect_string_end]]
    if {$messages ne ""} {
        lappend problems [lindex [split $messages "\n"] 0]
    }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
verdict sdc_$session $problems [format "%s, worst setup slack %.3f ns, worst hold slack %.3f ns (no derate beyond the SDC's)" $sdc $setup $hold]

finish
