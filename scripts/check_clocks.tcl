# ============================================================================
# check_clocks.tcl   Clock arrivals, trunk rule and clock-path slew
# ============================================================================

set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL: $text"
}

proc give_up {text} {
  puts "FAIL: $text"
  puts "check_clocks FAIL: $text"
  exit 1
}

proc note {text} {
  puts "note: $text"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "$name is not set"
  }
  return $default
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# CLOCK_SPACING=1 measures the trunks' spacing on the layout alone, once per
# layout: no corner, constraints or parasitics, and no timing
set spacing_run [expr {[setting CLOCK_SPACING 0] eq "1"}]
set def_file   [setting CLOCK_DEF]
if {!$spacing_run} {
  set corner     [setting CLOCK_CORNER]
  set sdc_file   [setting CLOCK_SDC]
  set spef_file  [setting CLOCK_SPEF none]
}
set platform   [setting PLATFORM_DIR]
set kit        [setting PDK_ROOT]/ihp-sg13g2/libs.ref

set macro_cells {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# Trunks from the clock pins to the first buffer level
set trunk_ports    [setting CLOCK_TRUNK_PORTS "clk pclk tck"]

# Upper bound on a clock's mean arrival at its registers, as "clock ns"
set mean_limit     [setting CLOCK_MEAN_LIMIT none]
set trunk_layers   {Metal4 Metal5}
set trunk_factor   2.0
# Off-rule pieces up to this length are the router's access to a pin
set pin_access_um  1.0

if {$spacing_run} {
  puts "layout $def_file, trunk spacing only"
} else {
  puts "layout $def_file, corner $corner, constraints $sdc_file"
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

foreach lef [concat sg13g2_tech.lef sg13g2_stdcell.lef [lmap cell $macro_cells {string cat $cell .lef}]] {
  if {![file exists $platform/lef/$lef]} {
    give_up "no $lef under $platform/lef"
  }
  read_lef $platform/lef/$lef
}

if {!$spacing_run} {
  set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  if {![file exists $cell_lib]} {
    give_up "no cell Liberty for corner $corner ($cell_lib)"
  }
  read_liberty $cell_lib

  # The kit's memories have no view at -40 C; the view at the same process and
  # supply stands in, with a note
  foreach cell $macro_cells {
    set lib $kit/sg13g2_sram/lib/${cell}_$corner.lib
    if {![file exists $lib]} {
      if {![regexp {^([a-z]+_[0-9p]+V)_} $corner -> stem]} {
        give_up "corner name $corner is not PROCESS_VOLTAGE_TEMPERATURE"
      }
      set found [glob -nocomplain $kit/sg13g2_sram/lib/${cell}_${stem}_*.lib]
      if {[llength $found] != 1} {
        give_up "no Liberty of $cell for corner $corner"
      }
      set lib [lindex $found 0]
      note "$cell has no $corner view, [file tail $lib] stands in"
    }
    read_liberty $lib
  }
}

if {![file exists $def_file]} {
  give_up "no layout $def_file"
}
if {[catch {read_def $def_file} message]} {
  give_up "cannot read $def_file: $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock trunk walk
# ----------------------------------------------------------------------------

# Cells that pass a clock on: tree buffers, the test clock muxes and the
# clock gates. Antenna diodes and data loads end there. The walk follows
# the layout, not the timer's clocks, so it reads the same in every mode.
proc clock_stage_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $cell] && ![string match sg13g2_inv* $cell]
        && ![string match *_mux.u_cell [$inst getName]] && ![string match sg13g2_*lgcp* $cell]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }
  }
  return $outputs
}

# The trunk runs from the root pin to the first buffer level, the first
# stage whose output branches. A buffer or mux that only repeats the clock
# to a single next stage, such as a root buffer placed at the pin, does not
# end it, so the long wire behind such a buffer is held to the rule too.
proc trunk_nets {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "clock port $port has no net"
  }
  set trunk [list [$bterm getNet]]
  while {[llength $trunk] <= 8} {
    set stages [clock_stage_outputs [lindex $trunk end]]
    if {[llength $stages] != 1} {
      break
    }
    set next [lindex $stages 0]
    if {[llength [clock_stage_outputs $next]] != 1} {
      break
    }
    lappend trunk $next
  }
  return $trunk
}

