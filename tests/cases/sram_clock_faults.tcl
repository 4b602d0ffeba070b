# ---------------------------------------------------------------
# sram_clock_faults.tcl  An SRAM clock pin without its lead
# ---------------------------------------------------------------

# expect: (lead outside 0.90 to 1.00 ns, input hold fails)

set block [ord::get_db_block]

# The first SRAM's clock pin joins the leaf net of a register of the
# back end (clk_core), so it has no lead and its inputs miss hold at the
# slow corner. A register on clk_apb would leave its inputs untimed for
# hold instead, as the first register in the database was in run 11.
set leaf ""
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$inst findITerm SCD] ne "NULL" && [$clock_pin getNet] ne "NULL"
        && [string match u_back.* [$inst getName]]} {
        set leaf [$clock_pin getNet]
        break
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
    break
}
