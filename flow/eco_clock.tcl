# ROUTED CLOCK SLEW REPAIR
# Sourced by the ECO after flow/clock_balance.tcl, with the routed parasitics loaded.
#
# A buffer placed at far or slow sinks of a leaf and fed from the leaf itself adds its own delay
# to those sinks, which made one group of registers the latest of the clock by 10 ps. Where the
# leaf driver is a tree buffer, the new buffer is fed from the driver's input net instead, so that
# it stands beside the driver in the tree and its sinks keep their arrival. A clock gate's leaf
# still gets a buffer on the leaf, since a gate can't be copied without its enable logic.

namespace eval ::eco_clock {
  variable added 0

  proc centroid_um {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }

  # Pins within 10 um of a cluster's centre share it.
  proc clusters {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set placed 0
      for {set k 0} {$k < [llength $found]} {incr k} {
        lassign [lindex $found $k] members cx cy
        if {abs($cx - $x) + abs($cy - $y) <= 10 * $dbu} {
          set count [llength $members]
          lset found $k [list [concat $members [list $pin]] \
            [expr {($cx * $count + $x) / ($count + 1)}] [expr {($cy * $count + $y) / ($count + 1)}]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend found [list [list $pin] $x $y] }
    }
    return [lmap cluster $found { lindex $cluster 0 }]
  }

  proc is_tree_buffer {inst} {
    return [expr {[lsearch -exact $::clock_balance::buffer_steps [[$inst getMaster] getName]] >= 0}]
  }

  # A copy of a tree buffer at the pins' centroid, fed from the same net as the buffer.
  proc clone_driver {driver pins} {
    incr ::eco_clock::added
    set name eco_clock_$::eco_clock::added
    set parent [get_nets -of_objects [get_pins [$driver getName]/A]]
    set cell [expr {[llength $pins] > 12 ? "BUFx12f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    set before [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $name -location [centroid_um $pins]
    set now [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    if {$now eq $before} {
      error "clock slew: buffer $name did not take [get_full_name [lindex $pins 0]]"
    }
    # insert_buffer appends a number to the name, so the buffer is found through its load.
    set buffer [[$now getFirstOutput] getInst]
    set input [get_pins [$buffer getName]/A]
    if {[llength $input] != 1} { error "clock slew: no input pin on [$buffer getName]" }
    disconnect_pin [get_nets -of_objects $input] $input
    connect_pin $parent $input
    if {[[$buffer findITerm A] getNet] ne [[$driver findITerm A] getNet]} {
      error "clock slew: [$buffer getName] is not fed from [get_full_name $parent]"
    }
  }

  # A buffer on the leaf at the pins' centroid, with a second one at the driver where a macro is
  # among the pins, so that the leaf's other registers don't carry the macro's long wire.
  proc buffer_on_leaf {driver pins} {
    incr ::eco_clock::added
    set name eco_clock_$::eco_clock::added
    set before [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    insert_buffer -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L -buffer_name $name \
      -location [centroid_um $pins]
    set now [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    if {$now eq $before} {
      error "clock slew: buffer $name did not take [get_full_name [lindex $pins 0]]"
    }
    set buffer [[$now getFirstOutput] getInst]
    set macro 0
    foreach pin $pins {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { set macro 1 }
    }
    if {$macro} {
      incr ::eco_clock::added
      insert_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_cell BUFx12f_ASAP7_75t_L \
        -buffer_name eco_clock_$::eco_clock::added -location [::clock_balance::location_um $driver]
    }
  }
}

# One round on the loaded parasitics. Far pins move to a nearer leaf of the same gate where there
# is one, and otherwise get a buffer. A leaf whose slow pins lie near its driver gets a driver one
# size up, or a buffer for those pins where the driver is already the largest.
proc repair_routed_clock_slew {limit_ps} {
  ::clock_balance::retime 0
  set slow {}
  set worst {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit_ps} {
      dict lappend slow [[sta::sta_to_db_pin $pin] getNet] $pin
      lappend worst [list $slew [get_full_name $pin]]
    }
  }
  puts [format "Routed clock slew: %d clock pins on %d leaf nets over %.0f ps at the slow corner" \
    [llength $worst] [dict size $slow] $limit_ps]
  foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
    puts [format "  %6.1f ps  %s" {*}$entry]
  }
  if {![dict size $slow]} return

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set roots [::clock_balance::leaves_by_root]
  set moves {}
  set groups {}
  set resizes {}
  dict for {net pins} $slow {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set far {}
    set near {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $::clock_balance::far_um * $dbu} {
        lappend far $pin
      } else {
        lappend near $pin
      }
    }

    # Registers far from their driver go to the nearest other leaf of the same gate within reach.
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
    foreach cluster [::eco_clock::clusters $left] { lappend groups $driver $cluster }
    if {[llength $far]} continue

    set master [[$driver getMaster] getName]
    set bigger [::clock_balance::next_step $::clock_balance::gate_steps $master]
    if {$bigger eq ""} { set bigger [::clock_balance::next_step $::clock_balance::buffer_steps $master] }
    if {$bigger ne ""} {
      lappend resizes [get_cells [$driver getName]] $bigger
    } else {
      lappend groups $driver $near
    }
  }

  # Moves go first, then buffers, then resizes.
  foreach {pin target} $moves {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [get_nets -of_objects $target] $pin
  }
  set cloned 0
  set buffered 0
  foreach {driver pins} $groups {
    if {[::eco_clock::is_tree_buffer $driver]} {
      ::eco_clock::clone_driver $driver $pins
      incr cloned
    } else {
      ::eco_clock::buffer_on_leaf $driver $pins
      incr buffered
    }
  }
  foreach {cell master} $resizes {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
  puts "  [expr {[llength $moves] / 2}] registers moved to a nearer leaf of their gate, $cloned buffers fed beside\
 their leaf driver, $buffered buffers on a clock gate's leaf, [expr {[llength $resizes] / 2}] drivers resized"
  ::clock_balance::retime 0
}
