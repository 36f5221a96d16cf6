source flow/common/platform.tcl
source $::env(LEVEL_SETTINGS)
set out $::env(BUILD_DIR)
set_thread_count $threads

# EXTRACTION FOR THE FLAVOUR SWAP
# extract_parasitics drops the detailed router's patch wires from the database in memory, and a
# database written after it lost them: sign-off then read 8,700 corner-spacing and end-of-line
# markers on a layout that the router had left with one (run T4's first final stage). The routes
# are extracted here, in a session that writes nothing else, and the swap reads the SPEF.
read_db $out/$::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/$::env(EXTRACT_SPEF)
