source flow/common.tcl
source eco/eco1/gates.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST)
link_design npd

# before scan insertion scan_en reaches only the clock gates, straight
# from its port
proc scan_en_port {macro} {
  return [[[ord::get_db_block] findBTerm scan_en] getNet]
}
set added [eco1_insert_gates scan_en_port]
puts "eco1: [llength $added] cells added to the synthesized netlist"

write_verilog $::env(ECO1_NETLIST)
