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

# The kit's rules are nominal only. Sign-off takes the slow corner's RC as
# their capacitance times 1.12 and the fast corner's times 0.88, so a SPEF
# of each is written beside the nominal one (adjust_rc scales from the
# extracted values, not from the last scaling).
set base [file rootname $::env(EXTRACT_SPEF)]
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${base}_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${base}_min.spef
