# ============================================================================
# revb_chains.tcl : base scan chains kept in place of stitching
# ============================================================================

# Rev B keeps the base's chain order, so nothing is stitched after global
# placement. The chains are traced from scan_in through buffers and must hold
# the same flops in the same order as the base (scan_chains.txt of the start,
# names without escapes).
proc revb_chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[revb_chain_loads [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# The port behind a net, through the buffers and inverter pairs that
# timing-driven placement puts on the scan enable, or the first other driver.
proc revb_source_port {net} {
  set inversions 0
  set seen {}
  while {1} {
    if {[dict exists $seen [$net getName]]} { return "a loop at [$net getName]" }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "inverted [$bterm getName]" : [$bterm getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "no driver" }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_inv} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return "[$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
}

set block [ord::get_db_block]

set planned {}
set chain_file [open $::env(REVB_CHAINS)]
while {[gets $chain_file line] >= 0} {
  regexp {^([0-9]+) (.*)$} $line -> chain flop
  dict lappend planned $chain $flop
}
close $chain_file
if {[dict size $planned] != 8} {
  utl::error FLW 961 "[dict size $planned] chains in $::env(REVB_CHAINS), planned 8"
}

set enable_nets {}
dict for {chain flops} $planned {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  while {1} {
    set next [revb_chain_loads $net]
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    if {[llength $traced] > [llength $flops]} break
    lappend traced [string map {\\ {}} [$flop getName]]
    lappend enable_nets [[[$flop findITerm SCE] getNet] getName]
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$traced ne $flops} {
    set index 0
    while {[lindex $traced $index] eq [lindex $flops $index]} { incr index }
    utl::error FLW 962 "scan chain $chain differs from the base at flop $index: [lindex $traced $index], planned [lindex $flops $index]"
  }
  utl::info FLW 963 "scan chain $chain: [llength $traced] flops as in the base"
}
foreach name [lsort -unique $enable_nets] {
  set source [revb_source_port [$block findNet $name]]
  if {$source ne "scan_en"} {
    utl::error FLW 964 "scan enable net $name comes from $source, not scan_en"
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The enables are connected from the start here, unlike in the base, so each
# timing-driven round of global placement buffered scan_en again, leaving
# chains of up to 94 buffers to a flop (4 to 11 in the base). The buffers
# below the port buffer are removed, and repair_design builds the tree again
# after placement as it does in the base.
proc revb_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    lappend found $inst {*}[revb_tree_buffers [[$inst findITerm X] getNet]]
  }
  return $found
}

set enable_root [[$block findBTerm scan_en] getNet]
set port_buffers [revb_tree_buffers $enable_root]
if {[llength [$enable_root getITerms]] == 1 && [llength $port_buffers]} {
  set enable_root [[[lindex $port_buffers 0] findITerm X] getNet]
}
set tree_names [lmap inst [revb_tree_buffers $enable_root] { $inst getName }]
if {[llength $tree_names]} {
  set tree_cells {}
  foreach cell [get_cells *] {
    if {[[sta::sta_to_db_inst $cell] getName] in $tree_names} { lappend tree_cells $cell }
  }
  # An empty list would strip every buffer of the design.
  if {[llength $tree_cells] != [llength $tree_names]} {
    utl::error FLW 967 "[llength $tree_cells] of [llength $tree_names] scan enable buffers found by the timer"
  }
  remove_buffers {*}$tree_cells
}
set left [llength [lmap name $tree_names { if {[$block findInst $name] eq "NULL"} continue; set name }]]
if {$left} { utl::error FLW 966 "$left scan enable buffers kept by remove_buffers" }
utl::info FLW 965 "[llength $tree_names] scan enable buffers removed below [$enable_root getName]"

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# The base's groups are moved to the Rev B outline by the base's rule.
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] spares.tcl]
