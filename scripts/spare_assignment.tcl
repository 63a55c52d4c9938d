# Flop-to-gate assignment shared by the spare report and the metal-only change

# Minimum-cost assignment of rows to columns (Hungarian method), for no more
# rows than columns; returns the column of each row
proc min_cost_assignment {costs} {
  set n [llength $costs]
  set m [llength [lindex $costs 0]]
  for {set j 0} {$j <= $m} {incr j} {
    set v($j) 0.0
    set p($j) 0
    set way($j) 0
  }
  for {set i 0} {$i <= $n} {incr i} {
    set u($i) 0.0
  }
  for {set i 1} {$i <= $n} {incr i} {
    set p(0) $i
    set j0 0
    for {set j 0} {$j <= $m} {incr j} {
      set minv($j) 1e300
      set used($j) 0
    }
    while 1 {
      set used($j0) 1
      set i0 $p($j0)
      set row [lindex $costs [expr {$i0 - 1}]]
      set delta 1e300
      set j1 0
      for {set j 1} {$j <= $m} {incr j} {
        if {$used($j)} {
          continue
        }
        set cur [expr {[lindex $row [expr {$j - 1}]] - $u($i0) - $v($j)}]
        if {$cur < $minv($j)} {
          set minv($j) $cur
          set way($j) $j0
        }
        if {$minv($j) < $delta} {
          set delta $minv($j)
          set j1 $j
        }
      }
      for {set j 0} {$j <= $m} {incr j} {
        if {$used($j)} {
          set u($p($j)) [expr {$u($p($j)) + $delta}]
          set v($j) [expr {$v($j) - $delta}]
        } else {
          set minv($j) [expr {$minv($j) - $delta}]
        }
      }
      set j0 $j1
      if {$p($j0) == 0} {
        break
      }
    }
    while {$j0} {
      set j1 $way($j0)
      set p($j0) $p($j1)
      set j0 $j1
    }
  }
  set columns [lrepeat $n -1]
  for {set j 1} {$j <= $m} {incr j} {
    if {$p($j)} {
      lset columns [expr {$p($j) - 1}] [expr {$j - 1}]
    }
  }
  return $columns
}
