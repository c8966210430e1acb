proc cannot_run {message} {
  puts "FAIL $message"
  puts "layout check: cannot run"
  exit 1
}

foreach name {CHECK_DB BUILD THREADS VT_LIST FLOW_HOME UTILIZATION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
if {![file isfile $::env(CHECK_DB)] || [file size $::env(CHECK_DB)] == 0} {
  cannot_run "no database at $::env(CHECK_DB)"
}
source flow/setup.tcl
if {[catch {load_design $::env(CHECK_DB)} message]} {
  cannot_run "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  cannot_run "$::env(CHECK_DB) holds no design"
}
set failures 0

# each kind of failure is printed three times at most
proc fail {message {kind ""}} {
  if {$kind eq ""} {
    set kind [regsub -all {[0-9.]+} $message N]
  }
  dict incr ::kinds $kind
  if {[dict get $::kinds $kind] <= 3} {
    puts "FAIL $message"
  }
  incr ::failures
}
set kinds {}

# regions in database units
proc overlaps {box region} {
  lassign $region x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc covers {box region} {
  lassign $region x0 y0 x1 y1
  expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1}
}

set levels {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    dict set levels [$layer getName] [$layer getRoutingLevel]
  }
}

proc via_layers {via} {
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# A database counts as routed once any signal net has a wire. Every signal
# net of a routed database must then be routed.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set stage [expr {$routed ? "routed" : "placed"}]
puts "database $::env(CHECK_DB), $stage"

set core [$block getCoreArea]
set die [$block getDieArea]
lassign [sensor_keepout] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_y0 [expr {max($keepout_y0, [ord::dbu_to_microns [$die yMin]])}]
lassign [sensor_pad] pad_x0 pad_y0 pad_x1 pad_y1
set keepout [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {um $value}]
set pad [lmap value [list $pad_x0 $pad_y0 $pad_x1 $pad_y1] {um $value}]

# Fill and decap cells only take up the space that placement left, so they
# are kept out of both utilization and the threshold voltage share. Well taps
# stand in every row of the placed design as well, so they count as area, but
# not as cells in the threshold voltage share.
proc physical_only {master} {
  expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}
}

# utilization
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![physical_only $master]} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set inside_x0 [expr {max($keepout_x0, [ord::dbu_to_microns [$core xMin]])}]
set inside_y0 [expr {max($keepout_y0, [ord::dbu_to_microns [$core yMin]])}]
set inside_x1 [expr {min($keepout_x1, [ord::dbu_to_microns [$core xMax]])}]
set inside_y1 [expr {min($keepout_y1, [ord::dbu_to_microns [$core yMax]])}]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]
  - max(0.0, $inside_x1 - $inside_x0) * max(0.0, $inside_y1 - $inside_y0)}]
set utilization [expr {100.0 * $area / $core_area}]
set target $::env(UTILIZATION)
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 6.0}]
if {![string is double -strict $target] || ![string is double -strict $tolerance]} {
  cannot_run "utilization target '$target' or tolerance '$tolerance' is not a number"
}
puts [format "utilization %.1f%%, target %s%% within %s points" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.1f%% is more than %s points from %s%%" $utilization $tolerance $target]
}

# threshold voltage share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
if {$cells == 0} {
  fail "no standard cells to count"
} elseif {$slvt_share > 25.0} {
  fail [format "SLVT cells are %.1f%% of all cells, above 25%%" $slvt_share]
}

# keep-out: no cell, routing blocked on M1 to M5, no metal under the sensor's bump
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed" "cell not placed"
  } elseif {[overlaps [$inst getBBox] $keepout]} {
    fail "[$inst getName] lies in the sensor keep-out" "cell in the keep-out"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer in {M1 M2 M3 M4 M5}} {
    set region $keepout
  } else {
    set region $pad
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer && [covers $box $region]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "no routing blockage on $layer over [format {%.1f %.1f %.1f %.1f} {*}[lmap value $region {ord::dbu_to_microns $value}]]"
  }
}

