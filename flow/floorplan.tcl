# ============================================================================
# floorplan.tcl   Outline, fuse keep-out, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design fws_top
read_constraints
set_cell_rules

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

initialize_floorplan \
  -die_area  $::env(DIE_AREA) \
  -core_area $::env(CORE_AREA) \
  -site      CoreSite

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The cells' pins lie on a 0.48 by 0.42 grid, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_wire_values

# ----------------------------------------------------------------------------
# Fuse keep-out
# ----------------------------------------------------------------------------

lassign $::env(FUSE_KEEPOUT) keep_x0 keep_y0 keep_x1 keep_y1

create_blockage -region [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]

set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create [block] $layer \
      [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]
  }
}

# Rows that reach into the keep-out restart east of it, on the site grid.
# The cells' wells and implants reach up to 0.24 um past their outlines, so
# the rows keep 1 um from the keep-out on both sides.
set keep_margin 1.0
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu [expr {$keep_y1 + $keep_margin}]] || [$box xMin] >= [dbu [expr {$keep_x1 + $keep_margin}]]} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set row_y  [$box yMin]
  set row_x1 [$box xMax]
  set sites_cut [expr {int(ceil(double([dbu [expr {$keep_x1 + $keep_margin}]] - [$box xMin]) / $site_width))}]
  set row_x0 [expr {[$box xMin] + $sites_cut * $site_width}]
  set count  [expr {($row_x1 - $row_x0) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create [block] $name $site $row_x0 $row_y $orient HORIZONTAL \
    $count $site_width
}

save_stage 1_floorplan
