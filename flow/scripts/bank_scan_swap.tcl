# Bank scan flops
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for the SDFH of its drive and threshold, its enable on scan_en
# Scan inputs stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_$suffix]
  if {$twin eq "NULL"} {
    error "bank scan: no scan twin for [$master getName]"
  }

  # Note the connections, then put the scan flop in the flop's place under its name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "bank scan: $swapped flops swapped for scan flops"
