set outline_aspect 1.4
set outline_utilization 0.53
set notch_width_share 0.4
set notch_height_share 0.5
set row_height 0.270
set site_width 0.054

# the notch at the north-east corner, in microns, from the die's outline
# Its west edge is on the site grid and its south edge on a pair of rows, so the rows under it
# end cleanly and the rails keep their pattern.
proc notch_box {block} {
  set units [[$block getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($units)}]
  set height [expr {[$die dy] / double($units)}]
  set notch_width [expr {round($width * $::notch_width_share / $::site_width) * $::site_width}]
  set notch_height [expr {round($height * $::notch_height_share / (2 * $::row_height)) * 2 * $::row_height}]
  return [list [expr {$width - $notch_width}] [expr {$height - $notch_height}] $width $height]
}
