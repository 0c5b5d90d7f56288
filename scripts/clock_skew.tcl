# ============================================================================
# clock_skew.tcl : clk_port insertion, skew and tree slew
# ============================================================================

set check_name   clock_skew
set check_script [file normalize [info script]]
source [file join [file dirname $check_script] checks_common.tcl]

# The lane alone is held to its own share of the insertion, the flat top to
# the whole limit.
set insertion_limit {dqm 600.0 dqm_lane 230.0}
set skew_limit      100.0
set tree_slew_limit 150.0

# Select and enable pins of the tree's cells carry no clock. They are held
# to Liberty's limit, which sign-off cannot read inside a lane at the flat
# level, since each lane is timed there from its own abstract.
set liberty_slew_limit 320.0

# Insertion and skew have limits at SS and FF only, so TT reads the tree
# slew alone.
set insertion_corners {SS FF}

# ============================================================================
# Report, from one session per corner
# ============================================================================
if {![info exists ::env(CHECK_SESSION)]} {
  set corners [env_or CHECK_CORNERS "SS TT FF"]
  set report {}
  foreach corner $corners {
    dict set report $corner [run_session $corner [list CHECK_CORNER=$corner]]
  }

  puts ""
  puts [format "%-7s %-9s %7s %15s %15s" Corner Partition Sinks "Insertion min" "Insertion max"]
  foreach corner $corners {
    set figures [dict get $report $corner]
    if {$corner ni $insertion_corners} {
      continue
    }
    if {![dict exists $figures groups]} {
      puts [format "%-7s %-9s %7s" $corner -- "no figures"]
      continue
    }
    foreach group [dict get $figures groups] {
      puts [format "%-7s %-9s %7d %12.1f ps %12.1f ps" $corner $group \
        [dict get $figures $group/sinks] [dict get $figures $group/min] [dict get $figures $group/max]]
    }
  }

  puts ""
  puts [format "%-7s %6s %6s %11s %8s %7s %11s  %s" Corner Cells Pins "Worst slew" \
    "Over [format %.0f $tree_slew_limit]" Held "Clock path" "Worst pin"]
  foreach corner $corners {
    set figures [dict get $report $corner]
    if {![dict exists $figures slew/pins]} {
      puts [format "%-7s %6s" $corner "no figures"]
      continue
    }
    puts [format "%-7s %6d %6d %8.1f ps %8d %7d %8.1f ps  %s" $corner \
      [dict get $figures slew/cells] [dict get $figures slew/pins] [dict get $figures slew/worst] \
      [dict get $figures slew/over] [dict get $figures slew/held] [dict get $figures slew/clock] \
      [dict get $figures slew/pin]]
  }
  puts ""
  foreach corner $corners {
    set figures [dict get $report $corner]
    if {[dict exists $figures basis]} {
      puts "$corner: [dict get $figures basis]"
    }
  }
  puts ""
  finish
}

# ============================================================================
# One corner
# ============================================================================
# Sinks are the clock pins of every flop and register file on clk_port.
# Clock gates are not sinks, and neither are the scan lockup latches, which
# carry only the scan path and are timed in the shift mode. Each sink's
# insertion is taken at its latest and at its earliest arrival, and the skew
# is the larger of the two spreads.

# Clock network membership
proc carries {pin clock} {
  return [expr {[lsearch -exact [get_property $pin clocks] $clock] >= 0}]
}

