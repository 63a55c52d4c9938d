# A damaged copy of a layout for the spare report's fault runs

set kind $::env(SPARE_FAULT)
set target $::env(SPARE_FAULT_INSTANCE)
read_db $::env(SPARE_FAULT_LAYOUT)
set block [ord::get_db_block]

set inst NULL
foreach candidate [$block getInsts] {
  if {[string map {\\ {}} [$candidate getName]] eq $target} {
    set inst $candidate
    break
  }
}
if {$inst eq "NULL"} {
  error "spare_fault.tcl: no instance $target"
}

# The database refuses to change a dont_touch cell or net, so the flags are
# lifted for the edit and put back on what remains.
switch -- $kind {
  delete {
    set kept {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        lappend kept $net
        $net setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $kept {
      $net setDoNotTouch 1
    }
    puts "spare-fault: deleted $target"
  }
  untie {
    set pin ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set pin [$mterm getName]
        set net [$iterm getNet]
        set net_kept [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $net_kept
        $inst setDoNotTouch 1
        break
      }
    }
    if {$pin eq ""} {
      error "spare_fault.tcl: $target has no connected input"
    }
    puts "spare-fault: disconnected $target/$pin"
  }
  connect {
    set net_name $::env(SPARE_FAULT_NET)
    set net NULL
    foreach candidate [$block getNets] {
      if {[string map {\\ {}} [$candidate getName]] eq $net_name} {
        set net $candidate
        break
      }
    }
    if {$net eq "NULL"} {
      error "spare_fault.tcl: no net $net_name"
    }
    set pin ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        set pin [$mterm getName]
        set old [$iterm getNet]
        set inst_kept [$inst isDoNotTouch]
        set net_kept [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        if {$old ne "NULL"} {
          set old_kept [$old isDoNotTouch]
          $old setDoNotTouch 0
          $iterm disconnect
          $old setDoNotTouch $old_kept
        }
        $iterm connect $net
        $net setDoNotTouch $net_kept
        $inst setDoNotTouch $inst_kept
        break
      }
    }
    if {$pin eq ""} {
      error "spare_fault.tcl: $target has no input"
    }
    puts "spare-fault: connected $target/$pin to $net_name"
  }
  move {
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2
      ? [$core xMax] - [$box getDX] : [$core xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 < ([$core yMin] + [$core yMax]) / 2
      ? [$core yMax] - [$box getDY] : [$core yMin]}]
    $inst setDoNotTouch 0
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "spare-fault: moved %s to (%.3f, %.3f) um" $target [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  default {
    error "spare_fault.tcl: SPARE_FAULT is delete, untie, connect or move, not $kind"
  }
}

write_db $::env(SPARE_FAULT_OUTPUT)
