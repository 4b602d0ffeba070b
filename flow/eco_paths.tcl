# ---------------------------------------------------------------
# eco_paths.tcl  The worst setup paths of a routed database, with wires
# ---------------------------------------------------------------

# PATHS_DB names a routed database and PATHS_SPEF the nominal SPEF that
# flow/extract.tcl wrote of it (its _max and _min files are read);
# PATHS_OUT names the report of flow/path_report.tcl, PATHS_COUNT the
# number of paths (default 40). It writes no database.

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/path_report.tcl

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

read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set base [file rootname $::env(PATHS_SPEF)]
read_spef -corner slow ${base}_max.spef
read_spef -corner fast ${base}_min.spef

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s corner: setup %.3f ns, hold %.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns -digits 3
set count 40
if {[info exists ::env(PATHS_COUNT)]} {
    set count $::env(PATHS_COUNT)
}
report_path_wires $::env(PATHS_OUT) $count
