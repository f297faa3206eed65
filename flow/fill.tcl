# ============================================================================
# fill.tcl   Metal fill into the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 10_0_decap 1

set stage      10_1_fill
set filled_dir $flow_dir/filled
file mkdir $filled_dir

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# The stage before this one only put decap cells into the filler sites, and
# no wire changes here. The kit's metal fill, made on the GDS of that stage,
# goes into the database, so that its DEF and every check that reads it
# hold the fill that the GDS carries.
set start_fills [llength [[block] getFills]]
if {$start_fills > 0} {
  flow_fail "the start layout already holds $start_fills fill shapes"
}

set tech [ord::get_db_tech]
set stream [open $::env(FILL_SHAPES)]
set fills 0
while {[gets $stream line] >= 0} {
  lassign $line layer_name x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    flow_fail "fill on $layer_name, which the technology has not"
  }
  odb::dbFill_create [block] 0 0 $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  incr fills
}
close $stream
if {$fills == 0} {
  flow_fail "no fill shape in $::env(FILL_SHAPES)"
}
puts "fill: $fills shapes from $::env(FILL_SHAPES)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement
check_macros
check_supplies

set antennas [check_antennas -report_file $report_dir/$stage.antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  flow_fail "$antennas antenna violations"
}

detailed_route -check_only -output_drc $report_dir/$stage.drc_check.rpt
set stream [open $report_dir/$stage.drc_check.rpt]
set drc [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "router check: $drc violations"
if {$drc > 0} {
  flow_fail "$drc violations in the router's check of the filled layout"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_verilog $filled_dir/final.v
write_def     $filled_dir/final.def
save_stage $stage