# A piece that lies wholly inside a pin shape of its own net on its layer
# is no narrow wire: the router draws its access over the pin, and the pin
# bar at the die edge is wider than the rule
proc inside_pin {net layer_name shape} {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name
            && [$box xMin] <= [$shape xMin] && [$shape xMax] <= [$box xMax]
            && [$box yMin] <= [$shape yMin] && [$shape yMax] <= [$box yMax]
            && min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])
               >= $::trunk_factor * $::min_width($layer_name)} {
          return 1
        }
      }
    }
  }
  return 0
}

foreach layer_name $trunk_layers {
  set layer [$tech findLayer $layer_name]
  set min_width($layer_name)   [$layer getWidth]
  set min_spacing($layer_name) [$layer getSpacing]
}

# ----------------------------------------------------------------------------
# Trunk spacing (CLOCK_SPACING=1)
# ----------------------------------------------------------------------------

# The rule doubles the spacing as well as the width, and the sign-off routing
# check holds the rule's nets to the LEF's spacing only. So every wire, via
# and patch of a trunk net on the rule's layers is measured here against every
# shape of something else on the same layer, edge to edge as a spacing rule
# measures it, and held to twice the layer's minimum spacing. Shapes of the
# trunk net itself are no neighbours, those of another trunk are.

# Buckets of this size index the trunk shapes, grown by the limit
set spacing_bucket_um 20.0
# Gaps between one trunk and one neighbour this close together are one place
set spacing_merge_um  1.0

# Orientation of a master box, before the shift to the placement
proc orient_box {orient x1 y1 x2 y2} {
  switch -- $orient {
    R0    { return [list $x1 $y1 $x2 $y2] }
    R90   { return [list [expr {-$y2}] $x1 [expr {-$y1}] $x2] }
    R180  { return [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
    R270  { return [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]] }
    MY    { return [list [expr {-$x2}] $y1 [expr {-$x1}] $y2] }
    MX    { return [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
    MYR90 { return [list [expr {-$y2}] [expr {-$x2}] [expr {-$y1}] [expr {-$x1}]] }
    MXR90 { return [list $y1 $x1 $y2 $x2] }
  }
  give_up "unknown orientation $orient"
}

# A via's metal boxes on the rule's layers, relative to its bounding box,
# each {layer x1 y1 x2 y2}
proc via_boxes {via} {
  if {![info exists ::via_box_cache($via)]} {
    set bbox [$via getBBox]
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || ![info exists ::spacing_limit([$layer getName])]} {
        continue
      }
      lappend boxes [list [$layer getName] [expr {[$box xMin] - [$bbox xMin]}] [expr {[$box yMin] - [$bbox yMin]}] \
        [expr {[$box xMax] - [$bbox xMin]}] [expr {[$box yMax] - [$bbox yMin]}]]
    }
    set ::via_box_cache($via) $boxes
  }
  return $::via_box_cache($via)
}

# The boxes of a placed via, from the via and its placed bounding box
proc placed_via_boxes {via x y} {
  return [lmap box [via_boxes $via] {
    lassign $box layer x1 y1 x2 y2
    list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }]
}

# The router's patches, RECT in a routed net's DEF, are no part of what
# odb's wire path iterator returns, and its Tcl interface gives them in no
# other way, so they are read from the DEF text: {layer x1 y1 x2 y2} by net,
# on the rule's layers
proc read_patches {def_file} {
  array unset ::patches
  set stream [open $def_file]
  set scale 1.0
  set in_nets 0
  set net ""
  set count 0
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
        set scale [expr {double($::dbu) / $units}]
      } elseif {[regexp {^\s*NETS\s+\d+\s*;} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^\s*END\s+NETS} $line]} {
      break
    }
    regexp {^\s*-\s+(\S+)} $line -> net
    if {[string first RECT $line] < 0} {
      continue
    }
    if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*RECT\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
          $line -> layer x y dx1 dy1 dx2 dy2]} {
      close $stream
      give_up "cannot read the patch of net $net in $def_file: [string trim $line]"
    }
    incr count
    if {![info exists ::spacing_limit($layer)]} {
      continue
    }
    lappend ::patches($net) [list $layer [expr {round(($x + $dx1) * $scale)}] [expr {round(($y + $dy1) * $scale)}] \
      [expr {round(($x + $dx2) * $scale)}] [expr {round(($y + $dy2) * $scale)}]]
  }
  close $stream
  set kept 0
  foreach net [array names ::patches] {
    if {[$::block findNet $net] eq "NULL"} {
      give_up "patch of net $net in $def_file, which the layout has not"
    }
    incr kept [llength $::patches($net)]
  }
  puts "$count patches in the routing, $kept on [join $::trunk_layers {, }]"
}

