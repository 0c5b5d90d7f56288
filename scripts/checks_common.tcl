# ============================================================================
# checks_common.tcl : sessions, design loading and verdict of the checks
# ============================================================================

set check_root      [file dirname [file dirname [file normalize [info script]]]]
set check_platform  [file join $::env(FLOW_HOME) platforms asap7]
set check_passed    0
set check_failed    0

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ============================================================================
# Verdict
# ============================================================================

proc result {name ok detail} {
  if {$ok} {
    incr ::check_passed
    puts [format "PASS  %-30s %s" $name $detail]
  } else {
    incr ::check_failed
    puts [format "FAIL  %-30s %s" $name $detail]
  }
}

proc finish {} {
  puts [format "%d passed, %d failed" $::check_passed $::check_failed]
  exit [expr {$::check_failed > 0 || $::check_passed == 0}]
}

proc stop {name detail} {
  result $name 0 $detail
  finish
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# ============================================================================
# Sessions
# ============================================================================
# Every corner, and every mode where a script has several, is timed in a
# child session of its own, because with two corners loaded a generated
# clock's latency mixes them. A child writes "result" and "figure" lines to
# a file and ends it with "done". A child that crashes, times out or leaves
# a line that cannot be read fails its session.

proc run_session {label assignments} {
  set out     [env_or CHECK_OUT build/checks]
  set tool    [expr {[info commands read_db] ne "" ? "openroad" : "sta"}]
  set threads [env_or CHECK_THREADS 4]
  set timeout [env_or CHECK_TIMEOUT 1800]
  file mkdir $out
  set log  [file join $out ${::check_name}_$label.log]
  set rows [file join $out ${::check_name}_$label.rows]
  file delete -force $rows

  set command [list env CHECK_SESSION=$label CHECK_ROWS=$rows {*}$assignments \
    timeout $timeout $tool -no_init -no_splash -threads $threads -exit $::check_script]
  set status 0
  if {[catch {exec {*}$command > $log 2>@1}]} {
    set status [lindex $::errorCode end]
  }

  if {$status == 124} {
    result "session $label" 0 "timed out after $timeout s, see $log"
    return {}
  }
  if {$status != 0 || ![file exists $rows]} {
    result "session $label" 0 "ended with status $status, see $log"
    return {}
  }

  set handle [open $rows r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lindex $lines end] ne "done"} {
    result "session $label" 0 "ended early, see $log"
    return {}
  }
  set figures {}
  foreach line [lrange $lines 0 end-1] {
    if {![string is list $line]} {
      result "session $label" 0 "unreadable line: $line"
      continue
    }
    switch -- "[lindex $line 0]/[llength $line]" {
      result/4 {
        result "[lindex $line 1] $label" [lindex $line 2] [lindex $line 3]
      }
      figure/3 {
        dict set figures [lindex $line 1] [lindex $line 2]
      }
      default {
        result "session $label" 0 "unreadable line: $line"
      }
    }
  }
  return $figures
}

# In a child, results and figures go to the parent's file.
proc session_result {name ok detail} {
  puts [format "%s  %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $::session_rows [list result $name [expr {$ok ? 1 : 0}] $detail]
}

proc session_figure {key value} {
  puts $::session_rows [list figure $key $value]
}

proc session_end {} {
  puts $::session_rows done
  close $::session_rows
}

# ============================================================================
# Design loading, in a child session
# ============================================================================
# A placed or routed partition is read from its database (CHECK_DB), with
# parasitics from CHECK_SPEF or else estimated from placement. The flat top is
# read from the final netlists of both levels (CHECK_NETLISTS, top first, with
# CHECK_TOP naming the top module), with the top's SPEF and the lane's SPEF
# read once for each lane instance. "{corner}" in a path stands for SS, TT
# or FF.

proc corner_path {path} {
  return [string map [list "{corner}" $::env(CHECK_CORNER)] $path]
}

# The same NLDM views as the flow's WC (SS) and BC (FF) lists, in all three
# flavours, and their typical (TT) twins.
proc corner_libraries {corner} {
  set directory [file join $::check_platform lib NLDM]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach stem [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend files [file join $directory asap7sc7p5t_$stem]
    }
  }
  # The register files have a typical view only, which serves every corner.
  lappend files [file join $directory fakeregfile_128x64.lib]
  return $files
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what not readable: '$path'"
  }
}

