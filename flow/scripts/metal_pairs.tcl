# Metal revision tie pairs
# Each bit of a metal-programmable field is a tie-low cell that drives it and
# a tie-high cell with its output open, both instantiated in the RTL. A change
# in the metal layers alone steps the bit by moving its net to the other cell,
# so both must reach the layout and stand side by side (plan, Spare cells and
# metal-only changes).
#
# METAL_PAIR_NAME  format of a cell's name, with %d for the bit and %s for
#                  low or high, as the instance names read without escapes
# METAL_PAIR_BITS  number of bits

proc metal_pair_cells {} {
  set block [ord::get_db_block]
  array set by_name {}
  foreach inst [$block getInsts] {
    set by_name([string map {\\ {}} [$inst getName]]) $inst
  }
  set pairs {}
  for {set bit 0} {$bit < $::env(METAL_PAIR_BITS)} {incr bit} {
    set pair {}
    foreach side {low high} {
      set name [format $::env(METAL_PAIR_NAME) $bit $side]
      if {![info exists by_name($name)]} {
        error "metal_pairs.tcl: no cell $name"
      }
      lappend pair $by_name($name)
    }
    lappend pairs $pair
  }
  return $pairs
}

# Before the floorplan's first step: dont_touch keeps the open tie-high cell
# from removal as dead logic and both from the tie fanout repair, which would
# otherwise give the bit's load a new tie cell.
proc metal_pairs_protect {} {
  foreach pair [metal_pair_cells] {
    foreach inst $pair {
      $inst setDoNotTouch 1
    }
  }
  puts "metal_pairs.tcl: [llength [metal_pair_cells]] tie pairs kept"
}

# After global placement: each pair goes on the sites of the row segment
# nearest its tie-low cell, which global placement put near the bit's loads, the tie-high
# cell against the low one's right edge, on the first sites to either side that
# no fixed cell or earlier pair holds. The pair is FIRM, so the detailed placer
# legalizes the rest around it and no later step moves it apart.
proc metal_pairs_place {} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set fixed_box [$inst getBBox]
      lappend fixed [list [$fixed_box xMin] [$fixed_box yMin] [$fixed_box xMax] [$fixed_box yMax]]
    }
  }
  set taken {}
  foreach pair [metal_pair_cells] {
    lassign $pair low high
    set box [$low getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $centre_y)
        + max(0, [$row_box xMin] - [$box xMin], [$box xMax] - [$row_box xMax])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    set row_box [$best getBBox]
    set site_width [[$best getSite] getWidth]
    set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    set start [expr {[$row_box xMin] + ([$box xMin] - [$row_box xMin]) / $site_width * $site_width}]
    set placed 0
    for {set step 0} {$step < 400 && !$placed} {incr step} {
      foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        set clear 1
        foreach other [concat $fixed $taken] {
          lassign $other other_x0 other_y0 other_x1 other_y1
          if {$x < $other_x1 && $x + $width > $other_x0
              && [$row_box yMin] < $other_y1 && [$row_box yMax] > $other_y0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      set blockers {}
      foreach other [concat $fixed $taken] {
        lassign $other other_x0 other_y0 other_x1 other_y1
        if {[$row_box yMin] < $other_y1 && [$row_box yMax] > $other_y0 && abs($other_x0 - $start) < 30000} {
          lappend blockers $other
        }
      }
      error "metal_pairs.tcl: no free sites near [$low getName] (row [$best getName], start $start, blockers [lrange $blockers 0 5])"
    }
    set x_high [expr {$x + [[$low getMaster] getWidth]}]
    foreach {inst left} [list $low $x $high $x_high] {
      $inst setOrient [$best getOrient]
      $inst setLocation $left [$row_box yMin]
      $inst setPlacementStatus FIRM
    }
    lappend taken [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
  }
}
