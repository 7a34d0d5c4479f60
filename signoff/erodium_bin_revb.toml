# ============================================================================
# erodium_bin_revb.toml : sign-off configuration of Rev B
# ============================================================================
include = "signoff/erodium_bin.limits.toml"
name    = "erodium_bin_revb"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------
# base is the base revision's result folder, whose final layout is the start
# and whose synthesized netlist the equivalence proof compares against.
[vars]
stage = "6_final"
base  = "build/flow/results/ihp-sg13g2/erodium_bin/base"

[files]
synth = "$base/1_2_yosys.v"
odb   = "build/flow_revb/results/ihp-sg13g2/erodium_bin/base/$stage.odb"
gds   = "build/flow_revb/results/ihp-sg13g2/erodium_bin/base/6_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The start is the base's final netlist: read back from Verilog, a name such
# as u_a/b keeps its slash as part of the name, so the databases' names differ
# where the netlists' do not. Pins are compared by flow/check_pins_revb.tcl.
[frozen]
start  = "$base/6_final.v"
keep   = ["logic"]
reason = "Rev B fits the base's netlist to a 4% lower outline, so only buffering and sizing change"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains come from the base layout, which stitched them after global placement"

# ----------------------------------------------------------------------------
# Port budgets beside the specification's
# ----------------------------------------------------------------------------
# frst_n is the HRESETn of the AHB-Lite port, released on fclk, so it is held
# to the bus's input budget.
[[timing.port]]
name     = "frst_n"
modes    = ["func"]
input_ns = [0.0, 6.25]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["grst_n"]
modes  = ["func"]
reason = "grst_n reaches only its own reset synchronizer and the fabric copy of the graphics reset"

# The entry names only the graphics copy as its end. Without that, naming the
# port would make it asynchronous at the fabric flops as well.
[[crossing]]
scheme = "reset"
from   = ["frst_n"]
to     = ["u_clock_crossing.u_fabric_running_sync.*"]
modes  = ["func"]
reason = "frst_n is timed on fclk and resets the fabric flops directly, and in the graphics domain it reaches only the two-flop graphics copy of the fabric reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_crossing.enable_step", "u_clock_crossing.clear_toggle", "u_clock_crossing.copy_ack", "u_clock_crossing.copy_req", "u_clock_crossing.status_ack", "u_clock_crossing.status_req"]
reason = "the copy of the two interrupt enables changes one bit per fclk cycle, so each synchronized sample is a pair that it held; the rest are handshake levels and toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_clock_crossing.config_snapshot"]
reason = "the snapshot is held while copy_ack is high and loaded into the staging register only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_clock_crossing.status_hold"]
reason = "the hold register is stable while status_req differs from the acknowledge and is copied after the synchronized request; it does not load while the graphics domain is in reset, and while the graphics copy of the fabric reset is low the request is held at 0 and the register reloads, when the fabric, in reset or with request and acknowledge both 0, copies nothing"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait state and never answers ERROR"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every register is a word, so byte lanes, size and the sequential flag do not change a transfer"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 11"

