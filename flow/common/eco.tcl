# ============================================================================
# eco.tcl : procedures of the hold ECO on routed levels
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Fast corner alone, where shift hold binds. The clock gates' clock arcs are
# read without their when condition, as sign-off reads them. With it,
# OpenSTA passes no edge through a gate whose SE is held at 1 in shift, and
# the gated flops would drop out of the timing and of the mean clock arrival
# that the port budgets count from.
proc read_fast_libraries {} {
  foreach lib $::env(FAST_LIB_FILES) {
    if {[string match *_SEQ_* $lib]} {
      set original [open $lib]
      set text [read $original]
      close $original
      set lib $::env(OBJECTS_DIR)/[file tail $lib]
      set copy [open $lib w]
      puts -nonewline $copy [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $copy
    }
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# Pins of every signal net, to find the nets that a repair changes
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $pins
}

proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# New cells by master, and resized cells
proc report_changes {label masters_before block} {
  set added {}
  set resized 0
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
      dict incr added $master
    } elseif {[dict get $masters_before $name] ne $master} {
      incr resized
    }
  }
  set total 0
  dict for {master count} $added {
    puts [format "ECO %s: %5d x %s" $label $count $master]
    incr total $count
  }
  puts "ECO $label: $total cells added, $resized resized"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Only new and resized cells may move, so every other placed cell is locked
# while they are legalized into the gaps that the fill leaves.
proc place_changed_cells {block masters_before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters_before [$inst getName]]
        && [dict get $masters_before [$inst getName]] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
