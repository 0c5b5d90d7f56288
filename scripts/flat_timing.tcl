# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy
# ============================================================================

set check_name   flat_timing
set check_script [file normalize [info script]]
source [file join [file dirname $check_script] checks_common.tcl]

# ============================================================================
# Report, from one session per mode and corner
# ============================================================================
if {![info exists ::env(CHECK_SESSION)]} {
  set modes   [env_or CHECK_MODES "func shift"]
  set corners [env_or CHECK_CORNERS "SS FF"]
  set report {}
  foreach mode $modes {
    foreach corner $corners {
      dict set report $mode/$corner [run_session ${mode}_$corner [list CHECK_MODE=$mode CHECK_CORNER=$corner]]
    }
  }

  puts ""
  puts [format "%-6s %-7s %12s %14s %12s %14s %10s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" Endpoints]
  dict for {key figures} $report {
    lassign [split $key /] mode corner
    if {![dict exists $figures setup_wns]} {
      puts [format "%-6s %-7s %12s" $mode $corner "no figures"]
      continue
    }
    puts [format "%-6s %-7s %9.1f ps %11.1f ps %9.1f ps %11.1f ps %10d" $mode $corner \
      [dict get $figures setup_wns] [dict get $figures setup_tns] \
      [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures endpoints]]
  }

  puts ""
  puts [format "%-6s %-7s %14s  %-22s %s" Mode Corner "Reg-to-reg WNS" Clock Path]
  dict for {key figures} $report {
    lassign [split $key /] mode corner
    if {[dict exists $figures register_setup]} {
      puts [format "%-6s %-7s %11.1f ps  %-22s %s to %s" $mode $corner [dict get $figures register_setup] \
        [dict get $figures register_clock] [dict get $figures register_start] [dict get $figures register_end]]
    } elseif {$mode eq "func"} {
      puts [format "%-6s %-7s %14s" $mode $corner "no figures"]
    }
  }
  puts ""
  dict for {key figures} $report {
    if {[dict exists $figures basis]} {
      puts "[string map {/ { }} $key]: [dict get $figures basis]"
    }
  }
  puts ""
  finish
}

# ============================================================================
# One mode at one corner
# ============================================================================

proc driver_has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set loaded 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

if {[catch {
  set mode $::env(CHECK_MODE)
  load_design
  read_constraints $mode
  session_figure basis $::check_basis
  puts $::check_basis

  # Every loaded net of a flat run must carry its level's extracted
  # parasitics. A lane SPEF read under the wrong instance leaves that lane's
  # nets bare. Drivers without a load (the tree's dummy loads) have no
  # parasitics to carry.
  if {!$::check_estimated} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] "\n"]
    set counts {unannotated 0 partial 0}
    set bare {}
    set section ""
    foreach line $annotation {
      if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} [string trim $line] -> partially]} {
        set section [expr {$partially ne "" ? "partial" : "unannotated"}]
        continue
      }
      set name [string trim $line]
      if {$name eq ""} continue
      if {$section eq ""} {
        error "parasitic annotation report not understood: $line"
      }
      if {[driver_has_load $name]} {
        dict incr counts $section
        lappend bare $name
      }
    }
    if {$section eq ""} {
      error "parasitic annotation report is empty"
    }
    session_result annotation [expr {[llength $bare] == 0}] \
      [string trimright [format "%d loaded drivers without parasitics, %d with part of them %s" \
        [dict get $counts unannotated] [dict get $counts partial] [lrange $bare 0 2]]]
  }

  set endpoints [sta::endpoint_count]
  session_figure endpoints $endpoints
  foreach {check side} {setup max hold min} {
    set worst [ps [sta::worst_slack_cmd $side]]
    # The timer gives an unconstrained design a slack of about 1e30 s.
    if {$endpoints == 0 || $worst > 1e15} {
      error "no constrained $check path in mode $mode"
    }
    set total [ps [sta::total_negative_slack_cmd $side]]
    session_figure ${check}_wns $worst
    session_figure ${check}_tns $total
    session_result $check [expr {$worst >= 0.0}] \
      [format "WNS %.1f ps, TNS %.1f ps over %d endpoints" $worst $total $endpoints]
  }
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1

  # ==========================================================================
  # Register to register setup
  # ==========================================================================
  # Flops and register files start and end these paths and latches do not,
  # so a scan lockup latch that borrows cannot hide the flops' own margin.
  # Recovery at asynchronous pins is not a setup check and is left out.
  if {$mode eq "func"} {
    set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"]
    set starts [concat [all_registers -edge_triggered -clock_pins] $macros]
    set ends   [concat [all_registers -edge_triggered -data_pins] $macros]
    set worst_end ""
    foreach path_end [find_timing_paths -from $starts -to $ends -path_delay max \
                        -group_path_count 1 -endpoint_path_count 1] {
      if {[$path_end check_role] ne "setup"} {
        continue
      }
      if {$worst_end eq "" || [$path_end slack] < [$worst_end slack]} {
        set worst_end $path_end
      }
    }
    if {$worst_end eq ""} {
      session_result register_setup 0 "no constrained setup path between edge-triggered registers"
    } else {
      set path      [$worst_end path]
      set start_pin [[$path start_path] pin]
      set start     [get_full_name $start_pin]
      set end       [get_full_name [$worst_end pin]]
      set slack     [ps [$worst_end slack]]

      set launch  [expr {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^]} [$path tag] -> name] ? $name : "unclocked"}]
      set capture [expr {[$worst_end target_clk] ne "NULL" ? [get_name [$worst_end target_clk]] : "unclocked"}]
      set clock   [expr {$launch eq $capture ? $capture : "$launch to $capture"}]
      if {[$worst_end is_path_delay]} {
        append clock ", max delay"
      }

      if {![string is double -strict $slack] || abs($slack) > 1e15} {
        session_result register_setup 0 "slack from $start to $end reads '$slack'"
      } else {
        session_figure register_setup $slack
        session_figure register_clock $clock
        session_figure register_start $start
        session_figure register_end   $end
        session_result register_setup [expr {$slack >= 0.0}] \
          [format "WNS %.1f ps from %s to %s (%s)" $slack $start $end $clock]
        report_checks -path_delay max -through $start_pin -to [$worst_end pin] \
          -format full_clock_expanded -digits 1
      }
    }
  }
} message]} {
  puts $::errorInfo
  session_result "session" 0 [lindex [split $message "\n"] 0]
}
session_end