[[allow]]
what   = "unread_input"
names  = ["seg_data[128]", "seg_data[129]", "seg_data[130]", "seg_data[131]", "seg_data[132]", "seg_data[133]", "seg_data[134]", "seg_data[135]", "seg_data[136]", "seg_data[137]", "seg_data[138]", "seg_data[139]"]
reason = "reserved field of the stream beat, ignored by definition"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# Written by flow/feed_points.tcl: one source where a TopMetal1 supply pin
# crosses a TopMetal2 strap of the top level, every 200.0 um from y = 100.0 um.
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 100.00],
  ["TopMetal1", 61.48, 300.00],
  ["TopMetal1", 61.48, 500.00],
  ["TopMetal1", 61.48, 700.00],
  ["TopMetal1", 61.48, 900.00],
  ["TopMetal1", 61.48, 1100.00],
  ["TopMetal1", 61.48, 1300.00],
  ["TopMetal1", 61.48, 1500.00],
  ["TopMetal1", 137.08, 100.00],
  ["TopMetal1", 137.08, 300.00],
  ["TopMetal1", 137.08, 500.00],
  ["TopMetal1", 137.08, 700.00],
  ["TopMetal1", 137.08, 900.00],
  ["TopMetal1", 137.08, 1100.00],
  ["TopMetal1", 137.08, 1300.00],
  ["TopMetal1", 137.08, 1500.00],
  ["TopMetal1", 212.68, 100.00],
  ["TopMetal1", 212.68, 300.00],
  ["TopMetal1", 212.68, 500.00],
  ["TopMetal1", 212.68, 700.00],
  ["TopMetal1", 212.68, 900.00],
  ["TopMetal1", 212.68, 1100.00],
  ["TopMetal1", 212.68, 1300.00],
  ["TopMetal1", 212.68, 1500.00],
  ["TopMetal1", 288.28, 100.00],
  ["TopMetal1", 288.28, 300.00],
  ["TopMetal1", 288.28, 500.00],
  ["TopMetal1", 288.28, 700.00],
  ["TopMetal1", 288.28, 900.00],
  ["TopMetal1", 288.28, 1100.00],
  ["TopMetal1", 288.28, 1300.00],
  ["TopMetal1", 288.28, 1500.00],
  ["TopMetal1", 363.88, 100.00],
  ["TopMetal1", 363.88, 300.00],
  ["TopMetal1", 363.88, 500.00],
  ["TopMetal1", 363.88, 700.00],
  ["TopMetal1", 363.88, 900.00],
  ["TopMetal1", 363.88, 1100.00],
  ["TopMetal1", 363.88, 1300.00],
  ["TopMetal1", 363.88, 1500.00],
  ["TopMetal1", 439.48, 100.00],
  ["TopMetal1", 439.48, 300.00],
  ["TopMetal1", 439.48, 500.00],
  ["TopMetal1", 439.48, 700.00],
  ["TopMetal1", 439.48, 900.00],
  ["TopMetal1", 439.48, 1100.00],
  ["TopMetal1", 439.48, 1300.00],
  ["TopMetal1", 439.48, 1500.00],
  ["TopMetal1", 515.08, 100.00],
  ["TopMetal1", 515.08, 300.00],
  ["TopMetal1", 515.08, 500.00],
  ["TopMetal1", 515.08, 700.00],
  ["TopMetal1", 515.08, 900.00],
  ["TopMetal1", 515.08, 1100.00],
  ["TopMetal1", 515.08, 1300.00],
  ["TopMetal1", 515.08, 1500.00],
  ["TopMetal1", 590.68, 100.00],
  ["TopMetal1", 590.68, 300.00],
  ["TopMetal1", 590.68, 500.00],
  ["TopMetal1", 590.68, 700.00],
  ["TopMetal1", 590.68, 900.00],
  ["TopMetal1", 590.68, 1100.00],
  ["TopMetal1", 590.68, 1300.00],
  ["TopMetal1", 590.68, 1500.00],
  ["TopMetal1", 666.28, 100.00],
  ["TopMetal1", 666.28, 300.00],
  ["TopMetal1", 666.28, 500.00],
  ["TopMetal1", 666.28, 700.00],
  ["TopMetal1", 666.28, 900.00],
  ["TopMetal1", 666.28, 1100.00],
  ["TopMetal1", 666.28, 1300.00],
  ["TopMetal1", 666.28, 1500.00],
  ["TopMetal1", 741.88, 100.00],
  ["TopMetal1", 741.88, 300.00],
  ["TopMetal1", 741.88, 500.00],
  ["TopMetal1", 741.88, 700.00],
  ["TopMetal1", 741.88, 900.00],
  ["TopMetal1", 741.88, 1100.00],
  ["TopMetal1", 741.88, 1300.00],
  ["TopMetal1", 741.88, 1500.00],
  ["TopMetal1", 817.48, 100.00],
  ["TopMetal1", 817.48, 300.00],
  ["TopMetal1", 817.48, 500.00],
  ["TopMetal1", 817.48, 700.00],
  ["TopMetal1", 817.48, 900.00],
  ["TopMetal1", 817.48, 1100.00],
  ["TopMetal1", 817.48, 1300.00],
  ["TopMetal1", 817.48, 1500.00],
  ["TopMetal1", 893.08, 100.00],
  ["TopMetal1", 893.08, 300.00],
  ["TopMetal1", 893.08, 500.00],
  ["TopMetal1", 893.08, 700.00],
  ["TopMetal1", 893.08, 900.00],
  ["TopMetal1", 893.08, 1100.00],
  ["TopMetal1", 893.08, 1300.00],
  ["TopMetal1", 893.08, 1500.00],
  ["TopMetal1", 968.68, 100.00],
  ["TopMetal1", 968.68, 300.00],
  ["TopMetal1", 968.68, 500.00],
  ["TopMetal1", 968.68, 700.00],
  ["TopMetal1", 968.68, 900.00],
  ["TopMetal1", 968.68, 1100.00],
  ["TopMetal1", 968.68, 1300.00],
  ["TopMetal1", 968.68, 1500.00],
  ["TopMetal1", 1044.28, 100.00],
  ["TopMetal1", 1044.28, 300.00],
  ["TopMetal1", 1044.28, 500.00],
  ["TopMetal1", 1044.28, 700.00],
  ["TopMetal1", 1044.28, 900.00],
  ["TopMetal1", 1044.28, 1100.00],
  ["TopMetal1", 1044.28, 1300.00],
  ["TopMetal1", 1044.28, 1500.00],
  ["TopMetal1", 1119.88, 100.00],
  ["TopMetal1", 1119.88, 300.00],
  ["TopMetal1", 1119.88, 500.00],
  ["TopMetal1", 1119.88, 700.00],
  ["TopMetal1", 1119.88, 900.00],
  ["TopMetal1", 1119.88, 1100.00],
  ["TopMetal1", 1119.88, 1300.00],
  ["TopMetal1", 1119.88, 1500.00],
  ["TopMetal1", 1195.48, 100.00],
  ["TopMetal1", 1195.48, 300.00],
  ["TopMetal1", 1195.48, 500.00],
  ["TopMetal1", 1195.48, 700.00],
  ["TopMetal1", 1195.48, 900.00],
  ["TopMetal1", 1195.48, 1100.00],
  ["TopMetal1", 1195.48, 1300.00],
  ["TopMetal1", 1195.48, 1500.00],
  ["TopMetal1", 1271.08, 100.00],
  ["TopMetal1", 1271.08, 300.00],
  ["TopMetal1", 1271.08, 500.00],
  ["TopMetal1", 1271.08, 700.00],
  ["TopMetal1", 1271.08, 900.00],
  ["TopMetal1", 1271.08, 1100.00],
  ["TopMetal1", 1271.08, 1300.00],
  ["TopMetal1", 1271.08, 1500.00],
  ["TopMetal1", 1346.68, 100.00],
  ["TopMetal1", 1346.68, 300.00],
  ["TopMetal1", 1346.68, 500.00],
  ["TopMetal1", 1346.68, 700.00],
  ["TopMetal1", 1346.68, 900.00],
  ["TopMetal1", 1346.68, 1100.00],
  ["TopMetal1", 1346.68, 1300.00],
  ["TopMetal1", 1346.68, 1500.00],
  ["TopMetal1", 1422.28, 100.00],
  ["TopMetal1", 1422.28, 300.00],
  ["TopMetal1", 1422.28, 500.00],
  ["TopMetal1", 1422.28, 700.00],
  ["TopMetal1", 1422.28, 900.00],
  ["TopMetal1", 1422.28, 1100.00],
  ["TopMetal1", 1422.28, 1300.00],
  ["TopMetal1", 1422.28, 1500.00],
  ["TopMetal1", 1497.88, 100.00],
  ["TopMetal1", 1497.88, 300.00],
  ["TopMetal1", 1497.88, 500.00],
  ["TopMetal1", 1497.88, 700.00],
  ["TopMetal1", 1497.88, 900.00],
  ["TopMetal1", 1497.88, 1100.00],
  ["TopMetal1", 1497.88, 1300.00],
  ["TopMetal1", 1497.88, 1500.00],
  ["TopMetal1", 1573.48, 100.00],
  ["TopMetal1", 1573.48, 300.00],
  ["TopMetal1", 1573.48, 500.00],
  ["TopMetal1", 1573.48, 700.00],
  ["TopMetal1", 1573.48, 900.00],
  ["TopMetal1", 1573.48, 1100.00],
  ["TopMetal1", 1573.48, 1300.00],
  ["TopMetal1", 1573.48, 1500.00],
  ["TopMetal1", 1649.08, 100.00],
  ["TopMetal1", 1649.08, 300.00],
  ["TopMetal1", 1649.08, 500.00],
  ["TopMetal1", 1649.08, 700.00],
  ["TopMetal1", 1649.08, 900.00],
  ["TopMetal1", 1649.08, 1100.00],
  ["TopMetal1", 1649.08, 1300.00],
  ["TopMetal1", 1649.08, 1500.00],
  ["TopMetal1", 1724.68, 100.00],
  ["TopMetal1", 1724.68, 300.00],
  ["TopMetal1", 1724.68, 500.00],
  ["TopMetal1", 1724.68, 700.00],
  ["TopMetal1", 1724.68, 900.00],
  ["TopMetal1", 1724.68, 1100.00],
  ["TopMetal1", 1724.68, 1300.00],
  ["TopMetal1", 1724.68, 1500.00],
  ["TopMetal1", 1800.28, 100.00],
  ["TopMetal1", 1800.28, 300.00],
  ["TopMetal1", 1800.28, 500.00],
  ["TopMetal1", 1800.28, 700.00],
  ["TopMetal1", 1800.28, 900.00],
  ["TopMetal1", 1800.28, 1100.00],
  ["TopMetal1", 1800.28, 1300.00],
  ["TopMetal1", 1800.28, 1500.00],
  ["TopMetal1", 1875.88, 100.00],
  ["TopMetal1", 1875.88, 300.00],
  ["TopMetal1", 1875.88, 500.00],
  ["TopMetal1", 1875.88, 700.00],
  ["TopMetal1", 1875.88, 900.00],
  ["TopMetal1", 1875.88, 1100.00],
  ["TopMetal1", 1875.88, 1300.00],
  ["TopMetal1", 1875.88, 1500.00],
  ["TopMetal1", 1951.48, 100.00],
  ["TopMetal1", 1951.48, 300.00],
  ["TopMetal1", 1951.48, 500.00],
  ["TopMetal1", 1951.48, 700.00],
  ["TopMetal1", 1951.48, 900.00],
  ["TopMetal1", 1951.48, 1100.00],
  ["TopMetal1", 1951.48, 1300.00],
  ["TopMetal1", 1951.48, 1500.00],
  ["TopMetal1", 2027.08, 100.00],
  ["TopMetal1", 2027.08, 300.00],
  ["TopMetal1", 2027.08, 500.00],
  ["TopMetal1", 2027.08, 700.00],
  ["TopMetal1", 2027.08, 900.00],
  ["TopMetal1", 2027.08, 1100.00],
  ["TopMetal1", 2027.08, 1300.00],
  ["TopMetal1", 2027.08, 1500.00],
  ["TopMetal1", 2102.68, 100.00],
  ["TopMetal1", 2102.68, 300.00],
  ["TopMetal1", 2102.68, 500.00],
  ["TopMetal1", 2102.68, 700.00],
  ["TopMetal1", 2102.68, 900.00],
  ["TopMetal1", 2102.68, 1100.00],
  ["TopMetal1", 2102.68, 1300.00],
  ["TopMetal1", 2102.68, 1500.00],
  ["TopMetal1", 2178.28, 100.00],
  ["TopMetal1", 2178.28, 300.00],
  ["TopMetal1", 2178.28, 500.00],
  ["TopMetal1", 2178.28, 700.00],
  ["TopMetal1", 2178.28, 900.00],
  ["TopMetal1", 2178.28, 1100.00],
  ["TopMetal1", 2178.28, 1300.00],
  ["TopMetal1", 2178.28, 1500.00],
  ["TopMetal1", 2253.88, 100.00],
  ["TopMetal1", 2253.88, 300.00],
  ["TopMetal1", 2253.88, 500.00],
  ["TopMetal1", 2253.88, 700.00],
  ["TopMetal1", 2253.88, 900.00],
  ["TopMetal1", 2253.88, 1100.00],
  ["TopMetal1", 2253.88, 1300.00],
  ["TopMetal1", 2253.88, 1500.00],
  ["TopMetal1", 2329.48, 100.00],
  ["TopMetal1", 2329.48, 300.00],
  ["TopMetal1", 2329.48, 500.00],
  ["TopMetal1", 2329.48, 700.00],
  ["TopMetal1", 2329.48, 900.00],
  ["TopMetal1", 2329.48, 1100.00],
  ["TopMetal1", 2329.48, 1300.00],
  ["TopMetal1", 2329.48, 1500.00],
  ["TopMetal1", 2405.08, 100.00],
  ["TopMetal1", 2405.08, 300.00],
  ["TopMetal1", 2405.08, 500.00],
  ["TopMetal1", 2405.08, 700.00],
  ["TopMetal1", 2405.08, 900.00],
  ["TopMetal1", 2405.08, 1100.00],
  ["TopMetal1", 2405.08, 1300.00],
  ["TopMetal1", 2405.08, 1500.00],
  ["TopMetal1", 2480.68, 100.00],
  ["TopMetal1", 2480.68, 300.00],
  ["TopMetal1", 2480.68, 500.00],
  ["TopMetal1", 2480.68, 700.00],
  ["TopMetal1", 2480.68, 900.00],
  ["TopMetal1", 2480.68, 1100.00],
  ["TopMetal1", 2480.68, 1300.00],
  ["TopMetal1", 2480.68, 1500.00],
  ["TopMetal1", 2556.28, 100.00],
  ["TopMetal1", 2556.28, 300.00],
  ["TopMetal1", 2556.28, 500.00],
  ["TopMetal1", 2556.28, 700.00],
  ["TopMetal1", 2556.28, 900.00],
  ["TopMetal1", 2556.28, 1100.00],
  ["TopMetal1", 2556.28, 1300.00],
  ["TopMetal1", 2556.28, 1500.00],
  ["TopMetal1", 2631.88, 100.00],
  ["TopMetal1", 2631.88, 300.00],
  ["TopMetal1", 2631.88, 500.00],
  ["TopMetal1", 2631.88, 700.00],
  ["TopMetal1", 2631.88, 900.00],
  ["TopMetal1", 2631.88, 1100.00],
  ["TopMetal1", 2631.88, 1300.00],
  ["TopMetal1", 2631.88, 1500.00],
  ["TopMetal1", 2707.48, 100.00],
  ["TopMetal1", 2707.48, 300.00],
  ["TopMetal1", 2707.48, 500.00],
  ["TopMetal1", 2707.48, 700.00],
  ["TopMetal1", 2707.48, 900.00],
  ["TopMetal1", 2707.48, 1100.00],
  ["TopMetal1", 2707.48, 1300.00],
  ["TopMetal1", 2707.48, 1500.00],
  ["TopMetal1", 2783.08, 100.00],
  ["TopMetal1", 2783.08, 300.00],
  ["TopMetal1", 2783.08, 500.00],
  ["TopMetal1", 2783.08, 700.00],
  ["TopMetal1", 2783.08, 900.00],
  ["TopMetal1", 2783.08, 1100.00],
  ["TopMetal1", 2783.08, 1300.00],
  ["TopMetal1", 2783.08, 1500.00],
]
sources.VSS = [
  ["TopMetal1", 23.68, 100.00],
  ["TopMetal1", 23.68, 300.00],
  ["TopMetal1", 23.68, 500.00],
  ["TopMetal1", 23.68, 700.00],
  ["TopMetal1", 23.68, 900.00],
  ["TopMetal1", 23.68, 1100.00],
  ["TopMetal1", 23.68, 1300.00],
  ["TopMetal1", 23.68, 1500.00],
  ["TopMetal1", 99.28, 100.00],
  ["TopMetal1", 99.28, 300.00],
  ["TopMetal1", 99.28, 500.00],
  ["TopMetal1", 99.28, 700.00],
  ["TopMetal1", 99.28, 900.00],
  ["TopMetal1", 99.28, 1100.00],
  ["TopMetal1", 99.28, 1300.00],
  ["TopMetal1", 99.28, 1500.00],
  ["TopMetal1", 174.88, 100.00],
  ["TopMetal1", 174.88, 300.00],
  ["TopMetal1", 174.88, 500.00],
  ["TopMetal1", 174.88, 700.00],
  ["TopMetal1", 174.88, 900.00],
  ["TopMetal1", 174.88, 1100.00],
  ["TopMetal1", 174.88, 1300.00],
  ["TopMetal1", 174.88, 1500.00],
  ["TopMetal1", 250.48, 100.00],
  ["TopMetal1", 250.48, 300.00],
  ["TopMetal1", 250.48, 500.00],
  ["TopMetal1", 250.48, 700.00],
  ["TopMetal1", 250.48, 900.00],
  ["TopMetal1", 250.48, 1100.00],
  ["TopMetal1", 250.48, 1300.00],
  ["TopMetal1", 250.48, 1500.00],
  ["TopMetal1", 326.08, 100.00],
  ["TopMetal1", 326.08, 300.00],
  ["TopMetal1", 326.08, 500.00],
  ["TopMetal1", 326.08, 700.00],
  ["TopMetal1", 326.08, 900.00],
  ["TopMetal1", 326.08, 1100.00],
  ["TopMetal1", 326.08, 1300.00],
  ["TopMetal1", 326.08, 1500.00],
  ["TopMetal1", 401.68, 100.00],
  ["TopMetal1", 401.68, 300.00],
  ["TopMetal1", 401.68, 500.00],
  ["TopMetal1", 401.68, 700.00],
  ["TopMetal1", 401.68, 900.00],
  ["TopMetal1", 401.68, 1100.00],
  ["TopMetal1", 401.68, 1300.00],
  ["TopMetal1", 401.68, 1500.00],
  ["TopMetal1", 477.28, 100.00],
  ["TopMetal1", 477.28, 300.00],
  ["TopMetal1", 477.28, 500.00],
  ["TopMetal1", 477.28, 700.00],
  ["TopMetal1", 477.28, 900.00],
  ["TopMetal1", 477.28, 1100.00],
  ["TopMetal1", 477.28, 1300.00],
  ["TopMetal1", 477.28, 1500.00],
  ["TopMetal1", 552.88, 100.00],
  ["TopMetal1", 552.88, 300.00],
  ["TopMetal1", 552.88, 500.00],
  ["TopMetal1", 552.88, 700.00],
  ["TopMetal1", 552.88, 900.00],
  ["TopMetal1", 552.88, 1100.00],
  ["TopMetal1", 552.88, 1300.00],
  ["TopMetal1", 552.88, 1500.00],
  ["TopMetal1", 628.48, 100.00],
  ["TopMetal1", 628.48, 300.00],
  ["TopMetal1", 628.48, 500.00],
  ["TopMetal1", 628.48, 700.00],
  ["TopMetal1", 628.48, 900.00],
  ["TopMetal1", 628.48, 1100.00],
  ["TopMetal1", 628.48, 1300.00],
  ["TopMetal1", 628.48, 1500.00],
  ["TopMetal1", 704.08, 100.00],
  ["TopMetal1", 704.08, 300.00],
  ["TopMetal1", 704.08, 500.00],
  ["TopMetal1", 704.08, 700.00],
  ["TopMetal1", 704.08, 900.00],
  ["TopMetal1", 704.08, 1100.00],
  ["TopMetal1", 704.08, 1300.00],
  ["TopMetal1", 704.08, 1500.00],
  ["TopMetal1", 779.68, 100.00],
  ["TopMetal1", 779.68, 300.00],
  ["TopMetal1", 779.68, 500.00],
  ["TopMetal1", 779.68, 700.00],
  ["TopMetal1", 779.68, 900.00],
  ["TopMetal1", 779.68, 1100.00],
  ["TopMetal1", 779.68, 1300.00],
  ["TopMetal1", 779.68, 1500.00],
  ["TopMetal1", 855.28, 100.00],
  ["TopMetal1", 855.28, 300.00],
  ["TopMetal1", 855.28, 500.00],
  ["TopMetal1", 855.28, 700.00],
  ["TopMetal1", 855.28, 900.00],
  ["TopMetal1", 855.28, 1100.00],
  ["TopMetal1", 855.28, 1300.00],
  ["TopMetal1", 855.28, 1500.00],
  ["TopMetal1", 930.88, 100.00],
  ["TopMetal1", 930.88, 300.00],
  ["TopMetal1", 930.88, 500.00],
  ["TopMetal1", 930.88, 700.00],
  ["TopMetal1", 930.88, 900.00],
  ["TopMetal1", 930.88, 1100.00],
  ["TopMetal1", 930.88, 1300.00],
  ["TopMetal1", 930.88, 1500.00],
  ["TopMetal1", 1006.48, 100.00],
  ["TopMetal1", 1006.48, 300.00],
  ["TopMetal1", 1006.48, 500.00],
  ["TopMetal1", 1006.48, 700.00],
  ["TopMetal1", 1006.48, 900.00],
  ["TopMetal1", 1006.48, 1100.00],
  ["TopMetal1", 1006.48, 1300.00],
  ["TopMetal1", 1006.48, 1500.00],
  ["TopMetal1", 1082.08, 100.00],
  ["TopMetal1", 1082.08, 300.00],
  ["TopMetal1", 1082.08, 500.00],
  ["TopMetal1", 1082.08, 700.00],
  ["TopMetal1", 1082.08, 900.00],
  ["TopMetal1", 1082.08, 1100.00],
  ["TopMetal1", 1082.08, 1300.00],
  ["TopMetal1", 1082.08, 1500.00],
  ["TopMetal1", 1157.68, 100.00],
  ["TopMetal1", 1157.68, 300.00],
  ["TopMetal1", 1157.68, 500.00],
  ["TopMetal1", 1157.68, 700.00],
  ["TopMetal1", 1157.68, 900.00],
  ["TopMetal1", 1157.68, 1100.00],
  ["TopMetal1", 1157.68, 1300.00],
  ["TopMetal1", 1157.68, 1500.00],
  ["TopMetal1", 1233.28, 100.00],
  ["TopMetal1", 1233.28, 300.00],
  ["TopMetal1", 1233.28, 500.00],
  ["TopMetal1", 1233.28, 700.00],
  ["TopMetal1", 1233.28, 900.00],
  ["TopMetal1", 1233.28, 1100.00],
  ["TopMetal1", 1233.28, 1300.00],
  ["TopMetal1", 1233.28, 1500.00],
  ["TopMetal1", 1308.88, 100.00],
  ["TopMetal1", 1308.88, 300.00],
  ["TopMetal1", 1308.88, 500.00],
  ["TopMetal1", 1308.88, 700.00],
  ["TopMetal1", 1308.88, 900.00],
  ["TopMetal1", 1308.88, 1100.00],
  ["TopMetal1", 1308.88, 1300.00],
  ["TopMetal1", 1308.88, 1500.00],
  ["TopMetal1", 1384.48, 100.00],
  ["TopMetal1", 1384.48, 300.00],
  ["TopMetal1", 1384.48, 500.00],
  ["TopMetal1", 1384.48, 700.00],
  ["TopMetal1", 1384.48, 900.00],
  ["TopMetal1", 1384.48, 1100.00],
  ["TopMetal1", 1384.48, 1300.00],
  ["TopMetal1", 1384.48, 1500.00],
  ["TopMetal1", 1460.08, 100.00],
  ["TopMetal1", 1460.08, 300.00],
  ["TopMetal1", 1460.08, 500.00],
  ["TopMetal1", 1460.08, 700.00],
  ["TopMetal1", 1460.08, 900.00],
  ["TopMetal1", 1460.08, 1100.00],
  ["TopMetal1", 1460.08, 1300.00],
  ["TopMetal1", 1460.08, 1500.00],
  ["TopMetal1", 1535.68, 100.00],
  ["TopMetal1", 1535.68, 300.00],
  ["TopMetal1", 1535.68, 500.00],
  ["TopMetal1", 1535.68, 700.00],
  ["TopMetal1", 1535.68, 900.00],
  ["TopMetal1", 1535.68, 1100.00],
  ["TopMetal1", 1535.68, 1300.00],
  ["TopMetal1", 1535.68, 1500.00],
  ["TopMetal1", 1611.28, 100.00],
  ["TopMetal1", 1611.28, 300.00],
  ["TopMetal1", 1611.28, 500.00],
  ["TopMetal1", 1611.28, 700.00],
  ["TopMetal1", 1611.28, 900.00],
  ["TopMetal1", 1611.28, 1100.00],
  ["TopMetal1", 1611.28, 1300.00],
  ["TopMetal1", 1611.28, 1500.00],
  ["TopMetal1", 1686.88, 100.00],
  ["TopMetal1", 1686.88, 300.00],
  ["TopMetal1", 1686.88, 500.00],
  ["TopMetal1", 1686.88, 700.00],
  ["TopMetal1", 1686.88, 900.00],
  ["TopMetal1", 1686.88, 1100.00],
  ["TopMetal1", 1686.88, 1300.00],
  ["TopMetal1", 1686.88, 1500.00],
  ["TopMetal1", 1762.48, 100.00],
  ["TopMetal1", 1762.48, 300.00],
  ["TopMetal1", 1762.48, 500.00],
  ["TopMetal1", 1762.48, 700.00],
  ["TopMetal1", 1762.48, 900.00],
  ["TopMetal1", 1762.48, 1100.00],
  ["TopMetal1", 1762.48, 1300.00],
  ["TopMetal1", 1762.48, 1500.00],
  ["TopMetal1", 1838.08, 100.00],
  ["TopMetal1", 1838.08, 300.00],
  ["TopMetal1", 1838.08, 500.00],
  ["TopMetal1", 1838.08, 700.00],
  ["TopMetal1", 1838.08, 900.00],
  ["TopMetal1", 1838.08, 1100.00],
  ["TopMetal1", 1838.08, 1300.00],
  ["TopMetal1", 1838.08, 1500.00],
  ["TopMetal1", 1913.68, 100.00],
  ["TopMetal1", 1913.68, 300.00],
  ["TopMetal1", 1913.68, 500.00],
  ["TopMetal1", 1913.68, 700.00],
  ["TopMetal1", 1913.68, 900.00],
  ["TopMetal1", 1913.68, 1100.00],
  ["TopMetal1", 1913.68, 1300.00],
  ["TopMetal1", 1913.68, 1500.00],
  ["TopMetal1", 1989.28, 100.00],
  ["TopMetal1", 1989.28, 300.00],
  ["TopMetal1", 1989.28, 500.00],
  ["TopMetal1", 1989.28, 700.00],
  ["TopMetal1", 1989.28, 900.00],
  ["TopMetal1", 1989.28, 1100.00],
  ["TopMetal1", 1989.28, 1300.00],
  ["TopMetal1", 1989.28, 1500.00],
  ["TopMetal1", 2064.88, 100.00],
  ["TopMetal1", 2064.88, 300.00],
  ["TopMetal1", 2064.88, 500.00],
  ["TopMetal1", 2064.88, 700.00],
  ["TopMetal1", 2064.88, 900.00],
  ["TopMetal1", 2064.88, 1100.00],
  ["TopMetal1", 2064.88, 1300.00],
  ["TopMetal1", 2064.88, 1500.00],
  ["TopMetal1", 2140.48, 100.00],
  ["TopMetal1", 2140.48, 300.00],
  ["TopMetal1", 2140.48, 500.00],
  ["TopMetal1", 2140.48, 700.00],
  ["TopMetal1", 2140.48, 900.00],
  ["TopMetal1", 2140.48, 1100.00],
  ["TopMetal1", 2140.48, 1300.00],
  ["TopMetal1", 2140.48, 1500.00],
  ["TopMetal1", 2216.08, 100.00],
  ["TopMetal1", 2216.08, 300.00],
  ["TopMetal1", 2216.08, 500.00],
  ["TopMetal1", 2216.08, 700.00],
  ["TopMetal1", 2216.08, 900.00],
  ["TopMetal1", 2216.08, 1100.00],
  ["TopMetal1", 2216.08, 1300.00],
  ["TopMetal1", 2216.08, 1500.00],
  ["TopMetal1", 2291.68, 100.00],
  ["TopMetal1", 2291.68, 300.00],
  ["TopMetal1", 2291.68, 500.00],
  ["TopMetal1", 2291.68, 700.00],
  ["TopMetal1", 2291.68, 900.00],
  ["TopMetal1", 2291.68, 1100.00],
  ["TopMetal1", 2291.68, 1300.00],
  ["TopMetal1", 2291.68, 1500.00],
  ["TopMetal1", 2367.28, 100.00],
  ["TopMetal1", 2367.28, 300.00],
  ["TopMetal1", 2367.28, 500.00],
  ["TopMetal1", 2367.28, 700.00],
  ["TopMetal1", 2367.28, 900.00],
  ["TopMetal1", 2367.28, 1100.00],
  ["TopMetal1", 2367.28, 1300.00],
  ["TopMetal1", 2367.28, 1500.00],
  ["TopMetal1", 2442.88, 100.00],
  ["TopMetal1", 2442.88, 300.00],
  ["TopMetal1", 2442.88, 500.00],
  ["TopMetal1", 2442.88, 700.00],
  ["TopMetal1", 2442.88, 900.00],
  ["TopMetal1", 2442.88, 1100.00],
  ["TopMetal1", 2442.88, 1300.00],
  ["TopMetal1", 2442.88, 1500.00],
  ["TopMetal1", 2518.48, 100.00],
  ["TopMetal1", 2518.48, 300.00],
  ["TopMetal1", 2518.48, 500.00],
  ["TopMetal1", 2518.48, 700.00],
  ["TopMetal1", 2518.48, 900.00],
  ["TopMetal1", 2518.48, 1100.00],
  ["TopMetal1", 2518.48, 1300.00],
  ["TopMetal1", 2518.48, 1500.00],
  ["TopMetal1", 2594.08, 100.00],
  ["TopMetal1", 2594.08, 300.00],
  ["TopMetal1", 2594.08, 500.00],
  ["TopMetal1", 2594.08, 700.00],
  ["TopMetal1", 2594.08, 900.00],
  ["TopMetal1", 2594.08, 1100.00],
  ["TopMetal1", 2594.08, 1300.00],
  ["TopMetal1", 2594.08, 1500.00],
  ["TopMetal1", 2669.68, 100.00],
  ["TopMetal1", 2669.68, 300.00],
  ["TopMetal1", 2669.68, 500.00],
  ["TopMetal1", 2669.68, 700.00],
  ["TopMetal1", 2669.68, 900.00],
  ["TopMetal1", 2669.68, 1100.00],
  ["TopMetal1", 2669.68, 1300.00],
  ["TopMetal1", 2669.68, 1500.00],
  ["TopMetal1", 2745.28, 100.00],
  ["TopMetal1", 2745.28, 300.00],
  ["TopMetal1", 2745.28, 500.00],
  ["TopMetal1", 2745.28, 700.00],
  ["TopMetal1", 2745.28, 900.00],
  ["TopMetal1", 2745.28, 1100.00],
  ["TopMetal1", 2745.28, 1300.00],
  ["TopMetal1", 2745.28, 1500.00],
]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The LEF, Liberty and hand-off SDC under views/revb come from make views
# REVISION=revb (flow/views.tcl, flow/timing_model.tcl, flow/handoff_sdc.tcl)
# in the layout build of commit a26b530, whose Rev B was built by the steps of
# make signoff-revb from the base of that build, with the route_fix stage, and
# with the views installed before its sign-off run. make signoff-revb builds
# them again before its sign-off run; sign-off compares the two.
[[rebuilt]]
committed = "views/revb/erodium_bin.lef"
built     = "build/views/revb/erodium_bin.lef"

[[rebuilt]]
committed = "views/revb/erodium_bin_*.lib"
built     = "build/views/revb/erodium_bin_*.lib"

[[rebuilt]]
committed = "views/revb/erodium_bin_*.sdc"
built     = "build/views/revb/erodium_bin_*.sdc"
