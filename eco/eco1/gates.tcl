# Release 1.1 netlist edit: every macro's ce_in and we_in pass through an
# AND gate whose other input is scan_en inverted, one inverter a macro. The
# same procedure edits the synthesized netlist and the routed database, so
# both carry the same cells under the same names. A net never takes the name
# of a cell, which a Verilog netlist does not allow.

set eco1_gate_master AND2x2_ASAP7_75t_R
set eco1_inverter_master INVx2_ASAP7_75t_R

proc eco1_macros {} {
  set macros {}
  foreach master {fakeram7_64x256 fakeram7_256x32} {
    lappend macros {*}[find_macros $master]
  }
  return $macros
}

# source_of takes a macro and returns the scan_en net that its inverter reads
proc eco1_insert_gates {source_of} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gate_master [$db findMaster $::eco1_gate_master]
  set inverter_master [$db findMaster $::eco1_inverter_master]
  set added {}
  set index 0
  foreach macro [eco1_macros] {
    set inverter [odb::dbInst_create $block $inverter_master eco1_scan_n_$index]
    set scan_n [odb::dbNet_create $block eco1_scan_n_net_$index]
    [$inverter findITerm A] connect [{*}$source_of $macro]
    [$inverter findITerm Y] connect $scan_n
    lappend added $inverter

    foreach pin {ce_in we_in} {
      set macro_pin [$macro findITerm $pin]
      set enable [$macro_pin getNet]
      set gate [odb::dbInst_create $block $gate_master eco1_${pin}_gate_$index]
      set gated [odb::dbNet_create $block eco1_${pin}_net_$index]
      $macro_pin disconnect
      $macro_pin connect $gated
      [$gate findITerm A] connect $enable
      [$gate findITerm B] connect $scan_n
      [$gate findITerm Y] connect $gated
      lappend added $gate
    }
    incr index
  }
  return $added
}
