# Scan flop swap

# Each DFFHQN becomes the SDFH of the same size and flavour, which stores the
# same value on QN. Until the chains are stitched after placement, each SI
# reads its own flop's QN.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: scan_en drives no net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    lappend flops [list $inst SDFHx${size}_ASAP7_75t_$flavour]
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

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
  error "scan_swap.tcl: $left flops without a scan twin remain"
}
puts "scan_swap: $swapped flops now scan flops"
