# ============================================================================
# cts.tcl   Clock trees and the clk trunk rule
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_2_place

# ----------------------------------------------------------------------------
# Macro clock pins off the register tree
# ----------------------------------------------------------------------------

# The macros' clock pins leave the core clock net here, and the next stage
# feeds them from an earlier level of the finished tree
set macro_clock_pins {A_CLK A_BIST_CLK}
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin $macro_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Fanout 8 is the library's limit, and it binds the tree's leaves too. A
# tree of buffers alone keeps every tap of it at the clock's own polarity.
clock_tree_synthesis \
  -sink_clustering_size 8 \
  -no_inverters \
  -max_skew 0.30 \
  -apply_ndr none

# The root buffer moves right above the clk pin, and the pin then becomes a
# Metal4 bar at the trunk's double width, up from the die edge over the
# buffer's input. The router draws the first segment from a pin at default
# width whatever the net's rule, so the trunk is left with no such segment.
set trunk [[[block] findBTerm clk] getNet]
set pin_box [lindex [[lindex [[[block] findBTerm clk] getBPins] 0] getBoxes] 0]
set root [[lindex [$trunk getITerms] 0] getInst]
if {[llength [$trunk getITerms]] != 1} {
  flow_fail "the clk pin drives [llength [$trunk getITerms]] cells, not one root buffer"
}
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
$root setLocation $x [[[block] getCoreArea] yMin]
detailed_placement
connect_supplies
$root setPlacementStatus FIRM
set_dont_touch [$root getName]

set root_input [[$root findITerm A] getBBox]
set track_x [expr {round(([$root_input xMin] + [$root_input xMax]) / 2.0 / [dbu 0.48]) * 0.48}]
set bar_top [expr {[microns [$root_input yMax]] + 1.0}]
place_pin -pin_name clk -layer Metal4 -location [list $track_x [expr {$bar_top / 2}]] \
  -pin_size [list 0.4 $bar_top]

# Root trunk at twice minimum width and spacing, for electromigration over
# the mission life
create_ndr -name clock_trunk \
  -width   {Metal4 *2 Metal5 *2} \
  -spacing {Metal4 *2 Metal5 *2}
assign_ndr -ndr clock_trunk -net [$trunk getName]
set_net_routing -layers Metal4-Metal5 [get_nets [$trunk getName]]

save_stage 7_1_tree
