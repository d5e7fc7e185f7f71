source [file join [file dirname [info script]] common.tcl]

read_db $eco/eco1_route.odb
read_timing_libraries
set ::clock_tree_built 1
eco1_read_mode func

# The windows are filled again with fill cells of their own names.
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose -report_file_name $eco/reports/eco1_finish_violations.txt]
if {$violations > 0} {
  utl::error FLW 220 "$violations placement violations, see reports/eco1_finish_violations.txt"
}

# The database and the DEF are written ahead of the extraction, which
# drops the router's patches.
write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v
write_sdc -no_timestamp $eco/final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
