# ---------------------------------------------------------------
# eco_check.tcl  ECO revision held against the base database
# ---------------------------------------------------------------

source [file dirname [info script]]/../flow/platform.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $::env(ECO_DB)

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DB)
set base  [[$base_db getChip] getBlock]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set change_limit 300

if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}

set failures 0
proc verdict {name problems detail} {
    if {[llength $problems]} {
        incr ::failures
        puts "  FAIL $name: [join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? " and [expr {[llength $problems] - 5}] more" : ""}]"
    } else {
        puts "  PASS $name: $detail"
    }
}

proc is_fill {master} {
    return [expr {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]}]
}

# ---------------------------------------------------------------
# Moved and resized cells
# ---------------------------------------------------------------

# Cells are paired by name. Fill is left out, since the stage takes it out
# and places it again round the new cells.
set moved 0
set resized 0
set examples {}
set compared 0
foreach inst [$base getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    set now [$block findInst [$inst getName]]
    if {$now eq "NULL"} continue
    incr compared
    if {[[$now getMaster] getName] ne [[$inst getMaster] getName]} {
        incr resized
        lappend examples "[$inst getName] [[$inst getMaster] getName] to [[$now getMaster] getName]"
    } elseif {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
        incr moved
        lappend examples "[$inst getName] moved"
    }
}
set problems {}
if {$compared == 0} {
    lappend problems "no cell of the base database found in the ECO database"
}
if {$moved + $resized > $change_limit} {
    lappend problems "$moved moved and $resized resized, over $change_limit ([join [lrange $examples 0 2] {, }])"
}
verdict cells_changed $problems "$moved moved and $resized resized of $compared cells, at most $change_limit"

# ---------------------------------------------------------------
# Supply wiring below TopMetal1
# ---------------------------------------------------------------

# Every special wire and via of the supply nets on Metal1 to Metal5 and the
# vias between them, as sorted text, so that one shape added, lost or moved
# shows.
set levels {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}

proc supply_shapes {block levels} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {[lindex $layers 1] ni $levels} continue
                    lassign [$box getViaXY] x y
                    lappend shapes "[$net getName] via [$via getName] $x $y"
                } else {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $levels} continue
                    lappend shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
                }
            }
        }
    }
    return [lsort $shapes]
}

set base_shapes [supply_shapes $base $levels]
set eco_shapes  [supply_shapes $block $levels]
set problems {}
if {![llength $base_shapes]} {
    lappend problems "the base database has no supply shapes on Metal1 to Metal5"
}
if {$base_shapes ne $eco_shapes} {
    set lost  [lmap shape $base_shapes {expr {[lsearch -exact -sorted $eco_shapes $shape] < 0 ? $shape : [continue]}}]
    set added [lmap shape $eco_shapes {expr {[lsearch -exact -sorted $base_shapes $shape] < 0 ? $shape : [continue]}}]
    foreach shape [lrange $lost 0 2] {
        lappend problems "lost: $shape"
    }
    foreach shape [lrange $added 0 2] {
        lappend problems "added: $shape"
    }
    lappend problems "[llength $lost] shapes lost and [llength $added] added"
}
verdict supply_wires $problems "[llength $eco_shapes] supply shapes on Metal1 to Metal5 equal the base"

# ---------------------------------------------------------------
# Clock leaf of the new CTRL bit
# ---------------------------------------------------------------

