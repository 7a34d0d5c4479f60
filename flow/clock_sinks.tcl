# ============================================================================
# clock_sinks.tcl : gclk sink arrivals with their tree paths
# ============================================================================

# Inputs
set odb    $::env(CLOCK_SINKS_ODB)
set table  $::env(CLOCK_SINKS_TABLE)
set corner slow
if {[info exists ::env(CLOCK_SINKS_CORNER)]} { set corner $::env(CLOCK_SINKS_CORNER) }
set count  50
if {[info exists ::env(CLOCK_SINKS_COUNT)]} { set count $::env(CLOCK_SINKS_COUNT) }

foreach file $::env([string toupper $corner]_LIB_FILES) { read_liberty $file }
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc [file dirname [file dirname [file normalize [info script]]]]/constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SINKS_SPEF)] && $::env(CLOCK_SINKS_SPEF) ne ""} {
  read_spef $::env(CLOCK_SINKS_SPEF)
  set parasitics "SPEF [file tail $::env(CLOCK_SINKS_SPEF)]"
} elseif {[info exists ::env(CLOCK_SINKS_ROUTE)] && $::env(CLOCK_SINKS_ROUTE)} {
  # Global routing in the session, as the flow's global-route stage does
  lassign $::env(CLOCK_ROUTING_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_iterations 10
  set parasitics "global route in the session"
  if {[info exists ::env(CLOCK_SINKS_RC)] && $::env(CLOCK_SINKS_RC) ne ""} {
    source $::env(CLOCK_SINKS_RC)
    append parasitics ", layer RC of [file tail $::env(CLOCK_SINKS_RC)]"
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------
# Buffers, inverters and clock gates are tree cells, any other load a sink.
# Each sink keeps the tree cells from the port down to it.
proc tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match *lgcp* $name]}]
}

proc short_master {inst} {
  return [string map {sg13g2_ {}} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Routed length of a net in um, or 0 without wires
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set total 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} { incr total [expr {max([$box getDX], [$box getDY])}] }
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set sinks {}
set nets [list [list [[$block findBTerm gclk] getNet] {}]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net path
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    if {[tree_cell $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] [concat $path [list "[$inst getName]:[short_master $inst]"]]]
      }
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [centre $inst] x y }
    set distance 0.0
    if {$driver ne "NULL"} {
      lassign [centre [$driver getInst]] driver_x driver_y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    }
    lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] isBlock] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [wire_length $net] $distance \
      [$net getName] $path]
  }
}

# Late rising arrival of gclk at a pin, in ns
proc late_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return "" }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {gclk \^ \(clock (?:prop|ideal)\)} [$path tag]]} continue
    set time [expr {1e9 * [$path arrival]}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

# ----------------------------------------------------------------------------
# Table and excerpt
# ----------------------------------------------------------------------------
set rows {}
foreach sink $sinks {
  set time [late_arrival [lindex $sink 0]]
  if {$time eq ""} continue
  lappend rows [concat [list $time] $sink]
}
set rows [lsort -real -index 0 $rows]

set handle [open $table w]
foreach row $rows {
  lassign $row time name sram x y wire distance net path
  puts $handle [join [list $name [format %.4f $time] $sram [format %.1f $x] [format %.1f $y] \
    [format %.1f $wire] [format %.1f $distance] $net [join $path " > "]] \t]
}
close $handle

proc show {row} {
  lassign $row time name sram x y wire distance net path
  set cells [lmap cell $path {lindex [split $cell :] end}]
  puts [format "%7.3f %7.1f %7.1f %6.1f %6.1f %2d %-44s %s" $time $x $y $wire $distance \
    [llength $path] $name [join [lrange $path end-3 end] " > "]]
  puts [format "%40s levels %s" "" [join $cells " "]]
}

puts "SINKS [file tail $odb], gclk at $corner, $parasitics, [llength $rows] sinks"
puts [format "SINKS min %.3f max %.3f skew %.3f" [lindex $rows 0 0] [lindex $rows end 0] \
  [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]]
puts "  arrival (ns), x y (um), leaf wire and driver distance (um), levels, sink, last four tree cells, then every level's master"
puts "LATEST $count"
foreach row [lreverse [lrange $rows end-[expr {$count - 1}] end]] { show $row }
puts "EARLIEST $count"
foreach row [lrange $rows 0 [expr {$count - 1}]] { show $row }
puts "SRAM clock pins"
foreach row $rows {
  if {[lindex $row 2]} { show $row }
}

# ----------------------------------------------------------------------------
# Movement against an earlier table
# ----------------------------------------------------------------------------
# Sinks are grouped by the last clock gate, tap or SRAM feed on their path,
# and each group shows its arrivals in both tables and the shift between them.
if {![info exists ::env(CLOCK_SINKS_COMPARE)] || $::env(CLOCK_SINKS_COMPARE) eq ""} return

set earlier {}
set handle [open $::env(CLOCK_SINKS_COMPARE)]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set earlier [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 8]]
}
close $handle

set groups {}
set paths_changed 0
foreach row $rows {
  lassign $row time name sram x y wire distance net path
  if {![dict exists $earlier $name]} continue
  lassign [dict get $earlier $name] earlier_time earlier_path
  if {$earlier_path ne [join $path " > "]} { incr paths_changed }
  set root gclk
  foreach cell $path {
    lassign [split $cell :] cell_name master
    if {[string match *lgcp* $master] || [string match gclk_tap_* $cell_name] ||
        [string match gclk_sram_feed_* $cell_name]} { set root $cell_name }
  }
  if {$sram} { set root "SRAM $name" }
  dict lappend groups $root [list $earlier_time $time $x $y]
}

set lines {}
dict for {root entries} $groups {
  set before [lmap entry $entries {lindex $entry 0}]
  set after  [lmap entry $entries {lindex $entry 1}]
  set shifts [lmap entry $entries {expr {[lindex $entry 1] - [lindex $entry 0]}}]
  set xs     [lmap entry $entries {lindex $entry 2}]
  set ys     [lmap entry $entries {lindex $entry 3}]
  set count  [llength $entries]
  lappend lines [list [expr {[tcl::mathop::+ {*}$shifts] / $count}] $count \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] $root]
}
puts "SHIFT against [file tail $::env(CLOCK_SINKS_COMPARE)], $paths_changed sinks with another tree path, by root"
puts "  mean shift, sinks, earlier min max, this min max (ns), mean x y (um), root"
foreach line [lsort -real -index 0 $lines] {
  puts [format "%7.3f %5d  %6.3f %6.3f  %6.3f %6.3f  %7.1f %7.1f  %s" {*}$line]
}
