# ============================================================================
# check_clocks.tcl   Clock arrivals, trunk rule and clock-path slew
# ============================================================================

set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL: $text"
}

proc give_up {text} {
  puts "FAIL: $text"
  puts "check_clocks FAIL: $text"
  exit 1
}

proc note {text} {
  puts "note: $text"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "$name is not set"
  }
  return $default
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set def_file   [setting CLOCK_DEF]
set corner     [setting CLOCK_CORNER]
set sdc_file   [setting CLOCK_SDC]
set spef_file  [setting CLOCK_SPEF none]
set platform   [setting PLATFORM_DIR]
set kit        [setting PDK_ROOT]/ihp-sg13g2/libs.ref

set macro_cells {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Trunks from the clock pins to the first buffer level
set trunk_ports    [setting CLOCK_TRUNK_PORTS "clk pclk tck"]
set trunk_layers   {Metal4 Metal5}
set trunk_factor   2.0
# Off-rule pieces up to this length are the router's access to a pin
set pin_access_um  1.0

puts "layout $def_file, corner $corner, constraints $sdc_file"

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

foreach lef [concat sg13g2_tech.lef sg13g2_stdcell.lef [lmap cell $macro_cells {string cat $cell .lef}]] {
  if {![file exists $platform/lef/$lef]} {
    give_up "no $lef under $platform/lef"
  }
  read_lef $platform/lef/$lef
}

set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
if {![file exists $cell_lib]} {
  give_up "no cell Liberty for corner $corner ($cell_lib)"
}
read_liberty $cell_lib

# The kit's memories have no view at -40 C; the view at the same process and
# supply stands in, with a note
foreach cell $macro_cells {
  set lib $kit/sg13g2_sram/lib/${cell}_$corner.lib
  if {![file exists $lib]} {
    if {![regexp {^([a-z]+_[0-9p]+V)_} $corner -> stem]} {
      give_up "corner name $corner is not PROCESS_VOLTAGE_TEMPERATURE"
    }
    set found [glob -nocomplain $kit/sg13g2_sram/lib/${cell}_${stem}_*.lib]
    if {[llength $found] != 1} {
      give_up "no Liberty of $cell for corner $corner"
    }
    set lib [lindex $found 0]
    note "$cell has no $corner view, [file tail $lib] stands in"
  }
  read_liberty $lib
}

if {![file exists $def_file]} {
  give_up "no layout $def_file"
}
if {[catch {read_def $def_file} message]} {
  give_up "cannot read $def_file: $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Clock-path slew limits are recorded as the constraints set them
set clock_path_limits {}
rename set_max_transition _check_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list _check_set_max_transition {*}$args]
}

set ::clock_tree_built 1
if {![file exists $sdc_file]} {
  give_up "no constraints $sdc_file"
}
set status [catch {read_sdc $sdc_file} message]
rename set_max_transition {}
rename _check_set_max_transition set_max_transition
if {$status} {
  give_up "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

if {$spef_file ne "none" && [file exists $spef_file]} {
  if {[catch {read_spef $spef_file} message]} {
    give_up "cannot read $spef_file: $message"
  }
  puts "parasitics $spef_file"
  set wires extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  note "no extracted parasitics ($spef_file), wires estimated from placement"
  set wires estimated
}

# Limit per clock name, the smallest one that names it
array set slew_limit {}
foreach call $clock_path_limits {
  set value ""
  set objects {}
  foreach word $call {
    if {[string match -* $word]} {
      continue
    }
    if {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      lappend objects {*}$word
    }
  }
  if {$value eq "" || [llength $objects] == 0} {
    give_up "cannot read set_max_transition $call"
  }
  foreach object $objects {
    if {[catch {get_property $object name} name] || [llength [get_clocks -quiet $name]] == 0} {
      give_up "set_max_transition -clock_path names $object, which is not a clock"
    }
    if {![info exists slew_limit($name)] || $value < $slew_limit($name)} {
      set slew_limit($name) $value
    }
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_property $clock name}]
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "port $port has no net"
  }
  return [get_nets [[$bterm getNet] getName]]
}

