# CLOCK LEAF SLEW AND BALANCE
# Slew repair runs in flow/cts.tcl once the tree is built and the macros hang on their leaves,
# and in the ECO on the routed parasitics. Balance runs in flow/cts_balance.tcl on the database
# read afresh. Both need clocks propagated.

namespace eval ::clock_balance {
  variable buffer_steps {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  variable gate_steps {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  variable added 0
  # A slow clock pin this far from its driver, in um, gets a buffer of its own.
  variable far_um 25

  # {net {sta_pin slow_seconds ...}} for the register clock pins of one clock, macros aside.
  proc leaf_arrivals {clock} {
    set leaves {}
    set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $arrivals $clock]} { error "clock balance: no register of $clock has an arrival" }
    dict for {pin corners} [dict get $arrivals $clock] {
      if {![dict exists $corners slow]} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend leaves $net $pin [dict get $corners slow]
    }
    return $leaves
  }

  # The net at the top of a chain of buffers: a port's net or a clock gate's output.
  proc gating_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    return $net
  }

  # {root {{net x y sta_pin} ...}}: the nets that clock registers, by gating root, with their
  # driver's location.
  proc leaves_by_root {} {
    set leaves {}
    set seen {}
    foreach pin [get_pins -hierarchical */CLK] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] x y
      dict lappend leaves [gating_root $net] [list $net $x $y $pin]
    }
    return $leaves
  }

  # Parasitics are estimated again where asked, and every delay is recomputed: after buffers
  # are inserted, the timer otherwise kept the slews and arrivals of their loads from before.
  proc retime {estimate} {
    if {$estimate} { estimate_parasitics -placement }
    sta::delays_invalid
  }

  proc location_um {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  proc next_step {steps master} {
    set index [lsearch -exact $steps $master]
    if {$index < 0 || $index + 1 >= [llength $steps]} { return "" }
    return [lindex $steps [expr {$index + 1}]]
  }

  # The buffer that a leaf gets: its driver's own master where that is a buffer of the tree,
  # else a BUFx8, so that a clock gate's leaf gains drive as well as delay.
  proc leaf_buffer {net} {
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {[lsearch -exact $::clock_balance::buffer_steps [$master getName]] >= 0} { return [$master getName] }
    return BUFx8_ASAP7_75t_L
  }

  proc insert_leaf_buffer {net pin cell location} {
    incr ::clock_balance::added
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cell \
      -buffer_name clock_balance_$::clock_balance::added -location $location
  }
}

