source [file join [file dirname [info script]] common.tcl]

read_db $eco/eco2_route.odb
read_timing_libraries
set ::clock_tree_built 1
eco2_read_mode func

global_connect
set violations [check_placement -verbose -report_file_name $eco/reports/eco2_finish_violations.txt]
if {$violations > 0} {
  utl::error FLW 360 "$violations placement violations, see reports/eco2_finish_violations.txt"
}

# The database and the DEF are written ahead of the extraction, which
# drops the router's patches.
write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v
write_sdc -no_timestamp $eco/final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef

# the chain record of the edited chains
eco2_write_chains $eco/scan_chains.txt