# Insertion delay at a register's rising clock pin. Where the tree inverts,
# the rising edge there comes from the source's falling edge, and that pin's
# rise arrival is the later of its two by nearly half a period.
proc insertion {pin source} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise > $fall} {
    return [expr {$rise - [get_property $source arrival_max_fall]}]
  }
  return [expr {$rise - [get_property $source arrival_max_rise]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set figures {}
puts ""
puts [format "%-6s %9s %8s %8s %8s %8s %9s %9s" clock registers min_ns mean_ns max_ns skew_ns slew_ps limit_ps]
array set register_arrival {}
set macro_pins {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set source [get_property $clock sources]
  if {[llength $source] != 1} {
    fault "clock $name has [llength $source] sources"
    continue
  }
  if {[llength [get_ports -quiet [get_full_name $source]]] == 1} {
    set nets [list [port_net [get_full_name $source]]]
  } else {
    set nets [list [get_nets -of_objects $source]]
  }

  # Walk the tree through every cell whose output carries this clock
  set tree {}
  set leaves {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[lsearch -exact [clock_names $pin] $name] < 0} {
        continue
      }
      lappend tree $pin
      set cell [get_cells -of_objects $pin]
      set passes 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[lsearch -exact [clock_names $output] $name] >= 0} {
          set passes 1
          set key [get_full_name $output]
          if {![dict exists $seen $key]} {
            dict set seen $key 1
            lappend tree $output
            lappend nets [get_nets -of_objects $output]
          }
        }
      }
      if {!$passes && [get_property $pin is_register_clock]} {
        if {[get_property $cell is_memory]} {
          lappend macro_pins [list $name [get_full_name $pin] [insertion $pin $source]]
        } else {
          lappend leaves $pin
        }
      }
    }
  }
  if {[llength $leaves] == 0} {
    fault "clock $name reaches no register"
    continue
  }

  set arrivals {}
  foreach pin $leaves {
    set delay [insertion $pin $source]
    lappend arrivals $delay
    set register_arrival($name,[get_full_name [get_cells -of_objects $pin]]) $delay
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]

  set worst_slew 0.0
  set worst_pin ""
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set limit_text [expr {[info exists slew_limit($name)] ? [format %.0f [expr {1000 * $slew_limit($name)}]] : "none"}]
  puts [format "%-6s %9d %8.3f %8.3f %8.3f %8.3f %9.0f %9s" $name [llength $leaves] \
    $low [mean $arrivals] $high [expr {$high - $low}] [expr {1000 * $worst_slew}] $limit_text]
  lappend figures [format "%s skew %.3f ns" $name [expr {$high - $low}]]

  if {[info exists slew_limit($name)]} {
    set over 0
    foreach pin $tree {
      set slew [get_property $pin slew_max]
      if {$slew > $slew_limit($name)} {
        if {$over < 10} {
          fault [format "clock %s slew %.0f ps at %s, over the %.0f ps limit" $name \
            [expr {1000 * $slew}] [get_full_name $pin] [expr {1000 * $slew_limit($name)}]]
        }
        incr over
      }
    }
    if {$over > 10} {
      fault "clock $name: $over tree pins over the slew limit in all"
    }
  }
  puts "       [llength $tree] tree pins read, slowest edge at $worst_pin"
}
if {[array size slew_limit] == 0} {
  note "the constraints set no clock-path slew limit, so none is judged"
}

# ----------------------------------------------------------------------------
# Macro clocks against their slices
# ----------------------------------------------------------------------------

puts ""
puts [format "%-46s %-6s %9s %9s %9s %8s" macro clock registers slice_ns macro_ns lead_ns]
set leads {}
foreach entry [lsort -dictionary -index 1 $macro_pins] {
  lassign $entry name pin_name macro_arrival
  set macro [file dirname $pin_name]
  regsub {(\.g_macro\[\d+\])?\.u_sram\.u_macro$} $macro {} slice
  set arrivals {}
  set pattern [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} "$name,$slice."]*
  foreach key [array names register_arrival $pattern] {
    lappend arrivals $register_arrival($key)
  }
  if {[llength $arrivals] == 0} {
    fault "no registers of slice $slice on clock $name for $macro"
    continue
  }
  set slice_arrival [mean $arrivals]
  set lead [expr {$slice_arrival - $macro_arrival}]
  puts [format "%-46s %-6s %9d %9.3f %9.3f %8.3f" $pin_name \
    $name [llength $arrivals] $slice_arrival $macro_arrival $lead]
  lappend leads $lead
  if {$lead <= 0.0} {
    fault [format "%s is clocked %.3f ns after its slice's registers" $macro [expr {-$lead}]]
  }
}
if {[llength $macro_pins] == 0} {
  note "no macro clock pin found"
}
if {[llength $leads] > 0} {
  lappend figures [format "macro lead %.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# Cells that pass a clock on: tree buffers, the test clock muxes and the
# clock gates. Antenna diodes and data loads end there. The walk follows
# the layout, not the timer's clocks, so it reads the same in every mode.
proc clock_stage_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $cell] && ![string match sg13g2_inv* $cell]
        && ![string match *_mux.u_cell [$inst getName]] && ![string match sg13g2_*lgcp* $cell]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }
  }
  return $outputs
}

# The trunk runs from the root pin to the first buffer level, the first
# stage whose output branches. A buffer or mux that only repeats the clock
# to a single next stage, such as a root buffer placed at the pin, does not
# end it, so the long wire behind such a buffer is held to the rule too.
proc trunk_nets {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "clock port $port has no net"
  }
  set trunk [list [$bterm getNet]]
  while {[llength $trunk] <= 8} {
    set stages [clock_stage_outputs [lindex $trunk end]]
    if {[llength $stages] != 1} {
      break
    }
    set next [lindex $stages 0]
    if {[llength [clock_stage_outputs $next]] != 1} {
      break
    }
    lappend trunk $next
  }
  return $trunk
}