# Clock pins whose slew at the slow corner exceeds limit_ps get a stronger driver: a clock gate
# or a tree buffer one size up, and a buffer next to the sinks where the driver is the largest.
# With estimate 0 the parasitics already loaded (a routed extraction) serve, and are not renewed.
proc repair_clock_leaf_slew {limit_ps rounds {estimate 1}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    ::clock_balance::retime $estimate
    set slow {}
    set worst {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
      set slew [get_property $pin slew_max]
      if {$slew > $limit_ps} {
        dict lappend slow [[sta::sta_to_db_pin $pin] getNet] $pin
        lappend worst [list $slew [get_full_name $pin]]
      }
    }
    puts [format "Clock slew round %d: %d clock pins on %d leaf nets over %.0f ps at the slow corner" \
      $round [llength $worst] [dict size $slow] $limit_ps]
    foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
      puts [format "  %6.1f ps  %s" {*}$entry]
    }
    if {![dict size $slow]} break
    set resizes {}
    set buffered 0
    set split 0
    set moves {}
    catch {unset roots}
    set splits {}
    set centroids {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {net pins} $slow {
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] dx dy
      # Pins far from their driver suffer the wire rather than the drive.
      set far {}
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {abs($x - $dx) + abs($y - $dy) > $::clock_balance::far_um * $dbu} {
          lappend far $pin
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
      # A far register moves to the nearest other leaf under the same clock gate, or the same
      # port, whose driver lies within reach, where it gets the arrival of its neighbours.
      if {[llength $far]} {
        if {![info exists roots]} { set roots [::clock_balance::leaves_by_root] }
        set root [::clock_balance::gating_root $net]
        set candidates [expr {[dict exists $roots $root] ? [dict get $roots $root] : {}}]
        set left {}
        foreach pin $far {
          set iterm [sta::sta_to_db_pin $pin]
          lassign [$iterm getAvgXY] found x y
          set best ""
          if {![[[$iterm getInst] getMaster] isBlock]} {
            foreach candidate $candidates {
              lassign $candidate other cx cy other_pin
              if {$other eq $net} continue
              set distance [expr {abs($cx - $x) + abs($cy - $y)}]
              if {$distance <= $::clock_balance::far_um * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $other_pin]
              }
            }
          }
          if {$best ne ""} {
            lappend moves $pin [lindex $best 1]
          } else {
            lappend left $pin
          }
        }
        set far $left
      }
      # Far pins that lie within 10 um of each other share a buffer.
      if {[llength $far]} {
        set clusters {}
        foreach pin $far {
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
          set placed 0
          for {set k 0} {$k < [llength $clusters]} {incr k} {
            lassign [lindex $clusters $k] members cx cy
            if {abs($cx - $x) + abs($cy - $y) <= 10 * $dbu} {
              set count [llength $members]
              lset clusters $k [list [concat $members [list $pin]] \
                [expr {($cx * $count + $x) / ($count + 1)}] [expr {($cy * $count + $y) / ($count + 1)}]]
              set placed 1
              break
            }
          }
          if {!$placed} { lappend clusters [list [list $pin] $x $y] }
        }
        foreach cluster $clusters {
          lassign $cluster members cx cy
          lappend splits $members [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
        }
        continue
      }
      set master [[$driver getMaster] getName]
      set bigger [::clock_balance::next_step $::clock_balance::gate_steps $master]
      if {$bigger eq ""} { set bigger [::clock_balance::next_step $::clock_balance::buffer_steps $master] }
      if {$bigger ne ""} {
        set cell [get_cells -quiet [$driver getName]]
        if {[llength $cell] != 1} { error "clock slew: no single instance named [$driver getName]" }
        lappend resizes $cell $bigger
        continue
      }
      # The driver is already the largest: a buffer at the sinks' centroid takes the leaf.
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      lappend centroids $net [lindex $pins 0] [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    }
    # Moves go first, then buffers, then resizes. The estimator refuses a buffer after other
    # edits until the parasitics are estimated again.
    set moved 0
    foreach {pin target} $moves {
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin [get_nets -of_objects $target] $pin
      incr moved
    }
    if {$estimate && $moved} { estimate_parasitics -placement }
    foreach {pins location} $splits {
      incr ::clock_balance::added
      set before [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      insert_buffer -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L \
        -buffer_name clock_balance_$::clock_balance::added -location $location
      set net_now [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      if {$net_now eq $before} {
        error "clock slew: buffer clock_balance_$::clock_balance::added did not take [get_full_name [lindex $pins 0]]"
      }
      # Where a macro is among the pins, a second buffer at the leaf's driver takes its long
      # wire off the leaf, so that the leaf's other registers keep their arrival. A few
      # registers load the wire too little to need it, and a second buffer would delay them.
      set macro 0
      foreach pin $pins {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { set macro 1 }
      }
      if {!$macro} {
        incr split
        continue
      }
      set near [[$net_now getFirstOutput] getInst]
      incr ::clock_balance::added
      insert_buffer -load_pins [get_pins [$near getName]/A] -buffer_cell BUFx12f_ASAP7_75t_L \
        -buffer_name clock_balance_$::clock_balance::added \
        -location [::clock_balance::location_um [[$before getFirstOutput] getInst]]
      incr split
    }
    foreach {net pin location} $centroids {
      ::clock_balance::insert_leaf_buffer $net $pin BUFx12f_ASAP7_75t_L $location
      incr buffered
    }
    foreach {inst cell} $resizes {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    }
    puts "  $moved registers moved to a nearer leaf of their gate, $split buffers (in pairs where a macro is among the pins) for pins over\
 $::clock_balance::far_um um from the driver, [expr {[llength $resizes] / 2}] drivers resized, $buffered leaves buffered at their sinks"
  }
  ::clock_balance::retime $estimate
}

# One pass, from a database read afresh: the timer does not renew the arrivals behind inserted
# buffers within a session. The target is the arrival that 99.5% of the clock's registers meet,
# so that a few late registers don't set it. A leaf whose earliest register comes more than
# window_ps before the target gets a chain of buffers at its driver, one for each step_ps that
# it lacks, as long as its latest register stays within 10 ps past the target. The chain takes
# the leaf's registers and macros, so a clock gate on the same net keeps its arrival.
proc balance_clock_leaves {clock window_ps step_ps} {
  ::clock_balance::retime 1
  set leaves [::clock_balance::leaf_arrivals $clock]
  set times {}
  dict for {net entries} $leaves {
    foreach {pin time} $entries { lappend times [expr {$time * 1e12}] }
  }
  set times [lsort -real $times]
  set target [lindex $times [expr {int(0.995 * ([llength $times] - 1))}]]
  puts [format "Clock balance: %s skew %.1f ps at the slow corner (%.1f to %.1f ps), %d registers on %d leaves, target %.1f ps" \
    $clock [expr {[lindex $times end] - [lindex $times 0]}] [lindex $times 0] [lindex $times end] \
    [llength $times] [dict size $leaves] $target]
  set delayed 0
  set buffers 0
  dict for {net entries} $leaves {
    set low 1e9
    set high -1e9
    set pins {}
    foreach {pin time} $entries {
      set low [expr {min($low, $time * 1e12)}]
      set high [expr {max($high, $time * 1e12)}]
      lappend pins $pin
    }
    set count [expr {int(ceil(($target - $window_ps - $low) / $step_ps))}]
    while {$count > 0 && $high + $count * $step_ps > $target + 10} { incr count -1 }
    if {$count <= 0} continue
    # The macros on the leaf move with its registers.
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set cell [::clock_balance::leaf_buffer $net]
    set location [::clock_balance::location_um [[$net getFirstOutput] getInst]]
    for {set k 0} {$k < $count} {incr k} {
      incr ::clock_balance::added
      insert_buffer -load_pins $pins -buffer_cell $cell \
        -buffer_name clock_balance_$::clock_balance::added -location $location
      incr buffers
    }
    incr delayed
  }
  puts "  $delayed leaves delayed by $buffers buffers of about $step_ps ps"
  ::clock_balance::retime 1
}
