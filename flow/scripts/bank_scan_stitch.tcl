# Bank scan chains by location
set block [ord::get_db_block]
set chains $::env(BANK_SCAN_CHAINS)
set band [expr {10 * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]

# Collect the scan flops where global placement left them
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set count [llength $flops]
set per_chain [expr {int(ceil(double($count) / $chains))}]
if {$per_chain > $::env(BANK_SCAN_MAX)} {
  error "bank scan: $count flops need chains of $per_chain, over $::env(BANK_SCAN_MAX)"
}

# Find a port's net, or give the port one
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find a flop's output net, or give the output one
proc flop_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Split the flops by x into strips of equal count, west to east for scan_in[0] onwards
set flops [lsort -real -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Walk the strip in bands of ten rows from the north, turning at each band
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set row [expr {-int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]

  # Keep a synchronizer's first stage off the end of a chain
  if {[string match "*stage_1*" [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # Stitch scan_in through the flops to scan_out
  set source [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [flop_net $inst]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $source

  # Remove the tie cell that held the port low
  set loads [$tied getITerms]
  if {[llength $loads] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex $loads 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  puts "bank scan: chain $chain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
