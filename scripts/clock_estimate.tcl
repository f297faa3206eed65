# ============================================================================
# clock_estimate.tcl   Clock slew, arrival and power at one corner
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "clock_estimate FAIL: $name is not set"
    exit 1
  }
  return $default
}

set layout     [setting ESTIMATE_DB]
set corner     [setting ESTIMATE_CORNER typ_1p20V_25C]
set spef_file  [setting ESTIMATE_SPEF none]
set power_file [setting ESTIMATE_POWER none]
set slew_limit [setting ESTIMATE_SLEW_LIMIT 0.150]
set platform   [setting PLATFORM_DIR]
set macro_corner [dict get {typ_1p20V_25C typ slow_1p08V_125C slow fast_1p32V_m40C fast} $corner]

# ----------------------------------------------------------------------------
# Layout, libraries and constraints
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $platform/lef/$cell.lef
  read_liberty [lindex [glob $platform/lib/${cell}_${macro_corner}*.lib] 0]
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_db $layout
set ::clock_tree_built 1
read_sdc constraints/fws_func.sdc
set_propagated_clock [all_clocks]

# Placement estimate with the flow's own wire values, or the extracted wires
if {$spef_file eq "none"} {
  set ::flow_dir [file dirname $layout]
  set ::platform $platform
  source flow/wire_model.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

set worst 0.0
set worst_pin ""
set over 0
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  if {$slew > $slew_limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {[string match *DFF* [get_full_name $pin]] || [string match spare_* [get_full_name $pin]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
puts [format "clock pins at %s: worst slew %.3f ns at %s, %d over %.3f ns" \
  $corner $worst $worst_pin $over $slew_limit]
puts [format "registers at %s: %d, mean clock arrival %.3f ns" $corner [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------

# The default activity: every clock net switches each cycle, and the gated
# ones at the gates' enable activity
if {$power_file ne "none"} {
  set table [open $power_file w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}