# Wire, via and patch shapes of a net's routing on the rule's layers
proc net_wire_boxes {net} {
  set boxes {}
  if {[info exists ::patches([$net getName])]} {
    set boxes $::patches([$net getName])
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  $::spacing_paths begin $wire
  while {[$::spacing_paths getNextPath $::spacing_path]} {
    while {[$::spacing_paths getNextShape $::spacing_piece]} {
      set shape [$::spacing_piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes {*}[placed_via_boxes $via [$shape xMin] [$shape yMin]]
        continue
      }
      set layer_name [[$::spacing_piece cget -layer] getName]
      if {[info exists ::spacing_limit($layer_name)]} {
        lappend boxes [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc bucket_span {low high} {
  return [list [expr {int(floor(double($low) / $::spacing_bucket))}] \
    [expr {int(floor(double($high) / $::spacing_bucket))}]]
}

# A neighbour shape against the trunk shapes near it; owner is the net the
# shape belongs to, or empty
proc neighbour {layer x1 y1 x2 y2 owner kind label} {
  if {![info exists ::trunk_extent($layer)]} {
    return
  }
  incr ::neighbour_shapes
  lassign $::trunk_extent($layer) ex1 ey1 ex2 ey2
  if {$x2 < $ex1 || $x1 > $ex2 || $y2 < $ey1 || $y1 > $ey2} {
    return
  }
  set limit $::spacing_limit($layer)
  lassign [bucket_span [expr {max($x1, $ex1)}] [expr {min($x2, $ex2)}]] bx1 bx2
  lassign [bucket_span [expr {max($y1, $ey1)}] [expr {min($y2, $ey2)}]] by1 by2
  set seen {}
  for {set bx $bx1} {$bx <= $bx2} {incr bx} {
    for {set by $by1} {$by <= $by2} {incr by} {
      if {![info exists ::trunk_bucket($layer,$bx,$by)]} {
        continue
      }
      foreach index $::trunk_bucket($layer,$bx,$by) {
        if {[dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        lassign [lindex $::trunk_shapes $index] trunk - a1 b1 a2 b2
        if {$trunk eq $owner} {
          continue
        }
        set dx [expr {max(0, $x1 - $a2, $a1 - $x2)}]
        set dy [expr {max(0, $y1 - $b2, $b1 - $y2)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $::nearest} {
          set ::nearest $distance
        }
        set key [list $trunk $layer $label]
        set closer [expr {![info exists ::near($key)] || $distance < [lindex $::near($key) 0]}]
        if {$distance >= $limit && !$closer} {
          continue
        }
        # The gap between the two shapes, or their overlap
        set gap {}
        foreach {p1 p2 q1 q2} [list $x1 $x2 $a1 $a2 $y1 $y2 $b1 $b2] {
          if {max($p1, $q1) <= min($p2, $q2)} {
            lappend gap [expr {max($p1, $q1)}] [expr {min($p2, $q2)}]
          } elseif {$q2 < $p1} {
            lappend gap $q2 $p1
          } else {
            lappend gap $p2 $q1
          }
        }
        lassign $gap gx1 gx2 gy1 gy2
        if {$closer} {
          set ::near($key) [list $distance [expr {($gx1 + $gx2) / 2.0}] [expr {($gy1 + $gy2) / 2.0}] $kind]
        }
        if {$distance < $limit} {
          shortfall $key $kind $distance $gx1 $gy1 $gx2 $gy2
        }
      }
    }
  }
}

# One place per trunk, layer and neighbour: gaps that lie together merge,
# and the place keeps the least distance and the run it spans
proc shortfall {key kind distance gx1 gy1 gx2 gy2} {
  set merge $::spacing_merge
  set places {}
  if {[info exists ::shortfalls($key)]} {
    set places $::shortfalls($key)
  }
  set index 0
  foreach place $places {
    lassign $place - least x y r1 s1 r2 s2
    if {$gx1 <= $r2 + $merge && $r1 - $merge <= $gx2 && $gy1 <= $s2 + $merge && $s1 - $merge <= $gy2} {
      if {$distance < $least} {
        set least $distance
        set x [expr {($gx1 + $gx2) / 2.0}]
        set y [expr {($gy1 + $gy2) / 2.0}]
      }
      lset places $index [list $kind $least $x $y [expr {min($r1, $gx1)}] [expr {min($s1, $gy1)}] \
        [expr {max($r2, $gx2)}] [expr {max($s2, $gy2)}]]
      set ::shortfalls($key) $places
      return
    }
    incr index
  }
  lappend places [list $kind $distance [expr {($gx1 + $gx2) / 2.0}] [expr {($gy1 + $gy2) / 2.0}] $gx1 $gy1 $gx2 $gy2]
  set ::shortfalls($key) $places
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc measure_trunk_spacing {} {
  global block tech dbu trunk_layers trunk_ports trunk_factor
  set ::spacing_bucket [expr {round($::spacing_bucket_um * $dbu)}]
  set ::spacing_merge  [expr {round($::spacing_merge_um * $dbu)}]
  set ::spacing_paths  [odb::dbWirePathItr]
  set ::spacing_path   [odb::dbWirePath]
  set ::spacing_piece  [odb::dbWirePathShape]
  set ::neighbour_shapes 0
  set ::nearest inf
  array unset ::shortfalls
  array unset ::trunk_bucket
  array unset ::trunk_extent
  array unset ::near

  set limit_text {}
  foreach layer_name $trunk_layers {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    if {$spacing <= 0} {
      give_up "the technology LEF gives $layer_name no minimum spacing"
    }
    set ::spacing_limit($layer_name) [expr {$trunk_factor * $spacing}]
    lappend limit_text "$layer_name [um $::spacing_limit($layer_name)] um ($trunk_factor x [um $spacing])"
  }
  read_patches $::def_file

  # Trunk shapes, indexed by layer in buckets grown by the limit
  set ::trunk_shapes {}
  set trunk_names {}
  foreach trunk_port $trunk_ports {
    set trunk [trunk_nets $trunk_port]
    puts "trunk of $trunk_port: [lmap net $trunk {$net getName}]"
    set count 0
    foreach net $trunk {
      set name [$net getName]
      lappend trunk_names $name
      foreach box [net_wire_boxes $net] {
        lappend ::trunk_shapes [list $name {*}$box]
        incr count
      }
    }
    if {$count == 0} {
      fault "trunk of $trunk_port has no shape on [join $trunk_layers { or }]"
    }
  }

  # The specification's trunk rule names no exemption at pins: a trunk
  # shape at a pin's access is held to twice the minimum spacing like the
  # rest of the trunk (the width check alone allows the router's first,
  # narrow segment at a pin)
  set index 0
  foreach shape $::trunk_shapes {
    lassign $shape - layer x1 y1 x2 y2
    set grow $::spacing_limit($layer)
    set x1 [expr {$x1 - $grow}]
    set y1 [expr {$y1 - $grow}]
    set x2 [expr {$x2 + $grow}]
    set y2 [expr {$y2 + $grow}]
    if {[info exists ::trunk_extent($layer)]} {
      lassign $::trunk_extent($layer) ex1 ey1 ex2 ey2
      set ::trunk_extent($layer) [list [expr {min($x1, $ex1)}] [expr {min($y1, $ey1)}] \
        [expr {max($x2, $ex2)}] [expr {max($y2, $ey2)}]]
    } else {
      set ::trunk_extent($layer) [list $x1 $y1 $x2 $y2]
    }
    lassign [bucket_span $x1 $x2] bx1 bx2
    lassign [bucket_span $y1 $y2] by1 by2
    for {set bx $bx1} {$bx <= $bx2} {incr bx} {
      for {set by $by1} {$by <= $by2} {incr by} {
        lappend ::trunk_bucket($layer,$bx,$by) $index
      }
    }
    incr index
  }
  puts "[llength $::trunk_shapes] trunk shapes on [join $trunk_layers {, }] of [llength $trunk_names] nets,\
    limit [join $limit_text {, }]"

  # Nets: routed wires and vias, and special wires with their vias
  foreach net [$block getNets] {
    set name [$net getName]
    set type [$net getSigType]
    if {[lsearch -exact $trunk_names $name] >= 0} {
      set kind "trunk net"
    } elseif {$type eq "CLOCK"} {
      set kind "clock net"
    } elseif {$type eq "POWER" || $type eq "GROUND"} {
      set kind "supply wire"
    } else {
      set kind "signal net"
    }
    foreach box [net_wire_boxes $net] {
      neighbour {*}$box $name $kind "net $name"
    }
    set special [expr {$type eq "POWER" || $type eq "GROUND" ? "supply" : "special"}]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach box [placed_via_boxes $via [$sbox xMin] [$sbox yMin]] {
            neighbour {*}$box $name "$special via" "$name via"
          }
          continue
        }
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL"} {
          neighbour [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
            $name "$special strap" "$name strap"
        }
      }
    }
  }

  # Block pins
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set owner [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        neighbour [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          $owner "block pin" "block pin [$bterm getName]"
      }
    }
  }

  # Routing obstructions of the block; placement blockages have no layer
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set inst [$obstruction getInstance]
    set label [expr {$inst eq "NULL" ? "block obstruction" : "block obstruction of [$inst getName]"}]
    neighbour [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" "block obstruction" $label
  }

  # Metal fill of the layout
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    neighbour [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "" "fill" "fill"
  }

  # Pins and obstructions of the instances whose masters draw on the layers,
  # in placement
  set drawn 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists master_boxes($master)]} {
      set boxes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [info exists ::spacing_limit([$layer getName])]} {
              lappend boxes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [info exists ::spacing_limit([$layer getName])]} {
          lappend boxes [list "" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set master_boxes($master) $boxes
    }
    if {[llength $master_boxes($master)] == 0} {
      continue
    }
    incr drawn
    set orient [$inst getOrient]
    lassign [orient_box $orient 0 0 [$master getWidth] [$master getHeight]] ox oy
    lassign [$inst getLocation] lx ly
    set shift_x [expr {$lx - $ox}]
    set shift_y [expr {$ly - $oy}]
    set inst_name [$inst getName]
    foreach box $master_boxes($master) {
      lassign $box pin layer_name x1 y1 x2 y2
      lassign [orient_box $orient $x1 $y1 $x2 $y2] x1 y1 x2 y2
      set x1 [expr {$x1 + $shift_x}]
      set y1 [expr {$y1 + $shift_y}]
      set x2 [expr {$x2 + $shift_x}]
      set y2 [expr {$y2 + $shift_y}]
      if {$pin eq ""} {
        neighbour $layer_name $x1 $y1 $x2 $y2 "" "instance obstruction" "obstruction of $inst_name"
        continue
      }
      set iterm [$inst findITerm $pin]
      set owner ""
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set owner [[$iterm getNet] getName]
      }
      neighbour $layer_name $x1 $y1 $x2 $y2 $owner "instance pin" "pin $inst_name/$pin[expr {$owner eq "" ? "" : " (net $owner)"}]"
    }
  }
  puts "$::neighbour_shapes shapes on [join $trunk_layers {, }] read, $drawn instances draw on them"

  # Places, worst first
  set places {}
  foreach key [array names ::shortfalls] {
    lassign $key trunk layer label
    foreach place $::shortfalls($key) {
      lassign $place kind distance x y r1 s1 r2 s2
      lappend places [list $distance $trunk $layer $label $kind $x $y [expr {max($r2 - $r1, $s2 - $s1)}]]
    }
  }
  set places [lsort -real -index 0 [lsort -dictionary -index 1 [lsort -real -index 6 [lsort -real -index 5 $places]]]]
  array set by_layer {}
  array set by_kind {}
  foreach place $places {
    lassign $place distance trunk layer label kind x y run
    incr by_layer($layer)
    incr by_kind($kind)
    set text [format "trunk %s on %s at (%.3f, %.3f): %s at %s um, under %s um" $trunk $layer \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $label [um $distance] [um $::spacing_limit($layer)]]
    if {$run > $::spacing_merge} {
      append text [format ", along %.2f um" [expr {double($run) / $dbu}]]
    }
    fault $text
  }

  # The nearest neighbours, each at the middle of its least gap
  set nearest {}
  foreach key [array names ::near] {
    lappend nearest [list {*}$::near($key) {*}$key]
  }
  puts ""
  puts "nearest neighbours:"
  foreach entry [lrange [lsort -real -index 0 [lsort -dictionary -index 5 $nearest]] 0 9] {
    lassign $entry distance x y kind trunk layer label
    puts [format "  %s um  trunk %s on %s at (%.3f, %.3f): %s (%s)" [um $distance] $trunk $layer \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $label $kind]
  }

  puts ""
  if {[llength $places] == 0} {
    puts "no shortfall"
  } else {
    puts "shortfalls by layer:     [join [lmap layer [lsort [array names by_layer]] {string cat "$layer $by_layer($layer)"}] {, }]"
    puts "shortfalls by neighbour: [join [lmap kind [lsort [array names by_kind]] {string cat "$kind $by_kind($kind)"}] {, }]"
    lassign [lindex $places 0] distance trunk layer label kind x y
    puts [format "worst: %s um, trunk %s on %s at (%.3f, %.3f), %s" [um $distance] $trunk $layer \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $label]
  }

  set nearest_text [expr {$::nearest eq "inf" ? "no neighbour within reach" : "nearest neighbour [um $::nearest] um"}]
  set run "trunk spacing of [join $trunk_ports {, }], [llength $trunk_names] nets, [llength $::trunk_shapes] shapes"
  puts ""
  if {[llength $::faults] > 0} {
    if {[llength $places] > 0} {
      set counts [join [lmap layer [lsort [array names by_layer]] {string cat "$layer $by_layer($layer)"}] {, }]
      puts "check_clocks FAIL: $run, [llength $places] shortfalls under twice the minimum spacing ($counts),\
        worst [um [lindex $places 0 0]] um, first: [lindex $::faults 0]"
    } else {
      puts "check_clocks FAIL: $run, [llength $::faults] faults, first: [lindex $::faults 0]"
    }
    exit 1
  }
  puts "check_clocks PASS: $run, $nearest_text, none under twice the minimum spacing ([join $limit_text {, }])"
  exit 0
}

if {$spacing_run} {
  measure_trunk_spacing
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Clock-path slew limits are recorded as the constraints set them
set clock_path_limits {}
rename set_max_transition _check_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list _check_set_max_transition {*}$args]
}

set ::clock_tree_built 1
if {![file exists $sdc_file]} {
  give_up "no constraints $sdc_file"
}
set status [catch {read_sdc $sdc_file} message]
rename set_max_transition {}
rename _check_set_max_transition set_max_transition
if {$status} {
  give_up "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

if {$spef_file ne "none" && [file exists $spef_file]} {
  if {[catch {read_spef $spef_file} message]} {
    give_up "cannot read $spef_file: $message"
  }
  puts "parasitics $spef_file"
  set wires extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  note "no extracted parasitics ($spef_file), wires estimated from placement"
  set wires estimated
}

# Limit per clock name, the smallest one that names it
array set slew_limit {}
foreach call $clock_path_limits {
  set value ""
  set objects {}
  foreach word $call {
    if {[string match -* $word]} {
      continue
    }
    if {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      lappend objects {*}$word
    }
  }
  if {$value eq "" || [llength $objects] == 0} {
    give_up "cannot read set_max_transition $call"
  }
  foreach object $objects {
    if {[catch {get_property $object name} name] || [llength [get_clocks -quiet $name]] == 0} {
      give_up "set_max_transition -clock_path names $object, which is not a clock"
    }
    if {![info exists slew_limit($name)] || $value < $slew_limit($name)} {
      set slew_limit($name) $value
    }
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_property $clock name}]
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "port $port has no net"
  }
  return [get_nets [[$bterm getNet] getName]]
}

# Insertion delay at a register's rising clock pin. Where the tree inverts,
# the rising edge there comes from the source's falling edge, and that pin's
# rise arrival is the later of its two by nearly half a period.
proc insertion {pin source} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise > $fall} {
    return [expr {$rise - [get_property $source arrival_max_fall]}]
  }
  return [expr {$rise - [get_property $source arrival_max_rise]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set figures {}
puts ""
puts [format "%-6s %9s %8s %8s %8s %8s %9s %9s" clock registers min_ns mean_ns max_ns skew_ns slew_ps limit_ps]
array set register_arrival {}
set macro_pins {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set source [get_property $clock sources]
  if {[llength $source] != 1} {
    fault "clock $name has [llength $source] sources"
    continue
  }
  if {[llength [get_ports -quiet [get_full_name $source]]] == 1} {
    set nets [list [port_net [get_full_name $source]]]
  } else {
    set nets [list [get_nets -of_objects $source]]
  }

  # Walk the tree through every cell whose output carries this clock
  set tree {}
  set leaves {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[lsearch -exact [clock_names $pin] $name] < 0} {
        continue
      }
      lappend tree $pin
      set cell [get_cells -of_objects $pin]
      set passes 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[lsearch -exact [clock_names $output] $name] >= 0} {
          set passes 1
          set key [get_full_name $output]
          if {![dict exists $seen $key]} {
            dict set seen $key 1
            lappend tree $output
            lappend nets [get_nets -of_objects $output]
          }
        }
      }
      if {!$passes && [get_property $pin is_register_clock]} {
        if {[get_property $cell is_memory]} {
          lappend macro_pins [list $name [get_full_name $pin] [insertion $pin $source]]
        } else {
          lappend leaves $pin
        }
      }
    }
  }
  if {[llength $leaves] == 0} {
    fault "clock $name reaches no register"
    continue
  }

  set arrivals {}
  foreach pin $leaves {
    set delay [insertion $pin $source]
    lappend arrivals $delay
    set register_arrival($name,[get_full_name [get_cells -of_objects $pin]]) $delay
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]

  set worst_slew 0.0
  set worst_pin ""
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set limit_text [expr {[info exists slew_limit($name)] ? [format %.0f [expr {1000 * $slew_limit($name)}]] : "none"}]
  puts [format "%-6s %9d %8.3f %8.3f %8.3f %8.3f %9.0f %9s" $name [llength $leaves] \
    $low [mean $arrivals] $high [expr {$high - $low}] [expr {1000 * $worst_slew}] $limit_text]
  lappend figures [format "%s skew %.3f ns" $name [expr {$high - $low}]]
  if {$mean_limit ne "none" && [lindex $mean_limit 0] eq $name} {
    if {[mean $arrivals] > [lindex $mean_limit 1]} {
      fault [format "clock %s mean arrival %.3f ns at the registers, over the %.3f ns limit" \
        $name [mean $arrivals] [lindex $mean_limit 1]]
    }
    lappend figures [format "%s mean arrival %.3f ns" $name [mean $arrivals]]
  }

  if {[info exists slew_limit($name)]} {
    set over 0
    foreach pin $tree {
      set slew [get_property $pin slew_max]
      if {$slew > $slew_limit($name)} {
        if {$over < 10} {
          fault [format "clock %s slew %.0f ps at %s, over the %.0f ps limit" $name \
            [expr {1000 * $slew}] [get_full_name $pin] [expr {1000 * $slew_limit($name)}]]
        }
        incr over
      }
    }
    if {$over > 10} {
      fault "clock $name: $over tree pins over the slew limit in all"
    }
  }
  puts "       [llength $tree] tree pins read, slowest edge at $worst_pin"
}
if {[array size slew_limit] == 0} {
  note "the constraints set no clock-path slew limit, so none is judged"
}

