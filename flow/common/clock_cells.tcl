# ============================================================================
# clock_cells.tcl : clock muxes and gates moved to SLVT
# ============================================================================

# The RTL instantiates its clock muxes and clock gates in RVT. Before the tree
# is built they take SLVT, the flavour of the tree buffers, so that every
# level of every tree scales alike between corners. The muxes are found on
# the nets of the given clock ports, where a hardened block is passed over.
proc clock_cells_to_slvt {block ports} {
  set db [ord::get_db]

  # Clock muxes
  set clock_cells {}
  foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend clock_cells [$iterm getInst]
      }
    }
  }

  # Clock gates
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_cells $inst
    }
  }

  set swapped 0
  foreach inst [lsort -unique $clock_cells] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master_name -> stem]} continue
    set faster [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$faster eq "NULL"} {
      error "clock cells: no SLVT twin of $master_name"
    }
    $inst swapMaster $faster
    incr swapped
  }
  puts "Clock cells: $swapped moved to SLVT"
}
