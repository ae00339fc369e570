# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)
set threshold $::env(SPARE_THRESHOLD)

# Every standard cell must lie within the bound of a cluster's centre. Clusters are spaced for
# the bound less a margin, since the measurement below samples the free rows on a grid.
set bound [expr {round($::env(SPARE_BOUND_UM) * $dbu)}]
set reach [expr {$bound - round($::env(SPARE_MARGIN_UM) * $dbu)}]
set edge [expr {round($::env(SPARE_EDGE_UM) * $dbu)}]

# Cluster contents, two rows of cells
# Gate inputs go to the cluster's tie cells: NAND-type inputs high, the rest low. Outputs stay
# open.
set lower_row {flop_0 nand2_0 nor2_0 inv_0 aoi21 tielo}
set upper_row {flop_1 nand2_1 nor2_1 inv_1 oai21 xor2 buf tiehi}
array set cell_of {
  flop_0 SDFHx1 flop_1 SDFHx1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  inv_0 INVx1 inv_1 INVx1 aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x2 buf BUFx2 tielo TIELOx1
  tiehi TIEHIx1
}
array set tie_of {nand2_0 high nand2_1 high oai21 high}

proc spare_master {role} {
  set name "$::cell_of($role)_ASAP7_75t_$::threshold"
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spare cells: no master $name" }
  return $master
}

proc row_width {roles} {
  set width 0
  foreach role $roles { incr width [[spare_master $role] getWidth] }
  return $width
}

set lower_width [row_width $lower_row]
set upper_width [row_width $upper_row]

# Blocked spans of each row
# Fixed cells (taps, macros) and blockages are kept clear, as are the core's edge bands, where
# the pins and port buffers sit. Hard blockages at a level also rule out the channels.
set rows {}
set all_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set entry [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  lappend all_rows $entry
  if {[$box yMin] < [$core yMin] + $edge || [$box yMax] > [$core yMax] - $edge} continue
  lappend rows $entry
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Highest cluster edge, lower than the core's where the level sets it
set top_limit [expr {[info exists ::spare_top_limit] ? $::spare_top_limit : [$core yMax]}]

proc free_spans {row_entry {obstacles ""} {edge ""}} {
  if {$obstacles eq ""} { set obstacles $::obstacles }
  if {$edge eq ""} { set edge $::edge }
  lassign $row_entry y x0 x1 orient site y1
  set spans [list [list [expr {max($x0, [$::core xMin] + $edge)}] [expr {min($x1, [$::core xMax] - $edge)}]]]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y || $by0 >= $y1} continue
    set next {}
    foreach span $spans {
      lassign $span s0 s1
      if {$bx1 <= $s0 || $bx0 >= $s1} { lappend next $span; continue }
      if {$bx0 > $s0} { lappend next [list $s0 $bx0] }
      if {$bx1 < $s1} { lappend next [list $bx1 $s1] }
    }
    set spans $next
  }
  return $spans
}

# Leftmost site-aligned x near target for a run of width in the row, or "" if none fits
proc fit_in_row {row_entry target width} {
  lassign $row_entry y x0 x1 orient site
  set best ""
  foreach span [free_spans $row_entry] {
    lassign $span s0 s1
    set low [expr {$x0 + int(ceil(double($s0 - $x0) / $site)) * $site}]
    set high [expr {$x0 + int(floor(double($s1 - $width - $x0) / $site)) * $site}]
    if {$high < $low} continue
    set x [expr {$x0 + round(double(min(max($target, $low), $high) - $x0) / $site) * $site}]
    set x [expr {min(max($x, $low), $high)}]
    if {$best eq "" || abs($x - $target) < abs($best - $target)} { set best $x }
  }
  return $best
}

# Rows sorted by y, with the row index of each y
set rows [lsort -integer -index 0 $rows]
set row_ys [lsort -unique -integer [lmap entry $rows { lindex $entry 0 }]]

proc rows_at {y} { lsearch -all -inline -index 0 -integer $::rows $y }

