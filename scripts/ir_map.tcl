# Static IR drop at a multiple of the workload's power, run by scripts/ir_map.py

set out_dir $::env(IR_OUT)
read_db $::env(IR_ODB)

if {$::env(IR_STEP) eq "power"} {

  # Parasitics
  foreach lib $::env(IR_LIBERTY) {
    read_liberty $lib
  }
  read_sdc $::env(IR_SDC)
  if {$::env(IR_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(IR_SPEF)
  } else {
    source $::env(IR_RC_TCL)
    estimate_parasitics -$::env(IR_ESTIMATE)
  }

  # Workload activity. Sign-off's activity script keeps its table in its
  # own namespace, which must exist before the script is sourced.
  if {$::env(IR_ACTIVITY) ne ""} {
    namespace eval ::so {}
    source $::env(IR_ACTIVITY)
  } else {
    set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
  }
  report_activity_annotation

  # Instance power, with each macro's stated power added
  set macro_mw $::env(IR_MACRO_MW)
  set stated_mw $::env(IR_STATED_MW)
  set replaced 0.0
  set stated 0.0
  set scene [sta::cmd_scene]
  set table [open $out_dir/instances.csv w]
  puts $table "instance,master,power_w"
  set total 0.0
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {[dict exists $macro_mw $master]} {
      set power [expr {$power + [dict get $macro_mw $master] * 1e-3}]
    }
    if {[dict exists $stated_mw $master]} {
      set replaced [expr {$replaced + $power}]
      set power [expr {[dict get $stated_mw $master] * 1e-3}]
      set stated [expr {$stated + $power}]
    }
    if {$power > 0.0} {
      puts $table "[$db_inst getName],$master,$power"
      set total [expr {$total + $power}]
    }
  }
  close $table
  puts [format "ir_map: workload power %.6e W" $total]
  puts [format "ir_map: stated macro power %.6e W in place of %.6e W" $stated $replaced]

} else {

  # With Liberty loaded the solver adds the timer's own power to the power
  # set here, so this session reads the database alone.
  set_cmd_units -time ns -capacitance pF -resistance kOhm -distance um -power W

  # Clock and repair buffers of a stage before the final one are not on the
  # supply nets yet, and their current would be left out.
  if {$::env(IR_CONNECT)} {
    global_connect
  }

  # M8 and M9 resistance, which the platform leaves out (PSM-0021)
  source $::env(IR_LAYER_RC)

  # Scaled instance power
  set scale $::env(IR_SCALE)
  set table [open $out_dir/instances.csv]
  gets $table
  set total 0.0
  while {[gets $table line] >= 0} {
    lassign [split $line ,] name master power
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
    set total [expr {$total + $scale * $power}]
  }
  close $table
  puts [format "ir_map: scaled power %.6e W" $total]

  # Die and macro outlines for the maps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outlines [open $out_dir/outlines.csv w]
  puts $outlines "kind,name,master,orient,x_min,y_min,x_max,y_max"
  set die [$block getDieArea]
  puts $outlines [join [list die [$block getName] {} {} [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] ,]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $outlines [join [list macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] ,]
  }
  close $outlines

  # The solver puts every listed source on the net's highest layer
  set source_layer $::env(IR_SOURCE_LAYER)
  foreach net_name {VDD VSS} {
    set top_level 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    set top_layer [[[ord::get_db_tech] findRoutingLayer $top_level] getName]
    if {$source_layer ne "" && $source_layer ne $top_layer} {
      error "sources of $net_name are on $source_layer, but its highest layer is $top_layer"
    }
  }

  # Both rails, fed at the block pins or at the listed sources
  foreach {net_name net_voltage} [list VDD $::env(IR_VOLTAGE) VSS 0.0] {
    set_pdnsim_net_voltage -net $net_name -voltage $net_voltage
    set options [list -net $net_name -voltage_file $out_dir/$net_name.voltage.csv \
      -error_file $out_dir/$net_name.errors.rpt]
    if {$::env(IR_SOURCES_$net_name) ne ""} {
      lappend options -vsrc $::env(IR_SOURCES_$net_name)
    }
    analyze_power_grid {*}$options
  }

}
puts "ir_map: $::env(IR_STEP) done"
