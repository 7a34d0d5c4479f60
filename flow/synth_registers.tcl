# ============================================================================
# synth_registers.tcl : register arrays mapped to flops under RTL names
# ============================================================================

# Unpacked register arrays come out of read_slang as memories. The stock
# memory pass narrows and merges their words before mapping, so the flops of
# stage1_carry[2] were written as stage1_carry[0][0..67], one bit off. Each
# word is mapped here instead, and its wire takes the array's name and index
# so that the flops keep the RTL's names (stage1_carry[1][4]).
yosys proc
memory_collect
memory_map

foreach word [tee -q -s result.string select -list w:\$memory*] {
  set split  [string first / $word]
  set module [string range $word 0 [expr {$split - 1}]]
  set wire   [string range $word [expr {$split + 1}] end]
  if {![regexp {^\$memory\\(.*\])\$[0-9]+$} $wire -> name]} continue
  yosys cd $module
  yosys rename $wire $name
  yosys cd ..
}

opt_clean