# metal of a net in the keep-out or under the bump, by its lowest layer,
# reported once for each net and place
proc check_region {box bottom owner} {
  if {[overlaps $box $::pad]} {
    set place bump
  } elseif {$bottom in {M1 M2 M3 M4 M5} && [overlaps $box $::keepout]} {
    set place keep-out
  } else {
    return
  }
  if {[dict exists $::flagged $owner $place]} {
    return
  }
  dict set ::flagged $owner $place 1
  if {$place eq "bump"} {
    fail "$owner has $bottom metal under the sensor's bump" "metal under the bump"
  } else {
    fail "$owner has $bottom metal in the sensor keep-out" "metal in the keep-out"
  }
}
set flagged {}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [lindex [via_layers $via] 0]
      } else {
        set bottom [[$box getTechLayer] getName]
      }
      check_region $box $bottom [$net getName]
    }
  }
}
foreach fill [$block getFills] {
  check_region [$fill getRect] [[$fill getTechLayer] getName] "metal fill"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $pad]} {
        fail "pin [$bterm getName] lies under the sensor's bump" "pin under the bump"
      }
    }
  }
}

# pin sides
set sides {
  south {rd_* core_clk core_rst_n}
  west {pad_* key_*}
  north {line_*}
  east {ring_* scan_* test_mode}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } else {
        set side inside
      }
      if {$side ne $expected} {
        fail "pin $name is on the $side edge, expected $expected" "pin on the wrong edge"
      }
      if {$layer ni {M4 M5}} {
        fail "pin $name is on $layer" "pin on the wrong layer"
      }
    }
  }
}

# macros: which edge of its outline the signal pins face
proc pin_edge {inst} {
  set master [$inst getMaster]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getBBox]
    if {[$pin xMin] == 0} {
      dict incr edges west
    } elseif {[$pin xMax] == [$master getWidth]} {
      dict incr edges east
    } else {
      dict incr edges other
    }
  }
  if {[dict size $edges] != 1} {
    return mixed
  }
  set edge [lindex $edges 0]
  if {[$inst getOrient] in {MY R180}} {
    set edge [dict get {west east east west other other} $edge]
  } elseif {[$inst getOrient] ni {R0 MX}} {
    return rotated
  }
  return $edge
}

proc find_macro {master_name wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  fail "no $master_name in $wrapper"
  return ""
}

set key_hi [find_macro fakeram7_64x256 u_key_hi]
set key_lo [find_macro fakeram7_64x256 u_key_lo]
foreach inst [list $key_hi $key_lo] {
  if {$inst ne "" && [pin_edge $inst] ne "east"} {
    fail "[$inst getName] pins face [pin_edge $inst], expected east"
  }
}
if {$key_hi ne "" && $key_lo ne "" && [[$key_hi getBBox] yMin] <= [[$key_lo getBBox] yMax]} {
  fail "u_key_hi is not above u_key_lo"
}
if {$key_hi ne "" && [ord::dbu_to_microns [[$key_hi getBBox] xMin]] > 12.0} {
  fail "the key SRAMs are more than 12 um inside the west edge"
}
set row_y ""
for {set pair 0} {$pair < 4} {incr pair} {
  set left [find_macro fakeregfile_64x64 u_hold_$pair]
  set right [find_macro fakeregfile_64x64 u_hold_[expr {$pair + 4}]]
  if {$left eq "" || $right eq ""} {
    continue
  }
  if {[[$left getBBox] xMin] > [[$right getBBox] xMin]} {
    lassign [list $right $left] left right
  }
  if {[pin_edge $left] ne "east" || [pin_edge $right] ne "west"} {
    fail "u_hold_$pair and u_hold_[expr {$pair + 4}] do not face each other across a shared pin channel"
  }
  foreach inst [list $left $right] {
    set y [[$inst getBBox] yMin]
    if {$row_y eq ""} {
      set row_y $y
    } elseif {$y != $row_y} {
      fail "[$inst getName] is out of the hold regfile row"
    }
    if {[$core yMax] - [[$inst getBBox] yMax] > [um 20.0]} {
      fail "[$inst getName] is more than 20 um below the north edge of the core"
    }
  }
}

# signal layers of the flow within M1 to M7
set top_signal 0
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  if {![regexp {^(M\d)-(M\d)$} $range -> bottom top] || ![dict exists $levels $bottom] || ![dict exists $levels $top]} {
    fail "cannot read the $kind layers '$range' of the flow"
    continue
  }
  if {[dict get $levels $top] > [dict get $levels M7]} {
    fail "$kind nets are routed up to $top, above M7"
  }
  set top_signal [expr {max($top_signal, [dict get $levels $top])}]
}
if {$top_signal == 0} {
  set top_signal [dict get $levels M7]
}

