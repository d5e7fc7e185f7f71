# Slow and fast libraries in one session, for repair against both ends.
# The macros have a typical view only, so it serves both corners.
#
# The first Liberty read of a cell sets its arcs. The SS libraries lack an
# arc of the RVT XOR2, XNOR2 and HAxp5 cells that the FF ones have, so with
# SS read first those cells time about 6 ps slow at FF and hold looks better
# than at sign-off, which reads one corner a session. LIB_FIRST_CORNER is
# read before the others.
proc read_corner_libraries {} {
  global platform
  set corners [split $::env(TIMING_CORNERS)]
  define_corners {*}$corners
  set first [expr {[info exists ::env(LIB_FIRST_CORNER)] ? $::env(LIB_FIRST_CORNER) : ""}]
  if {$first in $corners} {
    set corners [concat [list $first] [lsearch -all -inline -exact -not $corners $first]]
  }
  foreach corner $corners {
    foreach flavor $::env(LIB_FLAVORS) {
      set vt [dict get {L LVT R RVT SL SLVT} $flavor]
      foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::env(MACRO_MASTERS) {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc load_corner_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_corner_libraries
}

# The kit estimates clock wires at 51 ohm/um, far above the M5 to M7
# layers that the tree is routed on.
proc set_clocked_parasitics {} {
  set_wire_parasitics
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}

# Hold in mode shift, where scan_en is timed at the scan enables, the clock
# gates' test enables and the memory gates. The functional constraints are
# read again afterwards. They leave the shift input delay on scan_en in
# place, since OpenSTA cannot unset a delay with a reference pin, so scan_en
# stays at its functional constant from here on.
proc repair_shift_hold {margin args} {
  if {!$::env(CTS_SHIFT_REPAIR)} {
    return
  }
  read_mode_constraints shift
  repair_timing -hold -hold_margin $margin {*}$args
  read_mode_constraints func
}