if {[catch {
  load_design
  read_constraints func
  session_figure basis $::check_basis
  puts $::check_basis
  set level [expr {$::check_top eq "dqm_lane" ? "dqm_lane" : "dqm"}]
  set limit [dict get $insertion_limit $level]
  set corner $::env(CHECK_CORNER)

  set sinks [all_registers -clock [get_clocks clk_port] -clock_pins -edge_triggered]
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
  if {$sinks eq ""} {
    error "clk_port reaches no register"
  }

  set measured [expr {$corner in $insertion_corners}]
  if {$measured && !$::check_propagated} {
    session_result "clk_port_insertion $level" 0 \
      "[llength $sinks] sinks, not measurable with ideal clocks (no clock tree)"
    session_result "clk_port_skew $level" 0 \
      "[llength $sinks] sinks, not measurable with ideal clocks (no clock tree)"
  } elseif {$measured} {
    set late  {}
    set early {}
    set groups {}
    foreach pin $sinks {
      set name [get_full_name $pin]
      set group [expr {[regexp {^(u_lane[0-9]+)/} $name -> lane] ? $lane : $level}]
      foreach side {max min} {
        set found [arrival $pin rise $side clk_port 1]
        if {$found eq ""} {
          error "no clk_port rising edge at $name"
        }
        set time [ps [expr {[lindex $found 0] - [lindex $found 1]}]]
        if {$side eq "max"} {
          lappend late $time
          dict lappend groups $group $time
        } else {
          lappend early $time
        }
      }
    }

    set ordered [lsort -dictionary [dict keys $groups]]
    session_figure groups $ordered
    foreach group $ordered {
      set times [dict get $groups $group]
      session_figure $group/sinks [llength $times]
      session_figure $group/min [tcl::mathfunc::min {*}$times]
      session_figure $group/max [tcl::mathfunc::max {*}$times]
    }

    set largest [tcl::mathfunc::max {*}$late]
    session_result "clk_port_insertion $level" [expr {$largest <= $limit}] \
      [format "%.1f ps largest of %d sinks, limit %.0f" $largest [llength $sinks] $limit]
    set skew [expr {max([spread $late], [spread $early])}]
    session_result "clk_port_skew $level" [expr {$skew <= $skew_limit}] \
      [format "%.1f ps across %d sinks (late %.1f, early %.1f), limit %.0f" \
        $skew [llength $sinks] [spread $late] [spread $early] $skew_limit]
  }

  # ==========================================================================
  # Tree slew
  # ==========================================================================
  # The tree is walked from the clock's source. A cell with an output that
  # carries clk_port (buffer, inverter, gate or mux) is passed, and every one
  # of its inputs and outputs is read, select and enable pins included. A
  # cell without one ends the walk and only the pins where clk_port arrives
  # are read, which are the clock pins of flops, latches and register files.
  # Unlike the sinks above, the scan lockup latches count here.
  set clock    [get_clocks clk_port]
  set queue    [get_property $clock sources]
  set visited  {}
  set passed   {}
  set tree     {}
  set carrying {}
  while {$queue ne ""} {
    set queue [lassign $queue driver]
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_leaf] || ![$pin is_load] || [dict exists $visited $pin]} {
        continue
      }
      dict set visited $pin 1
      if {![carries $pin $clock]} {
        continue
      }
      dict set tree $pin 1
      dict set carrying $pin 1

      set instance [$pin instance]
      if {[dict exists $passed $instance]} {
        continue
      }
      set pins    [get_pins -of_objects $instance]
      set outputs {}
      foreach other $pins {
        if {[get_property $other direction] eq "output" && [carries $other $clock]} {
          lappend outputs $other
          dict set carrying $other 1
        }
      }
      if {$outputs eq ""} {
        continue
      }
      dict set passed $instance 1
      foreach other $pins {
        if {[get_property $other direction] in {input output}} {
          dict set tree $other 1
        }
      }
      lappend queue {*}$outputs
    }
    $connected finish
  }
  if {[dict size $tree] == 0} {
    error "the clk_port tree has no pins"
  }

  # The walk must reach every register clock pin that the timer clocks from
  # clk_port.
  set missed 0
  foreach pin [concat [all_registers -clock $clock -clock_pins] $sinks] {
    if {![dict exists $tree $pin]} {
      incr missed
    }
  }
  if {$missed > 0} {
    error "the tree walk missed $missed clk_port register clock pins"
  }

  if {!$::check_propagated} {
    session_result "clock_tree_slew $level" 0 \
      "[dict size $tree] pins, not measurable with ideal clocks (no clock tree)"
  } else {
    set worst           0.0
    set worst_pin       ""
    set worst_clock     0.0
    set worst_clock_pin ""
    set worst_other     0.0
    set worst_other_pin ""
    set over            0
    set other_over      0
    set held            0
    set unread          {}
    puts "Tree pins over [format %.0f $tree_slew_limit] ps that carry clk_port, or over\
      [format %.0f $liberty_slew_limit] ps that do not:"
    foreach pin [dict keys $tree] {
      # Zero, or the timer's initial value, means the slew was never computed.
      set vertex [lindex [$pin vertices] 0]
      if {$vertex eq "" || [catch {
        set slew [ps [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      }] || !($slew > 0.0 && $slew < 1e6)} {
        lappend unread [get_full_name $pin]
        continue
      }
      set clock_pin [dict exists $carrying $pin]
      if {$slew > ($clock_pin ? $tree_slew_limit : $liberty_slew_limit)} {
        if {$clock_pin} {
          incr over
        } else {
          incr other_over
        }
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
          incr held
        }
        puts [format "  %8.1f ps  %-60s %-22s %s" $slew [get_full_name $pin] \
          [get_property [$pin instance] ref_name] [expr {$value in {0 1} ? "held at $value" : ""}]]
      }
      if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
      }
      if {$clock_pin && $slew > $worst_clock} {
        set worst_clock     $slew
        set worst_clock_pin [get_full_name $pin]
      }
      if {!$clock_pin && $slew > $worst_other} {
        set worst_other     $slew
        set worst_other_pin [get_full_name $pin]
      }
    }

    puts [format "Worst pin that carries clk_port: %.1f ps at %s" $worst_clock $worst_clock_pin]
    session_figure slew/cells [dict size $passed]
    session_figure slew/pins  [dict size $tree]
    session_figure slew/worst $worst
    session_figure slew/pin   $worst_pin
    session_figure slew/over  $over
    session_figure slew/held  $held
    session_figure slew/clock $worst_clock

    set detail [format "%.1f ps at %s, %d of %d clock pins over %.0f; select and enable pins %.1f ps at worst (%s), %d over %.0f" \
      $worst_clock $worst_clock_pin $over [dict size $carrying] $tree_slew_limit \
      $worst_other $worst_other_pin $other_over $liberty_slew_limit]
    if {$unread ne ""} {
      append detail ", [llength $unread] unreadable ([lindex $unread 0])"
    }
    session_result "clock_tree_slew $level" [expr {$over == 0 && $other_over == 0 && $unread eq ""}] $detail
  }
} message]} {
  puts $::errorInfo
  session_result "session" 0 [lindex [split $message "\n"] 0]
}
session_end
