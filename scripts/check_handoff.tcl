# Hand-off views read back by the open tools

# Each session writes what the tool read, one record a line, and closes with "end".
# A session that stops early leaves no "end", and the caller fails the view.
set out [open $::env(CHECK_RECORDS) w]
proc record {args} {
  puts $::out [join $args " "]
  flush $::out
}

proc read_libraries {} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}

# Read the cell libraries outside the caught messages, since the kit's own warn on reading
proc read_netlist {} {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_DESIGN)
}

# Run a command with its messages caught, and record each warning and error
proc caught {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      record message $label $line
    }
  }
  if {$failed} {
    record message $label "Error: $message"
  }
  return $failed
}

switch $::env(CHECK_KIND) {
  lef {
    # Masters as the database reads them
    read_lef $::env(CHECK_TECH_LEF)
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    set db [ord::get_db]
    set units [[$db getTech] getDbUnitsPerMicron]
    foreach name $::env(CHECK_MASTERS) {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        record missing $name
        continue
      }
      set width [expr {[$master getWidth] / double($units)}]
      set height [expr {[$master getHeight] / double($units)}]
      record master $name $width $height [llength [$master getMTerms]]
    }
  }

  liberty {
    # Ports and arcs of the one cell
    if {[caught liberty {read_liberty $::env(CHECK_LIBERTY)}]} {
      record end
      exit 1
    }
    set cells [get_lib_cells -quiet */$::env(CHECK_DESIGN)]
    record cells [llength $cells]
    set cell [lindex $cells 0]
    foreach port [get_lib_pins -quiet $::env(CHECK_DESIGN)/*] {
      set bits [list $port]
      if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [$members next]
        }
        $members finish
      }
      foreach bit $bits {
        record port [get_name $bit] [get_property $bit direction] [get_property $bit is_clock]
      }
    }
    # The clock tree arcs have no from port
    foreach arcs [$cell timing_arc_sets] {
      set from [$arcs from]
      record arc [expr {$from eq "NULL" ? "-" : [get_name $from]}] [get_name [$arcs to]] \
        [string map {" " _} [$arcs role]]
    }
  }

  netlist {
    # Ports of the linked netlist, and the drivers that the parasitics leave out
    read_libraries
    if {[caught netlist read_netlist]} {
      record end
      exit 1
    }
    # A port's net carries its name, and -1 stands for a net not found
    foreach port [get_ports *] {
      set net [get_nets -quiet [get_full_name $port]]
      set pins [expr {$net eq "" ? -1 : [llength [get_pins -quiet -of_objects $net]]}]
      record port [get_full_name $port] [get_property $port direction] $pins
    }
    if {[caught spef {read_spef $::env(CHECK_SPEF)}]} {
      record end
      exit 1
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation - listed]} {
      record message spef "Error: annotation report not understood"
      set listed -1
    }
    record unannotated_listed $listed
    regexp {Found (\d+) partially unannotated drivers} $annotation - partial
    record partially_unannotated [expr {[info exists partial] ? $partial : -1}]

    # Count only drivers whose net has a load
    # Adders leave their CON output on a net of its own, which has no wire to extract.
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        record unannotated $name unknown
        continue
      }
      if {$net eq ""} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] > 0} {
        record unannotated $name loaded
      }
    }
  }

  sdc {
    # Read the file with the final netlist, and list the endpoints it leaves free
    read_libraries
    if {[caught netlist read_netlist]} {
      record end
      exit 1
    }
    caught sdc {read_sdc $::env(CHECK_SDC)}
    record clocks [llength [all_clocks]]
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set report [sta::redirect_string_end]
    set count 0
    regexp {There (?:are|is) (\d+) unconstrained endpoints?} $report - count
    record unconstrained $count
    set listing 0
    foreach line [split $report "\n"] {
      if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
      } elseif {$listing && [string trim $line] ne "" && $count <= 20} {
        record endpoint [string trim $line]
      }
    }
  }

  arcs {
    # Port paths of the routed layout, timed as the views are written
    read_libraries
    if {[caught netlist read_netlist]} {
      record end
      exit 1
    }
    if {[caught spef {read_spef $::env(CHECK_SPEF)}]} {
      record end
      exit 1
    }
    set ::ofb_mode abstract
    if {[caught constraints {source $::env(CHECK_CONSTRAINTS)}]} {
      record end
      exit 1
    }
    set_propagated_clock [all_clocks]
    set bound $::env(CHECK_BOUND)

    # Times go out in seconds, and a path delay end has no clock edge
    proc path_record {kind name direction ends} {
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set first [[$end path] start_path]
        set edge [$end target_clk_edge]
        set clock [expr {$edge eq "NULL" ? "-" : [get_name [$edge clock]]}]
        record $kind $name $direction [string map {" " _} [$end check_role]] $clock [$end is_path_delay] \
          [$first arrival] [$end data_arrival_time] [$end data_required_time] \
          [$end target_clk_delay] [$end margin] [get_full_name [$first pin]]
      }
      if {$ends eq ""} {
        record $kind $name $direction none
      }
    }

    # Each input group at once, since a search from every input alone takes hours at the top
    # The worst end of each path group is the worst arc of the group's ports on its clock,
    # because they share their input delay.
    foreach line [split $::env(CHECK_GROUPS) "\n"] {
      if {[llength $line] < 2} {
        continue
      }
      set ports [get_ports [lrange $line 1 end]]
      path_record worst [lindex $line 0] input [find_timing_paths -from $ports -path_delay $bound]
    }

    # Every port of a group, or the one with the view's worst arc, passing over ports without an input delay
    foreach line [split $::env(CHECK_PORTS) "\n"] {
      foreach name [lrange $line 2 end] {
        set ends [find_timing_paths -from [get_ports $name] -path_delay $bound]
        if {$ends ne ""} {
          path_record path $name input $ends
          if {[lindex $line 1] eq "first"} {
            break
          }
          continue
        }
        set free [find_timing_paths -from [get_ports $name] -path_delay $bound -unconstrained]
        if {$free ne "" && [get_property [lindex $free 0] startpoint_clock] in {"" NULL}} {
          record unbudgeted $name
        } else {
          record path $name input none
        }
      }
    }

    # Every output, with its load
    foreach port [get_ports *] {
      if {[get_property $port direction] ne "output"} {
        continue
      }
      set name [get_full_name $port]
      record load $name [sta::port_ext_pin_cap $port $bound]
      path_record path $name output [find_timing_paths -to $port -path_delay $bound]
    }
  }
}

record end
close $out
