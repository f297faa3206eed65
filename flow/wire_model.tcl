# ============================================================================
# wire_model.tcl   Wire estimates and extraction matched to sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The technology LEF's values, in kohm. set_layer_rc -via also writes them
# into the database, where extraction reads them, so a lower value here
# would reach the routed timing too.
set_layer_rc -via Via1    -resistance 20.0e-3
set_layer_rc -via Via2    -resistance 20.0e-3
set_layer_rc -via Via3    -resistance 20.0e-3
set_layer_rc -via Via4    -resistance 20.0e-3
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------

# Sign-off extracts at nominal and scales wire capacitance by 1.12 at the
# slow corner, leaving resistance as extracted. Every scene takes the slow
# values, since setup binds there: on the release 1.0 layout, fast-corner
# hold moved by 1 ps against its own scale of 0.88.
set slow_scale 1.12

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

# The platform's estimates per um (kohm, pF), with capacitance at the slow
# corner. Values fitted to the extraction of each layer made global-route
# timing read 1.3 ns worse than the routed layout, and were not taken.
set layer_values {
  Metal1  8.54576e-3  1.0e-10
  Metal2  2.53519e-3  1.69121e-4
  Metal3  1.54329e-3  1.82832e-4
  Metal4  0.63142e-3  1.66454e-4
  Metal5  0.68405e-3  0.85743e-4
}
foreach {layer resistance capacitance} $layer_values {
  set_layer_rc -layer $layer -resistance $resistance \
    -capacitance [expr {$capacitance * $slow_scale}]
}
set_wire_rc -signal -resistance 2.07259e-3 -capacitance [expr {1.73072e-4 * $slow_scale}]
set_wire_rc -clock  -resistance 2.48603e-3 -capacitance [expr {1.44812e-4 * $slow_scale}]

# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

# The platform's rules with each coupling and fringe capacitance scaled to
# the slow corner; resistance tables stay as they are
set ::extraction_rules [file join $::flow_dir rcx_slow.rules]
set source_rules [open $::platform/rcx_patterns.rules]
set slow_rules   [open $::extraction_rules w]
set table ""
while {[gets $source_rules line] >= 0} {
  if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
  } elseif {$table ne "RESOVER" && [llength $line] == 4
            && [string is double -strict [lindex $line 0]]} {
    lassign $line distance coupling fringe resistance
    set line [format "%s %.6g %.6g %s" $distance \
      [expr {$coupling * $slow_scale}] [expr {$fringe * $slow_scale}] $resistance]
  }
  puts $slow_rules $line
}
close $source_rules
close $slow_rules