proc load_design {} {
  set ::session_rows [open $::env(CHECK_ROWS) w]

  # The lane's SDC frees scan_en only for the flow. Here it is read as
  # sign-off reads it.
  unset -nocomplain ::env(LANE_SCAN_EN_FREE)
  set corner $::env(CHECK_CORNER)
  if {$corner ni {SS TT FF}} {
    error "CHECK_CORNER is '$corner', not SS, TT or FF"
  }

  # The kit's views put timing groups on output ports, which is harmless.
  suppress_msg 1212
  foreach library [corner_libraries $corner] {
    require_file $library "Liberty"
    read_liberty $library
  }

  # Netlist and placement
  set database [env_or CHECK_DB ""]
  if {$database ne ""} {
    if {[info commands read_db] eq ""} {
      error "a database needs openroad, not sta"
    }
    require_file $database "database"
    read_db $database
    set ::check_source [file tail $database]
  } else {
    set netlists [env_or CHECK_NETLISTS ""]
    if {$netlists eq ""} {
      error "neither CHECK_DB nor CHECK_NETLISTS is set"
    }
    foreach netlist $netlists {
      require_file $netlist "netlist"
      read_verilog $netlist
    }
    link_design [env_or CHECK_TOP dqm]
    set ::check_source [join [lmap netlist $netlists {file tail $netlist}] " + "]
  }
  set ::check_top [get_name [sta::top_instance]]

  # A damage script edits the loaded design in memory, to show that a check
  # fails on a bad input.
  set damage [env_or CHECK_DAMAGE ""]
  if {$damage ne ""} {
    require_file $damage "damage script"
    source $damage
    set ::check_source "$::check_source, damaged by [file tail $damage]"
  }

  # Parasitics
  set spefs [env_or CHECK_SPEF ""]
  set ::check_estimated [expr {$spefs eq ""}]
  if {$::check_estimated} {
    if {$database eq ""} {
      error "a netlist without SPEF has no placement to estimate from"
    }
    set ::env(PLATFORM_DIR) $::check_platform
    source [file join $::check_root flow dqm_lane wire_rc.tcl]
    estimate_parasitics -placement
  } else {
    foreach entry $spefs {
      if {[regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
        set path [corner_path $path]
        require_file $path "SPEF of $instance"
        read_spef -path $instance $path
      } else {
        set path [corner_path $entry]
        require_file $path "SPEF"
        read_spef $path
      }
    }
  }

  # Clocks
  # A clock tree is recognized by the buffers that the tree builder names
  # clkbuf_. Before it exists the clocks stay ideal, so every figure reads as
  # wire and logic only.
  set tree_buffers [llength [get_cells -quiet -hierarchical clkbuf_*]]
  set ::check_propagated [expr {$tree_buffers > 0}]
  switch -- [env_or CHECK_CLOCKS auto] {
    auto       {}
    propagated { set ::check_propagated 1 }
    ideal      { set ::check_propagated 0 }
    default    { error "CHECK_CLOCKS is '$::env(CHECK_CLOCKS)', not auto, propagated or ideal" }
  }
  if {$::check_propagated} {
    set ::clock_tree_built 1
  }
  if {$::check_propagated} {
    set clocks "clocks propagated ($tree_buffers tree buffers)"
  } else {
    set clocks "clocks ideal (no tree, so wire and logic only)"
  }
  set parasitics [expr {$::check_estimated ? "parasitics estimated from placement" : "parasitics from SPEF"}]
  set ::check_basis "$::check_source, $clocks, $parasitics"
  if {$::check_estimated || !$::check_propagated} {
    append ::check_basis ", so every figure is a placement estimate"
  }
}

# Reads a mode's constraints: the level's own SDC, and in a flat top each
# lane's SDC under its instance, then an extra SDC if one is given.
proc read_constraints {mode} {
  set level [expr {$::check_top eq "dqm_lane" ? "dqm_lane" : "dqm"}]
  set sdc [env_or CHECK_SDC_$mode [file join $::check_root constraints ${level}_$mode.sdc]]
  require_file $sdc "SDC of mode $mode"
  read_sdc $sdc
  if {$level eq "dqm"} {
    set lane_sdc [env_or CHECK_LANE_SDC_$mode [file join $::check_root constraints dqm_lane_$mode.sdc]]
    require_file $lane_sdc "lane SDC of mode $mode"
    foreach instance [lane_instances] {
      read_lane_exceptions $lane_sdc $instance
    }
  }
  set extra [env_or CHECK_EXTRA_SDC ""]
  if {$extra ne ""} {
    require_file $extra "extra SDC"
    read_sdc $extra
  }
  if {$::check_propagated} {
    set_propagated_clock [all_clocks]
  }

  # Arrivals are read from the timer's paths, which exist once it has run.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

proc lane_instances {} {
  set found {}
  foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "dqm_lane"} {
      lappend found [get_full_name $cell]
    }
  }
  return [lsort -dictionary $found]
}

# ============================================================================
# Lane exceptions in a flat top
# ============================================================================
# The top's SDC times the lane pins from outside, so only the lane's path
# exceptions (its crossings) are taken from the lane's SDC. Everything else
# in that file is ignored here, because clocks, budgets and the environment
# belong to the top. Cell and pin names get the instance in front, a lane
# port becomes the instance's pin, passed through rather than started from,
# and all_registers keeps the instance's own.

set lane_ignored {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_case_analysis set_load
  set_driving_cell set_input_transition set_timing_derate set_input_delay
  set_output_delay set_max_transition set_max_capacitance set_max_fanout
}
set lane_exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path}

