stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,note
synth,,,,,,2585809,63508,7d34cc7,first synthesis of the full top (two lanes; RTL uncommitted); 4959 buffers; 58486 cells without buffers and ties
synth,,,,,,2636390,69032,7d34cc7,two lanes; RTL uncommitted; 9244 flops; 63724 cells without buffers and ties
place,0.146,0.000,,,,2844340,81779,7d34cc7,run 1; two lanes; 180 congested gcells in a trial global route; buffer supplies unconnected; scan_en unbuffered
place,-0.161,-7.540,,158,,2497491,65111,1aa5fd0,run 3; one lane; scan_en free without a false path; worst functional path in the lane S0 stage (34 cell levels)
place,0.056,0.000,,391,,2467141,61340,1aa5fd0,run 4; one lane; flow false path on scan_en and test_mode; chains paired synchronizer stages by name only
place,0.210,0.000,,56,,2467657,61378,9998272,run 5; one lane; 49521 synthesized cells; synchronizer stages paired by their D pin; checks and early sign-off pass
place_gp_revb,,,,,,2488831,63784,1aa5fd0,Rev B floorplan trial through global placement; core 2785.92 x 1670.76 um; start 52.1%; placement checks pass
place,0.210,0.000,,56,,2467657,61378,9998272,run 6; final scripts on the netlist of run 5; same figures; early sign-off PARTIAL with lock constrained exceptions and sdc passed
place_gp,,,,,,,,9998272,CI target place-check from an empty work folder in 7 min 3 s; checks pass in func and shift
floorplan_revb,,,,,,,,9998272,Rev B floorplan from the base core size 2768.64 x 1731.24 um; core 2768.64 x 1663.20 um; start 52.0%; lane channel 253.5 um; all 334 signal pins equal to the base's
route_trial,-1.868,-37.508,-0.616,816,284,2522720,64346,02fe2b7,trial on build/cts/cts.odb (fourth placement); overflow allowed; no repair at global route; detailed route stopped after 11 iterations; 20 antenna nets after detailed route; GDS made; route scripts uncommitted
cts,0.214,0.000,0.049,1,,2520091,63845,e70cf69,first clock tree scripts on the placement of 07:31; at global route gclk insertion 2.115 ns and skew 0.950 ns; setup -0.739 ns; 982 hold buffers
cts,0.089,0.000,0.050,74,,2534741,64915,e70cf69,balanced tree (scripts uncommitted) on the placement of 07:31; at global route gclk insertion 2.360 ns and skew 0.460 ns with SRAM pins; setup -0.245 ns; 1495 hold buffers; clock report passes
route,0.295,0.000,-0.144,0,0,2537840,65393,02fe2b7,real route in build/route/real from the 07:59 netlist with working-tree placement and tree scripts; 116+36 diodes; 0 antenna nets; 28 hold endpoints; 22 slew 19 cap misses; GDS made; route scripts uncommitted
cts_grt_trial,-1.925,-25.177,-0.690,416,,2564965,,e70cf69,run 5 placement with the present tree scripts; overflow 416 after 10 congestion iterations and 0 after 50; no repair at global route
place,0.174,0.000,,,,2464124,61090,e70cf69,run A; route-grid pin edges; 132 um channel; blockages in N3 gaps and under bank 5; Metal3 adjustment 0.40; scripts uncommitted
cts_grt_trial,-2.859,-70.233,-0.206,60,,2528542,64619,e70cf69,run A on an earlier tree; 10 iterations; lane logic spread over the upper stack SRAM
place,0.104,0.000,,,,2463230,60923,e70cf69,run C; run B with a lane fence; 1101 overflows and -9.526 ns after the tree; dropped
place,0.216,0.000,,,,2462348,60889,e70cf69,run 8; run B with setup repair on trial-route parasitics; 70 overflows after 10 iterations and 0 after 50; -0.288/-0.682 ns at global route; dropped
place,0.216,0.000,,,,2462344,60889,e70cf69,run B and run 9 (flow placement); 161 um channel; lane channel 496 um; checks place-check and early sign-off pass; scripts uncommitted
cts_grt_trial,-0.328,-0.959,-0.147,0,,2545228,66188,e70cf69,run B/9 with the present tree scripts; overflow 0 after 10 and 50 iterations; worst path list_reader tile[0] to bank 7 A_WEN; no repair at global route
place_gp_revb,,,,,,,,e70cf69,Rev B of run 9 scripts through global placement; channel 165.1 um; lane channel 423.8 um; start 52.1%; 53.2% placed; checks pass
place,0.057,0.000,,,,,,6804828,first clean make signoff; list_reader table_odd register; scan_in buffers; SLEW_MARGIN and CAP_MARGIN 20; 49461 synthesized cells
cts,0.098,0.000,0.050,,,,,6804828,first clean make signoff; 1338 hold buffers; gclk registers 1.751 to 2.080 ns at the tree stage
grt,-0.500,-0.800,,0,,,65563,6804828,first clean make signoff; 149 hold buffers and 63 repair buffers at global route; 183 antenna nets repaired to 0
route,-0.577,-0.577,0.046,0,0,1012829,66088,6804828,first clean make signoff after the post-route repair (2 rounds; 366 cells changed); sign-off figures; 12 slew and 6 capacitance misses; DRC and LVS pass; IR drop 0.24%
route,0.097,0.000,0.080,0,0,,,5457435,route stage again from the first clean run's global route with buf_1 and buf_2 left out of the post-route repair; flow extraction figures; sign-off slack met; 4 slew and 4 capacitance misses; gclk skew 0.719 ns
synth,,,,,,2293753,49667,3aacd54,register arrays mapped per word under their RTL names; 7379 flops as before; rtl check on 1_synth: 0 registers differ and 227 unproved (fed by constant RTL registers that synthesis removed); equiv passes
synth,,,,,,2295048,49729,2e59ae8,carry-save registers of affine_transform and line_binner narrowed to the bits that vary; 7379 flops as before; rtl check on 1_synth passes with 7406 of 7406 registers proved; equiv passes
cts,0.028,0.000,0.049,,,,,4714aed,clock tree again on the second layout's placement; 8 SRAM feeds; 448 gclk branch nets with double spacing; 198 delay buffers; 1439 hold buffers
grt,0.090,0.000,,0,,,,4714aed,global route of that tree; gclk insertion 2.213 ns and skew 0.429 ns at slow with SRAM pins (clock report on a global route in the session); CLOCK PASS
route_dr,-1.115,,-0.130,0,0,,,4714aed,detailed route of that tree before the post-route repair (flow extraction); gclk insertion 2.209 ns and skew 0.502 ns at slow; post-route repair still running at the time of the record
cts,,,,,,,,1c1b584,second clean make signoff; stopped in the tree stage with GRT-0183 on gclk_trunk_east_net; synthesis 49697 cells; core 2772.48 x 1731.24 um
grt,0.190,0.000,,0,,,,7ef9198,trial A from that run's placement: clock route repeated without the trunk rule; gclk insertion 2.347 ns and skew 0.454 ns at slow (0.493 shift)
grt,,,,0,,,,1c1b584,trial B from the same placement without the branch rule; gclk skew 0.747 ns at slow at global route; dropped
route,0.369,0.000,0.056,0,0,1034600,,7ef9198,trial A routed and signed off stage by stage; sign-off figures; slack met; 0 slew and 6 capacitance misses; IR drop 0.16% at 43.75 mW; gclk skew 0.655 ns; DRC and LVS pass
route,0.261,0.000,0.072,0,0,1037690,68094,7df51d5,post-route repair as its own stage (3 rounds; clock chains corrected on extraction; drivers read on extraction) on trial A's routed database; sign-off figures; slack met; no slew or capacitance miss; gclk skew 0.400 ns (own report) / 0.381 ns (sign-off); IR 0.16% at 43.90 mW; DRC and LVS pass
route,0.261,0.000,0.072,0,0,1037690,68094,1b350f0,"clean make signoff (empty build folder); SIGNOFF PASS in func and shift with nothing pending; runs/signoff.csv recorded; DRC 3625 s and LVS pass; IR 0.16% at 43.90 mW; gclk skew 0.400 ns slow (own report); scan flush, four-state check, clock report and floorplan check pass"
route,,,,0,,,,1b350f0,Rev B first build (make signoff-revb from the stage-split base of 7df51d5; equal netlist to the signed-off base); sign-off FAIL: gclk and gclk_trunk_centre_net open under the trunk rule (parasitics routing lvs drc); one net of ten loads on a delay cell (10 slew 1 capacitance); stale frst_n entries (crossings sdc); 55.9% final; gclk skew 0.487 ns
route,0.229,0.000,0.063,0,0,1034000,,376bc1a,Rev B clean make signoff-revb from the signed-off base of 1b350f0; SIGNOFF PASS in func and shift; pins frozen equiv pass; DRC 2951 s and LVS pass; IR 0.18% at 44.3 mW; gclk skew 0.379 ns slow; 55.9% final utilization; Rev B rows of runs/signoff.csv
route,0.185,0.000,0.037,0,0,1030650,67629,1712385,clean make signoff (empty build folder; sign-off steps run again on the same build after the session stopped its first sign-off run); SIGNOFF PASS in func and shift; rebuilt 4 of 4 with the Liberty of this build; DRC 2997 s and LVS pass; IR 0.15% at 43.72 mW; gclk skew 0.382 ns slow; 53.5% final; scan flush four-state check clock report floorplan check pass; base rows of runs/signoff.csv
route,0.270,0.000,0.051,0,0,1029180,67606,1712385,Rev B make signoff-revb from the base of the clean run of 1712385 in the same clone; 30 checks pass; rebuilt failed on the earlier Rev B Liberty (replaced in 1ae5a39); pins frozen equiv pass; DRC 3674 s and LVS pass; IR 0.08% at 43.82 mW; gclk skew 0.425 ns slow; 55.8% final; Rev B rows of runs/signoff.csv
route,0.506,0.000,0.056,0,0,1059566,69405,2f96461,spare trial 1 (working copy; the spare stage changed during the run): 88 groups by placed cells; 29 sign-off checks pass with spares (rebuilt fails against the 1.0 views); DRC 3605 s and LVS pass; IR 0.21% at 43.80 mW; gclk skew 0.430 ns slow; 54.2% final; spare cover failed (soft blockages; a repair buffer 353.2 um from a group)
route,0.078,0.000,0.079,0,0,,,e797727,"spare trial 2 (fresh clone, empty build folder): 105 groups covering the placeable area; sign-off slack only; spare cover 172.5 um (limit 200); floorplan check and scan flush pass; 54.3% final (53.6% without spares); post-route repair 4 rounds; Rev B from it through placement: 105 groups moved, cover 173.3 um with the base's counts"
route,0.078,0.000,0.079,0,0,1066806,70021,5e16209,first release build of 1.1 (fresh clone; empty build folder): 29 sign-off checks pass and rebuilt fails against the 1.0 views; DRC 3238 s and LVS pass; IR 0.16% at 44.02 mW; gclk skew 0.424 ns slow; 54.3% final (53.6% without spares); spare cover 172.5 um; scan flush four-state check clock report floorplan check and views check pass; release run at 132511d SIGNOFF PASS 31 passed
route,0.260,0.000,0.042,0,0,1064000,,5e16209,Rev B of the first release build of 1.1 (make signoff-revb from that base in the same clone): SIGNOFF FAIL with 29 passed; parasitics failed on the spare tie net spare_g046_lo2 split by the extraction (LVS passes); rebuilt failed with no Rev B views; DRC 3451 s; 43.72 mW; gclk skew 0.448 ns slow; fclk skew 0.165 ns slow; 56.6% final (55.8% without spares); spare cover 173.8 um; rows of runs/signoff.csv not committed
route,0.078,0.000,0.079,0,0,1066806,70021,3278e5a,"second release build of 1.1 (fresh clone at ab68638 brought to 3278e5a before the post-route repair; empty build folder): make signoff SIGNOFF PASS 30 passed; DRC 4289 s and LVS pass; layout figures views and record rows equal to the first release build byte for byte; scan flush four-state check clock report floorplan check spare cover and views check pass; release run at 3278e5a SIGNOFF PASS 31 passed"
route,0.198,0.000,0.042,0,,,,3278e5a,"Rev B of the second release build of 1.1 (make signoff-revb from that base in the same clone; remaining steps by hand beside the --record run): repair moved spare_g046_oai0/A2 to spare_g046_lo3 in round 1 and no later extraction split a net; parasitics 3 of 3 in the views step; VIEWS PASS; pin check floorplan check (56.6% final; 55.9% without spares) spare cover (173.8 um) and clock report from make views (gclk skew 0.461 ns slow; fclk 0.165 ns) pass; slack from make worst-paths on the sign-off extraction; --record run still running when recorded"
route,0.198,0.000,0.042,0,0,1064632,69743,3278e5a,Rev B of the release build of 1.1 (second release build; make signoff-revb from that base in the same clone): --record run 30 passed and rebuilt failed only against release 1.0's Rev B views; DRC 3189 s and LVS pass; frozen 0 changes and equiv 104 of 104; IR 0.11% at 43.73 mW; gclk skew 0.461 ns slow; fclk skew 0.165 ns (one register on a level-3 buffer); 56.6% final (55.9% without spares); pin check floorplan check spare cover (173.8 um) clock report and views check pass; views and Rev B rows committed as 4e8156d
release,0.078,0.000,0.079,0,0,1066806,70021,4e8156d,release 1.1 base: signoff --release SIGNOFF PASS 31 passed (rebuilt 10 of 10; record 18 of 18; pending empty) on the release build; figures equal to its --record run
release,0.198,0.000,0.042,0,0,1064632,69743,4e8156d,release 1.1 Rev B: signoff --release SIGNOFF PASS 32 passed (rebuilt 10 of 10; record 18 of 18; frozen; pending empty) on the release build; figures equal to its --record run
place,,,,,,,,b283087,place-check of the working tree with the two-port link table at BLOCK_UTILIZATION 0.50: floorplan check passes; die would be 4957697 um2 (over the 4950000 bar) so the utilization became 0.5015
route,0.096,0.000,0.067,0,0,1050020,69086,a26b530,base of the layout build of a26b530 (fresh clone; make signoff steps run one by one with views installed before the sign-off run; clone at efc2a55 for feed points): SIGNOFF PASS 30 passed (rebuilt 10 of 10); DRC 4292 s and LVS pass; IR 0.18% at 42.83 mW; gclk skew 0.440 ns slow; fclk skew 0.162 ns; 54.4% final (53.7% without spares); 50.2% start; die 4939472 um2; scan flush four-state check clock report floorplan check spare cover (174.3 um) and views check pass; post-route repair one round
route,-0.048,-0.049,0.034,0,,,69903,a26b530,"Rev B of the layout build of a26b530 (make signoff-revb steps from that base in the same clone): post-route repair 4 rounds left setup -0.048 ns (table_odd to bank 6 A_WEN) and 5 slew pins on two nand3_1 nets; signoff --only parasitics,slack,electrical,clocks in its own folder: slack and electrical fail on the same figures; pin check (334 pins) and floorplan check pass (56.8% final)"
route,0.120,0.000,0.034,0,0,1053375,69908,a26b530,"Rev B of the layout build of a26b530 after the route_fix stage (af675ce; copied into the clone at efc2a55): one round of 6 changes; stage extraction setup 0.166 hold fast 0.023; views check pass; --record run SIGNOFF PASS 31 passed (rebuilt 10 of 10; frozen 0 changes; equiv 104 of 104); DRC 5121 s and LVS pass; IR 0.12% at 43.66 mW; gclk skew 0.411 ns slow; fclk skew 0.032 ns; 56.8% final (56.1% without spares); pin check floorplan check clock report and spare cover (175.8 um) pass; the stage on a copy of the base changed nothing; make route-fix-fault caught"
