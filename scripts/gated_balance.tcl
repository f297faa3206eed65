# ============================================================================
# gated_balance.tcl   Clock arrival at gated and free registers, and what
#                     the hold buffers serve
# ============================================================================

# A record, not a check: it reads a routed layout with one corner's
# parasitics and prints
#   - the registers behind a clock gate and those without one, each group
#     with its clock insertion delay (least, mean, greatest), so that one
#     sees whether the tree balances the two kinds of sink;
#   - the hold buffers (cells named hold*), each by the end that its chain
#     of buffers reaches (a register's D, SCD or SCE pin, or a macro pin)
#     and by the gating of the registers at both ends of its path.
# Settings: BAL_DEF, BAL_SPEF, BAL_SDC, BAL_CORNER, PLATFORM_DIR, PDK_ROOT.

proc give_up {text} {
  puts "gated_balance FAIL: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

set def_file  [setting BAL_DEF]
set spef_file [setting BAL_SPEF]
set sdc_file  [setting BAL_SDC]
set corner    [setting BAL_CORNER]
set platform  [setting PLATFORM_DIR]
set kit       [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

foreach lef [concat sg13g2_tech.lef sg13g2_stdcell.lef [lmap cell $macro_cells {string cat $cell .lef}]] {
  read_lef $platform/lef/$lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
regexp {^([a-z]+_[0-9p]+V)_} $corner -> stem
foreach cell $macro_cells {
  set found [glob -nocomplain $kit/sg13g2_sram/lib/${cell}_${stem}_*.lib]
  if {[llength $found] != 1} {
    give_up "no Liberty of $cell for corner $corner"
  }
  read_liberty [lindex $found 0]
}
if {[catch {read_def $def_file} message]} {
  give_up "cannot read $def_file: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  give_up "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef_file} message]} {
  give_up "cannot read $spef_file: $message"
}
# Timing is brought up to date before any arrival is read
report_worst_slack -min
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gated and free registers
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]}]
}

# A register is gated when the walk up its clock net through tree buffers
# meets a clock gate before anything else
proc gated {clock_iterm} {
  set net [$clock_iterm getNet]
  for {set steps 0} {$steps < 64 && $net ne "NULL"} {incr steps} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return 1
    }
    if {![is_repeater $master]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  return 0
}

proc register_clock {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master] && ![string match sg13g2_sdf* $master]} {
    return NULL
  }
  return [$inst findITerm CLK]
}

array set group_of {}
set arrivals(gated) {}
set arrivals(free)  {}
foreach inst [$block getInsts] {
  set clock_iterm [register_clock $inst]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set group [expr {[gated $clock_iterm] ? "gated" : "free"}]
  set group_of([$inst getName]) $group
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    continue
  }
  # Only the core clock's registers, on its rising edge
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {[lsearch -exact $clocks clk] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
    continue
  }
  lappend arrivals($group) $arrival
}

puts "layout $def_file, corner $corner"
puts "clock insertion delay of the core clock clk at the registers"
puts [format "%-6s %9s %8s %8s %8s" group registers min_ns mean_ns max_ns]
foreach group {gated free} {
  set values $arrivals($group)
  if {[llength $values] == 0} {
    give_up "no $group register with a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "%-6s %9d %8.3f %8.3f %8.3f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Hold buffers by what they serve
# ----------------------------------------------------------------------------

# The end of a chain: follow the buffer's output through further buffers to
# the pins that take it
proc chain_ends {inst} {
  set ends {}
  set todo [list $inst]
  set seen {}
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set next [$sink getInst]
        set master [[$next getMaster] getName]
        if {[is_repeater $master] || [string match sg13g2_dlygate* $master]} {
          lappend todo $next
        } else {
          lappend ends $sink
        }
      }
    }
  }
  return $ends
}

# The start of a chain: up the buffer's input through buffers to a driver
proc chain_start {inst} {
  set current $inst
  for {set steps 0} {$steps < 64} {incr steps} {
    set input [lindex [lmap iterm [$current getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
    if {$input eq ""} {
      return NULL
    }
    set driver [driver_of [$input getNet]]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![is_repeater $master] && ![string match sg13g2_dlygate* $master]} {
      return $driver
    }
    set current [$driver getInst]
  }
  return NULL
}

array set served {}
set hold_count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_count
  set start [chain_start $inst]
  set launch "other"
  if {$start ne "NULL" && [info exists group_of([[$start getInst] getName])]} {
    set launch $group_of([[$start getInst] getName])
  } elseif {$start ne "NULL" && [[[$start getInst] getMaster] getType] eq "BLOCK"} {
    set launch "macro"
  } elseif {$start eq "NULL"} {
    set launch "port"
  }
  set kinds {}
  foreach end [chain_ends $inst] {
    set owner [$end getInst]
    set pin [[$end getMTerm] getName]
    if {[[$owner getMaster] getType] eq "BLOCK"} {
      lappend kinds "macro input"
    } elseif {[info exists group_of([$owner getName])]} {
      lappend kinds "$pin of $launch to $group_of([$owner getName])"
    } else {
      lappend kinds "$pin of [[$owner getMaster] getName]"
    }
  }
  set kinds [lsort -unique $kinds]
  set key [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "several ends"}]
  incr served($key)
}

puts ""
puts "$hold_count hold buffers, by the end that they serve:"
foreach key [lsort [array names served]] {
  puts [format "  %6d  %s" $served($key) $key]
}
puts "gated_balance PASS: $hold_count hold buffers"
