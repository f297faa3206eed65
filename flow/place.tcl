# ============================================================================
# place.tcl   Repair, legalization and placed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_1_spares

set stage 6_2_place

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# A buffer at every port that switches, and fanout 8 from the library, which
# turns scan_en and the resets into buffer trees.
buffer_ports -buffer_cell sg13g2_buf_4

# Later repairs took single port buffers out again, so they are held, and
# strong enough that no repair needs to resize them
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
}

# The wire model already holds the slow corner's capacitance, which is what
# the 10% margins of earlier releases stood in for
repair_design

# ----------------------------------------------------------------------------
# Shared ties
# ----------------------------------------------------------------------------

# Repair leaves one tie cell on every tied pin, and nearly all of them hold
# the memories' mask bits and delay selects. Neighbouring pins of one macro
# share a tie here, eight at most, the library's fanout limit, and the kept
# tie moves to the middle of its pins. Later repairs gave every pin its own
# tie again, so the shared ties and their nets are held.
set tie_fanout 8
set tie_groups [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set load [lindex $loads 0]
  set pin_box [$load getBBox]
  dict lappend tie_groups [list [[$load getInst] getName] $master] \
    [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst $load]
}

set ties_removed 0
dict for {key members} $tie_groups {
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
    set group [lrange $members $first [expr {$first + $tie_fanout - 1}]]
    lassign [lindex $group 0] - kept kept_load
    set kept_net [$kept_load getNet]
    foreach member [lrange $group 1 end] {
      lassign $member - tie load
      set old_net [$load getNet]
      $load disconnect
      $load connect $kept_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
      incr ties_removed
    }
    set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    lassign [$kept getLocation] - y
    $kept setLocation [expr {$middle - [[$kept getMaster] getWidth] / 2}] $y
    set_dont_touch [$kept getName]
    set_dont_touch [get_nets [$kept_net getName]]
  }
}
puts "shared ties: $ties_removed tie cells removed, [dict size $tie_groups] macro and tie kinds"

detailed_placement
improve_placement
connect_supplies

estimate_parasitics -placement
repair_timing -setup
detailed_placement
connect_supplies

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement
check_macros
check_supplies
check_constraints $stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_stage_timing $stage
report_design_area > $report_dir/$stage.area.rpt
check_routability -report_file $report_dir/$stage.congestion.rpt \
  > $report_dir/$stage.routability.rpt

save_stage $stage
