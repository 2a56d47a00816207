source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/sram_clocks.tcl

# The clusters stay on the macro tree, which the builder balances against the registers by their views' insertion delay.
detach_sram_clocks

# clock cells in the egress strip
# The egress strip is a region whose cells must stay inside it, and the legalizer keeps every other cell out. The
# builder puts a leaf buffer at the middle of its sinks, so the egress registers' leaves and their dummy loads stand
# inside the strip, and in run 022 the legalizer after the tree found no row for four of them within its reach (the
# nearest rows outside are the vertical channel's, 170 um west). Cells that the builder leaves inside a region join
# that region's group, so they are legalized in it.
if {[info commands clock_tree_synthesis_stock] eq ""} {
  rename clock_tree_synthesis clock_tree_synthesis_stock
  proc clock_tree_synthesis {args} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    clock_tree_synthesis_stock {*}$args
    foreach region [$block getRegions] {
      set groups [$region getGroups]
      if {[llength $groups] != 1} {
        continue
      }
      set group [lindex $groups 0]
      set joined 0
      foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} {
          continue
        }
        lassign [$inst getLocation] x y
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr joined
            break
          }
        }
      }
      utl::info FLW 58 "$joined clock tree cells inside region [$region getName] join its group"
    }
  }
}
