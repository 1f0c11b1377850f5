# Kit files and checks for the tile and the top

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_tap TAPCELL_ASAP7_75t_L

# Liberty of one corner (SS, TT or FF) for the given threshold flavours.
# The first flavour's files come first, since the first file read sets the units.
proc kit_liberty {corner flavours} {
  set files {}
  foreach flavour $flavours {
    foreach {family date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      set stem $::kit_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$date
      lappend files {*}[glob $stem.lib*]
    }
  }
  return $files
}

proc kit_lef {flavours} {
  set files [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $flavours {
    set tag [string map {VT {}} $flavour]
    lappend files $::kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

# Cells kept out of synthesis and layout: the weak xp sizes, latches, flops
# without a scan twin or with an asynchronous control, and scan flops in
# synthesis, since they are swapped in after the floorplan. Registers and
# clock gates stay in the first flavour. A level with reset synchronizers
# passes async_flops 1 to keep the flop with asynchronous set and reset, in
# the first flavour only.
proc kit_dont_use {flavours step {async_flops 0}} {
  set cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDFL*}
  if {!$async_flops} {
    lappend cells DFFASRHQN*
  }
  if {$step eq "synthesis"} {
    lappend cells SDF*
  }
  foreach flavour [lrange $flavours 1 end] {
    set suffix [dict get {LVT L RVT R SLVT SL} $flavour]
    foreach family {DFFHQN DFFASRHQN SDFH ICG} {
      lappend cells ${family}*_ASAP7_75t_$suffix
    }
  }
  return $cells
}

# Tool hooks: a file named by FLOW_HOOKS may define procs hook::NAME, which
# the flow calls at its named steps.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc run_hook {name args} {
  if {[info commands ::hook::$name] ne ""} {
    ::hook::$name {*}$args
  }
}

# Constraints, with a count of the objects that they name and that do not exist
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set ::unmatched_constraints [regexp -all -line {^.*(STA-0366|not found).*$} $text]
}

# Stage checks

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  return $open
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr bad
      puts "illegal macro: [$inst getName] [$inst getPlacementStatus]"
    }
  }
  return $bad
}

# Inputs that start a maximum delay or a false path in the constraints, so
# that they are timed as asynchronous (resets) and need no input delay
proc asynchronous_inputs {} {
  close [file tempfile path .sdc]
  write_sdc -no_timestamp $path
  set stream [open $path]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  file delete $path
  set names {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(set_max_delay|set_false_path)\M} $line]} continue
    if {![regexp {\-from\s+(.*?)(\s+-to\M|\s+-through\M|$)} $line -> from]} continue
    foreach {all braced bare} [regexp -all -inline {get_ports\s+(?:\{([^\}]*)\}|([^\]\s]+))} $from] {
      lappend names {*}$braced {*}$bare
    }
  }
  return [lsort -unique $names]
}

# Fails the stage on an unconstrained endpoint or any other gap that
# check_setup finds, a constraint that matched nothing, an illegal macro or an
# open supply pin. An input without an input delay passes where the
# constraints time it as asynchronous.
proc check_stage {} {
  utl::redirectStringBegin
  check_setup -verbose
  set setup [string trim [utl::redirectStringEnd]]

  set asynchronous [asynchronous_inputs]
  set sections {}
  foreach line [split $setup \n] {
    if {[string match Warning* $line]} {
      lappend sections [list $line]
    } elseif {[llength $sections]} {
      lset sections end [concat [lindex $sections end] [list $line]]
    }
  }
  set gaps 0
  foreach section $sections {
    set head [lindex $section 0]
    set items [lrange $section 1 end]
    if {[string match {*missing set_input_delay*} $head]} {
      set kept {}
      foreach item $items {
        set name [string trim $item]
        if {$name in $asynchronous} {
          puts "stage check: input $name is timed as asynchronous"
        } else {
          lappend kept $item
        }
      }
      if {![llength $kept]} continue
      set items $kept
    }
    incr gaps
    puts [join [concat [list $head] $items] \n]
  }

  set macros [check_macros]
  set supplies [check_supplies]
  puts "stage check: $gaps constraint gaps, $::unmatched_constraints unmatched constraints, $macros illegal macros, $supplies open supply pins"
  if {$gaps || $::unmatched_constraints || $macros || $supplies} {
    error "stage check failed"
  }
}

