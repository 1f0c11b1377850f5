# Crosstalk session: one level (XT_LEVEL tile, top or flat), one corner
# (XT_CORNER SS or FF) and one mode (XT_MODE func or shift), timed on an
# extraction with coupling capacitance, twice: with the router's coupling
# model and without it (hook crosstalk_timing, which names the model's
# terms). Every other term is equal in both runs, so that the difference
# between them is what switching neighbours do and nothing else. The
# router's own commands are in the hooks (coupled_extraction,
# crosstalk_timing, report_couplings); a session without them stops.
#
# Inputs: XT_TILE_DEF and XT_TOP_DEF (routed layouts), XT_TILE_LEF (the
# tile's abstract), XT_TILE_LIB (the tile's timing view at the corner, for
# the top alone), XT_TILE_NETLIST, XT_TOP_NETLIST, XT_TILE_SPEF and
# XT_TOP_SPEF (for flat timing), XT_SDC and XT_OUT (folder of results).
# Results: summary.txt, endpoints_<run>_<kind>.txt (every endpoint below
# 0 ps), arrivals_<run>.tsv (each pin's worst late and early arrival),
# pins.tsv (each pin's net, direction, cell and clock flag), glitch.txt
# and slews.tsv (each driver's slowest and fastest edge).

source flow/lib.tcl
foreach hook {coupled_extraction crosstalk_timing report_couplings} {
  if {[info commands ::hook::$hook] eq ""} {
    error "crosstalk: the router's hook $hook is missing"
  }
}

set level $::env(XT_LEVEL)
set corner $::env(XT_CORNER)
set folder $::env(XT_OUT)
file mkdir $folder

foreach lib [kit_liberty $corner {LVT RVT SLVT}] {
  read_liberty $lib
}

# The tile and the top are extracted here from their routed layouts, with
# every coupling kept by pairs of nets (hook coupled_extraction),
# so that the model sees the wires around each net. Flat timing reads both
# levels' SPEF files with their couplings, as crosstalk_extract.tcl writes
# them; the top's extraction sees the tiles only as their abstract, so
# couplings from its wires to the tiles' own wires are in neither file.
proc extract_layout {def} {
  foreach lef [kit_lef {LVT RVT SLVT}] {
    read_lef $lef
  }
  if {$::env(XT_TILE_LEF) ne ""} {
    read_lef $::env(XT_TILE_LEF)
  }
  read_def $def
  source $::kit_dir/setRC.tcl
  run_hook coupled_extraction $::kit_dir/rcx_patterns.rules
}
switch $level {
  tile {
    extract_layout $::env(XT_TILE_DEF)
  }
  top {
    read_liberty $::env(XT_TILE_LIB)
    extract_layout $::env(XT_TOP_DEF)
  }
  flat {
    read_verilog $::env(XT_TILE_NETLIST)
    read_verilog $::env(XT_TOP_NETLIST)
    link_design rodna_mxu
    set tiles [get_cells -filter "ref_name == mxu_tile"]
    if {[llength $tiles] != 16} {
      error "crosstalk: [llength $tiles] tiles linked, not 16"
    }
    read_spef -keep_capacitive_coupling $::env(XT_TOP_SPEF)
    foreach tile $tiles {
      read_spef -keep_capacitive_coupling -path [get_full_name $tile] $::env(XT_TILE_SPEF)
    }
  }
  default {
    error "crosstalk: unknown level $level"
  }
}

# Constraints as sign-off reads them: after the parasitics, so that the port
# budgets count from the mean register arrival on extracted wires.
set ::env(SIGNOFF_MODE) $::env(XT_MODE)
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]

set stream [open $folder/summary.txt w]
puts $stream "level $level"
puts $stream "corner $corner"
puts $stream "mode $::env(XT_MODE)"
puts $stream "leaf_instances [sta::network_leaf_instance_count]"
run_hook report_couplings {} $folder/couplings.txt

set pins [get_pins -hierarchical *]
set ports [get_ports *]
puts $stream "pins [llength $pins]"

# Each pin's net, direction, cell and whether it carries a clock
set connections [open $folder/pins.tsv w]
foreach pin $pins {
  # A pin on no net (a spare cell's open output) has no net name or clock flag.
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [catch {get_full_name $net} netname]} {
    set netname -
    set clock 0
  } else {
    set clock [get_property $pin is_clock]
  }
  set inst [get_property $pin instance]
  set cell [expr {$inst eq "" ? "-" : [get_property $inst ref_name]}]
  puts $connections [join [list [get_full_name $pin] $netname [get_property $pin direction] \
    $cell $clock [get_property $pin is_hierarchical]] "\t"]
}
foreach port $ports {
  puts $connections [join [list [get_full_name $port] [get_full_name $port] [get_property $port direction] \
    port 0 0] "\t"]
}
close $connections

proc worst {object kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $object arrival_${kind}_$edge]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return -
  }
  if {$kind eq "max"} {
    return [format %.3f [tcl::mathfunc::max {*}$values]]
  }
  return [format %.3f [tcl::mathfunc::min {*}$values]]
}

