source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] mirror.tcl]

load_stage scan_stitch
read_mode_constraints func
set_wire_parasitics
set_dont_use $::env(DONT_USE)

estimate_parasitics -placement

# scan_en is held constant in both modes, so repair_design would leave its
# thousands of loads on one buffer. The constant is lifted for the repair,
# and the mode's constraints are read again after it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
read_mode_constraints func

# The legalizer treats the partial blockages of the hold buffer strips as
# hard ones and strands the cells that global placement put there. The
# strips have done their work by now, so they go.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

set_placement_padding -global -left $::env(DPL_PAD_SITES) -right $::env(DPL_PAD_SITES)
detailed_placement
mirror_cells
set violations [check_placement -verbose -report_file_name $build/reports/detail_place_violations.txt]
if {$violations > 0} {
  utl::error FLW 30 "$violations placement violations, see reports/detail_place_violations.txt"
}

estimate_parasitics -placement
global_connect
write_summary detail_place
write_stage detail_place
