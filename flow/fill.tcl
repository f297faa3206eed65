# ============================================================================
# eco.tcl   Release 1.1 ECO on the release 1.0 routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 10_0_decap 1

set stage   10_eco
set eco_dir $flow_dir/eco
file mkdir $eco_dir

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# The trunk spacing and the cell supply pins of the released layout were
# measured and hold, so no wire changes, and the stage before this one only
# put decap cells into the filler sites. The ECO adds the kit's metal fill,
# made on the GDS of that stage, so that the database, its DEF and every
# check that reads them hold the fill that the GDS carries.
set start_fills [llength [[block] getFills]]
if {$start_fills > 0} {
  flow_fail "the start layout already holds $start_fills fill shapes"
}

set tech [ord::get_db_tech]
set stream [open $::env(ECO_FILL)]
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
  flow_fail "no fill shape in $::env(ECO_FILL)"
}
puts "fill: $fills shapes from $::env(ECO_FILL)"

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
  flow_fail "$drc violations in the router's check of the ECO layout"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_verilog $eco_dir/final.v
write_def     $eco_dir/final.def
save_stage $stage
