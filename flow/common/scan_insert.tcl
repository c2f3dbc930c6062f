# Scan insertion on the database: flop swap after floorplan, chain stitching after placement

# Port or instance pin at the root of a register's clock, through clock gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set upstream ""
    foreach pin {CLK A} {
      set candidate [[$driver getInst] findITerm $pin]
      if {$candidate ne "NULL"} {
        set upstream $candidate
        break
      }
    }
    if {$upstream eq ""} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set net [$upstream getNet]
  }
  return ""
}

# Net of a port, made if the port has none
proc scan_port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 720 "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Net that a scan input reaches, through its port buffer if it has one
proc scan_input_net {port_name} {
  set net [scan_port_net $port_name]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Swap every DFFHQNxN for the SDFHxN of the same flavour.
# SDFH has the same D, CLK and QN plus SE and SI, so the function with SE low
# is unchanged. Flops with an asynchronous reset (the reset synchronizers) are
# other masters and stay as they are.
proc scan_swap_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $scan_enable_port]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
      if {[regexp {^DFF} $master_name]} {
        lappend kept "[$inst getName] ($master_name)"
      }
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 721 "scan: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
    }

    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  foreach entry $kept {
    puts "scan: not scanned $entry"
  }
  return $swapped
}

# Centre of an instance in database units
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in vertical strips, up one strip and down the next, so that
# each hop is short and a chain with an even number of strips ends where it began.
proc scan_order {flops} {
  if {![llength $flops]} {
    return {}
  }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  # strip width near sqrt(3 * area per flop) balances the two hop directions
  set area [expr {double($x_max - $x_min + 1) * ($y_max - $y_min + 1)}]
  set strip [expr {max(1, int(sqrt(3.0 * $area / [llength $flops])))}]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set column [expr {($x - $x_min) / $strip}]
    set height [expr {$column % 2 ? $y_max - $y : $y - $y_min}]
    lappend keyed [list $column $height $inst]
  }
  # lsort is stable, so the strip order keeps the height order within a strip
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Driver of the scan output port: a port buffer is reused, anything else is
# replaced by a new buffer. Returns the buffer's input pin.
proc scan_output_buffer {port_name buffer_master} {
  set block [ord::get_db_block]
  set port_net [scan_port_net $port_name]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set old_net [$input getNet]
      $input disconnect
      scan_remove_dangling $old_net
      return $input
    }
    $driver disconnect
    scan_remove_dangling_inst $inst
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_[regsub -all {[^0-9A-Za-z]} $port_name _]"]
  [$buffer findITerm Y] connect $port_net
  return [$buffer findITerm A]
}

# Remove a tie cell or buffer whose output drives nothing any more
proc scan_remove_dangling_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    scan_remove_dangling $net
  }
}

proc scan_remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads && $driver ne ""} {
    scan_remove_dangling_inst $driver
  }
}

# Stitch the chains. Each chain is {scan_in port, scan_out port, clock port};
# chains on one clock share its flops, split west to east by placement.
proc scan_stitch_chains {chains} {
  set block [ord::get_db_block]

  # Scan flops by clock root
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      utl::error FLW 722 "scan: [$inst getName] is already stitched"
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    dict lappend by_clock $root $inst
  }
  set clocks [lsort -unique [lmap chain $chains { lindex $chain 2 }]]
  foreach root [dict keys $by_clock] {
    if {$root ni $clocks} {
      utl::error FLW 723 "scan: [llength [dict get $by_clock $root]] scan flops are clocked from $root, which has no chain"
    }
  }

  foreach clock $clocks {
    if {![dict exists $by_clock $clock]} {
      utl::error FLW 724 "scan: no scan flop on $clock"
    }
    set flops [dict get $by_clock $clock]

    # chains of this clock from west to east by their scan_in pin
    set own {}
    foreach chain $chains {
      if {[lindex $chain 2] ne $clock} {
        continue
      }
      set pin_box [[$block findBTerm [lindex $chain 0]] getBBox]
      lappend own [list [$pin_box xMin] {*}$chain]
    }
    set own [lsort -integer -index 0 $own]

    # equal shares of the flops, west to east
    set keyed [lmap inst $flops { list [lindex [scan_centre $inst] 0] $inst }]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set count [llength $own]
    set total [llength $sorted]
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $own $k] -> scan_in scan_out
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      set order [scan_order [lrange $sorted $first $last]]

      # Never end a chain on a synchronizer's first stage, or the scan
      # output becomes a second reader of an asynchronous signal.
      set end [lindex $order end]
      if {[string match *first_stage* [$end getName]] && [llength $order] > 1} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      }

      set net [scan_input_net $scan_in]
      set length 0
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $output connect $net
        }
        incr length
      }
      # output buffer of the last flop's flavour
      regexp {_ASAP7_75t_[A-Z]+$} [[[lindex $order end] getMaster] getName] flavour
      set buffer_input [scan_output_buffer $scan_out "BUFx2$flavour"]
      $buffer_input connect $net
      set buffer [$buffer_input getInst]
      if {![$buffer isPlaced]} {
        $buffer setLocation {*}[[lindex $order end] getLocation]
        $buffer setPlacementStatus PLACED
      }
      puts "scan: chain $scan_in to $scan_out on $clock, $length flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
  }
}

