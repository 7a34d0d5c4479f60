# ============================================================================
# worst_paths.tcl : worst paths and hold cells, one mode and corner
# ============================================================================

set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set out    $::env(PATHS_OUT)
set pool   $::env(PATHS_POOL)

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

proc finish {} {
  if {$::failures} {
    puts "SESSION $::mode $::corner FAIL"
    exit 1
  }
  puts "SESSION $::mode $::corner PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach key {PATHS_ODB PATHS_SPEF PATHS_SDC} {
  if {![info exists ::env($key)] || ![file readable $::env($key)]} {
    fail "$key names no readable file: [expr {[info exists ::env($key)] ? $::env($key) : {unset}}]"
  }
}
if {![info exists ::env(PATHS_LIBS)] || ![llength $::env(PATHS_LIBS)]} {
  fail "no Liberty files for corner $corner (PATHS_LIBS)"
} else {
  foreach file $::env(PATHS_LIBS) {
    if {![file readable $file]} { fail "Liberty file of corner $corner is missing: $file" }
  }
}
if {$mode ni {func shift repair}} { fail "unknown mode $mode" }
if {$corner ni {slow fast}} { fail "unknown corner $corner" }
if {$::failures} finish
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ----------------------------------------------------------------------------
# The SPEF is read before the SDC, so that the port budgets' reference
# registers are chosen on extracted wires, and once more after it, because
# a load that the SDC sets after parasitics is timed wrongly until then.
foreach file $::env(PATHS_LIBS) { read_liberty $file }
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

# The repair mode is the view of the flow's hold repair (post_cts.tcl): func
# with test_mode and scan_en left free, so that shift paths are timed too.
if {$mode eq "repair"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  set_false_path -from [get_ports {test_mode scan_en}]
}
set block [ord::get_db_block]

set facts [open $out/facts.txt w]
foreach clock [all_clocks] {
  puts $facts [format "CLOCK\t%s\t%.4f" [get_name $clock] [get_property $clock period]]
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { puts $facts "MACRO\t[$master getName]" }
  }
}

# ----------------------------------------------------------------------------
# Port budget references
# ----------------------------------------------------------------------------
# at_mean_arrival (sdc.tcl) records the register that each clock's port
# budgets count from. Its rising clock arrival is written early and late.
proc clock_arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]} continue
    if {$name ne $clock} continue
    set time [expr {1e9 * [$path arrival]}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
foreach clock {gclk fclk} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} {
    fail "$clock has [llength $names] port budget references, one expected"
    continue
  }
  set pin $::clock_arrival::chosen([lindex $names 0])
  set late  [clock_arrival $pin $clock max]
  set early [clock_arrival $pin $clock min]
  if {$late eq "" || $early eq ""} {
    fail "no $clock arrival at the reference [get_full_name $pin]"
    continue
  }
  puts $facts [format "REFERENCE\t%s\t%s\t%.4f\t%.4f" $clock [get_full_name $pin] $late $early]
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# Each tree is walked from its port. A branch starts at a quadrant tap, an
# SRAM feed, a clock gate (the gated root, clones included) or the fclk root,
# and every clock pin below it belongs to that branch.
proc tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match *lgcp* $name]}]
}

proc branch_root {inst} {
  set name [$inst getName]
  return [expr {[string match *lgcp* [[$inst getMaster] getName]] || [string match gclk_tap_* $name] ||
                [string match gclk_sram_feed_* $name] || $name eq "fclk_root"}]
}

set sinks 0
foreach clock {gclk fclk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $clock"
    continue
  }
  set queue [list [list [$bterm getNet] $clock]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net branch
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
      if {[tree_cell $inst]} {
        set below [expr {[branch_root $inst] ? [string map {\\ {}} [$inst getName]] : $branch}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $below] }
        }
        continue
      }
      set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      puts $facts "BRANCH\t$pin_name\t$clock\t$branch"
      incr sinks
    }
  }
}
if {!$sinks} { fail "no clock pins found below the clock ports" }

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
# The resizer names the delay cells of repair_timing -hold holdN, in every
# stage. Delay cells are counted by name stem and master as well, so that a
# repair under another name shows too.
set census {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set stem [regsub {[0-9]+$} [lindex [split [$inst getName] /] end] {}]
  if {![string match sg13g2_dlygate* $master] && $stem ne "hold"} continue
  dict incr census "$stem\t$master"
}
dict for {key count} $census { puts $facts "CENSUS\t$key\t$count" }

# The worst hold path through each hold cell, in the order of the HOLDCELL
# lines, one JSON document each
if {$mode eq "repair"} {
  set file $out/hold_cells.json
  file delete $file
  set cells {}
  foreach cell [get_cells -quiet -hierarchical *hold*] {
    set name [get_full_name $cell]
    if {[regexp {(^|/)hold[0-9]+$} $name]} { lappend cells $cell }
  }
  if {![llength $cells]} { fail "no hold cells (holdN) in the database" }
  foreach cell $cells {
    set name [get_full_name $cell]
    set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {[llength $output] != 1} {
      fail "hold cell $name has [llength $output] outputs"
      continue
    }
    puts $facts "HOLDCELL\t$name\t[get_property $cell ref_name]\t[get_full_name $output]"
    report_checks -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1 \
      -format json >> $file
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# One path for each endpoint, and a pool of them for each path group, from
# which the formatter takes the worst distinct pairs. The register clock pins
# include those of the SRAMs.
set side [expr {$corner eq "slow" ? "max" : "min"}]
if {$mode ne "repair"} {
  report_checks -path_delay $side -group_path_count $pool -endpoint_path_count 1 \
    -format json > $out/paths.json
}
if {$mode eq "func"} {
  report_checks -path_delay $side -from [all_registers -clock_pins] -group_path_count $pool \
    -endpoint_path_count 1 -format json > $out/registers.json
}

close $facts
finish