# The new flop is the one register of the ECO database that the base lacks,
# neither by name nor as a renamed base cell in the same place. Its clock
# pin must be on a leaf that already clocks CTRL flops in the base, with
# the same driver.
proc registers {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

set base_registers [registers $base]
set dropped [dict create]
foreach name $base_registers {
    if {[$block findInst $name] eq "NULL"} {
        set inst [$base findInst $name]
        dict set dropped [list [[$inst getMaster] getName] {*}[$inst getLocation]] $name
    }
}
set new_registers {}
set renamed 0
foreach name [registers $block] {
    if {[$base findInst $name] ne "NULL"} continue
    set inst [$block findInst $name]
    if {[dict exists $dropped [list [[$inst getMaster] getName] {*}[$inst getLocation]]]} {
        incr renamed
    } else {
        lappend new_registers $name
    }
}

set ctrl_registers [lmap name $new_registers {expr {[string match ctrl_*_reg [string map {\\ {}} $name]] ? $name : [continue]}}]
set tree_registers [lmap name $new_registers {expr {$name in $ctrl_registers ? [continue] : $name}}]

set problems {}
set detail ""
if {[llength $ctrl_registers] != 1} {
    lappend problems "[llength $ctrl_registers] new CTRL registers ([join $ctrl_registers {, }]), one expected"
} else {
    set flop [$block findInst [lindex $ctrl_registers 0]]
    set net [[$flop findITerm CLK] getNet]
    set ctrl_nets {}
    foreach name $base_registers {
        set plain [string map {\\ {}} $name]
        if {![string match ctrl_*_reg $plain]} continue
        set clock [[[$base findInst $name] findITerm CLK] getNet]
        if {$clock ne "NULL"} {
            lappend ctrl_nets [$clock getName]
        }
    }
    if {![llength $ctrl_nets]} {
        lappend problems "no CTRL flops in the base database"
    } elseif {$net eq "NULL"} {
        lappend problems "[$flop getName] has no clock net"
    } elseif {[$net getName] ni $ctrl_nets} {
        lappend problems "[$flop getName] is clocked by [$net getName], not by a CTRL leaf ([join [lsort -unique $ctrl_nets] {, }])"
    } else {
        set base_net [$base findNet [$net getName]]
        set drivers {}
        foreach pair [list [list $base_net base] [list $net eco]] {
            lassign $pair each label
            foreach iterm [$each getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [[$iterm getInst] getName]
                }
            }
        }
        if {[llength $drivers] != 2 || [lindex $drivers 0] ne [lindex $drivers 1]} {
            lappend problems "leaf [$net getName] has the drivers {[join $drivers {, }]} in base and ECO"
        }
        set count [llength [lsearch -all -exact $ctrl_nets [$net getName]]]
        set detail "[$flop getName] on [$net getName] with $count CTRL flops of the base ($renamed registers renamed in place)"
    }
}
verdict ctrl_leaf $problems $detail

# ---------------------------------------------------------------
# Clock roots of the other new registers
# ---------------------------------------------------------------

# Every other new register hangs on the clock tree that the patched
# netlist gives it: the first driver above its clock pin that is no buffer
# must be the same cell as above the base net that the patch (ECO_PATCH,
# the stage's eco_patch.tcl) connects to its clock pin. The sorter's new
# registers so hang below its clock gate, and its copy of CTRL bit 4 on
# clk_core's tree, which the gate does not stop between bursts. The walk
# stops after 64 buffers; clk_core's tree on run 26's final database is 25
# buffers deep from its port, 11 of them the tree's delay buffers.
proc net_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "port [$net getName]"
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A net of the synthesized netlist in a database, under the names that
# the flow gives it there
proc base_net {block name} {
    foreach candidate [list [string map {[ \\[ ] \\]} $name] $name "[string map {[ \\[ ] \\]} $name]_net"] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return "NULL"
}

if {![info exists ::env(ECO_PATCH)] || ![file readable $::env(ECO_PATCH)]} {
    puts "ECO CHECK FAIL: ECO_PATCH does not name a readable patch file"
    exit 1
}
source $::env(ECO_PATCH)
set patch_clock [dict create]
foreach {name master pins} $eco_registers {
    if {[dict exists $pins CLK]} {
        dict set patch_clock $name [dict get $pins CLK]
    }
}

set problems {}
foreach name $tree_registers {
    set plain [string map {\\ {}} $name]
    if {![dict exists $patch_clock $plain]} {
        lappend problems "$plain is not a register of the patch"
        continue
    }
    lassign [dict get $patch_clock $plain] kind clock_name
    set clock_net [expr {$kind eq "base" ? [base_net $base $clock_name] : "NULL"}]
    if {$clock_net eq "NULL"} {
        lappend problems "$plain is clocked by [list $kind $clock_name] in the patch, which is no base net"
        continue
    }
    set expected [net_root $clock_net]
    set root [net_root [[[$block findInst $name] findITerm CLK] getNet]]
    if {$root eq "" || $expected eq ""} {
        lappend problems "$plain or its patch clock $clock_name has no clock root"
    } elseif {$root ne $expected} {
        lappend problems "$plain is clocked from $root, its patch clock $clock_name from $expected"
    }
}
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[$base findInst [$inst getName]] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        incr clock_buffers
    }
}
verdict register_clocks $problems "[llength $tree_registers] other new registers on the clock trees of their patch clocks, $clock_buffers clock buffers added"

if {$failures} {
    puts "ECO CHECK FAIL: $failures checks failed"
    exit 1
}
puts "ECO CHECK PASS"
