# ============================================================================
# check_views.tcl : layout pins and arc timing for the view check
# ============================================================================

# Each probe is {kind port clock}: setup or hold from an input, or
# clock-to-output at an output. Values are printed in ns per port edge. Paths
# start at the rising edge and setup is captured one period later.
proc probe_arcs {probes input_delay} {
  foreach probe $probes {
    lassign $probe kind port clock
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      switch $kind {
        setup {
          set_input_delay $input_delay -clock $clock [get_ports $port]
          set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                      -path_delay max -group_path_count 1 -endpoint_path_count 1]
        }
        hold {
          set_input_delay $input_delay -clock $clock [get_ports $port]
          set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                      -path_delay min -group_path_count 1 -endpoint_path_count 1]
        }
        output {
          set_output_delay 0.0 -clock $clock [get_ports $port]
          set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                      -path_delay max -group_path_count 1 -endpoint_path_count 1]
        }
      }

      set value none
      if {[llength $ends]} {
        set end     [lindex $ends 0]
        set slack   [sta::time_sta_ui [$end slack]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        switch $kind {
          setup  { set value [format %.5f [expr {$period - $slack - $input_delay}]] }
          hold   { set value [format %.5f [expr {$input_delay - $slack}]] }
          output { set value [format %.5f $arrival] }
        }
      }
      puts [format "ARC %-6s %-16s %-4s %-4s %s" $kind $port $clock $edge $value]

      switch $kind {
        setup - hold { unset_input_delay -clock $clock [get_ports $port] }
        output       { unset_output_delay -clock $clock [get_ports $port] }
      }
    }
  }
}

# Worst slack over the path groups of the paths selected, in ns, or none
proc worst_slack {args} {
  set worst none
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq "none"} { return none }
  return [format %.4f $worst]
}

# Each group is {name direction ports}. Every clock gets its register to
# register paths, by the clock that captures them.
proc report_slacks {groups clocks} {
  foreach group $groups {
    lassign $group name direction patterns
    set side  [dict get {in -from out -to} $direction]
    set ports [get_ports $patterns]
    puts "SLACK $name setup [worst_slack $side $ports -path_delay max]"
    puts "SLACK $name hold [worst_slack $side $ports -path_delay min]"
  }
  set launches [all_registers -clock_pins]
  foreach clock $clocks {
    set captures [all_registers -data_pins -clock [get_clocks $clock]]
    puts "SLACK clock_$clock setup [worst_slack -from $launches -to $captures -path_delay max]"
    puts "SLACK clock_$clock hold [worst_slack -from $launches -to $captures -path_delay min]"
  }
}

set step $::env(CHECK_VIEWS_STEP)

# ----------------------------------------------------------------------------
# Layout pins (openroad)
# ----------------------------------------------------------------------------
if {$step eq "layout"} {
  read_db $::env(CHECK_VIEWS_ODB)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set handle [open $::env(CHECK_VIEWS_OUT) w]
  puts $handle [format "DIE %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  foreach bterm [$block getBTerms] {
    puts $handle "PIN [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle [format "RECT %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
                        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  close $handle
  puts "STEP layout done"
  exit 0
}

# ----------------------------------------------------------------------------
# Project constraints on the final database (openroad)
# ----------------------------------------------------------------------------
# The session loads as sign-off does, one corner alone.
if {$step eq "project"} {
  foreach file $::env(CHECK_VIEWS_LIBS) { read_liberty $file }
  read_db $::env(CHECK_VIEWS_ODB)
  read_spef $::env(CHECK_VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_VIEWS_SDC)
  set_propagated_clock [all_clocks]
  report_slacks $::env(CHECK_VIEWS_GROUPS) $::env(CHECK_VIEWS_CLOCKS)
  puts "STEP project done"
  exit 0
}

# ----------------------------------------------------------------------------
# Hand-off constraints on the netlist (sta)
# ----------------------------------------------------------------------------
# What reading the SDC reports is printed line by line, so that the check can
# fail on any warning. The SDC must propagate its clocks itself.
if {$step eq "handoff"} {
  foreach file $::env(CHECK_VIEWS_LIBS) { read_liberty $file }
  read_verilog $::env(CHECK_VIEWS_NETLIST)
  link_design $::env(CHECK_VIEWS_TOP)
  read_spef $::env(CHECK_VIEWS_SPEF)

  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(CHECK_VIEWS_SDC)} message]
  set text [sta::redirect_string_end]
  foreach line [split [string trim $text] \n] {
    if {$line ne ""} { puts "SDC $line" }
  }
  if {$failed} {
    puts "SDC Error: $message"
    exit 1
  }

  report_slacks $::env(CHECK_VIEWS_GROUPS) $::env(CHECK_VIEWS_CLOCKS)
  puts "STEP handoff done"
  exit 0
}

set probes $::env(CHECK_VIEWS_PROBES)

# ----------------------------------------------------------------------------
# Full netlist with its parasitics (sta)
# ----------------------------------------------------------------------------
# Derates, clock uncertainty, port delays, drivers and loads are left out as
# the model leaves them out, so that both sides time the same arc.
if {$step eq "block"} {
  foreach file $::env(CHECK_VIEWS_LIBS) { read_liberty $file }
  read_verilog $::env(CHECK_VIEWS_NETLIST)
  link_design $::env(CHECK_VIEWS_TOP)
  read_spef $::env(CHECK_VIEWS_SPEF)
  report_parasitic_annotation

  set ignored {set_driving_cell set_load set_input_delay set_output_delay set_timing_derate set_clock_uncertainty}
  foreach command $ignored {
    rename ::$command ::views_$command
    proc ::$command {args} {}
  }
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_VIEWS_SDC)
  foreach command $ignored {
    rename ::$command {}
    rename ::views_$command ::$command
  }
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
  }

  probe_arcs $probes 1.0
  puts "STEP block done"
  exit 0
}

# ----------------------------------------------------------------------------
# Liberty model in a wrapper (sta)
# ----------------------------------------------------------------------------
if {$step eq "model"} {
  read_liberty $::env(CHECK_VIEWS_LIB)
  read_verilog $::env(CHECK_VIEWS_WRAPPER)
  link_design $::env(CHECK_VIEWS_TOP)_wrapper
  foreach {clock period} $::env(CHECK_VIEWS_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  # An ideal clock would take the model's tree delay off every check.
  set_propagated_clock [all_clocks]
  probe_arcs $probes 1.0
  puts "STEP model done"
  exit 0
}

puts "Error: unknown step $step"
exit 1
