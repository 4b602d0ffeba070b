# ---------------------------------------------------------------
# extract.tcl  OpenRCX parasitics of a routed database
# ---------------------------------------------------------------

# Extraction drops the router's patches from the wires it reads, so it runs
# in a session of its own that writes no database.

source [file dirname [info script]]/platform.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
