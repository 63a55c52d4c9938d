# Floorplan of a later revision, taken from the base revision's
#
# The base floorplan database is written out as records (dump_floorplan.tcl),
# one per line: outline, rows, macros, signal pins, power grid shapes and tap
# cells. A later revision copies its macros and pins from these records and
# compares the rest, which the same scripts build again, record by record.

proc box_text {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc floorplan_records {block} {
  set records {}
  lappend records [list die {*}[box_text [$block getDieArea]]]
  lappend records [list core {*}[box_text [$block getCoreArea]]]
  foreach row [$block getRows] {
    lappend records [list row {*}[$row getOrigin] [$row getOrient] [$row getSiteCount]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend records [list macro [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    } elseif {[string match TAPCELL* [$master getName]]} {
      lappend records [list tap {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  foreach term [$block getBTerms] {
    set kind [expr {[$term getSigType] in {POWER GROUND} ? "supply_pin" : "pin"}]
    set index 0
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend records [list $kind [$term getName] $index [$pin getPlacementStatus] \
          [[$box getTechLayer] getName] {*}[box_text $box]]
      }
      incr index
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend records [list grid [$net getName] $via {*}[box_text $box]]
        } else {
          lappend records [list grid [$net getName] [[$box getTechLayer] getName] {*}[box_text $box]]
        }
      }
    }
  }
  lsort $records
}

proc base_records {kind} {
  if {![info exists ::base_records]} {
    set file [open $::env(BASE_FLOORPLAN)]
    set ::base_records [split [string trim [read $file]] "\n"]
    close $file
  }
  lsearch -all -inline -index 0 $::base_records $kind
}

proc check_base {kinds} {
  set records [floorplan_records [ord::get_db_block]]
  foreach kind $kinds {
    set ours [lsearch -all -inline -index 0 $records $kind]
    set base [base_records $kind]
    if {$ours ne $base} {
      error "base_floorplan: $kind differs from the base floorplan ([llength $ours] records, base [llength $base])"
    }
    puts "base_floorplan: [llength $ours] $kind records as in the base"
  }
}

proc copy_base_macros {} {
  set block [ord::get_db_block]
  foreach record [base_records macro] {
    lassign $record kind name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "base_floorplan: macro $name ($master) is not in this design"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  check_base macro
}

# Signal pins only; the supply pins come from the power grid script.
proc copy_base_pins {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pins {}
  foreach record [base_records pin] {
    lassign $record kind name index status layer x_low y_low x_high y_high
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      error "base_floorplan: pin $name is not in this design"
    }
    if {![dict exists $pins $name $index]} {
      if {![dict exists $pins $name]} {
        foreach pin [$term getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
      set pin [odb::dbBPin_create $term]
      $pin setPlacementStatus $status
      dict set pins $name $index $pin
    }
    odb::dbBox_create [dict get $pins $name $index] [$tech findLayer $layer] $x_low $y_low $x_high $y_high
  }
  check_base pin
}