# Scan flop whose QN reaches a scan input through buffers and delay cells,
# or "" when the input comes from a port
proc scan_source_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      utl::error FLW 725 "scan: [[$iterm getInst] getName]/SI is driven through $master [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 726 "scan: no source found for [[$iterm getInst] getName]/SI"
}

# Input pin fed straight from a flop's QN on the way to a scan output port
proc scan_output_entry {port_name} {
  set net [scan_port_net $port_name]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      utl::error FLW 727 "scan: $port_name has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      utl::error FLW 728 "scan: $port_name is driven by [$inst getName], not through a buffer"
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [string match SDFH* [[[$candidate getInst] getMaster] getName]]} {
        return $input
      }
    }
  }
  utl::error FLW 729 "scan: no flop found behind $port_name"
}

# Remove buffers and delay cells left without a load, upward from a net
proc scan_remove_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    set net $upstream
  }
}

# Stitch each chain again once the clock tree is built, keeping its flops,
# its ends and, as far as the leaves allow, its placement order: the flops
# on one clock leaf net follow each other, the leaves in the order of their
# first flop on the chain. A hop between two flops of one leaf has no skew
# and needs no hold buffer; in R26's tree every one of the 1,049 such hops
# met hold unaided, while 1,214 of the 2,527 hops between leaves took hold
# buffers. Each chain is {scan_in port, scan_out port}.
proc scan_restitch_by_leaf {chains} {
  set block [ord::get_db_block]
  set next [dict create]
  set firsts {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set source [scan_source_flop [$inst findITerm SI]]
    if {$source eq ""} {
      lappend firsts $inst
    } elseif {[dict exists $next $source]} {
      utl::error FLW 730 "scan: [$source getName] feeds two scan inputs"
    } else {
      dict set next $source $inst
    }
  }
  set moved 0
  set total 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set exit_pin [scan_output_entry $scan_out]
    set last_net [$exit_pin getNet]
    # the chain's first flop is the one whose input comes from its port
    set first ""
    foreach inst $firsts {
      set net [[$inst findITerm SI] getNet]
      for {set depth 0} {$depth < 32 && ![llength [$net getBTerms]]} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
        if {$driver eq ""} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $scan_in} {
        set first $inst
      }
    }
    if {$first eq ""} {
      utl::error FLW 731 "scan: no flop after $scan_in"
    }
    set order [list $first]
    while {[dict exists $next [lindex $order end]]} {
      lappend order [dict get $next [lindex $order end]]
      if {[llength $order] > $count} {
        utl::error FLW 732 "scan: chain from $scan_in loops"
      }
    }
    if {[[[lindex $order end] findITerm QN] getNet] ne $last_net} {
      utl::error FLW 733 "scan: chain from $scan_in does not end at $scan_out"
    }

    # group by leaf net, leaves in the order of their first flop
    set leaves {}
    set members [dict create]
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $members $leaf]} {
        lappend leaves $leaf
      }
      dict lappend members $leaf $inst
    }
    set new_order {}
    foreach leaf $leaves {
      lappend new_order {*}[dict get $members $leaf]
    }
    set end [lindex $new_order end]
    if {[string match *first_stage* [$end getName]] && [llength $new_order] > 1} {
      set new_order [lreplace $new_order end-1 end [lindex $new_order end] [lindex $new_order end-1]]
    }

    # connect again: the first flop's input keeps the port's net
    set in_net [[$first findITerm SI] getNet]
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    $exit_pin disconnect
    set net $in_net
    set before [dict create]
    for {set k 1} {$k < [llength $order]} {incr k} {
      dict set before [lindex $order $k] [lindex $order [expr {$k - 1}]]
    }
    set previous ""
    foreach inst $new_order {
      [$inst findITerm SI] connect $net
      if {$previous ne "" && (![dict exists $before $inst] || [dict get $before $inst] ne $previous)} {
        incr moved
      }
      set previous $inst
      set net [[$inst findITerm QN] getNet]
    }
    $exit_pin connect $net
    foreach old $old_nets {
      scan_remove_idle_buffers $old
    }
    scan_remove_idle_buffers $last_net
    incr total [llength $order]
    puts "scan: chain $scan_in to $scan_out stitched again by clock leaf, [llength $order] flops on [llength $leaves] leaves"
  }
  if {$total != $count} {
    utl::error FLW 734 "scan: the chains hold $total of $count scan flops"
  }
  puts "scan: $moved hops changed"
}