# Stage results: database, DEF and netlist
proc write_stage {stem} {
  file mkdir [file dirname $stem]
  write_db $stem.odb
  write_def $stem.def
  write_verilog $stem.v
}

# Timing and size reports of a stage, at the corner loaded
proc report_stage {folder} {
  file mkdir $folder
  report_checks -path_delay max -group_path_count 100 -fields {slew cap fanout} -digits 1 > $folder/setup_paths.txt
  report_checks -path_delay max -group_path_count 2000 -format end -digits 1 > $folder/setup_ends.txt
  report_checks -path_delay min -group_path_count 100 -format end -digits 1 > $folder/hold_ends.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits.txt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set lines [list \
    "setup_wns_ps [format %.1f [worst_slack -max]]" \
    "setup_tns_ps [format %.1f [total_negative_slack -max]]" \
    "setup_failing_ends [sta::endpoint_violation_count max]" \
    "hold_wns_ps [format %.1f [worst_slack -min]]" \
    "cells $cells" \
    "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]" \
    "cell_area_um2 [format %.1f $area]" \
    "tap_area_um2 [format %.1f $tap_area]" \
    "core_side_um [format %.3f [expr {[$core dx] / double($dbu)}]]" \
    "die_side_um [format %.3f [expr {[[$block getDieArea] dx] / double($dbu)}]]" \
    "utilization_pct [format %.2f [expr {100.0 * ($area + $tap_area) / $core_area}]]"]
  set stream [open $folder/summary.txt w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}

# Clock tree reports: skew, and the mean insertion delay at each corner
proc report_tree {folder} {
  file mkdir $folder
  report_clock_skew -digits 1 > $folder/clock_skew.txt
  set stream [open $folder/clock_tree.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner [sta::corners] {
      set line "clock $name corner [$corner name] insertion_ps [format %.1f [mean_clock_arrival $name [$corner name]]]"
      puts $stream $line
      puts $line
    }
  }
  close $stream
}

# Routes the nets listed in a file again from M2 up, after their wires are
# taken out, so that no router piece on M1 is left on them. Each line of the
# file names a net and says which run found what on it.
proc route_again {list top_layer report} {
  set names {}
  set stream [open $list]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend names [lindex $line 0]
  }
  close $stream
  if {![llength $names]} return
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_again: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report -verbose 0
  puts "route_again: [llength $names] nets routed again"
}

# Nets on which a glitch alone changes state: the clock network, traced back
# from the registers' clock pins through repeaters and clock gates; the
# asynchronous resets from their ports, through repeaters, up to the
# synchronizers; and the synchronizers' inputs. The route stages give them
# double spacing (specification, section Signal integrity).
proc glitch_sensitive_nets {} {
  set block [ord::get_db_block]
  set repeater {^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7}
  set found [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $found [$net getName]]} continue
      dict set found [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input NULL
        if {[string match ICG* $master]} {
          set input [$inst findITerm CLK]
        } elseif {[regexp $repeater $master]} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  set front {}
  # The top's resets are asynchronous up to its synchronizers; the tile's
  # comes from them.
  if {[$block findBTerm preset_n] ne "NULL"} {
    foreach port {rst_n preset_n} {
      set bterm [$block findBTerm $port]
      if {[$bterm getNet] ne "NULL"} {
        lappend front [$bterm getNet]
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $found [$net getName]]} continue
      dict set found [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $repeater [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  foreach inst [$block getInsts] {
    if {![string match *sync.first_stage* [$inst getName]]} continue
    set iterm [$inst findITerm D]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set found [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  return [dict values $found]
}

proc space_glitch_sensitive_nets {} {
  set nets [glitch_sensitive_nets]
  # Double spacing at the layer's own width, the form of the tree builder's
  # own rule, which the tree's upper nets keep. A wider wire would couple
  # more to the wires that cross it.
  create_ndr -name glitch_space -spacing *2
  set spaced 0
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} continue
    assign_ndr -ndr glitch_space -net [$net getName]
    incr spaced
  }
  puts "route: $spaced of [llength $nets] glitch-sensitive nets take double spacing, the others keep the tree's rule"
}
