source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/1_synth.v
link_design hagetmau_ecu
set block [ord::get_db_block]
set db [ord::get_db]

# The outline is fixed at 204 x 165 um, which holds the first full pass's
# placed area at 52% and keeps four by three bump sites over the block.
set width 204.0
set height 165.0
set margin 1.08
set halo 3.0
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

proc find_macro {master_name wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# place_macro puts the pins on the routing tracks
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$width - $margin}]
set core_y1 [expr {$height - $margin}]

# Where four bump rows fit, the lowest lies about 10 um from the south edge and
# part of the keep-out falls outside the die. Only the part on the die is kept.
lassign [sensor_keepout] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_y0 [expr {max($keepout_y0, 0.0)}]

# hold regfiles in one row under the output stage, mirrored in pairs around
# a shared pin channel
set hold_band 12.0
set channel 12.0
set hold {}
for {set i 0} {$i < 8} {incr i} {
  lappend hold [find_macro fakeregfile_64x64 u_hold_$i]
}
lassign [macro_size [lindex $hold 0]] hold_width hold_height
set pair_width [expr {2 * $hold_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * 2 * $halo}]
set hold_y [expr {$core_y1 - $hold_band - $hold_height}]
set hold_x [expr {($width - $row_width) / 2.0}]
if {$hold_x < $core_x0 + $halo} {
  error "the hold regfile row is wider than the core"
}
set pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {$hold_x + $pair * ($pair_width + 2 * $halo)}]
  put_macro [lindex $hold $pair] $left $hold_y MY
  put_macro [lindex $hold [expr {$pair + 4}]] [expr {$left + $hold_width + $channel}] $hold_y R0
  lappend pairs [list $left [expr {$left + $pair_width}]]
}

# key SRAMs stacked on the west side below the hold row, pins facing east
set key_x 8.0
set key_hi [find_macro fakeram7_64x256 u_key_hi]
set key_lo [find_macro fakeram7_64x256 u_key_lo]
lassign [macro_size $key_hi] key_width key_height
set key_lo_y [expr {$hold_y - 2 * $halo - (2 * $key_height + 2 * $halo)}]
set key_hi_y [expr {$key_lo_y + $key_height + 2 * $halo}]
if {$key_lo_y < $core_y0 + $halo} {
  error "the key SRAMs do not fit below the hold row"
}
put_macro $key_lo $key_x $key_lo_y MY
put_macro $key_hi $key_x $key_hi_y MY

# event log east of the sensor keep-out, pins facing east
set log [find_macro fakeram7_128x64 u_log]
lassign [macro_size $log] log_width log_height
set log_x [expr {$keepout_x1 + $halo}]
set log_y [expr {max(($keepout_y0 + $keepout_y1 - $log_height) / 2.0, $core_y0 + $halo)}]
put_macro $log $log_x $log_y MY

# sensor keep-out: no cells, no routing below M6, and no metal under its bump
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
set tech [$db getTech]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]
}
lassign [sensor_pad] pad_x0 pad_y0 pad_x1 pad_y1
foreach layer {M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [um $pad_x0] [um $pad_y0] [um $pad_x1] [um $pad_y1]
}