proc read_lane_exceptions {sdc instance} {
  set ::lane_instance $instance
  set replaced [concat $::lane_ignored $::lane_exceptions \
    {get_cells get_pins get_nets get_ports get_clocks all_registers source}]
  if {[info commands ::at_mean_arrival] ne ""} {
    lappend replaced at_mean_arrival
  }
  foreach command $replaced {
    rename ::$command ::lane_real_$command
  }

  foreach command $::lane_ignored {
    proc ::$command {args} {}
  }
  foreach command {get_cells get_pins get_nets} {
    proc ::$command {args} [format {
      return [::lane_real_%s {*}[lane_patterns $args]]
    } $command]
  }
  proc ::get_ports {args} {
    return [::lane_real_get_pins {*}[lane_patterns $args]]
  }
  proc ::all_registers {args} {
    set found {}
    foreach object [::lane_real_all_registers {*}$args] {
      if {[string first $::lane_instance/ [get_full_name $object]] == 0} {
        lappend found $object
      }
    }
    return $found
  }
  # A lane clock that the top numbers by lane (rx_fclk as rx_fclk_3) takes
  # the top's name.
  proc ::get_clocks {args} {
    regexp {([0-9]+)$} $::lane_instance -> index
    set patterns {}
    foreach pattern [lindex $args end] {
      set numbered [::lane_real_get_clocks -quiet ${pattern}_$index]
      lappend patterns [expr {$numbered ne "" ? "${pattern}_$index" : $pattern}]
    }
    return [::lane_real_get_clocks {*}[lrange $args 0 end-1] $patterns]
  }
  # OpenSTA reads the calling line of an exception back as a list, so the
  # call is built as one.
  foreach command $::lane_exceptions {
    proc ::$command {args} [format {
      set call [list ::lane_real_%s {*}[lane_through $args]]
      return [eval $call]
    } $command]
  }
  # The sign-off helper is already loaded by the top's SDC. Loading it again
  # would bring back at_mean_arrival, whose mean over the whole top costs a
  # full timing update for every lane and serves only the ignored budgets.
  proc ::source {file args} {
    if {[file dirname [file normalize $file]] eq "/opt/signoff"} {
      return
    }
    uplevel 1 [list ::lane_real_source $file {*}$args]
  }
  proc ::at_mean_arrival {clock} {
    return [list -clock $clock]
  }

  set failed [catch {uplevel #0 [list ::lane_real_source $sdc]} message]
  set trace $::errorInfo

  rename ::at_mean_arrival {}
  foreach command $replaced {
    catch {rename ::$command {}}
    rename ::lane_real_$command ::$command
  }
  if {$failed} {
    puts $trace
    error "lane SDC under $instance: $message"
  }
}

# Name patterns get the instance in front. Option values and objects are
# passed as they are.
proc lane_patterns {arguments} {
  set result {}
  set count [llength $arguments]
  for {set index 0} {$index < $count} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects -hsc} && $index + 1 < $count} {
      lappend result $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend result $word
    } else {
      lappend result [lmap pattern $word {string cat $::lane_instance/ $pattern}]
    }
  }
  return $result
}

# A hierarchical pin cannot start or end a path, so -from and -to lists that
# hold a lane pin become -through.
proc lane_through {arguments} {
  set result {}
  set count [llength $arguments]
  for {set index 0} {$index < $count} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to} && $index + 1 < $count} {
      set objects [lindex $arguments [expr {$index + 1}]]
      set hierarchical 0
      foreach object $objects {
        if {[sta::is_object $object] && [sta::object_type $object] eq "Pin" && [$object is_hierarchical]} {
          set hierarchical 1
        }
      }
      lappend result [expr {$hierarchical ? "-through" : $word}] $objects
      incr index
    } else {
      lappend result $word
    }
  }
  return $result
}

# ============================================================================
# Arrivals
# ============================================================================
# Times are taken at one pin from the timer's own paths, for one clock and
# one transition, as the latest (max) or earliest (min) arrival, each with
# the arrival and name of its start point. With clock_path set only clock
# network paths count, otherwise only data.

proc arrival {pin transition side clock clock_path} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return {}
  }
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^]( \(clock (?:ideal|prop)\))?} [$path tag] -> name network]} {
      continue
    }
    if {$name ne $clock || ($network ne "") != $clock_path} {
      continue
    }
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" ? $time > [lindex $found 0] : $time < [lindex $found 0])} {
      set start [$path start_path]
      set found [list $time [$start arrival] [get_full_name [$start pin]]]
    }
  }
  $paths finish
  return $found
}

# Absolute arrival of the data, latest or earliest of both transitions.
proc data_time {pin side clock} {
  set times {}
  foreach transition {rise fall} {
    set found [arrival $pin $transition $side $clock 0]
    if {$found ne ""} {
      lappend times [lindex $found 0]
    }
  }
  if {$times eq ""} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc port_pin {name} {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "no port $name"
  }
  return [sta::get_port_pin $port]
}
