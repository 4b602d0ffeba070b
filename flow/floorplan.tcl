# ---------------------------------------------------------------
# floorplan.tcl  Outline, macro columns, keep-outs and pins
# ---------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set out_dir $::env(FLOW_OUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------

# Every flop takes its scan twin here, before the supply pins are joined,
# because scan_replace crashes on instances whose supply pins are connected.
# The placement stage stitches the scan pins.
scan_replace

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------

# Core fixed at RTL freeze: 56% utilization on a 3:2 core for the routed
# area of the frozen RTL (standard cells without fill and decap, plus
# macros). 2,602.08 um is 5,421 sites and 1,735.02 um is 459 rows.
set core_width  2602.08
set core_height 1735.02
set core_margin 10.0

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_x     [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set margin_x    [expr {ceil($core_margin / $site_x) * $site_x}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
foreach {size step} [list $core_width $site_x $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "core size $size is not a multiple of $step"
    }
}

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site_name

set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ---------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------

# Tracks on the cells' own grid (0.48 um across, 0.42 um up) rather than
# the layer pitches, so that every cell pin sits on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---------------------------------------------------------------
# Macro queries
# ---------------------------------------------------------------

# Macros are found by master and by the wrapper's instance name in their
# hierarchical name, wherever the units put them.
proc find_macro {master tail} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])${tail}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master named *$tail*, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set narrow RM_IHPSG13_1P_256x32_c2_bm_bist
set wide   RM_IHPSG13_1P_256x64_c2_bm_bist

set macro_height  118.78
set narrow_width  416.64
set wide_width    784.48

# ---------------------------------------------------------------
# Sample column
# ---------------------------------------------------------------

# Flush with the west edge of the south half. Each half's antenna 0 buffer
# (MX, pins up) faces its antenna 1 buffer (R0, pins down) across a channel
# that holds the read and write registers of that half.
set sample_channel 100.0
set back_gap       40.0

set y $core_ly
place_sram [find_macro $narrow u_smp_buf0] $core_lx $y MX
set sample_channel_0 [list [expr {$y + $macro_height}] [expr {$y + $macro_height + $sample_channel}]]
set y [expr {$y + $macro_height + $sample_channel}]
place_sram [find_macro $narrow u_smp_buf2] $core_lx $y R0
set y [expr {$y + $macro_height + $back_gap}]
place_sram [find_macro $narrow u_smp_buf1] $core_lx $y MX
set sample_channel_1 [list [expr {$y + $macro_height}] [expr {$y + $macro_height + $sample_channel}]]
set y [expr {$y + $macro_height + $sample_channel}]
place_sram [find_macro $narrow u_smp_buf3] $core_lx $y R0

# ---------------------------------------------------------------
# Gram column
# ---------------------------------------------------------------

# Flush with the east edge of the south half, in two facing pairs whose
# channels hold only the read registers, input flops and hold cells. Each
# channel is 130 um, because 90 um left the 128 read-data nets of its two
# banks too few Metal3 and Metal5 tracks to leave it westwards. Banks 0
# and 2 share the south channel and banks 1 and 3 the north one: lanes 0
# to 3 read banks 0 and 2 only, lanes 4 to 7 banks 1 and 3, and each
# channel holds the write-data register of its two banks, so that no lane
# and no write-data net needs both channels.
#
# The north channel is 170 um. Its lanes sit further from the column's
# west end, and at 130 um its mouth held 110 of the 146 global-route
# overflows of run 09.
set gram_channel       130.0
set gram_channel_north 170.0
set gram_x [expr {$core_ux - $wide_width}]

set y $core_ly
place_sram [find_macro $wide u_gram0] $gram_x $y MX
set gram_channel_0 [list [expr {$y + $macro_height}] [expr {$y + $macro_height + $gram_channel}]]
set y [expr {$y + $macro_height + $gram_channel}]
place_sram [find_macro $wide u_gram2] $gram_x $y R0
set y [expr {$y + $macro_height + $back_gap}]
place_sram [find_macro $wide u_gram1] $gram_x $y MX
set gram_channel_1 [list [expr {$y + $macro_height}] [expr {$y + $macro_height + $gram_channel_north}]]
set y [expr {$y + $macro_height + $gram_channel_north}]
place_sram [find_macro $wide u_gram3] $gram_x $y R0

# ---------------------------------------------------------------
# North edge
# ---------------------------------------------------------------

