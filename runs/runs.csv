run,rtl,echo_taps,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
trial6,16e935e,6,synthesis,45589,683189,,,,,,trial_synthesis.rst
trial8,16e935e,8,synthesis,47445,720962,,,,,,trial_synthesis.rst
trial10,16e935e,10,synthesis,52736,792647,,,,,,trial_synthesis.rst
place8,16e935e,8,detailed placement,50594,845610,0.601,0.000,-0.44,0.0985,,first_placement.rst
ci-head,1f97933,8,detailed placement,,,0.407,0.000,-0.43,,,(CI run from a clean clone; 46640 cells synthesized)
cts1,b2c2fa3,6,clock tree (gated nets left without a tree),,,-1.403,-3942.5,-0.610,,,clock_tree.rst
cts2,b2c2fa3,6,clock tree below the held root,,,-0.356,-103.0,0.100,,,clock_tree.rst
cts3,b2c2fa3,6,clock tree (scan_mode untimed),,,0.342,0.000,0.100,,,clock_tree.rst
signoff1,b2c2fa3,6,sign-off (FAIL: port buffers and reset crossing),50357,828317,0.604,0.000,0.113,0,0,first_signoff.rst
signoff2,0813a4e,6,sign-off (PASS),52531,841225,0.485,0.000,0.116,0,0,first_signoff.rst
signoff3,0813a4e,6,make signoff from a fresh clone at 46794ea (PASS),52531,841225,0.485,0.000,0.116,0,0,first_signoff.rst
signoff4,0813a4e,6,make signoff at 15fc008 (FAIL: record lacked the latency figures),52531,841225,0.485,0.000,0.116,0,0,first_signoff.rst
signoff5,0813a4e,6,make signoff at 65eb0d7 (PASS),52531,841225,0.485,0.000,0.116,0,0,first_signoff.rst
trial_a,aba4577,6,ECO on the frozen outline (sign-off slack only),53527,841005,0.190,0.000,0.124,0,,frozen_outline.rst
trial_b,aba4577,6,ECO with a feedback-loop region (sign-off slack only; FAIL),52663,845552,-0.035,,0.074,0,,frozen_outline.rst
trial_c,aba4577,6,ECO with repair margin 0.25 (sign-off slack only),53484,846959,0.380,0.000,0.129,0,,frozen_outline.rst
signoff6,aba4577,6,sign-off of trial c at c27b63f with --record (PASS),53484,846958,0.380,0.000,0.129,0,0,frozen_outline.rst
release1_0,aba4577,6,make signoff and --release on a clean checkout of 531a181 (PASS),53484,846958,0.380,0.000,0.129,0,0,release_1_0.rst
eco_d0,aba4577,6,ECO with plain fill removed before repair (FAIL: repair round undone on DPL-0002),,,,,0.079,,,release_1_1.rst
eco_d1,aba4577,6,ECO with the decap FIRM and one decap_8 in twenty held back as fill_8 (FAIL: round undone on overlaps),,,,,0.079,,,release_1_1.rst
eco_d2,aba4577,6,ECO with one decap_8 in twenty held back as fill_8 (FAIL: round undone on overlaps),,,,,0.079,,,release_1_1.rst
eco_d3,aba4577,6,ECO with the room held back as fill_2 and fill_1,,,0.414,0.000,0.135,,,release_1_1.rst
fill_notch,aba4577,6,fill at 0.42 um from spared nets in the notch window (dropped: Metal3 44.39 to 44.43%),,,,,,,,release_1_1.rst
signoff7,aba4577,6,sign-off of release 1.1's layout at c50ba99 with --record (OPEN: density at the notch and TopMetal2),52202,846307,0.466,0.000,0.112,0,4,release_1_1.rst
release1_1,aba4577,6,make signoff on a clean checkout of c50ba99 (OPEN: density at the notch and TopMetal2),52202,846307,0.466,0.000,0.112,0,4,release_1_1.rst
fill_m3_clock,aba4577,6,Metal3 fill at 0.42 um from clock wires in the notch window (kept: Metal3 there 24.6 to 25.7%),,,,,,,,release_1_1.rst
release1_1b,aba4577,6,make signoff on a clean checkout of 9680181 (OPEN: Activ and Metal1 at the notch and TopMetal2),52202,846307,0.466,0.000,0.112,0,3,release_1_1.rst
rev01_synth,3ba9536,6,synthesis of the patched RTL with synth.tcl alone (centring_difference[0] dropped; name-paired proof inconclusive),46045,,,,,,,release_1_2.rst
rev01_equiv,3ba9536,6,ECO edit with the ID term ungated (name-paired proof: hrdata[8] differs),,,,,,,,release_1_2.rst
rev01_route,3ba9536,6,ECO route with the read term of CONFIG_LANDED[6] at its first net (stopped: Metal4 and Metal5 shapes cut),,,,,,,,release_1_2.rst
rev01_signoff1,3ba9536,6,sign-off of castlegar_dfe_rev01 (FAIL: unlisted crossing of the spare flop of held_status[98]; no record row; density as release 1.1),52202,846307,0.466,0.000,0.112,0,3,release_1_2.rst
rev01_signoff2,3ba9536,6,sign-off of castlegar_dfe_rev01 with --record (OPEN: density at the notch and TopMetal2),52202,846307,0.466,0.000,0.112,0,3,release_1_2.rst
release1_2,3ba9536,6,make signoff on a clean checkout of 04a0f88 (both levels OPEN: density at the notch and TopMetal2),52202,846307,0.466,0.000,0.112,0,3,release_1_2.rst
r20_synth,aaebf38,6,synthesis of the gated RTL (141 clock gates; starting utilization 51.9%),42363,658214,,,,,,release_2_0.rst
r20_place,aaebf38,6,detailed placement (quarter rule put hclk flops in 9 spare clusters: 537 cells; pinned to release 1.1's 6),,,0.729,0.000,-0.435,,,release_2_0.rst
r20_cts_stock,aaebf38,6,tree stage with the stock tree (power estimate 28.04 mW against 35.55; hclk mean 1.063 ns at slow),,,0.275,0.000,0.100,,,release_2_0.rst
r20_signoff1,aaebf38,6,sign-off with the stock tree (FAIL: M2Fil.h at the notch and record; 27.23 mW; mean arrival core_clk +60 ps and hclk +315 ps),50560,827446,0.353,0.000,0.114,0,4,release_2_0.rst
r20_tree_stage,aaebf38,6,tree stage variants of the builder (leaf slew 0.15 to 0.20 ns; gates moved; held hclk root): tree 5.97 to 4.41 mW estimated; hclk 0.995 ns or later,,,0.279,0.000,0.090,,,release_2_0.rst
r20_hclk_hand,aaebf38,6,tree stage with hclk by hand (buffers 1.061; gate copies 0.870; inverters 0.790 ns at slow),,,0.424,0.000,0.101,,,release_2_0.rst
r20_route_b2,aaebf38,6,routed: hclk by hand with an inv_4 root and buf_2 leaves (25.93 mW; hclk +162 ps late),,,,,,0,,release_2_0.rst
r20_route_f,aaebf38,6,routed: inv_16 root and buf_2 leaves (25.99 mW; core_clk +46 ps),,,0.581,0.000,0.137,0,,release_2_0.rst
r20_route_g,aaebf38,6,routed: inv_16 root and buf_4 leaves (26.46 mW; core_clk +26 ps; hclk +18 ps),,,0.609,0.000,0.135,0,,release_2_0.rst
r20_signoff2,2003a14,6,sign-off of the power-planned tree (stopped after FAIL: clock slew 161 ps at typical on 8 hclk pins),,,,,,0,,release_2_0.rst
r20_signoff3,1912579,6,sign-off with --record (OPEN: density at the notch and TopMetal2; 26.50 mW),50705,827363,0.467,0.000,0.098,0,3,release_2_0.rst
release2_0,aaebf38,6,make signoff on a clean checkout of de36683 (OPEN: density at the notch and TopMetal2; 26.50 mW),50705,827363,0.467,0.000,0.098,0,3,release_2_0.rst
trial150,fef733f,6,detailed placement of release 2.0's RTL with the flow at 6.667 ns (SRAM read 40 endpoints failing; multipliers +0.166),48384,976355,-0.506,-19.994,-0.420,,,release_3_0.rst
r30_sram,3e06563,6,detailed placement with the SRAM read over two cycles (synthesis without the multicycle path; every class over 0.25 ns),,,0.537,0.000,,,,release_3_0.rst
r30_select2,45c6773,6,routed with two select registers per multiplier (sign-off func150 +0.399; 28.65 mW over the goal; core_clk mean +84 ps at slow),,,0.399,0.000,0.130,,,release_3_0.rst
r30_select1,864de01,6,routed with one select register per multiplier (27.61 mW; core_clk mean +49 ps at slow),48955,989865,0.377,0.000,0.144,,,release_3_0.rst
r30_tree_stage,864de01,6,tree stage variants on three placements (builder with and without data paths; buf_8 leaves; gate copies; inverters behind the gates),,,0.478,0.000,0.120,,,release_3_0.rst
r30_signoff1,9ab4258,6,make signoff in the working build (FAIL: M3Fil.h at the notch with 10355 spared nets; record not renewed; 26.86 mW),51491,834742,0.477,0.000,0.126,0,4,release_3_0.rst
r30_signoff2,57baf4e,6,make signoff in the working build with --record (OPEN: density at the notch and TopMetal2; 26.86 / 33.40 mW),51491,834742,0.477,0.000,0.126,0,3,release_3_0.rst
release3_0,6c02110,6,make signoff on a clean checkout of 6c02110 (OPEN: density at the notch and TopMetal2; 26.86 mW at 120 MHz and 33.40 mW at 150 MHz),51491,834742,0.477,0.000,0.126,0,3,release_3_0.rst
r40_lr_place,dbc5023,6,detailed placement of castlegar_dfe_lr with the flow at 6.667 ns (every class over 0.25 ns; SRAM read +4.447; func +2.238),48989,809810,0.572,0.000,,,,release_4_0.rst
r40_lr_signoff1,dbc5023,6,sign-off of castlegar_dfe_lr in the working build of 6bdbd4c (FAIL: M2Fil.h to M4Fil.h at the notch with 17790 spared nets; rebuilt and record; 28.12 mW),54243,869257,0.369,0.000,0.116,0,6,release_4_0.rst
r40_lr_record,c9b9ca2,6,sign-off of castlegar_dfe_lr with --record on the final layout with its own fill rules at the notch (PARTIAL: the 11 checks of its --only list passed; drc not run; 28.12 mW),54243,869257,0.369,0.000,0.116,0,,release_4_0.rst
release4_0,430a837,6,make signoff on a clean checkout of 430a837 (both macros OPEN: density at the notch and TopMetal2; castlegar_dfe_lr 28.12 mW at 120 MHz and 34.96 mW at 150 MHz; castlegar_dfe equal to release 3.0),54243,869257,0.369,0.000,0.116,0,3,release_4_0.rst
r41_trial,7ace2bd,6,make signoff on a clean checkout of 7ace2bd (both macros FAIL: crossings on the first stage of the fabric reset synchronizer; record on the moved figures; base 26.73 mW; derivative 25.40 mW; base figures),,830511,0.477,0.000,0.100,0,3,release_4_1.rst
r41_record,d8b69c8,6,signoff run --record on the layouts of d8b69c8 (PARTIAL: 14 and 13 checks of the --only list passed; base 26.71 mW; derivative 25.82 mW; base figures),50959,832449,0.484,0.000,0.119,0,,release_4_1.rst
release4_1,aec5908,6,make signoff on a clean checkout of aec5908 (both macros OPEN: density at the notch and TopMetal2; castlegar_dfe 26.71 / 33.22 mW; castlegar_dfe_lr 25.82 / 32.10 mW; derivative hold +0.0996 ns; derivative figures),51237,836872,0.417,0.000,0.100,0,3,release_4_1.rst
r42_trial,3e2e1d2,6,make signoff on a clean checkout of 3e2e1d2 (both macros FAIL: fabric_reset's provisional-access check in bench; record; base 27.02 / 33.61 mW; derivative 26.05 / 32.38 mW; base figures),50689,,0.597,0.000,0.126,0,3,release_4_2.rst
r42_layout,d43dd44,6,make views and the base's make signoff-level (own checks PASS; base FAIL: drc 4 items and record excepted_endpoints; 26.93 / 33.49 mW; derivative sign-off not run; base figures),,,0.512,0.000,0.120,0,,release_4_2.rst
r42_signoff,7feff0d,6,make signoff on a clean checkout of 7feff0d (base FAIL: drc M3Fil.h in the window at the notch and record; derivative FAIL: record; base 26.93 / 33.49 mW; derivative 26.17 / 32.53 mW; base figures),52106,839761,0.512,0.000,0.120,0,4,release_4_2.rst
r42_fill,d7d519d,6,fill stage of the base again with fill over and under spared wires in the window at the notch (make density: Metal3 25.27% of that window; make fill-timing func150 +0.458 ns),52106,839761,0.512,0.000,0.120,0,,release_4_2.rst
r42_record,9033847,6,signoff run --record on the layouts of d7d519d (PARTIAL: the 13 checks of the --only list passed at both levels; base figures),52106,839761,0.512,0.000,0.120,0,,release_4_2.rst
release4_2,9033847,6,make signoff on a clean checkout of 9033847 (both macros OPEN: density at the notch and TopMetal2; castlegar_dfe 26.93 / 33.49 mW; castlegar_dfe_lr 26.17 / 32.53 mW; base figures),52106,839761,0.512,0.000,0.120,0,3,release_4_2.rst