# supply straps as the grid plan
set plan {M1 FOLLOWPIN M2 FOLLOWPIN M5 STRIPE M6 STRIPE M7 STRIPE M8 STRIPE M9 STRIPE}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no $net net"
    continue
  }
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set type [$box getWireShapeType]
      # short M3 and M4 pieces are the landing pads of the via stacks from M2 to M5
      if {$type eq "DRCFILL" && max([$box getDX], [$box getDY]) <= [um 1.0]} {
        continue
      }
      if {![dict exists $plan $layer] || [dict get $plan $layer] ne $type} {
        fail "$net has a [string tolower $type] shape on $layer"
      }
      dict set found $layer 1
    }
  }
  foreach layer [dict keys $plan] {
    if {![dict exists $found $layer]} {
      fail "$net has no [string tolower [dict get $plan $layer]] on $layer"
    }
  }
}

# wiring of every net, in one pass
set top_name [[$tech findRoutingLayer $top_signal] getName]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set routed_nets 0
set shapes 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply && [llength [$net getSWires]] > 0} {
    fail "signal net [$net getName] has special wiring" "signal net with special wiring"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$routed && !$supply && [$net getITermCount] + [$net getBTermCount] > 1} {
      fail "signal net [$net getName] is not routed" "signal net not routed"
    }
    continue
  }
  incr routed_nets
  set too_high 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lassign [via_layers $via] bottom top
      } else {
        set bottom [[$box getTechLayer] getName]
        set top $bottom
      }
      incr shapes
      if {!$supply && !$too_high && [dict get $levels $top] > $top_signal} {
        set too_high 1
        fail "signal net [$net getName] has metal on $top, above $top_name" "signal metal above $top_name"
      }
      check_region $box $bottom [$net getName]
    }
  }
}
puts "wiring: $routed_nets nets routed, $shapes shapes"

# scan: every flip-flop but the first stage of a synchronizer
set first_stages {}
if {[catch {open $build/sync_first_stage.txt} in]} {
  fail "cannot read $build/sync_first_stage.txt"
} else {
  while {[gets $in name] >= 0} {
    if {$name ne ""} {
      dict set first_stages $name 1
    }
  }
  close $in
}
if {[dict size $first_stages] == 0} {
  fail "no synchronizer first stage is listed"
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# scan enable comes from the port through buffers only
proc from_scan_enable {net} {
  set start $net
  if {[dict exists $::enable_nets $start]} {
    return [dict get $::enable_nets $start]
  }
  set reached 0
  while {$net ne "NULL"} {
    if {[lsearch [$net getBTerms] $::scan_port] >= 0} {
      set reached 1
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set ::enable_nets $start $reached
  return $reached
}
set enable_nets {}
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  fail "no port scan_en"
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  set first [dict exists $first_stages $name]
  if {[string match DFF* $master]} {
    if {!$first} {
      fail "$name is a $master, not a scan flip-flop" "flip-flop without scan"
    }
  } elseif {[string match SDF* $master]} {
    dict set scan_flops $name $inst
    if {$first} {
      fail "$name is a synchronizer first stage in a scan chain" "synchronizer first stage with scan"
    }
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      fail "$name has its scan enable off scan_en" "scan enable off scan_en"
    }
  }
}
puts "scan flip-flops [dict size $scan_flops], synchronizer first stages [dict size $first_stages]"

# The pin or input port that drives a net, seen through buffers and
# inverters, which repair puts between the stages of a chain.
proc driver_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return {none ""}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none ""}
}

# the clock port behind a clock pin, through the tree and the clock gates
proc clock_of {net} {
  set start $net
  if {[dict exists $::clock_nets $start]} {
    return [dict get $::clock_nets $start]
  }
  set clock ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set clock [$bterm getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set clock "[plain_name $inst] ($master)"
      break
    }
  }
  dict set ::clock_nets $start $clock
  return $clock
}
set clock_nets {}