# Place a cluster's cells around a centre, nearest legal pair of rows first
# Returns the centre that the cells take, or "" if no pair of rows near the centre has room.
set clusters {}
set dry_run 0
proc place_cluster {cx cy} {
  set candidates {}
  for {set i 0} {$i < [llength $::row_ys] - 1} {incr i} {
    set y0 [lindex $::row_ys $i]
    set y1 [lindex $::row_ys [expr {$i + 1}]]
    if {$y1 - $y0 > 400 || $y1 + 270 > $::top_limit} continue
    lappend candidates [list [expr {abs(($y0 + $y1 + 270) / 2 - $cy)}] $y0 $y1]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance y0 y1
    if {$distance > $::reach / 2} break
    set found {}
    foreach lower [rows_at $y0] {
      set lx [fit_in_row $lower [expr {$cx - $::lower_width / 2}] $::lower_width]
      if {$lx eq ""} continue
      foreach upper [rows_at $y1] {
        set ux [fit_in_row $upper [expr {$cx - $::upper_width / 2}] $::upper_width]
        if {$ux eq "" || abs($ux - $lx) > 1000} continue
        set miss [expr {abs($lx + $::lower_width / 2 - $cx) + abs($ux + $::upper_width / 2 - $cx)}]
        lappend found [list $miss $lower $lx $upper $ux]
      }
    }
    if {![llength $found]} continue
    lassign [lindex [lsort -integer -index 0 $found] 0] miss lower lx upper ux
    if {$::dry_run} { return [list [expr {($lx + max($lx + $::lower_width, $ux + $::upper_width)) / 2}] [expr {$y0 + 270}]] }
    return [make_cluster $lower $lx $upper $ux]
  }
  return ""
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "spare cells: cannot make net $name" }
  return $net
}

proc make_cluster {lower lx upper ux} {
  set block [ord::get_db_block]
  set number [format %03d [llength $::clusters]]
  set name "${::prefix}_spare_$number"
  set cells {}
  foreach {entry x roles} [list $lower $lx $::lower_row $upper $ux $::upper_row] {
    lassign $entry y x0 x1 orient
    foreach role $roles {
      set master [spare_master $role]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      if {$inst eq "NULL"} { error "spare cells: cannot make ${name}_$role" }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::obstacles [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
      incr x [$master getWidth]
      lappend cells $role $inst
    }
  }
  array set cell $cells

  # Tie cells and their nets
  set low [new_net ${name}_low]
  set high [new_net ${name}_high]
  [$cell(tielo) findITerm L] connect $low
  [$cell(tiehi) findITerm H] connect $high

  # Gate inputs tied, gates held
  foreach role {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 aoi21 oai21 xor2 buf tielo tiehi} {
    set inst $cell($role)
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {[info exists ::tie_of($role)] ? $high : $low}]
      }
    }
    $inst setDoNotTouch 1
  }

  # Spare flops: core clock, D low, scan enable
  # The clock pin is on the ungated clock port net, ahead of every clock gate, so the tree builder
  # balances the flops as sinks. They are not held, because the builder stops on a held sink.
  foreach role {flop_0 flop_1} {
    set inst $cell($role)
    [$inst findITerm CLK] connect $::clock_net
    [$inst findITerm D] connect $low
    [$inst findITerm SE] connect $::enable_net
  }
  foreach net [list $low $high] { $net setDoNotTouch 1 }

  set box [cluster_box $cells]
  set centre [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
  lappend ::clusters [list $name {*}$centre]
  return $centre
}

proc cluster_box {cells} {
  set box ""
  foreach {role inst} $cells {
    set b [$inst getBBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
        [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]
    }
  }
  return $box
}

set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} { error "spare cells: clock or scan enable port has no net" }

