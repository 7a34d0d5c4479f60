# ============================================================================
# clock_report.tcl : clock insertion delay and skew at every corner
# ============================================================================

set project_root [file dirname [file dirname [file normalize [info script]]]]
set corners      {slow typ fast}
set modes        {func shift}

# The specification's limits for gclk at the slow corner, in ns
set max_insertion 3.0
set max_skew      0.6
if {[info exists ::env(CLOCK_REPORT_MAX_INSERTION)]} { set max_insertion $::env(CLOCK_REPORT_MAX_INSERTION) }
if {[info exists ::env(CLOCK_REPORT_MAX_SKEW)]} { set max_skew $::env(CLOCK_REPORT_MAX_SKEW) }

# Sign-off's clock-pin slew limit at the typical corner, in ns
set max_clock_pin_slew 0.150

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc finish {word} {
  if {$::failures} {
    puts "$word FAIL"
    exit 1
  }
  puts "$word PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![info exists ::env(CLOCK_REPORT_ODB)] || ![file readable $::env(CLOCK_REPORT_ODB)]} {
  fail "no readable database in CLOCK_REPORT_ODB"
}
set spef {}
foreach corner $corners {
  set key CLOCK_REPORT_SPEF_[string toupper $corner]
  if {[info exists ::env($key)] && $::env($key) ne ""} { dict set spef $corner $::env($key) }
}
if {[dict size $spef] && [dict size $spef] != [llength $corners]} {
  fail "SPEF given for [join [dict keys $spef] {, }] only, needed for [join $corners {, }]"
}
dict for {corner file} $spef {
  if {![file readable $file]} { fail "SPEF of corner $corner is missing: $file" }
}
foreach corner $corners {
  set key [string toupper $corner]_LIB_FILES
  if {![info exists ::env($key)] || ![llength $::env($key)]} {
    fail "no Liberty files for corner $corner ($key)"
    continue
  }
  foreach file $::env($key) {
    if {![file readable $file]} { fail "Liberty file of corner $corner is missing: $file" }
  }
}
if {![info exists ::env(PLATFORM_DIR)] || ![file readable $::env(PLATFORM_DIR)/setRC.tcl]} {
  fail "no platform RC settings (PLATFORM_DIR)"
}
foreach mode $modes {
  if {![file readable $project_root/constraints/$mode.sdc]} { fail "constraints/$mode.sdc is missing" }
}
if {$::failures} { finish CLOCK }

# ----------------------------------------------------------------------------
# One session for each mode
# ----------------------------------------------------------------------------
# Each mode is read in a session of its own, since constraints can't be
# unloaded. The first session starts the others and collects their verdicts.
if {![info exists ::env(CLOCK_REPORT_MODE)]} {
  set openroad [info nameofexecutable]
  foreach mode $modes {
    set ::env(CLOCK_REPORT_MODE) $mode
    set status [catch {exec timeout 3600 $openroad -no_init -exit -no_splash -threads 4 [info script] 2>@1} output]
    unset ::env(CLOCK_REPORT_MODE)
    foreach line [split $output "\n"] {
      if {[regexp {^(CLOCK|SRAM|SLEW|NOTE|MODE) |^FAIL:} $line]} { puts $line }
    }
    set last [lindex [split [string trim $output] "\n"] end]
    if {$status || $last ne "MODE $mode PASS"} {
      fail "mode $mode did not pass (last line: $last)"
    }
  }
  finish CLOCK
}

set mode $::env(CLOCK_REPORT_MODE)

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $file }
}
read_db $::env(CLOCK_REPORT_ODB)
set block [ord::get_db_block]

# Every master needs a view at every corner
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  dict set masters [$master getName] 1
}
foreach corner $corners {
  set names {}
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    set handle [open $file]
    foreach {all name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $handle]] { dict set names $name 1 }
    close $handle
  }
  foreach master [dict keys $masters] {
    if {![dict exists $names $master] && ![string match *fill* $master] && ![string match *decap* $master]} {
      fail "corner $corner has no Liberty view of $master"
    }
  }
}

# A clock-path slew limit in the SDC is caught as it is read
set ::clock_slew_limit ""
rename ::set_max_transition ::clock_report_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} { set ::clock_slew_limit $word }
    }
  }
  return [::clock_report_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/$mode.sdc
rename ::set_max_transition {}
rename ::clock_report_set_max_transition ::set_max_transition
set_propagated_clock [all_clocks]

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
# CLOCK_REPORT_GLOBAL_ROUTE=1 routes the database globally in the session,
# with the flow's layers and adjustments, and judges the trees on that route.
if {[dict size $spef]} {
  dict for {corner file} $spef { read_spef -corner $corner $file }
} elseif {[info exists ::env(CLOCK_REPORT_GLOBAL_ROUTE)] && $::env(CLOCK_REPORT_GLOBAL_ROUTE)} {
  puts "NOTE $mode parasitics estimated from a global route in the session"
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_iterations 10
  estimate_parasitics -global_routing
} else {
  puts "NOTE $mode parasitics estimated from placement, no SPEF given"
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Walk each tree from its port through buffers, inverters and clock gates. Any
# other load is a sink, and a macro's pin is an SRAM clock pin. Antenna diodes
# on a clock net are neither sinks nor loads, as sign-off counts them.
proc antenna_cell {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match *lgcp* $name]}]
}

