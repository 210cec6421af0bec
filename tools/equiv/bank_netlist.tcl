# Placed bank netlist
read_db $::env(EQUIV_DB)

# Leave out the cells without signal pins (taps)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict incr physical [$master getName]
  }
}
dict for {name count} $physical {
  puts "equiv netlist: $count $name left out"
}

write_verilog -remove_cells [dict keys $physical] $::env(EQUIV_NETLIST)
