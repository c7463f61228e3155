# FILL AND EXTRACTION AT THE TOP
# The shared final stage (flow/scripts/final.tcl) on the third ECO pass's
# database (flow/acq_top/eco_shift.tcl) instead of the second's. The shared
# script is an input of the partition's final stage and stays unchanged, so
# the database it reads is redirected here.
rename read_db final_read_db
proc read_db {args} {
  global build
  set second $build/5_eco2.odb
  set index [lsearch -exact $args $second]
  if {$index >= 0} { set args [lreplace $args $index $index $build/5_eco3.odb] }
  uplevel 1 [list final_read_db {*}$args]
}

source flow/scripts/final.tcl
