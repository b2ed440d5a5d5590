set slice_database build/asc_slice/final.odb
if {[info exists ::env(SLICE_DB)]} {
  set slice_database $::env(SLICE_DB)
}
set top_database build/asc_top/final.odb
if {[info exists ::env(TOP_DB)]} {
  set top_database $::env(TOP_DB)
}
set limit 28.0
set failed 0

proc report {name ok detail} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts [format "%-5s %-6s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Logic cells of a block and how many are SLVT. Fill, decap and tap cells
# carry no logic and would dilute the share, so they are left out.
proc count_cells {block} {
  set cells 0
  set slvt 0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      continue
    }
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $blocks]
}

proc share {slvt cells} {
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
}

proc open_block {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

# LEVELS
foreach level {slice top} database [list $slice_database $top_database] {
  if {[catch {open_block $database} block]} {
    report $level 0 "can't read: $block"
    continue
  }
  lassign [count_cells $block] cells slvt blocks
  set counts($level) [list $cells $slvt $blocks]
  set percent [share $slvt $cells]
  report $level [expr {$cells > 0 && $percent <= $limit}] \
    [format "%.2f%% SLVT of at most %.0f%%, %d of %d cells (%s)" $percent $limit $slvt $cells $database]
}

# WHOLE DESIGN
# The top's own cells plus one set of slice cells for each slice instance
if {[info exists counts(slice)] && [info exists counts(top)]} {
  lassign $counts(slice) slice_cells slice_slvt
  lassign $counts(top) top_cells top_slvt top_blocks
  set copies [expr {[dict exists $top_blocks asc_slice] ? [dict get $top_blocks asc_slice] : 0}]
  set cells [expr {$top_cells + $copies * $slice_cells}]
  set slvt [expr {$top_slvt + $copies * $slice_slvt}]
  set percent [share $slvt $cells]
  report whole [expr {$copies == 4 && $percent <= $limit}] \
    [format "%.2f%% SLVT of at most %.0f%%, %d of %d cells, top and %d slices" $percent $limit $slvt $cells $copies]
} else {
  report whole 0 "needs both levels"
}

exit $failed
