# every DFFHQN becomes the SDFH of the same drive and flavour, with SE on scan_en;
# SI stays open until the chains are stitched after global placement
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] isSequential]
        && ![regexp {^(SDF|ICG)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan flop for $master_name"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
  } else {
    set scan_flop [odb::dbInst_create $block $scan_master $name]
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 902 "scan: $swapped flops swapped to SDFH"
if {[llength $kept]} {
  utl::error FLW 903 "scan: flops without a scan twin: [join $kept {, }]"
}
