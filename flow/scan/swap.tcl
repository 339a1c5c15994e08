set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# flops to swap
# DFFHQNxN and SDFHxN both drive QN with the inverse of the captured bit, so the swap keeps the function.
set swaps {}
set unknown {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $name -> drive]} {
    set scan_master [$db findMaster SDFH$drive]
    if {$scan_master eq "NULL"} {
      error "no scan flop SDFH$drive for [$inst getName]"
    }
    lappend swaps [list $inst $scan_master]
  } elseif {[regexp {^(DFF|DHL|DLL)} $name] && ![string match SDF* $name]} {
    lappend unknown "[$inst getName] ($name)"
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] sequential cells have no scan twin: [lrange $unknown 0 9]"
}

# swap in place
foreach entry $swaps {
  lassign $entry inst scan_master
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: [$scan_master getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
}
# the new flops join the supply nets where the grid is built already
global_connect
puts "scan swap: [llength $swaps] flops replaced by scan flops"
