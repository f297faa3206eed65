# ============================================================================
# handoff_views.tcl   Abstract and netlists of the layout
# ============================================================================

source scripts/handoff_layout.tcl

set out $::env(HANDOFF_DIR)

read_layout $::env(HANDOFF_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The fuse keep-out is taken from the layout itself, since the settings may
# already describe another outline. It is the routing blockage that starts
# at the die origin and covers the same square on every routing layer.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set squares {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    dict lappend squares [list [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
  }
}
set keepout {}
dict for {corner layers} $squares {
  if {[llength [lsort -unique $layers]] == [llength $routing]} {
    set keepout [list [$die xMin] [$die yMin] {*}$corner]
  }
}
if {$keepout eq ""} {
  puts "HANDOFF-FAIL: no routing blockage on every layer at the die origin, so the keep-out is unknown"
  exit 1
}
set keepout [lmap value $keepout {expr {double($value) / $units}}]
set stream [open $::env(HANDOFF_KEEPOUT) w]
puts $stream $keepout
close $stream
puts "keep-out of the layout: $keepout"
if {[info exists ::env(FUSE_KEEPOUT)] && [lmap value $::env(FUSE_KEEPOUT) {expr {double($value)}}] ne $keepout} {
  puts "note: the settings give the keep-out as $::env(FUSE_KEEPOUT), which belongs to another outline"
}

# Those blockages only keep this block's router out of the square. Written
# into the abstract they would close it to the top, which places the fuse
# bank there, so they are dropped in this session.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]
      && [$box xMax] == round([lindex $keepout 2] * $units)
      && [$box yMax] == round([lindex $keepout 3] * $units)} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_abstract_lef $out/fws_top.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Cells without a signal pin stay out of the routed netlist. Fill cells hold
# no devices and stay out of the supply netlist too, while decap cells stay
# in it, because LVS sees their devices.
set no_signal {}
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend no_signal [$master getName]
    }
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}

write_verilog -remove_cells $no_signal $out/fws_top.v
write_verilog -include_pwr_gnd -remove_cells $fill $out/fws_top.pg.v