# Sample points over the free rows
# Cells can go anywhere in the rows, so the reach is measured over a grid of the rows' free area
# (soft blockages included), 1 um by two rows, not over today's cells. A cell's centre then lies
# within 0.8 um of a sample, which the margin covers.
set step_x [expr {$dbu}]
set row_pitch [expr {2 * 270}]
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set samples {}
foreach entry $all_rows {
  lassign $entry y
  if {($y - [$core yMin]) % $row_pitch} continue
  foreach span [free_spans $entry $hard 0] {
    lassign $span s0 s1
    for {set x [expr {$s0 + $step_x / 4}]} {$x < $s1} {incr x $step_x} {
      lappend samples $x [expr {$y + 135}]
    }
  }
}
set count [expr {[llength $samples] / 2}]
puts "spare cells: [llength $rows] rows, $count sample points"

# Distance of every sample to its nearest cluster
set nearest [lrepeat $count 1e12]
proc cover {cx cy} {
  set index 0
  foreach {x y} $::samples {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < [lindex $::nearest $index]} { lset ::nearest $index $distance }
    incr index
  }
}
proc uncovered_near {cx cy} {
  set index 0
  foreach {x y} $::samples {
    if {[lindex $::nearest $index] > $::reach && abs($x - $cx) + abs($y - $cy) <= $::reach} { return 1 }
    incr index
  }
  return 0
}
proc add_cluster {cx cy {must ""}} {
  if {![uncovered_near $cx $cy]} { return 0 }
  if {$must ne ""} {
    set ::dry_run 1
    set centre [place_cluster $cx $cy]
    set ::dry_run 0
    lassign $must mx my
    if {$centre eq "" || abs([lindex $centre 0] - $mx) + abs([lindex $centre 1] - $my) > $::reach} { return 0 }
  }
  set centre [place_cluster $cx $cy]
  if {$centre eq ""} { return 0 }
  cover {*}$centre
  return 1
}

