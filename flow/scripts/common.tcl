set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level/settings.tcl
set_thread_count $threads
file mkdir $build/reports

# The platform's list. Clock gates come only from the RTL.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# VIEWS
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lefs {}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
  lappend macro_lefs $sram_dir/lef/$macro.lef
  lappend slow_libs $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}
if {[info exists blocks]} {
  foreach block $blocks {
    lappend macro_lefs $block_dir/$block.lef
    lappend slow_libs $block_dir/${block}_slow.lib
    lappend fast_libs $block_dir/${block}_fast.lib
  }
}

proc read_libraries {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
}

proc read_views {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_libraries
}

# The flow leaves the shift enable free, so that shift paths are timed and
# repaired together with the functional ones.
proc read_constraints {} {
  global level scan_enable dont_use
  set_dont_use $dont_use
  read_sdc constraints/${level}_func.sdc
  unset_case_analysis [get_ports $scan_enable]
}

# Sign-off reads the slow corner with every capacitance 12% above the
# extraction and the fast corner 12% below it, and gives each cut the
# resistance of the technology LEF, ten times what the platform's setRC.tcl
# sets. The flow's estimates and its own SPEF files follow both, so that
# repair aims at what sign-off reads.
set capacitance_scale {slow 1.12 fast 0.88}

proc lef_cut_resistances {} {
  global tech_lef
  set file [open $tech_lef]
  set lines [split [read $file] \n]
  close $file
  set cuts [dict create]
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  if {![dict exists $cuts Via1]} { error "no cut resistances in $tech_lef" }
  return $cuts
}

# The platform's clock wire model (set_wire_rc -clock, 2.49 ohm/um) is a
# correlation over small designs. Where a level's settings name a
# clock_wire_layer, clock wires are estimated with that layer's resistance
# and capacitance instead (see the level's settings for the measurement).
proc setrc_lines {} {
  global platform
  set file [open $platform/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set lines [lmap line $lines { string trim $line }]
  if {![info exists ::clock_wire_layer]} { return $lines }
  set layer_args ""
  foreach line $lines {
    if {[regexp "^set_layer_rc -layer $::clock_wire_layer (.*)\$" $line -> layer_args]} break
  }
  if {$layer_args eq ""} { error "no set_layer_rc for $::clock_wire_layer in $platform/setRC.tcl" }
  set found 0
  set lines [lmap line $lines {
    if {[string match "set_wire_rc -clock *" $line]} {
      set found 1
      set line "set_wire_rc -clock $layer_args"
    }
    set line
  }]
  if {!$found} { error "no set_wire_rc -clock in $platform/setRC.tcl" }
  return $lines
}

# A session with one corner loaded names it, and its values are set for
# the session's only corner.
proc set_parasitics {{session_corner ""}} {
  global platform min_routing_layer max_routing_layer capacitance_scale
  source $platform/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc {*}[lrange [lsearch -inline -glob [setrc_lines] "set_wire_rc -clock *"] 1 end]
  }
  if {$session_corner eq ""} {
    set scales $capacitance_scale
  } elseif {[dict exists $capacitance_scale $session_corner]} {
    set scales [dict create $session_corner [dict get $capacitance_scale $session_corner]]
  } else {
    set scales {}
  }
  if {[dict size $scales]} {
    foreach line [setrc_lines] {
      if {![regexp {^(set_layer_rc|set_wire_rc) (.*)$} $line -> command arguments]} continue
      if {"-via" in $arguments} continue
      dict for {corner scale} $scales {
        set scaled {}
        set next 0
        foreach word $arguments {
          if {$next} { set word [expr {$word * $scale}] }
          set next [expr {$word eq "-capacitance"}]
          lappend scaled $word
        }
        if {$session_corner eq ""} { lappend scaled -corner $corner }
        $command {*}$scaled
      }
    }
  }
  dict for {layer ohms} [lef_cut_resistances] {
    if {$layer eq "Cont"} continue
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# SPEF files for the slow and fast corners, made from the nominal one by its
# capacitance unit, as sign-off makes its own.
proc write_corner_spefs {nominal} {
  global capacitance_scale
  set file [open $nominal]
  set text [read $file]
  close $file
  dict for {corner scale} $capacitance_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { error "$nominal has no *C_UNIT 1 PF line" }
    set file [open [file rootname $nominal]_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

proc load_stage {name} {
  global build
  read_libraries
  read_db $build/$name.odb
  read_constraints
  set_parasitics
}

proc tie_pin {cell port} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  return [get_name [get_property $lib_cell library]]/$cell/$port
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}
