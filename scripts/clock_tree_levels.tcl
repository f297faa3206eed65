# ============================================================================
# clock_tree_levels.tcl   Core clock tree by level from the port
# ============================================================================

proc give_up {text} {
  puts "clock_tree_levels FAIL: $text"
  exit 1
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
# Layout, libraries and timing
# ----------------------------------------------------------------------------

set layout    [setting TREE_DB]
set spef_file [setting TREE_SPEF none]
set sdc_file  [setting TREE_SDC constraints/fws_func.sdc]
set clock     [setting TREE_CLOCK clk]
set long_wire [setting TREE_LONG_WIRE 100.0]
set platform  [setting PLATFORM_DIR]
set flow_dir  [setting TREE_WORK build/tree-work]
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $macro_cells {
  read_lef $platform/lef/$cell.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $macro_cells {
  read_liberty $platform/lib/${cell}_slow_1p08V_125C.lib
}

if {[file extension $layout] eq ".odb"} {
  set status [catch {read_db $layout} message]
} else {
  set status [catch {read_def $layout} message]
}
if {$status} {
  give_up "cannot read $layout: $message"
}
set block [ord::get_db_block]

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  give_up "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# Without extraction the wires are estimated from placement with the flow's
# own slow-corner values, which write a rules file into flow_dir
file mkdir $flow_dir
if {$spef_file ne "none"} {
  if {[catch {read_spef $spef_file} message]} {
    give_up "cannot read $spef_file: $message"
  }
  set wires "extracted ([file tail $spef_file])"
} else {
  source [file join [file dirname [info script]] .. flow wire_model.tcl]
  estimate_parasitics -placement
  set wires "estimated from placement"
}
report_worst_slack -max > /dev/null

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

proc microns {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

# Routed length where the net has wires, else the half-perimeter of its pins
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [microns [$wire getLength]]
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes [$bpin getBBox]
    }
  }
  if {[llength $boxes] < 2} {
    return 0.0
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [microns [expr {$x1 - $x0 + $y1 - $y0}]]
}

# Macro clock taps count as sinks of the tree, as do gates and registers.
# The walk stops at a test clock mux: clk is its scan input, and in function
# it passes pclk or tck.
proc kind_of {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match macro_clock_* [$inst getName]]} {
    return tap
  }
  if {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
    return buffer
  }
  if {[string match sg13g2_*lgcp* $cell]} {
    return gate
  }
  if {[string match *_mux.u_cell [$inst getName]]} {
    return mux
  }
  if {[$iterm isClocked]} {
    return register
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc arrival {inst pin} {
  set found [sta::find_pin "[$inst getName]/$pin"]
  if {$found eq "NULL" || $found eq ""} {
    return ""
  }
  return [get_property $found arrival_max_rise]
}

proc short_cell {cell} {
  regsub {^sg13g2_} $cell {} cell
  return $cell
}

# ----------------------------------------------------------------------------
# Walk from the port
# ----------------------------------------------------------------------------

# Each stage cell gets its level (the root buffer is level 1) and its branch
# (top above the clock gates, gated behind one). Gated levels count from the
# gate's output.
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  give_up "no port $clock"
}
set port_net [$port getNet]

set queue [list [list $port_net top 0 NULL]]
set stages {}
set sinks {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net branch level driver
  foreach iterm [loads_of $net] {
    set inst  [$iterm getInst]
    set kind  [kind_of $iterm]
    switch -- $kind {
      buffer {
        set next [output_net $inst]
        dict set stages $inst [list $branch [expr {$level + 1}] $kind $driver $net $next]
        if {$next ne "NULL"} {
          lappend queue [list $next $branch [expr {$level + 1}] $inst]
        }
      }
      gate {
        lappend sinks [list $inst $kind $branch $level $driver]
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next gated 0 $inst]
        }
      }
      register - macro - tap - mux {
        lappend sinks [list $inst $kind $branch $level $driver [$iterm getMTerm]]
      }
    }
  }
}

proc stage_loads {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  return [loads_of $net]
}

# ----------------------------------------------------------------------------
# Level tables
# ----------------------------------------------------------------------------

set title_format "%-5s %5s  %-30s %-34s %5s %5s %4s %4s %4s %9s %6s %6s %6s"
set row_format   "%-5s %5d  %-30s %-34s %5d %5d %4d %4d %4.1f %9.0f %6.3f %6.3f %6.3f"

proc histogram {values} {
  set counts [dict create]
  foreach value [lsort -integer $values] {
    dict incr counts $value
  }
  return [join [lmap {value count} $counts {string cat $value : $count}] " "]
}