# Both north macros face their pins down into the trellis and back end.
# The gap between them takes the clock entry. Region bounds are fractions
# of the core width, as drawn on the first 1,980 um outline.
set north_y [expr {$core_uy - $macro_height}]
set trellis_lx [expr {$core_lx + 0.227 * ($core_ux - $core_lx)}]
set trellis_ux [expr {$core_lx + 0.732 * ($core_ux - $core_lx)}]
set cand_x [expr {($trellis_lx + $trellis_ux - $wide_width) / 2}]
set cand_x [expr {$core_lx + round(($cand_x - $core_lx) / $site_x) * $site_x}]
set surv_x [expr {$core_ux - $narrow_width}]

place_sram [find_macro $wide u_cand_mem] $cand_x $north_y R0
place_sram [find_macro $narrow u_surv_mem] $surv_x $north_y R0

# ---------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------

# Each macro gets a 10 um halo as a hard placement blockage, and the rows
# under macro and halo are cut.
set halo 10.0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x1 [expr {max($core_lx, double([$box xMin]) / $dbu - $halo)}]
    set y1 [expr {max($core_ly, double([$box yMin]) / $dbu - $halo)}]
    set x2 [expr {min($core_ux, double([$box xMax]) / $dbu + $halo)}]
    set y2 [expr {min($core_uy, double([$box yMax]) / $dbu + $halo)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# The 40 um gap between the backs of two stacked macros has no pins to
# serve, and a cell placed there reaches the channels only across a macro,
# on Metal4 between the macro's supply stripes: in run 07 its 347 cells
# left about 540 shorts after detailed routing. The gap is a hard
# blockage across the macros' width.
foreach lower [$block getInsts] {
    if {![[$lower getMaster] isBlock]} continue
    foreach upper [$block getInsts] {
        if {![[$upper getMaster] isBlock]} continue
        set low [$lower getBBox]
        set up  [$upper getBBox]
        set gap [expr {double([$up yMin] - [$low yMax]) / $dbu}]
        if {$gap <= 0 || $gap > $back_gap + 1.0 || [$lower getOrient] ne "R0" || [$upper getOrient] ne "MX"} continue
        if {[$up xMin] >= [$low xMax] || [$low xMin] >= [$up xMax]} continue
        create_blockage -region [list \
            [expr {double(max([$low xMin], [$up xMin])) / $dbu}] [expr {double([$low yMax]) / $dbu}] \
            [expr {double(min([$low xMax], [$up xMax])) / $dbu}] [expr {double([$up yMin]) / $dbu}]]
        puts "Back gap blocked between [$lower getName] and [$upper getName]"
    }
}

# The read registers and ties of two banks fill about an eighth of a Gram
# channel. A partial blockage keeps the estimator lanes from filling the
# rest, because each channel's 128 read-data nets must leave it westwards.
foreach channel [list $gram_channel_0 $gram_channel_1] {
    create_blockage -region [list $gram_x [lindex $channel 0] $core_ux [lindex $channel 1]] -max_density 20
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

# Samples enter the west edge facing the two sample channels, results leave
# the east edge above the Gram column, and the APB, resets, scan and APB
# clock enter the north edge west of u_cand_mem. clk_core enters between the
# north macros. The south edge has no pins.
# Pin regions take whole microns, rounded inwards.
proc span {low high} {
    return "[expr {int(ceil($low))}]-[expr {int(floor($high))}]"
}

set west_low   [span {*}$sample_channel_0]
set west_high  [span {*}$sample_channel_1]
set east_span  [span [expr {$core_ly + 0.545 * ($core_uy - $core_ly)}] [expr {$north_y - $halo}]]
set north_span [span [expr {$core_lx + 10.0}] [expr {$cand_x - $halo}]]
set clock_x    [expr {($cand_x + $wide_width + $surv_x) / 2}]
set clock_span [span [expr {$clock_x - 20.0}] [expr {$clock_x + 20.0}]]

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set_io_pin_constraint -region left:$west_low \
    -pin_names [port_names {smp_valid smp_first smp_last smp_ant0_i* smp_ant0_q*}]
set_io_pin_constraint -region left:$west_high \
    -pin_names [port_names {smp_ant1_i* smp_ant1_q* smp_carrier* smp_timeslot* smp_pair}]
set_io_pin_constraint -region right:$east_span \
    -pin_names [port_names out_*]
set_io_pin_constraint -region top:$north_span \
    -pin_names [port_names {apb_* clk_apb rst_apb_n rst_core_n scan_*}]
set_io_pin_constraint -region top:$clock_span \
    -pin_names [port_names clk_core]

place_pins \
    -hor_layers $pin_horizontal \
    -ver_layers $pin_vertical \
    -min_distance 2 -min_distance_in_tracks \
    -exclude bottom:*

# ---------------------------------------------------------------
# Write
# ---------------------------------------------------------------

write_db $out_dir/floorplan.odb
