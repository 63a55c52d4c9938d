# Scan flop swap at the top

# Each DFFHQN becomes the SDFH of the same size and flavour, as in the lane.
# Flops that stay off the chains keep their plain cell:
# - the asynchronous-clear flops (reset synchronizers, seg_tready, sel_ready,
#   the gather's occupancy flags), because no ASAP7 scan flop has a clear;
# - both stages of every sge_sync, because a first stage may feed nothing but
#   the second, and a pair is kept whole.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: scan_en drives no net"
}

set ::scan_excluded {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match DFFASRHQN* $master]} {
    lappend ::scan_excluded [list $name "asynchronous clear"]
  } elseif {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    if {[regexp {_sync\.stage\[} $name]} {
      lappend ::scan_excluded [list $name "synchronizer stage"]
    } else {
      lappend flops [list $inst SDFHx${size}_ASAP7_75t_$flavour]
    }
  }
}

set swapped 0
foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set report [open $::env(REPORTS_DIR)/2_scan_excluded.rpt w]
foreach flop [lsort -index 0 $::scan_excluded] {
  puts $report [format "%-48s %s" {*}$flop]
}
close $report
puts "scan_swap: $swapped flops now scan flops, [llength $::scan_excluded] kept off the chains"