proc clock_tree {port} {
  set block [ord::get_db_block]
  set nets  [list [[$block findBTerm $port] getNet]]
  set sinks {}
  set tree_pins {}
  set crowded {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![antenna_cell [$iterm getInst]]} { incr loads }
    }
    if {$loads > 8} { lappend crowded [list [$net getName] $loads] }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend tree_pins $name
        continue
      }
      if {![$iterm isInputSignal] || [antenna_cell $inst]} continue
      if {[tree_cell $inst]} {
        lappend tree_pins $name
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend tree_pins $name
        lappend sinks [list $name [[$inst getMaster] isBlock]]
      }
    }
  }
  return [list $sinks $tree_pins $crowded]
}

# Late arrival of the rising edge at a pin, {scene seconds}
proc late_arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> scene name]} continue
    if {$name ne $clock} continue
    set time [$path arrival]
    if {![dict exists $found $scene] || $time > [dict get $found $scene]} { dict set found $scene $time }
  }
  $paths finish
  return $found
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $low [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
sta::worst_slack_cmd max
# A register clock pin outside both trees, for example below a driver that was
# cut, fails. Pins tied to a constant (the SRAMs' BIST clocks) are left out.
set reached {}
foreach clock {gclk fclk} {
  foreach sink [lindex [clock_tree $clock] 0] { dict set reached [string map {\\ {}} [lindex $sink 0]] 1 }
}
set orphans 0
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $reached [string map {\\ {}} $name]]} continue
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
  }
  if {[incr orphans] <= 10} { fail "$mode: register clock pin $name is on no clock tree" }
}
if {$orphans > 10} { fail "$mode: $orphans register clock pins in all are on no clock tree" }

foreach clock {gclk fclk} {
  lassign [clock_tree $clock] sinks tree_pins crowded
  foreach entry $crowded {
    fail [format "%s: %s net %s drives %d loads, over the fanout limit of 8" $mode $clock {*}$entry]
  }
  if {![llength $sinks]} {
    fail "$mode: no sinks found below port $clock"
    continue
  }
  set arrivals {}
  foreach sink $sinks {
    lassign $sink name is_sram
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "$mode: $clock sink $name not found by the timer"
      continue
    }
    dict for {scene time} [late_arrivals $pin $clock] {
      dict lappend arrivals $scene [list $name $is_sram [expr {1e9 * $time}]]
    }
  }

  foreach corner $corners {
    if {![dict exists $arrivals $corner]} {
      fail "$mode: no $clock arrivals at corner $corner"
      continue
    }
    set entries [dict get $arrivals $corner]
    if {[llength $entries] != [llength $sinks]} {
      fail "$mode: $clock at $corner has arrivals at [llength $entries] of [llength $sinks] sinks"
    }
    set all {}
    set registers {}
    set srams {}
    foreach entry $entries {
      lassign $entry name is_sram time
      lappend all $time
      if {$is_sram} {
        lappend srams $time
        puts [format "SRAM  %-4s %-5s %-4s %8.3f  %s" $clock $mode $corner $time $name]
      } else {
        lappend registers $time
      }
    }
    foreach group {all registers srams} {
      set values [set $group]
      if {![llength $values]} continue
      lassign [statistics $values] low mean high skew
      puts [format "CLOCK %-4s %-5s %-4s %-9s sinks %5d  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f" \
        $clock $mode $corner $group [llength $values] $low $mean $high $skew]
    }

    # The specification's limits bind gclk at the slow corner
    if {$clock eq "gclk" && $corner eq "slow" && [llength $all]} {
      lassign [statistics $all] low mean high skew
      if {$high > $max_insertion} {
        fail [format "%s: gclk insertion %.3f ns at slow exceeds %.3f ns" $mode $high $max_insertion]
      }
      if {$skew > $max_skew} {
        fail [format "%s: gclk skew %.3f ns at slow exceeds %.3f ns" $mode $skew $max_skew]
      }
    }
  }

  # Clock-pin slew at the typical corner, the sign-off rule whatever the SDC
  # says. Sinks are held to the limit, and the worst tree pin is shown.
  set typical [list [sta::find_scene typ]]
  set worst_sink 0.0
  set worst_pin  0.0
  set worst_name ""
  foreach name $tree_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge $typical max 0 4]
        if {![string is double -strict $text]} {
          fail "$mode: slew of $name at typical reads '$text'"
          continue
        }
        set slew [expr {max($slew, $text)}]
      }
    }
    if {$slew > $worst_pin} {
      set worst_pin  $slew
      set worst_name $name
    }
  }
  foreach sink $sinks {
    set name [lindex $sink 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge $typical max 0 4]
        if {[string is double -strict $text]} { set slew [expr {max($slew, $text)}] }
      }
    }
    set worst_sink [expr {max($worst_sink, $slew)}]
    if {$slew > $max_clock_pin_slew} {
      fail [format "%s: %s clock pin %s has %.3f ns of slew at typical, over %.3f ns" $mode $clock $name $slew $max_clock_pin_slew]
    }
  }
  puts [format "SLEW  %-4s %-5s typ  clock pins worst %.3f ns, tree pins worst %.3f ns (%s), limit %.3f ns" \
    $clock $mode $worst_sink $worst_pin $worst_name $max_clock_pin_slew]

  # Clock-path slew, only where the SDC limits it
  if {$::clock_slew_limit eq ""} {
    puts "NOTE $mode $clock: the SDC sets no clock-path slew limit"
  } else {
    set worst 0.0
    foreach name $tree_pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        fail "$mode: clock pin $name not found by the timer"
        continue
      }
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $::clock_slew_limit} {
        fail [format "%s: slew %.3f ns at %s exceeds the clock-path limit %.3f ns" $mode $slew $name $::clock_slew_limit]
      }
    }
    puts [format "SLEW  %-4s %-5s worst %.3f ns over %d tree pins, limit %.3f ns" $clock $mode $worst [llength $tree_pins] $::clock_slew_limit]
  }
}

finish "MODE $mode"
