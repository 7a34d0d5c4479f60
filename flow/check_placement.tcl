# ============================================================================
# check_placement.tcl : constraints, macros and supplies of a placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every object query of the constraint files is checked pattern by pattern
# while they are read, so a name that matches nothing fails here instead of
# passing as a warning.
proc checked_query {command arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-of_objects -filter -hsc}} {
      return [::original_$command {*}$arguments]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  # OpenSTA stops on an unknown bus name (stoi) instead of matching nothing.
  foreach pattern $patterns {
    if {[catch {::original_$command {*}$options -quiet $pattern} found] || ![llength $found]} {
      fail "$command $pattern matches nothing"
      return {}
    }
  }
  return [::original_$command {*}$arguments]
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::original_$command
  proc ::$command {args} "checked_query $command \$args"
}

read_sdc [file join [file dirname $::env(SDC_FILE)] $::env(CHECK_MODE).sdc]

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::original_$command ::$command
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
  -unconstrained_endpoints -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  fail "check_setup is not clean"
}

# Spare flops have their clock pin tied low, so the timer lists them as
# unclocked. Any other unclocked pin fails.
sta::redirect_string_begin
check_setup -verbose -no_clock
set clock_report [split [string trim [sta::redirect_string_end]] \n]
set spare_clocks 0
set unclocked {}
foreach line [lrange $clock_report 1 end] {
  set pin [string trim $line]
  if {[regexp {^spare_g[0-9]+_flop[0-9]+/CLK$} $pin]} { incr spare_clocks } else { lappend unclocked $pin }
}
if {[llength $clock_report] && ![regexp {unclocked register/latch pin} [lindex $clock_report 0]]} {
  fail "unread check_setup line: [lindex $clock_report 0]"
}
if {[llength $unclocked]} {
  puts [join $unclocked \n]
  fail "[llength $unclocked] unclocked register pins"
}
puts "unclocked spare flop clock pins: $spare_clocks"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} { fail "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MX}} { fail "macro $name is [$inst getOrient], not R0 or MX" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
# Eleven SRAMs outside the lanes and two stacks in every lane
set lanes {}
foreach inst $macros {
  if {[regexp {u_lane[^0-9]*([0-9])} [$inst getName] -> lane]} { dict set lanes $lane 1 }
}
set planned [expr {11 + 2 * [dict size $lanes]}]
if {[llength $macros] != $planned} { fail "[llength $macros] macros for [dict size $lanes] lanes, planned $planned" }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      if {[incr unconnected] <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 10} { fail "$unconnected supply pins in all are not on a supply net" }

# Every Metal4 supply pin of every SRAM needs a Metal4 to Metal5 via of its
# own net, because the stock grid does not reach the macros.
set via_boxes {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [string match via4_5* [[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getName]]} {
        dict lappend via_boxes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set bare_pins 0
foreach inst $macros {
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net_name [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} continue
        set x0 [expr {[$box xMin] + [$shape xMin]}]
        set x1 [expr {[$box xMin] + [$shape xMax]}]
        if {[$inst getOrient] eq "MX"} {
          set y0 [expr {[$box yMin] + $height - [$shape yMax]}]
          set y1 [expr {[$box yMin] + $height - [$shape yMin]}]
        } else {
          set y0 [expr {[$box yMin] + [$shape yMin]}]
          set y1 [expr {[$box yMin] + [$shape yMax]}]
        }
        set reached 0
        foreach via [dict get $via_boxes $net_name] {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} { set reached 1; break }
        }
        if {!$reached && [incr bare_pins] <= 10} {
          fail "[$inst getName] [[$iterm getMTerm] getName] pin at [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] has no Metal5 strap via"
        }
      }
    }
  }
}
if {$bare_pins > 10} { fail "$bare_pins SRAM supply pins in all have no Metal5 strap via" }

# Cells stand on the rails only once they are legalized; before that the grid
# itself is checked.
foreach net {VDD VSS} {
  set options [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    fail "check_power_grid on $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$::failures} {
  puts "CHECK FAIL ($::failures)"
} else {
  puts "CHECK PASS"
}
