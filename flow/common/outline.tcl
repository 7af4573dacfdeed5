# die outline
# The spine row sets the die's width: the hub at the centre, then the
# accumulator pairs east of it, each behind a pin channel, and one channel
# after the last. Two lanes and the channel between them span that width, so
# no rows stand beside the lanes. The aspect ratio sets the height, and the
# spine takes what the lanes leave of it.
set die_margin 1.08
set aspect_ratio 1.4
set hub_width 156.0
set accumulator_pairs 8
set accumulator_channel 5.0
set site_width 0.054
set row_pitch 0.27

# The top moves each lane by up to one M5 track (48 nm) towards the centre to
# put the lane's pins on its own tracks, so the channel is drawn a little
# under the 12 um that the specification allows.
set lane_channel 11.95

proc locked_limit {level figure} {
  set text [read [set file [open signoff/$level.limits.toml]]]
  close $file
  if {![regexp "figure = \"$figure\"\\s+max = (\[0-9.\]+)" $text -> value]} {
    error "outline: signoff/$level.limits.toml has no maximum for $figure"
  }
  return $value
}

proc spine_half_row {accumulator_width} {
  expr {$::hub_width / 2 + $::accumulator_pairs * ($::accumulator_channel + 2 * $accumulator_width) + $::accumulator_channel}
}

proc lane_outline {accumulator_width} {
  set half_row [spine_half_row $accumulator_width]
  set width [expr {ceil(($half_row - $::lane_channel / 2) / $::site_width - 1e-6) * $::site_width}]
  set area_limit [locked_limit prach_lane die_area_um2]
  set rows [expr {int(floor(($area_limit / $width - 2 * $::die_margin) / $::row_pitch))}]
  set height [expr {$rows * $::row_pitch + 2 * $::die_margin}]
  return [list $width $height]
}

proc die_outline {lane_width lane_height} {
  # whole sites, so that the east lanes end on the rows' last site
  set core_width [expr {floor((2 * $lane_width + $::lane_channel) / $::site_width + 1e-6) * $::site_width}]
  set die_width [expr {$core_width + 2 * $::die_margin}]
  set rows [expr {round(($die_width / $::aspect_ratio - 2 * $::die_margin) / $::row_pitch)}]
  set core_height [expr {$rows * $::row_pitch}]
  set spine [expr {$core_height - 2 * $lane_height}]
  return [list $die_width [expr {$core_height + 2 * $::die_margin}] $core_width $core_height $spine]
}
