# Delay cells at the hold endpoints that repair_timing -hold leaves short,
# used by the post-route ECO (flow/top/eco_close.tcl)
#
# With the extracted parasitics the hold repair stops on endpoints it could
# mend (RSZ-0064), so a delay cell goes in front of each endpoint that is
# still short, sized from its delay and kept within its setup slack.
proc insert_hold_cells {prefix hold_margin} {
  set hold_cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 30 HB4xp67_ASAP7_75t_R 42}
  set hold_count 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $ends] == 0} {
      break
    }
    # Paths do not survive an edit of the netlist, so only the pins are kept.
    set pins [lmap path_end $ends { $path_end pin }]
    foreach pin $pins {
      # A delay cell's slow edge must not reach a tile input, whose setup
      # and hold follow the transition there.
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "vlsu_tile"} {
        puts "eco: [get_full_name $pin] is a tile input, left to the hold repair's buffers"
        continue
      }
      set need -1e6
      foreach hold_end [find_timing_paths -path_delay min -to [list $pin] -group_path_count 1] {
        set need [expr {$hold_margin - [sta::time_sta_ui [$hold_end slack]]}]
      }
      if {$need <= 0} {
        continue
      }
      set setup 1e6
      foreach setup_end [find_timing_paths -path_delay max -to [list $pin] -group_path_count 1] {
        set setup [sta::time_sta_ui [$setup_end slack]]
      }
      # The smallest cell that mends the endpoint, or else the largest that
      # setup leaves room for; a later round adds to it.
      set chosen ""
      dict for {cell delay} $hold_cells {
        if {$setup >= 1.5 * $delay + 5.0} {
          set chosen $cell
        }
        if {$delay >= $need} {
          break
        }
      }
      if {$chosen eq ""} {
        puts "eco: [get_full_name $pin] keeps hold [format %.1f [expr {$hold_margin - $need}]] ps, setup slack [format %.1f $setup] ps"
        continue
      }
      incr hold_count
      if {[catch {insert_buffer -load_pins [list $pin] -buffer_cell $chosen \
                    -buffer_name ${prefix}_$hold_count -net_name ${prefix}_net_$hold_count} message]} {
        utl::error FLW 742 "eco: no delay cell at [get_full_name $pin]: $message"
      }
    }
  }
  puts "eco: $hold_count delay cells at hold endpoints"
}
