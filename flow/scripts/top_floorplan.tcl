# Top floorplan: notch, scan flops
source $::env(TOP_SCRIPTS)/top_plan.tcl

set plan [top_plan]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

# Block the notch for placement and on every routing layer
lassign [dict get $plan notch] notch_x0 notch_y0 notch_x1 notch_y1
create_blockage -region [list $notch_x0 $notch_y0 $notch_x1 $notch_y1]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [ord::microns_to_dbu $notch_x0] [ord::microns_to_dbu $notch_y0] \
      [ord::microns_to_dbu $notch_x1] [ord::microns_to_dbu $notch_y1]
  }
}

# Replace an instance by one of another master, keeping its name and nets
# swapMaster refuses masters with other pins, and the scan twin adds SE and SI.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$replacement findITerm $pin] connect $net
  }
  return $replacement
}

# Swap every rising-edge flop for its mux-D scan twin
# The scan twin has only QN and stores the inverse of SI in shift, so chains invert at every flop.
# Flops with an asynchronous reset (the reset synchronizers) have no twin and stay out of scan.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_flop [replace_master $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops; kept out of scan: $kept"

# Apply the router's own settings of the top
if {[info exists ::env(TOP_TOOL_SETTINGS)]} {
  source $::env(TOP_TOOL_SETTINGS)
}
