# deliberate test bug: the ECO database loses the gate in front of one
# weight macro's we_in, which is then driven by the ungated write enable
read_db build/eco1/final.odb
set block [ord::get_db_block]
set gate [$block findInst eco1_we_in_gate_0]
if {$gate eq "NULL"} {
  error "eco1_we_in_gate_0 is not in build/eco1/final.odb"
}
set enable [[$gate findITerm A] getNet]
set gated [[$gate findITerm Y] getNet]
foreach iterm [$gated getITerms] {
  if {[[$iterm getInst] getName] ne "eco1_we_in_gate_0"} {
    $iterm disconnect
    $iterm connect $enable
  }
}
odb::dbInst_destroy $gate
write_db build/eco1/final.odb
puts "eco1_we_in_gate_0 removed"
