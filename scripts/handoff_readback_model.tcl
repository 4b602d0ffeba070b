# ---------------------------------------------------------------
# handoff_readback_model.tcl  Timing models read back in OpenSTA
# ---------------------------------------------------------------

set views_dir $::env(READBACK_DIR)
set work_dir  $::env(READBACK_WORK)
set top       $::env(DESIGN_TOP)
set mode      $::env(READBACK_MODE)
set corners   {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set periods   {clk_core 7.299 clk_apb 20.0}

# Sample ports of each mode, outputs for clock-to-output and inputs for
# setup and hold, each with the clock that times it
set samples {
    func {
        outputs {out_valid clk_core  out_data[0] clk_core  apb_prdata[0] clk_apb  apb_pready clk_apb}
        inputs  {smp_ant0_i[0] clk_core  out_ready clk_core  apb_pwdata[0] clk_apb  apb_psel clk_apb}
    }
    shift {
        outputs {scan_out[0] clk_core  scan_out[7] clk_apb}
        inputs  {scan_in[0] clk_core  scan_in[7] clk_apb}
    }
}
set outputs [dict get $samples $mode outputs]
set inputs  [dict get $samples $mode inputs]

set failures 0
proc verdict {name problems detail} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $name: [join $problems {; }]"
    } else {
        puts "PASS $name: $detail"
    }
}

proc finish {session} {
    puts "READBACK [expr {$::failures ? "FAIL" : "PASS"}] model $session"
    exit [expr {$::failures ? 1 : 0}]
}

proc figure_file {corner} {
    return $::work_dir/model_${::mode}_$corner.txt
}

# ---------------------------------------------------------------
# Corner order
# ---------------------------------------------------------------

# Without a corner, the figures of the three sessions are compared: every
# output must be slower at the slow corner than at typical, and at typical
# than at the fast corner.
if {![info exists ::env(READBACK_CORNER)]} {
    set problems {}
    set figures {}
    foreach corner $corners {
        if {![file exists [figure_file $corner]]} {
            lappend problems "no figures of the $corner model"
            continue
        }
        set handle [open [figure_file $corner]]
        foreach line [split [read $handle] "\n"] {
            if {[llength $line] == 3} {
                lassign $line kind port value
                dict set figures $kind $port $corner $value
            }
        }
        close $handle
    }
    set order {}
    foreach {port clock} $outputs {
        set values {}
        foreach corner $corners {
            if {![dict exists $figures output $port $corner]} {
                lappend problems "no clock-to-output of $port in the $corner model"
                continue
            }
            lappend values [dict get $figures output $port $corner]
        }
        if {[llength $values] != 3} continue
        lassign $values slow typical fast
        if {!($slow > $typical && $typical > $fast)} {
            lappend problems [format "%s clock-to-output %.3f slow, %.3f typical, %.3f fast ns is out of corner order" $port $slow $typical $fast]
        }
        lappend order [format "%s %.3f > %.3f > %.3f" $port $slow $typical $fast]
    }
    verdict model_order_$mode $problems "clock-to-output slow > typical > fast (ns): [join $order {, }]"
    finish order_$mode
}

# ---------------------------------------------------------------
# Library
# ---------------------------------------------------------------

# One model per session, because OpenSTA takes a later library's cell of
# the same name as the corner view of the first.
set corner $::env(READBACK_CORNER)
set name ${top}_${mode}_$corner
set problems {}
set detail ""
file delete [figure_file $corner]
if {![file exists $views_dir/$name.lib]} {
    lappend problems "$name.lib is missing"
} else {
    sta::redirect_string_begin
    set status [catch {read_liberty $views_dir/$name.lib} message]
    set messages [sta::redirect_string_end]
    if {$status} {
        lappend problems $message
    } elseif {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
        lappend problems $line
    } elseif {[get_lib_cells -quiet $name/$top] eq ""} {
        lappend problems "library $name holds no cell $top"
    } else {
        set detail "[llength [get_lib_pins $name/$top/*]] ports"
    }
}
verdict liberty_${mode}_$corner $problems $detail
if {[llength $problems]} {
    finish ${mode}_$corner
}

# ---------------------------------------------------------------
# Chip stand-in
# ---------------------------------------------------------------

# A netlist of one instance places the block as the chip would, every
# port on a chip port of the same name.
set names {}
set declarations {}
set connections {}
set ports [[get_lib_cells $name/$top] liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set port_name [get_name $port]
    set range ""
    if {[$port has_members]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[([0-9]+)\]$} [get_name [$members next]] -> index
            lappend indices $index
        }
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names $port_name
    lappend declarations "  [get_property $port direction] $range$port_name;"
    lappend connections "    .$port_name\($port_name\)"
}

set stand_in $work_dir/model_${mode}_${corner}_chip.v
set handle [open $stand_in w]
puts $handle "// Generated by scripts/handoff_readback_model.tcl"
puts $handle "module chip_stand_in ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $top u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle

read_verilog $stand_in
link_design chip_stand_in

# The clocks are propagated, so that the model's clock tree paths count as
# they will once the chip tree is built.
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Port timing
# ---------------------------------------------------------------

# With no delay outside the block, clock-to-output is the period less the
# slack at an output, setup the period less the slack at an input, and
# hold the negated hold slack.
foreach {port clock} $outputs {
    set_output_delay 0.0 -clock $clock [get_ports $port]
}
foreach {port clock} $inputs {
    set_input_delay 0.0 -clock $clock [get_ports $port]
}

proc slack {path_delay args} {
    set ends [find_timing_paths -path_delay $path_delay {*}$args -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set value [get_property [lindex $ends 0] slack]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set problems {}
set figures {}
set lines {}
foreach {port clock} $outputs {
    set value [slack max -to [get_ports $port]]
    if {$value eq ""} {
        lappend problems "$port has no clock-to-output arc"
        continue
    }
    set output [expr {[dict get $periods $clock] - $value}]
    lappend figures [list output $port $output]
    lappend lines [format "%s clock-to-output %.3f" $port $output]
}
foreach {port clock} $inputs {
    set setup [slack max -from [get_ports $port]]
    set hold  [slack min -from [get_ports $port]]
    if {$setup eq "" || $hold eq ""} {
        lappend problems "$port has no setup or hold arc"
        continue
    }
    lappend figures [list setup $port [expr {[dict get $periods $clock] - $setup}]] [list hold $port [expr {-$hold}]]
    lappend lines [format "%s setup %.3f hold %.3f" $port [expr {[dict get $periods $clock] - $setup}] [expr {-$hold}]]
}
verdict model_ports_${mode}_$corner $problems "[join $lines {, }] ns"

set handle [open [figure_file $corner] w]
puts $handle [join $figures "\n"]
close $handle
finish ${mode}_$corner
