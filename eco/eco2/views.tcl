source [file join [file dirname [info script]] common.tcl]

set views $eco/views
read_db $eco/final.odb

switch $::env(VIEW) {
  physical {
    read_timing_libraries
    write_abstract_lef -bloat_occupied_layers $views/npd.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(FP_TAP_CELL)] $views/npd.v
    write_verilog -include_pwr_gnd $views/npd_pg.v
  }

  sdc {
    set mode $::env(MODE)
    read_corner_libraries
    set ::clock_tree_built 1
    eco2_read_mode $mode
    write_sdc -no_timestamp $views/npd_$mode.sdc
  }

  liberty {
    set mode $::env(MODE)
    set corner $::env(LIB_CORNER)
    read_timing_libraries

    # write_timing_model keeps the driving cell of an input in every arc
    # from it, so the model reads the mode's view without those lines.
    set source [open $views/npd_$mode.sdc]
    set lines [split [read $source] \n]
    close $source
    set sdc $eco/logs/views_${mode}_$corner.sdc
    set target [open $sdc w]
    puts $target [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
    close $target

    tee -variable messages [list read_sdc $sdc]
    if {[regexp {\[WARNING STA-\d+\][^\n]*(not found|no valid objects|matched)} $messages line]} {
      utl::error FLW 380 "npd_$mode.sdc does not fit the final database: $line"
    }
    read_spef $views/npd.spef
    write_timing_model -library_name npd_${mode}_$corner -cell_name npd $views/npd_${mode}_$corner.lib
  }

  default {
    utl::error FLW 381 "unknown view $::env(VIEW)"
  }
}