# Chains are traced from each scan_out back to its scan_in, because every
# net has one driver while a QN output also feeds the logic.
set chain_clocks [list {*}[lrepeat 15 core_clk] ring_clk]
set chains {}
set chain_of {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set planned [lindex $chain_clocks $chain]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    fail "chain $chain has no scan_out\[$chain\]"
    continue
  }
  set members {}
  set traced "scan_out\[$chain\]"
  lassign [driver_of [$out_port getNet]] kind source
  while {$kind eq "pin"} {
    set inst [$source getInst]
    set name [plain_name $inst]
    if {[dict exists $first_stages $name]} {
      fail "chain $chain contains the synchronizer first stage $name" "synchronizer first stage in a chain"
    }
    if {![dict exists $scan_flops $name] || [[$source getMTerm] getName] ne "QN"} {
      break
    }
    if {[dict exists $chain_of $name]} {
      if {[dict get $chain_of $name] == $chain} {
        fail "chain $chain loops through $name"
      } else {
        fail "$name is in chains [dict get $chain_of $name] and $chain" "flip-flop in two chains"
      }
      break
    }
    dict set chain_of $name $chain
    lappend members $name
    set traced "$name/SI"
    lassign [driver_of [[$inst findITerm SI] getNet]] kind source
  }
  set members [lreverse $members]
  if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    switch $kind {
      pin {set cause "driven by [plain_name [$source getInst]]/[[$source getMTerm] getName]"}
      port {set cause "driven from $source"}
      default {set cause "undriven"}
    }
    fail "chain $chain does not reach scan_in\[$chain\], since $traced is $cause" "chain short of its scan_in"
  }
  set wrong 0
  foreach name $members {
    set clock [clock_of [[[dict get $scan_flops $name] findITerm CLK] getNet]]
    if {$clock ne $planned} {
      incr wrong
      fail "chain $chain holds $name, clocked by [expr {$clock eq "" ? "nothing" : $clock}] instead of $planned" "flip-flop on another clock"
    }
  }
  puts "chain $chain: [llength $members] flip-flops on $planned[expr {$wrong > 0 ? ", $wrong on another clock" : ""}]"
  dict set chains $chain $members
}
set unchained 0
dict for {name inst} $scan_flops {
  if {![dict exists $chain_of $name]} {
    incr unchained
    fail "$name is in no scan chain" "flip-flop in no chain"
  }
}
if {$unchained > 0} {
  puts "$unchained scan flip-flops in no chain"
}

# chains against the list that the flow wrote: placement's order, or the
# clock tree's order (CHAIN_LIST) for a database from the tree stage on
set chain_list [expr {[info exists ::env(CHAIN_LIST)] ? $::env(CHAIN_LIST) : "$reports/scan_chains.txt"}]
set listed {}
if {[catch {open $chain_list} in]} {
  fail "cannot read the chain list $chain_list"
} else {
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)$} [string trim $line] -> chain clock position name]} {
      fail "cannot read line $number of the chain list: $line" "unread line in the chain list"
      continue
    }
    dict lappend listed $chain [list $position $clock $name]
  }
  close $in
  if {[dict size $listed] == 0} {
    fail "the chain list $chain_list holds no chain"
  }
}
dict for {chain entries} $listed {
  if {![dict exists $chains $chain]} {
    fail "the chain list names chain $chain, which the database does not have"
    continue
  }
  set planned [lindex $chain_clocks $chain]
  set members [dict get $chains $chain]
  set entries [lsort -integer -index 0 $entries]
  if {[llength $entries] != [llength $members]} {
    fail "chain $chain holds [llength $members] flip-flops, the chain list [llength $entries]"
  }
  set index 0
  foreach entry [lrange $entries 0 [llength $members]-1] {
    lassign $entry position clock name
    if {$position != $index} {
      fail "chain $chain has no position $index in the chain list"
      break
    }
    if {$clock ne $planned} {
      fail "the chain list puts chain $chain on $clock instead of $planned"
      break
    }
    if {$name ne [lindex $members $index]} {
      fail "chain $chain position $index is [lindex $members $index] in the database, $name in the chain list" \
        "chain unlike the chain list"
      break
    }
    incr index
  }
}
dict for {chain members} $chains {
  if {![dict exists $listed $chain]} {
    fail "chain $chain is missing from the chain list"
  }
}

if {$failures > 0} {
  dict for {kind count} $kinds {
    if {$count > 3} {
      puts "  [expr {$count - 3}] more: $kind"
    }
  }
  puts "layout check ($stage): $failures [expr {$failures == 1 ? "failure" : "failures"}]"
  exit 1
}
puts "layout check ($stage): passed"
