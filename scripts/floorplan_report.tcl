source scripts/flat_load.tcl

set corr_db [setting CORR_DB build/flow/acq_corr/6_final.odb]
set top_db [setting TOP_DB build/flow/acq_top/6_final.odb]
set placement_log [setting CHECK_FLOORPLAN_LOG build/reports/floorplan-report/check_floorplan.log]

# Plan figures
set utilization_target 52.0
set utilization_tolerance 2.0
set channel_limit 30.0
set band_plan 430.0
set outline_ratio 2.0
set outline_tolerance 0.01
set placements {
  u_corr0 {north west R0}
  u_corr1 {north east MY}
  u_corr2 {south west MX}
  u_corr3 {south east R180}
}

# Physical cells that the utilization leaves out
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc um {value} {
  return [format "%.2f um" $value]
}

proc pins_of {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Every shape of each pin on the given die edge and within [low, high] along it
proc pins_on_edge {name bterms edge low high} {
  global die
  set wrong {}
  foreach bterm $bterms {
    set shapes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {![llength $shapes]} { lappend wrong [$bterm getName] }
    foreach shape $shapes {
      switch $edge {
        west { set placed [expr {[$shape xMin] == [$die xMin]}] }
        east { set placed [expr {[$shape xMax] == [$die xMax]}] }
        north { set placed [expr {[$shape yMax] == [$die yMax]}] }
        south { set placed [expr {[$shape yMin] == [$die yMin]}] }
      }
      if {$edge in {west east}} {
        set inside [expr {[$shape yMin] >= $low && [$shape yMax] <= $high}]
      } else {
        set inside [expr {[$shape xMin] >= $low && [$shape xMax] <= $high}]
      }
      if {!$placed || !$inside} { lappend wrong [$bterm getName] }
    }
  }
  set wrong [lsort -unique $wrong]
  set count [llength $bterms]
  result $name "[expr {$count - [llength $wrong]}] of $count" "all" [expr {$count && ![llength $wrong] ? "PASS" : "FAIL"}]
  if {[llength $wrong]} { note "elsewhere: [sample $wrong]" }
}

proc pin_centre_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

run_report build/reports/floorplan-report/floorplan.txt {
  need_inputs {corr_db top_db placement_log}

  # PLACEMENT-STAGE CHECKS
  # The partition's own floorplan, pin and scan checks run on its placed
  # database, and their lines are taken over here.
  set handle [open $placement_log]
  set log [split [read $handle] "\n"]
  close $handle
  set taken 0
  set closed 0
  foreach line $log {
    if {[regexp {^PASS (.+)$} $line -> name]} {
      result "placement check: $name" "" "" PASS
      incr taken
    } elseif {[regexp {^FAIL ([^:]+): ?(.*)$} $line -> name reason]} {
      result "placement check: $name" "" "" FAIL
      note $reason
      incr taken
    } elseif {[regexp {^\d+ failed$} $line]} {
      set closed 1
    }
  }
  if {!$taken || !$closed} { result "placement checks read" "unread" $placement_log FAIL }

  # PARTITION UTILIZATION
  set partition [odb::dbDatabase_create]
  odb::read_db $partition $corr_db
  set block [[$partition getChip] getBlock]
  emit "partition $corr_db"
  if {[file tail $corr_db] ne "6_final.odb"} { note "the partition is not routed yet, so its utilization only exercises the report" }
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types || [string match *decap* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  info_figure "partition standard cells" [format "%.0f um2" [expr {$cells / [$block getDbUnitsPerMicron] ** 2}]]
  info_figure "partition macros" [format "%.0f um2" [expr {$macros / [$block getDbUnitsPerMicron] ** 2}]]
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  result "partition utilization" [format "%.1f %%" $utilization] "$utilization_target +-$utilization_tolerance %" \
    [expr {abs($utilization - $utilization_target) <= $utilization_tolerance ? "PASS" : "FAIL"}]

  # TOP OUTLINE
  read_db $top_db
  set block [ord::get_db_block]
  emit "top $top_db"
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result "die outline, width over height" [format "%.4f" $ratio] "$outline_ratio +-$outline_tolerance" \
    [expr {abs($ratio - $outline_ratio) <= $outline_tolerance ? "PASS" : "FAIL"}]

  # PARTITIONS
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach {name place} $placements {
    lassign $place row side orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the top" }
    set box [$inst getBBox]
    set boxes($name) $box
    set in_row [expr {$row eq "north" ? [$box yMin] >= $centre_y : [$box yMax] <= $centre_y}]
    set in_side [expr {$side eq "west" ? [$box xMax] <= $centre_x : [$box xMin] >= $centre_x}]
    set found "[$inst getOrient] [expr {$in_row ? $row : "not $row"}] [expr {$in_side ? $side : "not $side"}]"
    result "$name placement" $found "$orientation $row $side" \
      [expr {[[$inst getMaster] getName] eq "acq_corr" && $in_row && $in_side && [$inst getOrient] eq $orientation ? "PASS" : "FAIL"}]
  }

  # CHANNELS AND BAND
  foreach {row west east} {north u_corr0 u_corr1 south u_corr2 u_corr3} {
    set channel [microns [expr {[$boxes($east) xMin] - [$boxes($west) xMax]}]]
    set channels($row) [list [$boxes($west) xMax] [$boxes($east) xMin]]
    result "channel between $west and $east" [um $channel] "at most $channel_limit um" \
      [expr {$channel > 0 && $channel <= $channel_limit ? "PASS" : "FAIL"}]
  }
  set band_bottom [expr {max([$boxes(u_corr2) yMax], [$boxes(u_corr3) yMax])}]
  set band_top [expr {min([$boxes(u_corr0) yMin], [$boxes(u_corr1) yMin])}]
  info_figure "band height (plan $band_plan um)" [um [microns [expr {$band_top - $band_bottom}]]]
  set outside {}
  set srams 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "acq_corr"} continue
    incr srams
    set box [$inst getBBox]
    if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} { lappend outside [$inst getName] }
  }
  result "top SRAMs inside the band" "[expr {$srams - [llength $outside]}] of $srams" "6 of 6" \
    [expr {$srams == 6 && ![llength $outside] ? "PASS" : "FAIL"}]
  if {[llength $outside]} { note "outside the band: [sample $outside]" }

  # PIN SIDES
  set groups {
    west band {rx_*}
    north channel {cmd_* core_clk core_rst_n}
    east band {res_*}
    south channel {scan_*}
  }
  set grouped {}
  foreach {edge stretch patterns} $groups {
    set bterms [pins_of $block $patterns]
    lappend grouped {*}$bterms
    if {$stretch eq "band"} {
      pins_on_edge "pins [join $patterns { }] on the $edge edge at the band" $bterms $edge $band_bottom $band_top
    } else {
      lassign $channels($edge) low high
      pins_on_edge "pins [join $patterns { }] on the $edge edge at the channel" $bterms $edge $low $high
    }
  }
  set others [lmap bterm [pins_of $block *] {
    if {$bterm in $grouped} continue
    $bterm getName
  }]
  result "pins outside the port groups" [llength $others] "none" [expr {[llength $others] ? "FAIL" : "PASS"}]
  if {[llength $others]} { note [sample $others] }

  set order {rx_data[0] rx_data[1] rx_frame rx_fclk rx_data[2] rx_data[3] rx_rst_n}
  set bterms [lmap name $order { $block findBTerm $name }]
  set sorted [lmap bterm [lsort -integer -decreasing -command {apply {{a b} {
    expr {[pin_centre_y $a] - [pin_centre_y $b]}
  }}} $bterms] { $bterm getName }]
  set in_order [expr {[join $sorted] eq [join $order]}]
  result "receiver pins from north to south" [expr {$in_order ? "in order" : "out of order"}] "plan order" \
    [expr {$in_order ? "PASS" : "FAIL"}]
  if {!$in_order} { note "found [join $sorted {, }]" }

  # PIN LAYERS
  # The top routes up to TopMetal2. The partition, as the top sees it, has
  # its signal pins at most on Metal5 and its supply pins on TopMetal1.
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer Metal2] getRoutingLevel]
  set highest [[$tech findLayer TopMetal2] getRoutingLevel]
  set wrong {}
  foreach bterm [pins_of $block *] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < $lowest || $level > $highest} { lappend wrong "[$bterm getName] on [[$shape getTechLayer] getName]" }
      }
    }
  }
  result "top signal pins on Metal2 to TopMetal2" [llength $wrong] "none outside" [expr {[llength $wrong] ? "FAIL" : "PASS"}]
  if {[llength $wrong]} { note [sample $wrong] }

  set master [[ord::get_db] findMaster acq_corr]
  set signal_limit [[$tech findLayer Metal5] getRoutingLevel]
  set wrong {}
  foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$supply ? [$layer getName] ne "TopMetal1" : [$layer getRoutingLevel] > $signal_limit} {
          lappend wrong "[$mterm getName] on [$layer getName]"
        }
      }
    }
  }
  set wrong [lsort -unique $wrong]
  result "partition view pins, signals up to Metal5" [llength $wrong] "none outside" [expr {[llength $wrong] ? "FAIL" : "PASS"}]
  if {[llength $wrong]} { note [sample $wrong] }
}