proc level_table {branch title} {
  global stages title_format row_format
  puts ""
  puts $title
  puts [format $title_format level bufs masters fanout leaves regs gates taps /leaf wire_um arr_lo arr_mean arr_hi]
  set deepest 0
  dict for {inst entry} $stages {
    if {[lindex $entry 0] eq $branch} {
      set deepest [expr {max($deepest, [lindex $entry 1])}]
    }
  }
  for {set level 1} {$level <= $deepest} {incr level} {
    set count 0
    set masters [dict create]
    set fanouts {}
    set leaves 0
    set driven [dict create register 0 gate 0 tap 0 macro 0]
    set wire 0.0
    set times {}
    dict for {inst entry} $stages {
      lassign $entry stage_branch stage_level kind driver input output
      if {$stage_branch ne $branch || $stage_level != $level} {
        continue
      }
      incr count
      dict incr masters [short_cell [[$inst getMaster] getName]]
      set loads [stage_loads $inst]
      lappend fanouts [llength $loads]
      set leaf 0
      foreach load $loads {
        set kind [kind_of $load]
        if {[dict exists $driven $kind]} {
          dict incr driven $kind
          set leaf 1
        }
      }
      incr leaves $leaf
      if {$output ne "NULL"} {
        set wire [expr {$wire + [net_length $output]}]
      }
      set time [arrival $inst X]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {$count == 0} {
      continue
    }
    set sorted [lsort -decreasing -stride 2 -index 1 -integer $masters]
    set master_text [join [lmap {name number} $sorted {string cat $name : $number}] " "]
    set sink_count [expr {[dict get $driven register] + [dict get $driven gate] + [dict get $driven tap] + [dict get $driven macro]}]
    set per_leaf [expr {$leaves ? double($sink_count) / $leaves : 0.0}]
    if {[llength $times] == 0} {
      set times {0 0}
    }
    puts [format $row_format $level $count $master_text [histogram $fanouts] \
      $leaves [dict get $driven register] [dict get $driven gate] \
      [expr {[dict get $driven tap] + [dict get $driven macro]}] $per_leaf $wire \
      [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }
}

puts "layout $layout, clock $clock, slow corner, wires $wires"
level_table top   "Tree above the clock gates (level 1 is the root buffer)"
level_table gated "Gated branches (level 1 is the first buffer behind a gate)"

# ----------------------------------------------------------------------------
# Sinks by level of their driver
# ----------------------------------------------------------------------------

puts ""
puts "Sinks by the level of the stage that drives them"
puts [format "%-9s %-6s %6s  %-40s %6s %6s %6s" kind branch count levels arr_lo arr_mean arr_hi]
set groups [dict create]
foreach sink $sinks {
  lassign $sink inst kind branch level driver mterm
  dict lappend groups "$kind $branch" $sink
}
foreach key [lsort [dict keys $groups]] {
  lassign $key kind branch
  set levels {}
  set times {}
  foreach sink [dict get $groups $key] {
    lassign $sink inst kind branch level driver mterm
    lappend levels $level
    set pin [expr {$kind eq "gate" ? "CLK" : ($kind eq "tap" ? "A" : [$mterm getName])}]
    set time [arrival $inst $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    set times {0}
  }
  puts [format "%-9s %-6s %6d  %-40s %6.3f %6.3f %6.3f" $kind $branch [llength $levels] \
    [histogram $levels] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Buffers that drive one cell
# ----------------------------------------------------------------------------

# A buffer that drives one cell repeats a long wire when that cell is a stage
# of the tree and either of its two nets is longer than TREE_LONG_WIRE
puts ""
puts "Buffers that drive one cell (long wire: a net over $long_wire um)"
puts [format "%-6s %5s  %-28s %-7s %-40s %-8s %7s %7s %s" branch level buffer master drives cell in_um out_um repeats]
set rows {}
dict for {inst entry} $stages {
  lassign $entry branch level kind driver input output
  set loads [stage_loads $inst]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  set in_length  [net_length $input]
  set out_length [net_length $output]
  set repeats [expr {[kind_of $load] in {buffer mux gate}
    && max($in_length, $out_length) > $long_wire ? "yes" : "no"}]
  lappend rows [list [expr {$branch eq "top" ? 0 : 1}] $level [format "%-6s %5d  %-28s %-7s %-40s %-8s %7.1f %7.1f %s" \
    $branch $level [$inst getName] [short_cell [[$inst getMaster] getName]] \
    [string range [$load_inst getName] end-39 end] \
    [short_cell [[$load_inst getMaster] getName]] $in_length $out_length $repeats]]
}
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  puts [lindex $row 2]
}
set single [llength $rows]
puts "$single buffers drive one cell"

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------

# Trunk nets run from the port until the first stage that branches
set trunk [list $port_net]
set net $port_net
while {1} {
  set loads [loads_of $net]
  if {[llength $loads] != 1 || [kind_of [lindex $loads 0]] ni {buffer mux}} {
    break
  }
  set net [output_net [[lindex $loads 0] getInst]]
  if {$net eq "NULL"} {
    break
  }
  lappend trunk $net
  if {[llength [loads_of $net]] > 1} {
    break
  }
}

set buffers 0
set area 0.0
set wire 0.0
set gate_levels {}
dict for {inst entry} $stages {
  lassign $entry branch level kind driver input output
  if {$kind eq "buffer"} {
    incr buffers
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {$output ne "NULL"} {
    set wire [expr {$wire + [net_length $output]}]
  }
}
foreach sink $sinks {
  lassign $sink inst kind branch level
  if {$kind eq "gate"} {
    if {$branch eq "top"} {
      lappend gate_levels $level
    }
    set output [output_net $inst]
    if {$output ne "NULL"} {
      set wire [expr {$wire + [net_length $output]}]
    }
  }
}
if {[llength $gate_levels] == 0} {
  set gate_levels {0}
}

puts ""
puts "Totals"
puts [format "  %-28s %d" "buffers" $buffers]
puts [format "  %-28s %.1f" "buffer area (um2)" $area]
puts [format "  %-28s %.0f" "wire below the root (um)" $wire]
puts [format "  %-28s %d to %d" "levels above the gates" \
  [tcl::mathfunc::min {*}$gate_levels] [tcl::mathfunc::max {*}$gate_levels]]
puts [format "  %-28s %d" "trunk nets" [llength $trunk]]
foreach net $trunk {
  puts [format "    %-26s %.1f um" [$net getName] [net_length $net]]
}
