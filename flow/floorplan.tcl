source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/outline.tcl
load_design $build/scan.odb
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# outline size
# The L holds the cells and macros at the starting utilization. The box is 1.4 to 1, and the notch
# takes 40% of its width and half its height.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {($cell_area + $macro_area) / $outline_utilization}]

# The core stands 1.08 um inside the die so that the edge rails and their vias stay whole. The box is
# scaled until the core's part of the L holds the target area.
set core_margin 1.08
set box_area [expr {$l_area / (1.0 - $notch_width_share * $notch_height_share)}]
for {set pass 0} {$pass < 8} {incr pass} {
  set height [expr {ceil(sqrt($box_area / $outline_aspect) / (2 * $row_height)) * 2 * $row_height}]
  set width [expr {ceil($height * $outline_aspect / $site_width) * $site_width}]
  set notch_width [expr {round($width * $notch_width_share / $site_width) * $site_width}]
  set notch_height [expr {round($height * $notch_height_share / (2 * $row_height)) * 2 * $row_height}]
  set core_l_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) \
    - ($notch_width - $core_margin) * ($notch_height - $core_margin)}]
  set box_area [expr {$box_area * $l_area / $core_l_area}]
}
puts [format "outline: cells %.0f um2, macros %.0f um2, L %.0f um2 in the core, box %.3f x %.3f um" \
  $cell_area $macro_area $core_l_area $width $height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create $block start_area_um2 [expr {$cell_area + $macro_area}]

# notch rows
# The row below the notch ends at its west edge too. Its top rail lies on the notch's south edge, and
# pdngen leaves out a rail that touches the notch obstruction, so cells there would have no ground.
lassign [notch_box $block] notch_x notch_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < round($notch_y * $units)} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {round($notch_x * $units - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# notch keep-out
# The neighbouring block owns the notch, so it gets a hard placement blockage and an obstruction on
# every routing and cut layer.
set notch [lmap value [notch_box $block] { expr {round($value * $units)} }]
odb::dbBlockage_create $block {*}$notch
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer {*}$notch
}

write_db $build/floorplan.odb
