# ============================================================================
# pins.tcl : lane pins placed from the pin order table
# ============================================================================

# ORFS sources this file inside a procedure, so the procedures below take
# what they need as arguments.

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Pin slots are every step-th track of each layer. M5 slots keep clear of
# the straps.
proc edge_slots {layers from to keepouts {step 2}} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set slots {}
  foreach layer_name $layers {
    set grid  [$block findTrackGrid [$tech findLayer $layer_name]]
    set index 0
    foreach track [$grid getGridX] {
      set x [expr {double($track) / $dbu}]
      if {[incr index] % $step || $x < $from || $x > $to} continue
      set clear 1
      if {$layer_name eq "M5"} {
        foreach keepout $keepouts {
          if {$x > [lindex $keepout 0] && $x < [lindex $keepout 1]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        lappend slots [list $x $layer_name]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Spreads the pins evenly over the slots, in the order given.
proc place_row {names slots edge} {
  set block      [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set length     0.2
  set count      [llength $names]
  set spare      [llength $slots]
  if {$count > $spare} {
    error "pins.tcl: $count pins for $spare slots on the $edge edge"
  }
  set y [expr {$edge eq "north" ? $die_height - $length / 2.0 : $length / 2.0}]
  for {set i 0} {$i < $count} {incr i} {
    set pick [expr {$count == 1 ? $spare / 2 : round(double($i) * ($spare - 1) / ($count - 1))}]
    lassign [lindex $slots $pick] x layer_name
    set width [expr {$layer_name eq "M3" ? 0.018 : 0.024}]
    place_pin -pin_name [lindex $names $i] -layer $layer_name \
      -location [list $x $y] -pin_size [list $width $length]
  }
}

# Expands port names to their bits, lowest index first.
proc port_bits {names} {
  set block [ord::get_db_block]
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name
          || ([regexp {^(.*)\[[0-9]+\]$} $bterm_name -> base] && $base eq $name)} {
        lappend found $bterm_name
      }
    }
    if {![llength $found]} {
      error "pins.tcl: no port $name"
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Keep-outs from the supply straps
# ----------------------------------------------------------------------------
# Every strap runs to both edges as a supply pin. Signal pins on M5 stay a
# spacing and half a pin clear of it. The straps are 0.12 um wide, and M5's
# spacing table asks 0.072 um beside metal wider than 0.025 um, so a pin
# centre keeps 0.084 um from a strap's edge. The minimum spacing of 0.024 um
# left six pins that the router could not clear.
set strap_clearance 0.084
set keepouts {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend keepouts [list \
        [expr {double([$box xMin]) / $dbu - $strap_clearance}] \
        [expr {double([$box xMax]) / $dbu + $strap_clearance}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Pin order table
# ----------------------------------------------------------------------------
# Each segment collects its rows in order. Its layers and track step must be
# the same on every row.
set table_file [file join [file dirname [info script]] pins.txt]
set handle [open $table_file r]
set segments [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 5} {
    error "pins.tcl: $table_file: row not understood: $line"
  }
  lassign $line edge segment layers tracks port
  set key "$edge $segment"
  set layers [split $layers ,]
  if {![dict exists $segments $key]} {
    dict set segments $key [dict create layers $layers tracks $tracks names {}]
  } elseif {[dict get $segments $key layers] ne $layers || [dict get $segments $key tracks] ne $tracks} {
    error "pins.tcl: $table_file: $key changes layers or track step at $port"
  }
  dict with segments $key {
    lappend names $port
  }
}
close $handle

foreach key {{north row} {north middle} {south receive} {south rx_fclk} {south credit} {south tx_fclk}} {
  if {![dict exists $segments $key]} {
    error "pins.tcl: no segment $key in $table_file"
  }
}

# Places one segment's pins over its span.
proc place_segment {segments key from to keepouts edge} {
  dict with segments $key {
    place_row [port_bits $names] [edge_slots $layers $from $to $keepouts $tracks] $edge
  }
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# The groups follow the top's merge chain from west to east. The clock,
# reset and test controls take M5 slots at the middle of the edge, where the
# top's balanced clock trunk and its reset distribution arrive, and where
# the scan clock meets clk_port at the root mux.
set edge_margin 1.0
set middle      [expr {$die_width / 2.0}]
set middle_gap  1.2

set north_pins  [port_bits [dict get $segments {north row} names]]
set west_count  [expr {[llength $north_pins] / 2}]

dict with segments {north row} {
  place_row [lrange $north_pins 0 [expr {$west_count - 1}]] \
    [edge_slots $layers $edge_margin [expr {$middle - $middle_gap}] $keepouts $tracks] north
  place_row [lrange $north_pins $west_count end] \
    [edge_slots $layers [expr {$middle + $middle_gap}] [expr {$die_width - $edge_margin}] $keepouts $tracks] north
}
place_segment $segments {north middle} [expr {$middle - $middle_gap + 0.2}] [expr {$middle + $middle_gap - 0.2}] \
  $keepouts north

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# rx_fclk stands in the middle of its 80 receive pins and tx_fclk in the
# middle of its 16 credit pins, so that each forwarded clock is equally far
# from the capture or launch flops of its bus. The credit group is east of
# the receive group. All south pins are on M5, so that the top's own ports
# can stand straight below them on one layer.
set receive_middle [expr {0.40 * $die_width}]
set receive_half   [expr {0.28 * $die_width}]
set credit_middle  [expr {0.86 * $die_width}]
set credit_half    [expr {0.09 * $die_width}]
set clock_gap      0.6

set south_count 0
foreach {bus clock bus_middle bus_half} [list receive rx_fclk $receive_middle $receive_half \
                                              credit  tx_fclk $credit_middle  $credit_half] {
  set bus_pins [port_bits [dict get $segments "south $bus" names]]
  set half     [expr {[llength $bus_pins] / 2}]
  dict with segments "south $bus" {
    place_row [lrange $bus_pins 0 [expr {$half - 1}]] \
      [edge_slots $layers [expr {$bus_middle - $bus_half}] [expr {$bus_middle - $clock_gap}] $keepouts $tracks] south
    place_row [lrange $bus_pins $half end] \
      [edge_slots $layers [expr {$bus_middle + $clock_gap}] [expr {$bus_middle + $bus_half}] $keepouts $tracks] south
  }
  place_segment $segments "south $clock" [expr {$bus_middle - $clock_gap}] [expr {$bus_middle + $clock_gap}] \
    $keepouts south
  incr south_count [expr {[llength $bus_pins] + 1}]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: ports without a place: $unplaced"
}

puts "Lane pins: [llength $north_pins] north in order,\
  [llength [port_bits [dict get $segments {north middle} names]]] at the north middle, $south_count south"