# ----------------------------------------------------------------------------
# Macro clocks against their slices
# ----------------------------------------------------------------------------

puts ""
puts [format "%-46s %-6s %9s %9s %9s %8s" macro clock registers slice_ns macro_ns lead_ns]
set leads {}
foreach entry [lsort -dictionary -index 1 $macro_pins] {
  lassign $entry name pin_name macro_arrival
  set macro [file dirname $pin_name]
  regsub {(\.g_macro\[\d+\])?\.u_sram\.u_macro$} $macro {} slice
  set arrivals {}
  set pattern [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} "$name,$slice."]*
  foreach key [array names register_arrival $pattern] {
    lappend arrivals $register_arrival($key)
  }
  if {[llength $arrivals] == 0} {
    fault "no registers of slice $slice on clock $name for $macro"
    continue
  }
  set slice_arrival [mean $arrivals]
  set lead [expr {$slice_arrival - $macro_arrival}]
  puts [format "%-46s %-6s %9d %9.3f %9.3f %8.3f" $pin_name \
    $name [llength $arrivals] $slice_arrival $macro_arrival $lead]
  lappend leads $lead
  if {$lead <= 0.0} {
    fault [format "%s is clocked %.3f ns after its slice's registers" $macro [expr {-$lead}]]
  }
}
if {[llength $macro_pins] == 0} {
  note "no macro clock pin found"
}
if {[llength $leads] > 0} {
  lappend figures [format "macro lead %.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

set trunk_length 0.0
set trunk_count  0
foreach trunk_port $trunk_ports {
  set trunk [trunk_nets $trunk_port]
  incr trunk_count [llength $trunk]
  puts ""
  puts "trunk of $trunk_port: [lmap net $trunk {$net getName}]"
  puts [format "%-12s %-10s %8s %8s %10s %10s" net layer width_um space_um on_rule_um off_rule_um]
  foreach db_net $trunk {
    set name [$db_net getName]
    set rule [$db_net getNonDefaultRule]
    if {$rule eq "NULL"} {
      fault "trunk net $name has no non-default rule"
    }

    array unset on_rule
    array unset off_rule
    array unset rule_text
    foreach layer_name $trunk_layers {
      set on_rule($layer_name) 0.0
      set off_rule($layer_name) 0.0
      if {$rule eq "NULL"} {
        continue
      }
      set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
      if {$layer_rule eq "NULL"} {
        fault "rule [$rule getName] of $name has no entry for $layer_name"
        continue
      }
      set width   [$layer_rule getWidth]
      set spacing [$layer_rule getSpacing]
      if {$width < $trunk_factor * $min_width($layer_name) || $spacing < $trunk_factor * $min_spacing($layer_name)} {
        fault [format "rule of %s on %s is %.3f um wide at %.3f um spacing, under %.1f times %.3f and %.3f um" \
          $name $layer_name [expr {double($width) / $dbu}] [expr {double($spacing) / $dbu}] $trunk_factor \
          [expr {double($min_width($layer_name)) / $dbu}] [expr {double($min_spacing($layer_name)) / $dbu}]]
      }
      set rule_text($layer_name) [list [expr {double($width) / $dbu}] [expr {double($spacing) / $dbu}]]
    }

    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      fault "trunk net $name is not routed"
      continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    set pieces 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        incr pieces
        set layer_name [[$piece cget -layer] getName]
        set dx [expr {double([$shape xMax] - [$shape xMin]) / $dbu}]
        set dy [expr {double([$shape yMax] - [$shape yMin]) / $dbu}]
        set width  [expr {min($dx, $dy)}]
        set length [expr {max($dx, $dy)}]
        set kept [expr {[lsearch -exact $trunk_layers $layer_name] >= 0
                        && ($width >= $trunk_factor * $min_width($layer_name) / double($dbu) - 1e-6
                            || [inside_pin $db_net $layer_name $shape])}]
        set trunk_length [expr {$trunk_length + $length}]
        if {$kept} {
          set on_rule($layer_name) [expr {$on_rule($layer_name) + $length}]
          continue
        }
        if {![info exists off_rule($layer_name)]} {
          set off_rule($layer_name) 0.0
        }
        set off_rule($layer_name) [expr {$off_rule($layer_name) + $length}]
        if {$length > $pin_access_um} {
          fault [format "trunk %s has %.2f um on %s at %.3f um wide, from (%.2f, %.2f)" $name $length \
            $layer_name $width [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
        }
      }
    }
    if {$pieces == 0} {
      fault "trunk net $name has no wire"
    }
    foreach layer_name [lsort [array names off_rule]] {
      set on 0.0
      if {[info exists on_rule($layer_name)]} {
        set on $on_rule($layer_name)
      }
      set rule_width -
      set rule_space -
      if {[info exists rule_text($layer_name)]} {
        lassign [lmap value $rule_text($layer_name) {format %.3f $value}] rule_width rule_space
      }
      puts [format "%-12s %-10s %8s %8s %10.2f %10.2f" $name $layer_name $rule_width $rule_space $on $off_rule($layer_name)]
    }
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set run "$corner [file rootname [file tail $sdc_file]] with $wires wires"
puts ""
if {[llength $faults] > 0} {
  puts "check_clocks FAIL: $run, [join $figures {, }], [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts [format "check_clocks PASS: %s, %s, trunks of %s, %d nets, %.1f um long, on rule" $run [join $figures {, }] \
  [join $trunk_ports {, }] $trunk_count $trunk_length]
