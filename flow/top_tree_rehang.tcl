# ==============================================================================
# top_tree_rehang.tcl
# A leaf that the tree builder hung far away moves to the nearest branch end
# ==============================================================================
# The tree builder spreads the clusters over the branch ends of an H-tree
# with at most 15 clusters each. The spine is tall and narrow, and its south
# end holds more clusters than the branch ends there take, so a cluster
# left over goes to a free branch end anywhere. On top run 33 one cluster
# at the south end (three crossbar clock gates, a register leaf and bank 7's
# clock pin) was hung from a branch end 500 um north, through three wire
# buffers; the tree check stopped the stage.
#
# Each leaf more than the tree check's limit from the branch end that
# drives it is moved to the nearest branch end, that is the nearest tree
# buffer that drives other leaves, and the wire buffers left without a load
# are removed. The leaf then has the same number of tree levels as its
# neighbours. The tree check that follows judges the result.
namespace eval cfm_tree_rehang {
  variable limit 200.0

  proc driver_of { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return ""
  }

  proc distance { a b } {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [ord::dbu_to_microns [expr { abs($ax - $bx) + abs($ay - $by) }]]
  }

  # The tree buffer above a leaf, past any wire buffers
  proc branch_end { leaf } {
    set driver [driver_of [[$leaf findITerm A] getNet]]
    while { $driver ne "" && ![string match clkbuf_* [[$driver getInst] getName]] } {
      set input [[$driver getInst] findITerm A]
      if { $input eq "NULL" || [$input getNet] eq "NULL" } {
        return ""
      }
      set driver [driver_of [$input getNet]]
    }
    if { $driver eq "" } {
      return ""
    }
    return [$driver getInst]
  }

  proc run { } {
    variable limit
    set block [ord::get_db_block]

    # Branch ends: tree buffers that drive a leaf directly
    set ends {}
    set leaves {}
    foreach inst [$block getInsts] {
      if { ![string match clkbuf_leaf_* [$inst getName]] } continue
      lappend leaves $inst
      set driver [driver_of [[$inst findITerm A] getNet]]
      if { $driver ne "" && [string match clkbuf_* [[$driver getInst] getName]] } {
        set ends [lsort -unique [concat $ends [list [$driver getInst]]]]
      }
    }

    set moved 0
    set removed 0
    foreach leaf $leaves {
      set parent [branch_end $leaf]
      if { $parent eq "" || [distance $leaf $parent] <= $limit } continue

      set nearest ""
      foreach candidate $ends {
        if { $nearest eq "" || [distance $leaf $candidate] < [distance $leaf $nearest] } {
          set nearest $candidate
        }
      }
      if { $nearest eq "" || $nearest eq $parent } continue

      set input [$leaf findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect [[$nearest findITerm Y] getNet]
      puts [format "Tree rehang: %s moved from %s (%.1f um) to %s (%.1f um)" \
        [$leaf getName] [$parent getName] [distance $leaf $parent] \
        [$nearest getName] [distance $leaf $nearest]]
      incr moved

      # Wire buffers left without a load, up the old path
      set net $old_net
      while { $net ne "NULL" } {
        set loads 0
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            incr loads
          }
        }
        if { $loads > 0 } break
        set driver [driver_of $net]
        if { $driver eq "" } break
        set inst [$driver getInst]
        if { [string match clkbuf_* [$inst getName]] } break
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
      }
    }
    puts "Tree rehang: $moved leaves moved, $removed wire buffers removed"
  }
}

cfm_tree_rehang::run
