# Hand-off views of one level at one corner, read back as integration reads them

set level $::env(LEVEL)
set corner $::env(CORNER)
set folder $::env(VIEWS_DIR)
set with_lef [expr {[info commands ord::get_db] ne ""}]
set tool [expr {$with_lef ? "openroad" : "sta"}]
set failures 0

proc fail {text} {
  puts "FAIL $::level $::corner $::tool: $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "check_views: FAIL $::level $::corner $::tool, $::failures failures"
    exit 1
  }
  puts "check_views: PASS $::level $::corner $::tool"
  exit 0
}

# Ports: name, direction, width and the clock of the budget
set ports(rodna_mxu) {
  clk in 1 {} rst_n in 1 {}
  opa_valid in 1 clk opa_data in 168 clk opa_ready out 1 clk
  opb_valid in 1 clk opb_data in 261 clk opb_ready out 1 clk
  res_valid out 1 clk res_data out 518 clk res_ready in 1 clk
  pclk in 1 {} preset_n in 1 {}
  apb_psel in 1 pclk apb_penable in 1 pclk apb_pwrite in 1 pclk apb_paddr in 12 pclk
  apb_pwdata in 32 pclk apb_prdata out 32 pclk apb_pready out 1 pclk apb_pslverr out 1 pclk
  scan_en in 1 clk scan_in in 16 clk scan_out out 16 clk
}
set ports(mxu_tile) {
  clk in 1 {} rst_n in 1 clk
  upd_valid in 1 clk upd_shift in 10 clk a_mant in 32 clk b_mant in 64 clk
  drain_valid in 1 clk drain_row in 1 clk
  out_valid out 1 clk out_mant out 128 clk out_lsc out 5 clk out_sat out 1 clk
  scan_en in 1 clk scan_in in 4 clk scan_out out 4 clk
}
set groups(rodna_mxu) {opa_ opb_ res_ apb_ scan_}
set groups(mxu_tile) {a_mant b_mant upd_ drain_ out_ scan_ rst_n}
set clocks(rodna_mxu) {clk 1.01725 pclk 10.0}
set clocks(mxu_tile) {clk 1.01725}

# The last chain of the top shifts on pclk
set bit_clocks(rodna_mxu) {scan_in[15] pclk scan_out[15] pclk}
set bit_clocks(mxu_tile) {}

# Layers that the abstract must block, and those it must leave to the top
set blocked_layers(rodna_mxu) {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set open_layers(rodna_mxu) {}
set blocked_layers(mxu_tile) {M1 M2 M3 M4 M5 M6}
set open_layers(mxu_tile) {M7 M8 M9}

if {![info exists ports($level)]} {
  fail "no port list for level $level"
  finish
}

# Port bits
set bits {}
foreach {name direction width clock} $ports($level) {
  if {$width == 1} {
    dict set bits $name [list $direction $clock]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set bits "$name\[$bit\]" [list $direction $clock]
    }
  }
}
foreach {name clock} $bit_clocks($level) {
  dict set bits $name [list [lindex [dict get $bits $name] 0] $clock]
}

