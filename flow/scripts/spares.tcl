# Spare cells, after the first global placement
# Clusters of spare gates on a grid over the core, at each grid point where
# standard cells lie, each cluster with its own tie cells. The spares' inputs
# are tied low and their outputs stay open until a metal-only change wires
# them. Every spare, tie cell and tie net is dont_touch, so that no repair,
# tree or routing step sizes, buffers or removes them; the detailed placer
# legalizes them with the rest (plan, Spare cells and metal-only changes).
#
# SPARE_CLUSTER      masters and counts of a grid cluster, as pairs
# SPARE_PITCH        grid pitch in x and y, um
# SPARE_COUNTER_CLUSTER  masters and counts of a counter cluster, as pairs
# SPARE_COUNTER_GROUPS   counter groups as pairs of a name and the prefix
#                    of their 32 flops' names; each group gets two counter
#                    clusters, NAME_a and NAME_b, one for each half of its flops
# SPARE_LOGIC_REACH  a grid point takes a cluster when at least
# SPARE_LOGIC_CELLS  standard cells lie within about this distance, um
# SPARE_TIE_FANOUT   inputs that one tie cell drives at most
# SPARE_RECORD       file that lists every spare made, for the spare report
#                    (default: 3_spares.rpt in the reports folder)
#
# Names: spare_C_MASTER_K for gates, spare_C_tielo_K and spare_C_tiehi for tie
# cells, spare_C_lo_K for tie nets, where the cluster C is xIyJ on the grid (I
# and J count columns and rows from the core's lower left) or the counter
# group's name. The scan scripts take only
# scan flops, and a cluster holds none.

# The flow sources hooks inside a procedure, so the script keeps its state in
# a namespace of its own.
namespace eval ::spares {

  proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares.tcl: no master $name"
    }
    return $master
  }

  proc short_name {master_name} {
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} short
    return $short
  }

  proc make {block name master x y} {
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "spares.tcl: could not make $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc inside_any {boxes x y halo} {
    foreach box $boxes {
      if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo
          && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
        return 1
      }
    }
    return 0
  }

  # One cluster with its tie cells at (x, y), in database units; returns its
  # cell count. Places, if given, are (x y) pairs for the cluster's NOR4s.
  proc build_cluster {block record cluster cluster_masters x y {nor4_places {}}} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set tielo_master [master TIELOx1_ASAP7_75t_L]
    set tiehi_master [master TIEHIx1_ASAP7_75t_L]
    set tie_fanout $::env(SPARE_TIE_FANOUT)
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    # Gates in rows of about a quarter of their total width, tie cells in the
    # row above them.
    set cluster_width 0
    foreach {cell_master count} $cluster_masters {
      incr cluster_width [expr {[$cell_master getWidth] * $count}]
    }
    set row_limit [expr {max($cluster_width / 4, [$tielo_master getWidth] * 4)}]
    set members {}
    set cx 0
    set cy 0
    foreach {cell_master count} $cluster_masters {
      for {set k 0} {$k < $count} {incr k} {
        if {$cx > 0 && $cx + [$cell_master getWidth] > $row_limit} {
          set cx 0
          incr cy $row_height
        }
        set name spare_${cluster}_[short_name [$cell_master getName]]_$k
        if {[string match NOR4* [$cell_master getName]] && $k < [llength $nor4_places]} {
          lassign [lindex $nor4_places $k] place_x place_y
          lappend members [make $block $name $cell_master $place_x $place_y]
          continue
        }
        lappend members [make $block $name $cell_master [expr {$x + $cx}] [expr {$y + $cy}]]
        incr cx [$cell_master getWidth]
      }
    }
    set inputs {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
    }
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    set tie_nets {}
    set cx 0
    incr cy $row_height
    for {set t 0} {$t < $ties} {incr t} {
      set tie [make $block spare_${cluster}_tielo_$t $tielo_master [expr {$x + $cx}] [expr {$y + $cy}]]
      incr cx [$tielo_master getWidth]
      set net [odb::dbNet_create $block spare_${cluster}_lo_$t]
      lappend tie_nets $net
      [$tie findITerm L] connect $net
      foreach iterm [lrange $inputs [expr {$t * $tie_fanout}] [expr {($t + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend members $tie
    }
    lappend members [make $block spare_${cluster}_tiehi $tiehi_master [expr {$x + $cx}] [expr {$y + $cy}]]
    # dont_touch once wired, since a dont_touch cell takes no connection
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    foreach inst $members {
      $inst setDoNotTouch 1
      set box [$inst getBBox]
      puts $record [format "%s %s %s %.3f %.3f" $cluster [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    return [llength $members]
  }

  # Points (x y) split in two equal halves: first along the longer side of
  # their spread, then a few rounds that give each point to the nearer of the
  # two centres, which keeps a half compact where the points form an L.
  proc split_points {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set middle [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$middle - 1}]]
    set second [lrange $sorted $middle end]
    for {set round 0} {$round < 8} {incr round} {
      lassign [centre_of $first] first_x first_y
      lassign [centre_of $second] second_x second_y
      set keyed {}
      foreach point [concat $first $second] {
        lassign $point x y
        lappend keyed [list [expr {abs($x - $first_x) + abs($y - $first_y) - abs($x - $second_x) - abs($y - $second_y)}] $point]
      }
      set keyed [lsort -integer -index 0 $keyed]
      set first [lmap entry [lrange $keyed 0 [expr {$middle - 1}]] {lindex $entry 1}]
      set second [lmap entry [lrange $keyed $middle end] {lindex $entry 1}]
    }
    list $first $second
  }

  proc centre_of {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  }

  proc middle_of {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  }

  proc make_all {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set cluster_masters {}
    foreach {name count} $::env(SPARE_CLUSTER) {
      if {![string is integer -strict $count] || $count < 1} {
        error "spares.tcl: count '$count' for $name in SPARE_CLUSTER"
      }
      lappend cluster_masters [master $name] $count
    }
    lassign $::env(SPARE_PITCH) pitch_x pitch_y
    set reach [expr {max(1, round($::env(SPARE_LOGIC_REACH) * $dbu))}]
    set logic_cells $::env(SPARE_LOGIC_CELLS)
    set core [$block getCoreArea]

    # Where cells lie
    # Placed standard cells are counted in bins of the logic reach, and
    # macros with a halo keep clusters out.
    array set cells_in_bin {}
    set macros {}
    foreach inst [$block getInsts] {
      set inst_master [$inst getMaster]
      if {[$inst_master getType] eq "BLOCK"} {
        lappend macros [$inst getBBox]
        continue
      }
      if {![$inst_master isCoreAutoPlaceable] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set key [expr {([$box xMin] - [$core xMin]) / $reach}],[expr {([$box yMin] - [$core yMin]) / $reach}]
      incr cells_in_bin($key)
    }
    set halo [expr {round(2.0 * $dbu)}]

    if {[info exists ::env(SPARE_RECORD)]} {
      set record_file $::env(SPARE_RECORD)
    } else {
      set record_file [file join $::env(REPORTS_DIR) 3_spares.rpt]
    }
    set record [open $record_file w]
    puts $record "# Spare cells made after global placement by spares.tcl, before legalization"
    puts $record "# pitch $pitch_x $pitch_y um, logic reach $::env(SPARE_LOGIC_REACH) um, tie fanout $::env(SPARE_TIE_FANOUT)"
    puts $record "# cluster instance master x_um y_um"
    set step_x [expr {round($pitch_x * $dbu)}]
    set step_y [expr {round($pitch_y * $dbu)}]
    set columns [expr {([$core xMax] - [$core xMin]) / $step_x}]
    set rows [expr {([$core yMax] - [$core yMin]) / $step_y}]
    set margin_x [expr {(([$core xMax] - [$core xMin]) - $columns * $step_x) / 2}]
    set margin_y [expr {(([$core yMax] - [$core yMin]) - $rows * $step_y) / 2}]
    set clusters 0
    set made 0

    # Counter clusters
    # A counter's flops are split in two halves along the longer side of
    # their spread, and each half gets a cluster at its centre.
    set counter_masters {}
    foreach {name count} $::env(SPARE_COUNTER_CLUSTER) {
      lappend counter_masters [master $name] $count
    }
    foreach {group prefix} $::env(SPARE_COUNTER_GROUPS) {
      set points {}
      foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
          set box [$inst getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $points] != 32} {
        error "spares.tcl: counter group $group ($prefix) has [llength $points] flops, not 32"
      }
      foreach half {a b} part [split_points $points] {
        # Each NOR4 goes to the middle of the spread of four of the half's
        # flops, split the same way, so that a flop set apart from the rest
        # stays within reach.
        set nor4_places {}
        foreach pair [split_points $part] {
          foreach quad [split_points $pair] {
            lappend nor4_places [middle_of $quad]
          }
        }
        # The rest of the cluster goes to the middle of the NOR4s' spread,
        # which keeps the farthest NOR4 nearest to the NAND4.
        lassign [middle_of $nor4_places] half_x half_y
        incr made [build_cluster $block $record ${group}_$half $counter_masters $half_x $half_y $nor4_places]
        incr clusters
      }
    }
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set x [expr {[$core xMin] + $margin_x + $i * $step_x + $step_x / 2}]
        set y [expr {[$core yMin] + $margin_y + $j * $step_y + $step_y / 2}]
        if {[inside_any $macros $x $y $halo]} {
          continue
        }
        set ix [expr {($x - [$core xMin]) / $reach}]
        set iy [expr {($y - [$core yMin]) / $reach}]
        set near 0
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key [expr {$ix + $dx}],[expr {$iy + $dy}]
            if {[info exists cells_in_bin($key)]} {
              incr near $cells_in_bin($key)
            }
          }
        }
        if {$near < $logic_cells} {
          continue
        }
        set cluster [format "x%02dy%02d" $i $j]
        incr made [build_cluster $block $record $cluster $cluster_masters $x $y]
        incr clusters
      }
    }
    close $record
    puts "spares.tcl: $clusters clusters, $made cells with their tie cells, grid $columns x $rows"
    if {$clusters == 0} {
      error "spares.tcl: no grid point has logic near it"
    }
  }
}

::spares::make_all
