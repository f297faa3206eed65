# ============================================================================
# scan_swap.tcl   Flip-flops to their scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pins

set db       [ord::get_db]
set scan_en  [[[block] findBTerm scan_en] getNet]
set swapped  0

# Each sg13g2_dfrbp* becomes the sg13g2_sdfrbp* of the same drive under the
# same name and nets. The scan data input stays open until the chains are
# stitched after the first global placement.
foreach inst [[block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_\d+)$} $cell -> flop]} {
    continue
  }
  set twin [$db findMaster sg13g2_s$flop]
  if {$twin eq "NULL"} {
    flow_fail "no scan twin for $cell"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
  incr swapped
}

puts "scan swap: $swapped flip-flops"

set plain 0
foreach inst [[block] getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$swapped == 0 || $plain > 0} {
  flow_fail "scan swap left $plain plain flip-flops after $swapped swaps"
}

# ----------------------------------------------------------------------------
# Clock gates in shift
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates that it infers low, so
# their registers would miss every shift clock. Each such gate takes
# scan_en, as the gates of the RTL do, and the tie cells that are left with
# no load go.
set gates_tied 0
set dead_ties  {}
foreach inst [[block] getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  if {$net eq $scan_en} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    flow_fail "clock gate [$inst getName] takes its test enable from [$net getName]"
  }
  $test_pin disconnect
  $test_pin connect $scan_en
  if {[llength [$net getITerms]] == 1} {
    lappend dead_ties [$driver getInst]
    odb::dbNet_destroy $net
  }
  incr gates_tied
}
foreach tie [lsort -unique $dead_ties] {
  odb::dbInst_destroy $tie
}
puts "scan swap: $gates_tied clock gates take scan_en, [llength [lsort -unique $dead_ties]] ties removed"

save_stage 4_scan