# Files
set lib $folder/${level}_[string tolower $corner].lib
set lef $folder/$level.lef
set files [list $lib]
if {$with_lef} {
  set tech_lef [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "FLOW_HOME"}]/platforms/asap7/lef/asap7_tech_1x_201209.lef
  lappend files $tech_lef $lef
}
foreach file $files {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {$failures} {
  finish
}

# Abstract
if {$with_lef} {
  if {[catch {read_lef $tech_lef; read_lef $lef} message]} {
    fail "LEF does not load: $message"
    finish
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "no macro $level in $lef"
    finish
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "LEF %s: class %s, %.3f by %.3f um" $level [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

  set signal_layers {}
  set found {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      puts "LEF $level: $type pin $name on [lsort -unique $layers]"
      dict set found $type $name
      continue
    }
    if {![dict exists $bits $name]} {
      fail "pin $name of the LEF is no port of $level"
      continue
    }
    set want [dict get {in INPUT out OUTPUT} [lindex [dict get $bits $name] 0]]
    if {[$mterm getIoType] ne $want} {
      fail "pin $name is [$mterm getIoType] in the LEF, not $want"
    }
    if {![llength $layers]} {
      fail "pin $name has no shape in the LEF"
    }
    lappend signal_layers {*}$layers
    dict set found SIGNAL $name 1
  }
  foreach name [dict keys $bits] {
    if {![dict exists $found SIGNAL $name]} {
      fail "pin $name missing from the LEF"
    }
  }
  foreach type {POWER GROUND} {
    if {![dict exists $found $type]} {
      fail "no $type pin in the LEF"
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  foreach layer $blocked_layers($level) {
    if {$layer ni $blocked} {
      fail "layer $layer is not blocked in the LEF"
    }
  }
  foreach layer $open_layers($level) {
    if {$layer in $blocked} {
      fail "layer $layer is blocked in the LEF, but the top routes on it"
    }
  }
  puts "LEF $level: signal pins on [lsort -unique $signal_layers], obstructions on [lsort -dictionary -unique $blocked]"
}

# Timing model
if {[catch {read_liberty $lib} message]} {
  fail "Liberty $lib does not load: $message"
  finish
}
set library ${level}_[string tolower $corner]
set cells [get_lib_cells -quiet $library/$level]
if {![llength $cells]} {
  fail "no cell $library/$level in $lib"
  finish
}
set found {}
foreach pin [get_lib_pins $library/$level/*] {
  if {[$pin is_bus]} continue
  set name [get_name $pin]
  if {![dict exists $bits $name]} {
    fail "port $name of the Liberty is no port of $level"
    continue
  }
  set want [dict get {in input out output} [lindex [dict get $bits $name] 0]]
  if {[get_property $pin direction] ne $want} {
    fail "port $name is [get_property $pin direction] in the Liberty, not $want"
  }
  dict set found $name 1
}
foreach name [dict keys $bits] {
  if {![dict exists $found $name]} {
    fail "port $name missing from the Liberty"
  }
}

# Wrapper: every port of the level on a port of its own
set names {}
set declarations {}
set connections {}
foreach {name direction width clock} $ports($level) {
  lappend names $name
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get {in input out output} $direction] $range$name;"
  lappend connections "    .$name\($name\)"
}
set stream [file tempfile wrapper .v]
puts $stream "module ${level}_wrapper ([join $names {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $level u_macro (\n[join $connections ,\n]\n  );"
puts $stream "endmodule"
close $stream
set linked [catch {
  read_verilog $wrapper
  link_design ${level}_wrapper
} message]
file delete $wrapper
if {$linked} {
  fail "wrapper does not link: $message"
  finish
}

# Clocks in the library's time unit, asynchronous to each other as in the
# constraints
set unit [sta::time_ui_sta 1.0]
set suffix [dict get {1e-12 ps 1e-09 ns} [format %.0e $unit]]
foreach {clock period} $clocks($level) {
  create_clock -name $clock -period [expr {$period * 1e-9 / $unit}] [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Clock pin latency from the model's clock tree paths
set insertion {}
foreach {clock period} $clocks($level) {
  sta::with_output_to_variable report \
    [list report_clock_latency -include_internal_latency -clock $clock -digits 1]
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $report -> early late]
      || ($early == 0 && $late == 0)} {
    fail "no clock tree latency at pin $clock in the Liberty"
    dict set insertion $clock 0.0
    continue
  }
  dict set insertion $clock [expr {($early + $late) / 2}]
  puts "latency $level $corner $clock: min $early $suffix, max $late $suffix (rising edge at the pin)"
}

# Port delays of a tenth of the period, against a virtual clock that stands
# for the chip's registers. The chip balances its tree to the model's
# insertion, so the virtual clock gets the midway latency at the pin.
set groups_by_clock {}
foreach {clock period} $clocks($level) {
  set chip ${clock}_chip
  create_clock -name $chip -period [get_property [get_clocks $clock] period]
  set_clock_latency [dict get $insertion $clock] [get_clocks $chip]
  lappend groups_by_clock -group [list $clock $chip]
}
if {[llength $groups_by_clock] > 2} {
  set_clock_groups -asynchronous {*}$groups_by_clock
}
dict for {name settings} $bits {
  lassign $settings direction clock
  if {$clock eq ""} continue
  set delay [expr {0.1 * [get_property [get_clocks $clock] period]}]
  if {$direction eq "in"} {
    set_input_delay $delay -clock ${clock}_chip [get_ports $name]
  } else {
    set_output_delay $delay -clock ${clock}_chip [get_ports $name]
  }
}

# One setup and one hold path through each group, each way
proc path_line {ends} {
  set end [lindex $ends 0]
  format "%s -> %s, slack %.1f" [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [get_property $end slack]
}

foreach group $groups($level) {
  foreach direction {in out} {
    set members {}
    dict for {name settings} $bits {
      if {[string match $group* $name] && [lindex $settings 0] eq $direction} {
        lappend members $name
      }
    }
    if {![llength $members]} continue
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set line {}
    foreach delay {max min} {
      set ends [find_timing_paths $side [get_ports $members] -path_delay $delay -sort_by_slack -group_path_count 1]
      if {![llength $ends]} {
        fail "no path through ${group}* [expr {$direction eq "in" ? "inputs" : "outputs"}] ($delay)"
        continue
      }
      lappend line "[dict get {max setup min hold} $delay] [path_line $ends]"
    }
    if {[llength $line] == 2} {
      puts "path $level $corner ${group}* $direction: [join $line {; }]"
    }
  }
}

# A path launched by each clock
foreach {clock period} $clocks($level) {
  set ends [find_timing_paths -from [get_clocks [list $clock ${clock}_chip]] -path_delay max -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    fail "no path launched by $clock"
    continue
  }
  puts "path $level $corner clock $clock: setup [path_line $ends]"
}

finish
