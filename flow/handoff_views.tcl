# ---------------------------------------------------------------
# handoff_views.tcl  Abstract and supply netlist of one revision
# ---------------------------------------------------------------

source [file dirname [info script]]/platform.tcl

set out_dir $::env(HANDOFF_DIR)
set top     $::env(DESIGN_TOP)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------
# Layer use
# ---------------------------------------------------------------

# The abstract leaves TopMetal1 to the supply pins alone, so every
# TopMetal1 shape of the grid must lie inside a pin, and TopMetal2 must
# hold nothing at all.
set pin_boxes {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "no supply pin $net_name"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                error "supply pin $net_name has a shape on [[$box getTechLayer] getName]"
            }
            lappend pin_boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc inside_pin {net_name box} {
    foreach pin $::pin_boxes {
        lassign $pin pin_net x0 y0 x1 y1
        if {$pin_net eq $net_name && [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} {
                error "[$net getName] has a TopMetal2 shape"
            }
            if {$layer eq "TopMetal1" && ![inside_pin [$net getName] $box]} {
                error "[$net getName] has a TopMetal1 shape outside its pins"
            }
        }
    }
}

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------

# write_abstract_lef obstructs every used layer over the bounding box of
# the block's shapes, which leaves out the empty strip along the south
# edge and covers the TopMetal1 supply pins as well. The obstructions are
# therefore written anew: Metal1 to Metal5 over the whole die, nothing
# above.
set raw_lef $out_dir/$top.lef.raw
write_abstract_lef -bloat_occupied_layers $raw_lef

set handle [open $raw_lef]
set text [read $handle]
close $handle
file delete $raw_lef

set die_rect [format "0 0 %g %g" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstruction "    LAYER $layer ;\n      RECT  $die_rect ;\n"
}
append obstruction "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
    error "the abstract has no OBS section to replace"
}

set handle [open $out_dir/$top.lef w]
puts -nonewline $handle $text
close $handle

# ---------------------------------------------------------------
# Netlist with supply pins
# ---------------------------------------------------------------

write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/$top.pg.v

puts "Abstract: die $die_rect um, [llength $pin_boxes] TopMetal1 supply pin shapes"