# Seed clusters by free region, where the level gives them
# ::spare_seeds holds centres in um, computed from the floorplan by the level's own script.
if {[info exists ::spare_seeds]} {
  foreach {x y} $::spare_seeds {
    add_cluster [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  puts "spare cells: [llength $clusters] clusters from the free regions"
}

# Count the uncovered samples within reach of a point, every stride-th sample
proc gain {cx cy stride} {
  set found 0
  for {set index 0} {$index < $::count} {incr index $stride} {
    if {[lindex $::nearest $index] <= $::reach} continue
    set x [lindex $::samples [expr {2 * $index}]]
    set y [lindex $::samples [expr {2 * $index + 1}]]
    if {abs($x - $cx) + abs($y - $cy) <= $::reach} { incr found }
  }
  return $found
}

# Keep a centre inside the core, off its edge bands
proc inside {x y} {
  list [expr {min(max($x, [$::core xMin] + $::edge), [$::core xMax] - $::edge)}] \
    [expr {min(max($y, [$::core yMin] + $::edge), [$::core yMax] - $::edge)}]
}

# Fill the rest on a staggered grid
# Diamonds of the reach tile the plane when rows of centres lie one reach apart and the centres
# of a row two reaches apart, shifted by one reach from row to row. Of 64 offsets of the grid, the
# one is taken that needs the fewest centres inside the core plus those that its uncovered samples
# will need later. Those are counted as 2.5 times their area over a diamond's, which matched the
# later additions on the tile, and judged on every eighth sample.
set stride 8
set weight [expr {2.5 * $count * $step_x * $row_pitch / (2.0 * $reach * $reach)}]

# The grid spans the core
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] area_x0 area_y0 area_x1 area_y1
set best ""
set best_score 0
foreach fx {0 0.125 0.25 0.375 0.5 0.625 0.75 0.875} {
  foreach fy {0 0.125 0.25 0.375 0.5 0.625 0.75 0.875} {
    set points {}
    set y0 [expr {$area_y0 - $reach + round($fy * $reach)}]
    for {set k 0} {$y0 + $k * $reach < $area_y1 + $reach} {incr k} {
      set y [expr {$y0 + $k * $reach}]
      set x0 [expr {$area_x0 - 2 * $reach + round($fx * 2 * $reach) + ($k % 2) * $reach}]
      for {set x $x0} {$x < $area_x1 + $reach} {incr x [expr {2 * $reach}]} {
        if {[inside $x $y] eq [list $x $y] && [gain $x $y $stride]} { lappend points $x $y }
      }
    }
    set missed 0
    set total 0
    for {set index 0} {$index < $count} {incr index $stride} {
      incr total
      if {[lindex $nearest $index] <= $reach} continue
      set x [lindex $samples [expr {2 * $index}]]
      set y [lindex $samples [expr {2 * $index + 1}]]
      set hit 0
      foreach {px py} $points {
        if {abs($x - $px) + abs($y - $py) <= $reach} { set hit 1; break }
      }
      if {!$hit} { incr missed }
    }
    set score [expr {[llength $points] / 2 + $weight * $missed / max($total, 1)}]
    if {$best eq "" || $score < $best_score} {
      set best $points
      set best_score $score
    }
  }
}
if {![info exists ::spare_grid] || $::spare_grid} {
  foreach {x y} $best {
    add_cluster $x $y
  }
}
puts "spare cells: [llength $clusters] clusters after the staggered grid"

# Add clusters where samples are still out of reach
# Around the farthest sample, the centre within reach of it that covers the most uncovered
# samples is taken. A sample that no cluster can reach, for want of room nearby, is left for the
# bound below.
set offsets {}
foreach a {-0.95 -0.7 -0.45 -0.2 0 0.2 0.45 0.7 0.95} {
  foreach b {-0.95 -0.7 -0.45 -0.2 0 0.2 0.45 0.7 0.95} {
    if {abs($a) + abs($b) <= 0.95} { lappend offsets [expr {round($a * $reach)}] [expr {round($b * $reach)}] }
  }
}
while {1} {
  set worst -1
  set far 0
  set index 0
  foreach distance $nearest {
    if {$distance > $far && ![info exists left($index)]} { set far $distance; set worst $index }
    incr index
  }
  if {$far <= $reach} break
  set sx [lindex $samples [expr {2 * $worst}]]
  set sy [lindex $samples [expr {2 * $worst + 1}]]
  set choice [list $sx $sy]
  set most -1
  foreach {dx dy} $offsets {
    lassign [inside [expr {$sx + $dx}] [expr {$sy + $dy}]] x y
    if {abs($x - $sx) + abs($y - $sy) > $reach} continue
    set found [gain $x $y 4]
    if {$found > $most} { set most $found; set choice [list $x $y] }
  }
  if {![add_cluster {*}$choice [list $sx $sy]]} {
    set left($worst) 1
    puts [format "spare cells: no room for a cluster that reaches %.1f %.1f" [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
  }
}

# Check the bound
# A cell's centre on a legal site lies within 0.8 um of a grid point, so every grid point must lie
# within the bound less that. Today's cells are only reported, because global placement leaves
# some off the rows, on macros or in blockages, where detailed placement will not leave them.
set worst_grid [tcl::mathfunc::max {*}$nearest]
set worst_cell 0
set worst_name ""
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set blocked 0
  foreach obstacle $hard {
    lassign $obstacle x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set blocked 1; break }
  }
  if {$blocked} continue
  set distance 1e12
  foreach cluster $clusters {
    lassign $cluster name cx cy
    set distance [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$distance > $worst_cell} {
    set worst_cell $distance
    set worst_name [$inst getName]
  }
}
puts [format "spare cells: %d clusters, farthest free row point %.1f um and farthest cell %.1f um (%s) from a cluster centre, bound %.1f um" \
  [llength $clusters] [expr {double($worst_grid) / $dbu}] [expr {double($worst_cell) / $dbu}] $worst_name [expr {double($bound) / $dbu}]]
if {$worst_grid > $bound - round(0.8 * $dbu)} { error "spare cells: the free rows are not all within the bound" }

# Supplies of the new cells
global_connect
