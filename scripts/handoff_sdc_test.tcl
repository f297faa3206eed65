# ============================================================================
# handoff_sdc_test.tcl   Hand-off constraints read alone at one corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set sdc    $::env(HANDOFF_SDC)
# The libraries that the layout and its sign-off were timed with
set libs   $::env(PLATFORM_DIR)/lib

proc fail {text} {
  puts "handoff_sdc FAIL: $::mode $::corner: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Kit libraries, hand-off netlist and parasitics
# ----------------------------------------------------------------------------

read_liberty $libs/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $libs/${macro}_[string map {m40C m55C} $corner].lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design fws_top
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A file that sources another one would still read here, where the other
# one may exist, so any source line fails
set stream [open $sdc]
set text [read $stream]
close $stream
foreach line [regexp -all -inline -line {^\s*(?:source|include)\s.*$} $text] {
  fail "the constraints read another file: [string trim $line]"
}

# The reader's messages are caught, so that each warning can be counted
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts $messages
  fail "the constraints stop with: $error"
}
set faults 0
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts $line
    incr faults
  }
}
if {$faults > 0} {
  fail "$faults warnings or errors while the constraints are read"
}
if {[llength [all_clocks]] == 0} {
  fail "the constraints define no clock"
}

# ----------------------------------------------------------------------------
# Worst setup and hold
# ----------------------------------------------------------------------------

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained path (setup $setup, hold $hold)"
}
set figures [format "setup %.3f ns, hold %.3f ns" $setup $hold]
if {$setup < 0 || $hold < 0} {
  fail "negative slack: $figures"
}
puts "handoff_sdc PASS: $mode $corner: $figures"
