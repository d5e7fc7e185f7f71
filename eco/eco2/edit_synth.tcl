source flow/common.tcl
source eco/eco2/gates.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(ECO2_SYNTH_INPUT)
link_design npd
set block [ord::get_db_block]

# The layout edit chose the spares. The synthesized netlist gets cells of
# the same names and functions, so equivalence compares like with like. Its
# flop has no scan pins, and the hold buffers of the scan path stay out.
set signals [eco2_signals]
set source [open $::env(ECO2_CELLS)]
set cells {}
foreach line [split [string trim [read $source]] \n] {
  lassign $line role name master
  if {$role eq "hold"} {
    continue
  }
  if {$role eq "flop"} {
    set master DFFHQNx1_ASAP7_75t_R
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 370 "cannot create $name of $master"
  }
  dict set cells $role $inst
}
close $source
[[dict get $cells flop] findITerm CLK] connect [[$block findBTerm clk_core] getNet]
eco2_connect $signals $cells
puts "eco2: [dict size $cells] cells added to the synthesized netlist"

write_verilog $::env(ECO2_NETLIST)
