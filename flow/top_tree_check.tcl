# ==============================================================================
# top_tree_check.tcl
# Every leaf of the built tree near the tree buffer that drives it
# ==============================================================================
# The tree builder's leaf buffers (clkbuf_leaf_*) stand at their clusters.
# Each should hang from a tree buffer (clkbuf_*) near it, through at most the
# wire buffers that the builder puts on a long net. On top run 28 the builder
# chose clusters of 20 sinks, and hung two leaves at the south end from
# level-5 buffers 589 and 655 um away, in the west strip at the spine's
# middle, through four wire buffers each: the crossbar's registers behind
# them saw the clock about 100 ps late, and the hold repair stopped 129 ps
# short after 1,338 buffers. On runs 26 and 27, with clusters of 10, no leaf
# stood more than 143 um from its tree buffer.
#
# Sourced after the tree is built, this stops the stage on such a tree
# before its repairs. Run alone (openroad with CFM_CHECK_ODB set), it reads
# a database and checks it the same way.
if { [catch { ord::get_db_block } loaded] || $loaded eq "NULL" } {
  read_db $::env(CFM_CHECK_ODB)
}

namespace eval cfm_tree_check {
  # Longest Manhattan distance from a leaf buffer to its tree buffer, in um
  variable limit 200.0

  proc driver_of { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getInst]
      }
    }
    return ""
  }

  # The tree buffer above a leaf, past any wire buffers, and the hops taken
  proc tree_parent { leaf } {
    set hops 0
    set driver [driver_of [[$leaf findITerm A] getNet]]
    while { $driver ne "" && ![string match clkbuf_* [$driver getName]] } {
      set input [$driver findITerm A]
      if { $input eq "NULL" || [$input getNet] eq "NULL" } {
        return [list "" $hops]
      }
      incr hops
      set driver [driver_of [$input getNet]]
    }
    return [list $driver $hops]
  }

  proc run { } {
    variable limit
    set block [ord::get_db_block]
    set leaves 0
    set worst 0.0
    set far {}
    foreach leaf [$block getInsts] {
      if { ![string match clkbuf_leaf_* [$leaf getName]] } continue
      incr leaves
      lassign [tree_parent $leaf] parent hops
      if { $parent eq "" } {
        lappend far "[$leaf getName]: no tree buffer above it"
        continue
      }
      lassign [$leaf getLocation] x y
      lassign [$parent getLocation] px py
      set distance [expr { [ord::dbu_to_microns [expr { abs($x - $px) + abs($y - $py) }]] }]
      set worst [expr { max($worst, $distance) }]
      if { $distance > $limit } {
        lappend far [format "%s: %.1f um from %s through %d wire buffers" \
          [$leaf getName] $distance [$parent getName] $hops]
      }
    }
    if { $leaves == 0 } {
      utl::error FLW 985 "Tree check: no leaf buffer of the tree found."
    }
    puts [format "Tree check: %d leaves, the farthest %.1f um from its tree buffer (at most %.0f)" \
      $leaves $worst $limit]
    foreach line $far {
      puts "Tree check: $line"
    }
    if { [llength $far] > 0 } {
      utl::error FLW 986 "Tree check: [llength $far] leaves stand more than $limit um from their tree buffers."
    }
  }
}

cfm_tree_check::run