# A piece that lies wholly inside a pin shape of its own net on its layer
# is no narrow wire: the router draws its access over the pin, and the pin
# bar at the die edge is wider than the rule
proc inside_pin {net layer_name shape} {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name
            && [$box xMin] <= [$shape xMin] && [$shape xMax] <= [$box xMax]
            && [$box yMin] <= [$shape yMin] && [$shape yMax] <= [$box yMax]
            && min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])
               >= $::trunk_factor * $::min_width($layer_name)} {
          return 1
        }
      }
    }
  }
  return 0
}

foreach layer_name $trunk_layers {
  set layer [$tech findLayer $layer_name]
  set min_width($layer_name)   [$layer getWidth]
  set min_spacing($layer_name) [$layer getSpacing]
}

set trunk_length 0.0
set trunk_count  0
foreach trunk_port $trunk_ports {
  set trunk [trunk_nets $trunk_port]
  incr trunk_count [llength $trunk]
  puts ""
  puts "trunk of $trunk_port: [lmap net $trunk {$net getName}]"
  puts [format "%-12s %-10s %8s %8s %10s %10s" net layer width_um space_um on_rule_um off_rule_um]
  foreach db_net $trunk {
    set name [$db_net getName]
    set rule [$db_net getNonDefaultRule]
    if {$rule eq "NULL"} {
      fault "trunk net $name has no non-default rule"
    }

    array unset on_rule
    array unset off_rule
    array unset rule_text
    foreach layer_name $trunk_layers {
      set on_rule($layer_name) 0.0
      set off_rule($layer_name) 0.0
      if {$rule eq "NULL"} {
        continue
      }
      set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
      if {$layer_rule eq "NULL"} {
        fault "rule [$rule getName] of $name has no entry for $layer_name"
        continue
      }
      set width   [$layer_rule getWidth]
      set spacing [$layer_rule getSpacing]
      if {$width < $trunk_factor * $min_width($layer_name) || $spacing < $trunk_factor * $min_spacing($layer_name)} {
        fault [format "rule of %s on %s is %.3f um wide at %.3f um spacing, under %.1f times %.3f and %.3f um" \
          $name $layer_name [expr {double($width) / $dbu}] [expr {double($spacing) / $dbu}] $trunk_factor \
          [expr {double($min_width($layer_name)) / $dbu}] [expr {double($min_spacing($layer_name)) / $dbu}]]
      }
      set rule_text($layer_name) [list [expr {double($width) / $dbu}] [expr {double($spacing) / $dbu}]]
    }

    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      fault "trunk net $name is not routed"
      continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    set pieces 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        incr pieces
        set layer_name [[$piece cget -layer] getName]
        set dx [expr {double([$shape xMax] - [$shape xMin]) / $dbu}]
        set dy [expr {double([$shape yMax] - [$shape yMin]) / $dbu}]
        set width  [expr {min($dx, $dy)}]
        set length [expr {max($dx, $dy)}]
        set kept [expr {[lsearch -exact $trunk_layers $layer_name] >= 0
                        && ($width >= $trunk_factor * $min_width($layer_name) / double($dbu) - 1e-6
                            || [inside_pin $db_net $layer_name $shape])}]
        set trunk_length [expr {$trunk_length + $length}]
        if {$kept} {
          set on_rule($layer_name) [expr {$on_rule($layer_name) + $length}]
          continue
        }
        if {![info exists off_rule($layer_name)]} {
          set off_rule($layer_name) 0.0
        }
        set off_rule($layer_name) [expr {$off_rule($layer_name) + $length}]
        if {$length > $pin_access_um} {
          fault [format "trunk %s has %.2f um on %s at %.3f um wide, from (%.2f, %.2f)" $name $length \
            $layer_name $width [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
        }
      }
    }
    if {$pieces == 0} {
      fault "trunk net $name has no wire"
    }
    foreach layer_name [lsort [array names off_rule]] {
      set on 0.0
      if {[info exists on_rule($layer_name)]} {
        set on $on_rule($layer_name)
      }
      set rule_width -
      set rule_space -
      if {[info exists rule_text($layer_name)]} {
        lassign [lmap value $rule_text($layer_name) {format %.3f $value}] rule_width rule_space
      }
      puts [format "%-12s %-10s %8s %8s %10.2f %10.2f" $name $layer_name $rule_width $rule_space $on $off_rule($layer_name)]
    }
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set run "$corner [file rootname [file tail $sdc_file]] with $wires wires"
puts ""
if {[llength $faults] > 0} {
  puts "check_clocks FAIL: $run, [join $figures {, }], [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts [format "check_clocks PASS: %s, %s, trunks of %s, %d nets, %.1f um long, on rule" $run [join $figures {, }] \
  [join $trunk_ports {, }] $trunk_count $trunk_length]
