# Top scan chains, stitched by location after global placement

set block [ord::get_db_block]

# Open the module regions, which only steer global placement
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Stitch the chains
set core_chains 15
set core_first_bit 32
set reg_bit 47
set band_height 10.8

# Follow a clock pin back through gates and buffers to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in a serpentine over horizontal bands, west to east and back
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The first stage of a synchronizer must not end a chain
proc synchronizer_input {inst} {
  string match "*stage_1*" [$inst getName]
}

# Net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

# Net on a flop's output, made if the output is unread
proc flop_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Free a scan output from its tie cell
proc release_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  $bterm disconnect
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Join the flops of one chain between its two ports
proc stitch {flops bit} {
  if {[synchronizer_input [lindex $flops end]]} {
    set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
  }
  [[lindex $flops 0] findITerm SI] connect [port_net "scan_in\[$bit\]"]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous [lindex $flops [expr {$index - 1}]]
    [[lindex $flops $index] findITerm SI] connect [flop_net $previous]
  }
  set output "scan_out\[$bit\]"
  release_output $output
  [[ord::get_db_block] findBTerm $output] connect [flop_net [lindex $flops end]]
  puts "scan: chain $bit has [llength $flops] flops"
}

# Sort the top's scan flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_source [$inst findITerm CLK]] {
    clk_core { lappend core_flops $inst }
    clk_reg { lappend reg_flops $inst }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}

# Cut the serpentine of clk_core flops into equal chains
set ordered [serpentine $core_flops [ord::microns_to_dbu $band_height]]
set count [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  stitch [lrange $ordered $first $last] [expr {$core_first_bit + $chain}]
}

# Put the clk_reg flops on one chain
stitch [serpentine $reg_flops [ord::microns_to_dbu $band_height]] $reg_bit