proc timed_run {name} {
  global folder stream pins ports
  puts $stream "${name}_setup_wns_ps [format %.3f [worst_slack -max]]"
  puts $stream "${name}_setup_failing_ends [sta::endpoint_violation_count max]"
  puts $stream "${name}_hold_wns_ps [format %.3f [worst_slack -min]]"
  puts $stream "${name}_hold_failing_ends [sta::endpoint_violation_count min]"
  report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $folder/endpoints_${name}_setup.txt
  report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $folder/endpoints_${name}_hold.txt
  report_checks -path_delay max -group_path_count 5 -fields {capacitance slew net} -digits 2 \
    > $folder/paths_${name}_setup.txt
  report_checks -path_delay min -group_path_count 5 -fields {capacitance slew net} -digits 2 \
    > $folder/paths_${name}_hold.txt
  set arrivals [open $folder/arrivals_$name.tsv w]
  foreach pin $pins {
    if {[get_property $pin is_hierarchical]} continue
    puts $arrivals "[get_full_name $pin]\t[worst $pin max]\t[worst $pin min]"
  }
  foreach port $ports {
    puts $arrivals "[get_full_name $port]\t[worst $port max]\t[worst $port min]"
  }
  close $arrivals
}

# Nets on which a glitch alone changes state, at the tile and the top: the
# clock network, the asynchronous resets from their ports (through
# repeaters) up to the synchronizers, and the synchronizers' inputs. Each
# gets its routing rule, its capacitances and its couplings by aggressor.
proc repeater {cell} {
  return [regexp {^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7} $cell]
}
set glitch_nets {}
if {$level ne "flat"} {
  # The clock network, traced back from the registers' clock pins through
  # repeaters and clock gates to the ports
  set front {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![catch {get_full_name $net}]} {
      lappend front $net
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set name [get_full_name $net]
      if {[dict exists $glitch_nets $name]} continue
      dict set glitch_nets $name clock
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_property $driver instance]
        set cell [get_property $inst ref_name]
        if {[regexp {^ICG} $cell]} {
          set inputs [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
        } elseif {[repeater $cell]} {
          set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
        } else {
          set inputs {}
        }
        foreach input $inputs {
          set onward [get_nets -quiet -of_objects $input]
          if {$onward ne "" && ![catch {get_full_name $onward}]} {
            lappend next $onward
          }
        }
      }
    }
    set front $next
  }
  foreach port {clk pclk} {
    if {[llength [get_ports -quiet $port]]} {
      dict set glitch_nets $port clock
    }
  }
  set front {}
  foreach port {rst_n preset_n} {
    if {[llength [get_ports -quiet $port]] && $level eq "top"} {
      lappend front [get_nets $port]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      dict set glitch_nets [get_full_name $net] reset
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_property $load instance]
        if {![repeater [get_property $inst ref_name]]} continue
        foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          set onward [get_nets -quiet -of_objects $out]
          if {$onward ne "" && ![catch {get_full_name $onward}]} {
            lappend next $onward
          }
        }
      }
    }
    set front $next
  }
  if {$level eq "top"} {
    foreach pin [get_pins -quiet -hierarchical *sync.first_stage*/D] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && ![catch {get_full_name $net}]} {
        dict set glitch_nets [get_full_name $net] synchronizer
      }
    }
  }
}
close [open $folder/glitch.txt w]
dict for {name kind} $glitch_nets {
  set rule -
  set dbnet [[ord::get_db_block] findNet $name]
  if {$dbnet ne "NULL" && [$dbnet getNonDefaultRule] ne "NULL"} {
    set rule [[$dbnet getNonDefaultRule] getName]
  }
  set out [open $folder/glitch.txt a]
  puts $out "GLITCH $kind $name $rule"
  close $out
  report_net -digits 4 [get_nets $name] >> $folder/glitch.txt
  run_hook report_couplings $name $folder/glitch.txt
}
puts $stream "glitch_nets [dict size $glitch_nets]"

# Crosstalk terms off, then on
run_hook crosstalk_timing 0
timed_run quiet

# Slews at every driver, for the glitch estimate: the victim's slowest edge
# gives its driver's holding time constant, an aggressor's fastest edge how
# sharply it throws its neighbours.
proc slew {object kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $object slew_${kind}_$edge]
    if {[string is double -strict $value] && $value == $value} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return -
  }
  return [format %.3f [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]]
}
if {$level ne "flat"} {
  set slews [open $folder/slews.tsv w]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [catch {get_full_name $net} netname]} continue
    puts $slews "$netname\t[slew $pin max]\t[slew $pin min]"
  }
  foreach port $ports {
    if {[get_property $port direction] ne "input"} continue
    puts $slews "[get_full_name $port]\t[slew $port max]\t[slew $port min]"
  }
  close $slews
}

run_hook crosstalk_timing 1
timed_run coupled

puts $stream "complete 1"
close $stream
