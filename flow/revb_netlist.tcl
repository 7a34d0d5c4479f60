# ============================================================================
# revb_netlist.tcl : base netlist without tree, repair and fill cells
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REVB_BASE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set start_dir $::env(REVB_START_DIR)
file mkdir $start_dir

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is read from scan_in to scan_out through buffers and delay cells,
# before and after the cleanup, and both lists must agree.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { utl::error FLW 941 "no port scan_in\[$chain\]" }
    set net [$bterm getNet]
    set flops {}
    while {1} {
      set next [chain_loads $net]
      if {[llength $next] != 1} break
      set flop [lindex $next 0]
      if {[$flop getName] in $flops} { utl::error FLW 942 "scan chain $chain loops at [$flop getName]" }
      lappend flops [$flop getName]
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} break
    }
    if {[llength $flops] < 2} { utl::error FLW 943 "scan chain $chain holds [llength $flops] flops" }
    lappend chains $flops
  }
  return $chains
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

set base_chains [scan_chains]
set base_flops  [count_masters {^sg13g2_sdf}]
set base_ties   [count_masters {^sg13g2_tie}]
set base_spares [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]]
set base_insts  [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
      [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    odb::dbInst_destroy $inst
    incr physical
  }
}

# ----------------------------------------------------------------------------
# Dummy clock loads
# ----------------------------------------------------------------------------
# The tree builder's load cells drive nothing, so they go without rewiring.
set dummies 0
foreach inst [$block getInsts] {
  if {![string match clkload* [lindex [split [$inst getName] /] end]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      utl::error FLW 944 "clock load [$inst getName] drives a net"
    }
  }
  odb::dbInst_destroy $inst
  incr dummies
}

# ----------------------------------------------------------------------------
# Tree, repair, hold and port buffers
# ----------------------------------------------------------------------------
# Buffers that synthesis left keep Yosys names (_1234_); every other buffer
# and delay cell was added by the flow. remove_buffers strips every buffer of
# the design, the clock tree too, when its list is empty, so an empty list
# stops here. The list holds timer objects, since get_cells misreads escaped
# names such as u_lane\[0\].u_flattener_lane/place1.
set buffers {}
set buffer_names {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
  if {[regexp {^_[0-9]+_$} [lindex [split [$inst getName] /] end]]} continue
  if {[string match spare_* [$inst getName]]} continue
  lappend buffers $cell
  lappend buffer_names [$inst getName]
}
if {![llength $buffers]} { utl::error FLW 946 "no flow buffers found" }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  $inst setDoNotTouch [string match spare_* [$inst getName]]
}
remove_buffers {*}$buffers

set left {}
foreach name $buffer_names {
  if {[$block findInst $name] ne "NULL"} { lappend left $name }
}
if {[llength $left]} {
  utl::error FLW 947 "[llength $left] buffers kept by remove_buffers: [join [lrange $left 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------
# cts.tcl clones a gate for each quadrant as <gate>_<quadrant>, with the same
# enable. The clock pins differ, and so may the enable's buffers, so clones
# are merged once the buffers are gone. Each clone's registers
# go back to the gate, and cts.tcl clones again for the new floorplan.
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $nets
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set clones 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  if {![regexp {^(.*)_(ne|nw|se|sw)$} [$inst getName] -> gate_name]} continue
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || [input_nets $gate] ne [input_nets $inst]} {
    utl::error FLW 945 "clock gate clone [$inst getName] does not match a gate"
  }
  set gated_net [output_net $gate]
  set clone_net [output_net $inst]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $gated_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
  incr clones
}

# ----------------------------------------------------------------------------
# Nets named by the tree
# ----------------------------------------------------------------------------
# Removing a buffer keeps one of its nets, so gated roots and SRAM feeds keep
# names such as clock_local_1_net. cts.tcl and post_cts.tcl create their
# buffers' nets under the same names, and dbNet_create then returns NULL, so
# such nets take a suffix here.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^(clock_|clkbuf_|clknet_|clkload|gclk_|fclk_root)} $name]} continue
  if {[llength [$net getBTerms]]} continue
  $net rename ${name}_base
  incr renamed
}

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
set chains [scan_chains]
for {set chain 0} {$chain < 8} {incr chain} {
  if {[lindex $chains $chain] ne [lindex $base_chains $chain]} {
    utl::error FLW 948 "scan chain $chain differs from the base's after the cleanup"
  }
}
if {[count_masters {^sg13g2_sdf}] != $base_flops} { utl::error FLW 949 "scan flops lost" }
if {[count_masters {^sg13g2_tie}] != $base_ties} { utl::error FLW 950 "tie cells lost" }
set spares [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]]
if {$spares != $base_spares} { utl::error FLW 952 "[expr {$base_spares - $spares}] spare cells lost" }

# Names are written without escapes, as in Verilog. Read back from the netlist,
# u_a/b\[1\] becomes u_a\/b\[1\] in the database.
set chain_file [open $start_dir/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  foreach flop [lindex $chains $chain] { puts $chain_file "$chain [string map {\\ {}} $flop]" }
}
close $chain_file

set size_file [open $start_dir/core_size.txt w]
puts $size_file [format "%.3f %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
close $size_file

write_verilog $start_dir/erodium_bin.v

utl::info FLW 951 [format "base %d cells: %d physical, %d dummy loads, %d gate clones, %d buffers removed, %d left; %d scan flops in 8 chains, %d tie cells, %d spare cells; %d tree nets renamed" \
  $base_insts $physical $dummies $clones [llength $buffers] [llength [$block getInsts]] $base_flops $base_ties $spares $renamed]