# Rows stop half a micron short of the keep-out, since the grid cuts the rails
# next to its routing blockage, and a halo away from the macros.
set x0 [um [expr {$keepout_x0 - 0.5}]]
set x1 [um [expr {$keepout_x1 + 0.5}]]
set y0 [um [expr {$keepout_y0 - 0.5}]]
set y1 [um [expr {$keepout_y1 + 0.5}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set count [$row getSiteCount]
  odb::dbRow_destroy $row
  set west [expr {($x0 - $row_x) / $pitch}]
  if {$west > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west $pitch
  }
  set skip [expr {($x1 - $row_x + $pitch - 1) / $pitch}]
  if {$skip < $count} {
    odb::dbRow_create $block ${name}_east $site [expr {$row_x + $skip * $pitch}] $row_y $orient HORIZONTAL \
      [expr {$count - $skip}] $pitch
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# taps and endcaps
set tap TAPCELL_ASAP7_75t_[lindex $::env(VT_LIST) 0]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap

# pins in data-flow order
proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set placed {}
proc place_edge {side names from to} {
  global width height placed
  set count [llength $names]
  # M4 and M5 tracks share offset and pitch
  set offset 0.012
  set pitch 0.048
  if {$side in {south north}} {
    set layer M5
    set size {0.024 0.2}
  } else {
    set layer M4
    set size {0.2 0.024}
  }
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "$count pins do not fit on the $side edge between $from and $to um"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $side {
      south {set location [list $along 0.1]}
      north {set location [list $along [expr {$height - 0.1}]]}
      west {set location [list 0.1 $along]}
      east {set location [list [expr {$width - 0.1}] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

# south: each DDR transfer's data and ECC bits together, the keep-out span left free
set south [list rd_valid rd_last]
for {set transfer 0} {$transfer < 8} {incr transfer} {
  lappend south {*}[bus rd_data [expr {32 * $transfer}] [expr {32 * $transfer + 31}]]
  lappend south {*}[bus rd_ecc [expr {8 * $transfer}] [expr {8 * $transfer + 7}]]
}
lappend south rd_credit core_clk core_rst_n
set south_x0 [expr {$key_x + $key_width + $halo}]
set south_x1 [expr {$core_x1 - 2.0}]
set west_length [expr {$keepout_x0 - 1.0 - $south_x0}]
set east_length [expr {$south_x1 - $keepout_x1 - 1.0}]
set split [expr {int(round([llength $south] * $west_length / ($west_length + $east_length)))}]
place_edge south [lrange $south 0 [expr {$split - 1}]] $south_x0 [expr {$keepout_x0 - 1.0}]
place_edge south [lrange $south $split end] [expr {$keepout_x1 + 1.0}] $south_x1

# west: pads and key-load controls below the key SRAMs, next to the ingress,
# and the key powers beside the SRAM that stores them
place_edge west [list pad_valid {*}[bus pad_key_id 0 5] {*}[bus pad_data 0 55] key_valid {*}[bus key_id 0 5] key_ready] \
  [expr {$core_y0 + 1.0}] $key_lo_y
place_edge west [bus key_data 0 255] $key_lo_y [expr {$key_lo_y + $key_height}]
place_edge west [bus key_data 256 511] $key_hi_y [expr {$key_hi_y + $key_height}]

# north: each 64-bit slice of a beat above the regfile pair that holds its words
set first_pair [lindex $pairs 0 0]
place_edge north {line_valid line_last line_corrected line_poison} [expr {$first_pair - 6.0}] $first_pair
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $pairs $pair] left right
  place_edge north [bus line_data [expr {64 * $pair}] [expr {64 * $pair + 63}]] $left $right
}

# east: ring and test ports above the keep-out
set east [list ring_in_valid {*}[bus ring_in_data 0 47] ring_out_valid {*}[bus ring_out_data 0 47] \
  ring_clk ring_rst_n scan_en {*}[bus scan_in 0 15] {*}[bus scan_out 0 15] test_mode]
place_edge east $east [expr {$keepout_y1 + 2.0}] [expr {$keepout_y1 + 2.0 + 0.4 * [llength $east]}]

set missing {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports without a place in the pin plan: [lrange $missing 0 9]"
}

report_design_area
set out [open $reports/floorplan.txt w]
puts $out [format "die %.2f x %.2f um, core %.2f x %.2f um" $width $height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $out [format "sensor keep-out %.1f %.1f %.1f %.1f um" {*}[sensor_keepout]]
foreach site [bump_sites] {
  puts $out [format "bump %d,%d at %.1f %.1f %s" {*}$site]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "%-28s %-18s %-3s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
close $out

write_db $build/2_floorplan.odb
