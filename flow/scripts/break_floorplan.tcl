read_db $::env(BUILD)/3_dpl.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# MOVED MACRO
# The first macro leaves the north edge and sinks into the rows below it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - [ord::microns_to_dbu 30.0]}]
  $inst setPlacementStatus FIRM
  break
}

# PIN ON A TOP LAYER
set bterm [$block findBTerm core_clk]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin [$tech findLayer TopMetal1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]

write_db $::env(FAULT_BUILD)/3_dpl.odb
