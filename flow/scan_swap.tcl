# Scan swap: every flop becomes its mux-D twin SDFH, but for the synchronizer
# stages and the test access port. The scan inputs stay open until the chains
# are stitched after the first global placement.

source [file join [file dirname [info script]] read.tcl]
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# A flop inside an instance of an excluded module keeps its cell. The
# hierarchical link names each copy of a module after its instance
# (reset_sync_u_core_sync), so names are matched by their start.
proc excluded {inst} {
  set module [$inst getModule]
  while {$module ne "NULL"} {
    foreach name $::env(SCAN_EXCLUDE) {
      if {[string match $name* [$module getName]]} {
        return 1
      }
    }
    set parent [$module getModInst]
    if {$parent eq "NULL"} {
      break
    }
    set module [$parent getParent]
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  if {[excluded $inst]} {
    incr kept
    continue
  }

  # The twin has two more pins, so the instance is made anew under its name
  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_$flavour] $name 0 $module]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set flops [llength [all_registers -edge_triggered -cells]]
puts "scan swap: $swapped flops now SDFH, $kept left out, $flops edge-triggered registers in all"

write_db $build/4_scan.odb
