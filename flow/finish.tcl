source [file join [file dirname [info script]] common.tcl]

load_stage vt_recover
set ::clock_tree_built 1
read_mode_constraints func

# the summary counts cells before the fill
write_summary finish

filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose -report_file_name $build/reports/finish_violations.txt]
if {$violations > 0} {
  utl::error FLW 70 "$violations placement violations, see reports/finish_violations.txt"
}

# The database and the DEF are written ahead of the extraction, which
# drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
