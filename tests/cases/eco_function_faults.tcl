# ---------------------------------------------------------------
# eco_function_faults.tcl  Faults planted in the ECO database
# ---------------------------------------------------------------

# expect: cells_changed
# expect: supply_wires
# expect: ctrl_leaf
# expect: register_clocks

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# One more placed cell moved by a site than the ECO may move
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    if {[incr count] > $change_limit} break
}

# A Metal2 strap added to the ground grid
set ground [$block findNet VSS]
set swire [lindex [$ground getSWires] 0]
odb::dbSBox_create $swire [$tech findLayer Metal2] 100000 100000 102000 140000 STRIPE

# The new CTRL bit moved onto the sorter's gated leaf
foreach inst [$block getInsts] {
    if {[string match ctrl_peak_suppress* [$inst getName]]} {
        set clock [$inst findITerm CLK]
        set sorter [$block findInst [string map {[ \\[ ] \\]} {u_front.u_sorter.kept[0]_reg}]]
        $clock disconnect
        $clock connect [[$sorter findITerm CLK] getNet]
    }
}

# A new register of the sorter moved onto the CTRL bits' clock
set ctrl_clock "NULL"
foreach inst [$block getInsts] {
    if {[string match ctrl_*_reg [$inst getName]] && ![string match ctrl_peak_suppress* [$inst getName]]} {
        set ctrl_clock [[$inst findITerm CLK] getNet]
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match {u_front.u_sorter.alternate_kept*} [$inst getName]]} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $ctrl_clock
        break
    }
}
