# ============================================================================
# timing_view.tcl : Liberty view and abstract of one level
# ============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# A database from the tree stage onwards is timed with its built clocks.
set clock_tree [regexp {/[456]_[^/]*\.odb$} $::env(VIEW_DB)]
if {$clock_tree} {
  set ::clock_tree_built 1
}

# The view is written without the ports' driving cells, because
# write_timing_model folds a driving cell into every arc.
set ::lane_timing_view 1
set handle [open $::env(VIEW_SDC) r]
set constraints [read $handle]
close $handle
set view_sdc [file join $::env(VIEW_WORK) [file tail [file rootname $::env(VIEW_LIB)]].sdc]
set handle [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $view_sdc

# A placed database has no parasitics yet and is timed on estimates.
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(VIEW_WIRE_RC)
  estimate_parasitics -placement
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# Forwarded clocks are written as arcs from clk_port below, so the clocks
# that the SDC defines on those ports are removed with their output delays.
set forwarded {}
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  regexp {^([^\[]+)} $port_name -> base
  if {$base in $::env(VIEW_FORWARDED)} {
    lappend forwarded $port_name
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] in $forwarded} {
      delete_generated_clock $clock
      break
    }
  }
}

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

set view $::env(VIEW_LIB)
write_timing_model -library_name $::env(VIEW_CELL)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_CELL) $view

# ----------------------------------------------------------------------------
# Forwarded clock arcs
# ----------------------------------------------------------------------------
# write_timing_model gives a forwarded clock as edge arcs. The parent hangs
# its tx_fclk clocks on these pins as clocks generated through the view,
# which needs a combinational negative-unate arc from clk_port. Its delays are
# measured here for each load of the table, as the mean of the early and
# late arrivals so that the parent's own derates are not counted twice. The
# transitions are kept.
set handle [open $view r]
set text [read $handle]
close $handle

set fall_edge [[sta::find_clock clk_port] time fall]
foreach name $forwarded {
  set start [string first "pin(\"$name\") " $text]
  if {$start < 0} {
    error "timing_view.tcl: no $name pin in $view"
  }
  set depth 0
  set end   -1
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        set end $index
        break
      }
    }
  }
  set block [string range $text $start $end]
  # The model numbers its lookup templates in the order it meets them, so
  # the arcs' template is read from the arcs (template_1 on the views of
  # dqm.signoff_1, template_3 on those of dqm.signoff_7).
  set template ""
  regexp {cell_rise\((template_\d+)\)} $block -> template
  set rise_pattern [string map [list TEMPLATE $template] {(rise_transition\(TEMPLATE\) \{[^\}]*\})}]
  set fall_pattern [string map [list TEMPLATE $template] {(fall_transition\(TEMPLATE\) \{[^\}]*\})}]
  if {$template eq "" || ![regexp {index_1\("([^"]+)"\)} $block -> loads]
      || ![regexp $rise_pattern $block -> rise_transition]
      || ![regexp $fall_pattern $block -> fall_transition]} {
    error "timing_view.tcl: $name arcs in $view not understood"
  }

  set port      [get_ports $name]
  set vertex    [lindex [[sta::get_port_pin $port] vertices] 0]
  set cell_rise {}
  set cell_fall {}
  foreach load [split $loads ","] {
    set_load [string trim $load] $port
    sta::arrivals_invalid
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach transition {rise fall} {
      set times {}
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {clk_port [v^] \(clock (prop|ideal)} [$path tag]]} {
            lappend times [$path arrival]
          }
        }
        $paths finish
      }
      if {[llength $times] < 2} {
        error "timing_view.tcl: no clk_port arrival at $name"
      }
      set mean [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
      # The inverter turns the clk_port falling edge into the forwarded rise.
      if {$transition eq "rise"} {
        lappend cell_rise [format %.5f [sta::time_sta_ui [expr {$mean - $fall_edge}]]]
      } else {
        lappend cell_fall [format %.5f [sta::time_sta_ui $mean]]
      }
    }
  }

  set indent "        "
  set arc [join [list \
    "pin(\"$name\") \{" \
    "      direction : output;" \
    "      capacitance : 0.0000;" \
    "      timing() \{" \
    "${indent}related_pin : \"clk_port\";" \
    "${indent}timing_sense : negative_unate;" \
    "${indent}timing_type : combinational;" \
    "${indent}cell_rise($template) \{" \
    "${indent}  index_1(\"$loads\");" \
    "${indent}  values(\"[join $cell_rise {,}]\");" \
    "${indent}\}" \
    "${indent}$rise_transition" \
    "${indent}cell_fall($template) \{" \
    "${indent}  index_1(\"$loads\");" \
    "${indent}  values(\"[join $cell_fall {,}]\");" \
    "${indent}\}" \
    "${indent}$fall_transition" \
    "      \}" \
    "    \}"] "\n"]
  set text [string replace $text $start $end $arc]
  puts "$name arc: cell_rise $cell_rise, cell_fall $cell_fall"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
