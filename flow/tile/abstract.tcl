# Timing view of a hardened level at one corner, and its LEF (vlsu_tile, and
# vlsu for the hand-off)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional mode as signed off, scan_en held at 0. Once the tile has its
# tree, the insertion delay belongs in every arc of the view. Before the
# route, its wires are estimated from placement.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
set tree [expr {$routed || ([info exists ::env(ABSTRACT_TREE)] && $::env(ABSTRACT_TREE))}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# The top adds its own source latency, so none goes into the arcs.
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib

# The view above holds for an ideal transition at every input. With a grid
# of input transitions (ps) given, the view is written once more for each
# pair of a clock-pin and a data-input transition, in this session and so
# at this corner alone; scripts/tile_view_tables.py merges them into one
# view whose setup, hold and clock-to-output values are tables over the two.
if {[info exists ::env(ABSTRACT_GRID_DIR)]} {
  # Inputs kept at an ideal transition, whose arcs stay as
  # write_timing_model writes them, with no values measured. At the top
  # these are the resets, which are bounded by a maximum delay that ignores
  # clock latency and have no hold check, and scan_en and scan_mode, which
  # the mode holds constant. OpenSTA still carries the transition of a
  # constant input through the reset synchronizers' bypass gates, which
  # moved the clock arcs of vi_cmd_ready and ring_busy by up to 14 ps.
  set ::abstract_kept {}
  if {[info exists ::env(ABSTRACT_KEPT_PORTS)]} {
    set ::abstract_kept $::env(ABSTRACT_KEPT_PORTS)
  }
  set clock_ports [get_ports {clk ring_clk}]
  set data_ports {}
  set ::abstract_grid_ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk ring_clk}} {
      lappend data_ports $port
      if {$name ni $::abstract_kept} {
        lappend ::abstract_grid_ports $port
      }
    }
  }
  file mkdir $::env(ABSTRACT_GRID_DIR)
  foreach clock_slew $::env(ABSTRACT_CLOCK_SLEWS) {
    foreach data_slew $::env(ABSTRACT_DATA_SLEWS) {
      set_input_transition $data_slew $::abstract_grid_ports
      set_input_transition $clock_slew $clock_ports
      set start [clock milliseconds]
      write_timing_model -library_name ${design}_$corner \
        $::env(ABSTRACT_GRID_DIR)/${design}_${corner}_c${clock_slew}_d${data_slew}.lib
      puts "abstract: $corner clock ${clock_slew} ps, data ${data_slew} ps written in [expr {([clock milliseconds] - $start) / 1000.0}] s"
    }
  }

  # write_timing_model leaves out the mode's timing derates, so each input's
  # setup and hold values above hold for a tile without on-chip variation.
  # At the top the tile's arcs are derated like any cell's, but its setup
  # and hold values are not, although the paths behind them lie inside the
  # tile. They are measured here instead: with the input at time 0 of its
  # clock, no clock uncertainty and the clock's source latency at 0, the
  # worst setup slack from the input is the period less the setup value,
  # and the worst hold slack is the hold value negated. The same is
  # measured once more without the derates, which must give the values of
  # write_timing_model (scripts/tile_view_tables.py compares them).
  # inputs timed against ring_clk, the tile's unless others are given
  set ring_ports {ring_si ring_shift_en ring_rst_n scan_in[2]}
  if {[info exists ::env(ABSTRACT_RING_PORTS)]} {
    set ring_ports $::env(ABSTRACT_RING_PORTS)
  }
  unset_input_delay [all_inputs]
  foreach port $data_ports {
    set clock [expr {[get_full_name $port] in $ring_ports ? "ring_clk" : "clk"}]
    set_input_delay 0 -clock $clock $port
    set period([get_full_name $port]) [get_property [get_clocks $clock] period]
    set related([get_full_name $port]) $clock
  }
  set_clock_uncertainty 0 [all_clocks]
  # Inputs that reach no register (held by case analysis or unused) have no
  # values; a slack property reads 0 at such a port, not infinity.
  set ::abstract_unconstrained {}
  foreach port $data_ports {
    if {[llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1]] == 0} {
      lappend ::abstract_unconstrained [get_full_name $port]
    }
  }
  puts "abstract: inputs without a path to a register: $::abstract_unconstrained"
  proc write_checks {file_name clock_slews data_slews data_ports clock_ports period_var related_var} {
    upvar $period_var period $related_var related
    set out [open $file_name w]
    puts $out "clock_slew,data_slew,port,clock,setup_rise,setup_fall,hold_rise,hold_fall"
    foreach clock_slew $clock_slews {
      foreach data_slew $data_slews {
        set_input_transition $data_slew $::abstract_grid_ports
        set_input_transition $clock_slew $clock_ports
        foreach port $data_ports {
          set name [get_full_name $port]
          set row [list $clock_slew $data_slew $name $related($name)]
          if {$name in $::abstract_unconstrained} {
            puts $out [join [concat $row {none none none none}] ,]
            continue
          }
          if {$name in $::abstract_kept} {
            puts $out [join [concat $row {kept kept kept kept}] ,]
            continue
          }
          foreach property {slack_max_rise slack_max_fall} {
            set slack [get_property $port $property]
            if {abs($slack) > 1e6} {
              utl::error FLW 771 "abstract: no $property at $name"
            }
            lappend row [format %.5f [expr {$period($name) - $slack}]]
          }
          foreach property {slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            if {abs($slack) > 1e6} {
              utl::error FLW 772 "abstract: no $property at $name"
            }
            lappend row [format %.5f [expr {-$slack}]]
          }
          puts $out [join $row ,]
        }
      }
    }
    close $out
  }
  set start [clock milliseconds]
  write_checks $::env(ABSTRACT_GRID_DIR)/${design}_${corner}_checks.csv $::env(ABSTRACT_CLOCK_SLEWS) \
    $::env(ABSTRACT_DATA_SLEWS) $data_ports $clock_ports period related
  unset_timing_derate
  write_checks $::env(ABSTRACT_GRID_DIR)/${design}_${corner}_checks_underated.csv $::env(ABSTRACT_CLOCK_SLEWS) \
    $::env(ABSTRACT_DATA_SLEWS) $data_ports $clock_ports period related
  puts "abstract: $corner setup and hold measured in [expr {([clock milliseconds] - $start) / 1000.0}] s"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/${design}.lef
}
