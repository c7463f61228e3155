source flow/scripts/common.tcl
load_stage 2_pdn

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
set placement_options {}
if {[info exists routability_driven] && $routability_driven} { lappend placement_options -routability_driven }
global_placement -timing_driven {*}$placement_options -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# SRAM OUTPUT REGISTERS
# Each register behind an SRAM output goes under the pin that feeds it, just
# outside the halo, and is legalized from there. Timing-driven placement pulls
# them towards their loads instead and spends the read path's margin on wire.
set block [ord::get_db_block]
set offset [ord::microns_to_dbu [expr {$macro_halo + $sram_register_offset}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$pin_box yMin] == [$box yMin] ? [$box yMin] - $offset : [$box yMax] + $offset}]
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal]} { [$load getInst] setLocation $x $y }
    }
  }
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SUPPLIES OF NEW CELLS
global_connect

save_stage 3_gpl
