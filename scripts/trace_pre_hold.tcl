if {![info exists ::env(PRE_HOLD_ODB)]} {
  utl::error FLW 300 "PRE_HOLD_ODB names no database to write"
}

# The clock tree stage runs unchanged up to its hold repair. The first hold
# call writes the database instead and ends the session, so every step
# before it, setup repair included, is the stage's own.
rename ::repair_timing ::stage_repair_timing
proc ::repair_timing {args} {
  if {"-hold" in $args} {
    utl::info FLW 301 "hold repair skipped, writing $::env(PRE_HOLD_ODB)"
    write_db $::env(PRE_HOLD_ODB)
    exit
  }
  ::stage_repair_timing {*}$args
}

# run from the repository root, as make runs the stage
source flow/cts.tcl
utl::error FLW 302 "the clock tree stage ended without a hold repair"
