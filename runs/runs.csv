run,stage,corner,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
free,6_detail,SS,20.1,0.0,3.4,0.0998,,11690,no regions; sample registers 70 um and gain codes 52 um in from their edges
input_registers,6_detail,SS,8.7,0.0,4.8,0.0995,,11714,sample and tracker registers held to the west 15 um
port_registers,6_detail,SS,20.1,0.0,,,,11692,gain and status port registers also held to the east band; east 25 um left empty
edge_bands,6_detail,SS,38.6,0.0,-9.1,0.0967,,11813,registers and their input cones held to both edge bands; kept
ring_region,6_detail,SS,-57.1,-96.8,,,,11728,ring node and register file also held to the north edge; dropped
taps5,6_detail,SS,10.7,0.0,,0.147,,11570,"TAPS = 5 on the edge-band floorplan; global placement -33.5 ps, repair +16.1 ps"
reset_bypass,6_detail,SS,-45.6,-89.7,,0.144,,11560,"reset synchronizers kept as modules and the bypass mux's consensus term dropped; global placement -105.3 ps, repair +24.4 ps"
macro_leaf,7_cts,SS,14.1,0.0,5.3,,,12013,LVT BUFx12 tree; macros on the nearest register leaf; insertion max 347.8 ps at u_buf_o0 rclk
macro_parent,7_cts,SS,-21.8,-420.9,6.6,,,,macros on the nets one level above the leaves; insertion max 360.0 ps; dropped
macro_buffer,7_cts,SS,8.5,0.0,5.8,,,11992,a leaf buffer of its own for each macro beside its nearest leaf; insertion mean 277.1 ps max 332.1 ps; kept
global_route,8_global_route,SS,13.3,0.0,5.6,0,,12111,M2-M7 with 0.25 adjustment; first routes 1250 tracks over on 942 edges cleared; tightest gcell 88%
route_m1,9_final,SS,,,,0,2,12111,detailed route with M1 open to wires: 2 corner-spacing markers on M1; fill stopped on LVT rows
final,9_final,SS,12.0,0.0,5.6,0,0,12111,M2-M7 detailed route clean; 0 antenna nets; R and L fillers; slacks on global-route wires
signoff_whole2,signoff,SS,25.5,0.0,3.6,0,0,12111,whole sign-off of the final layout: slack clocks drc lvs routing pass; ir 5.29% VDD 3.57% VSS; 84 ports unbuffered
port_buffers,9_final,SS,8.9,0.0,7.3,0,0,12061,buffer_ports in the tree stage (116 in 99 out); route clean; sign-off electrical and slack pass (setup +22.3 ps hold +4.7 ps)
frozen_outline,9_final,SS,9.3,0.0,7.5,,0,,3473 sites x 463 rows (187.542 x 125.010 um) from TAPS = 5; macro leaf buffers halfway to their pins (insertion max 316.4 ps); old grid: ir_drop.tcl 8.38% VDD at u_acc0 4.92% VSS
ir_macro_stacks,9_final,SS,15.5,0.0,8.4,,0,,M5 0.216 um wide and M6 every 2.7 um: ir_drop.tcl 4.14% VDD 2.79% VSS at sign-off macro power (1.93% 0.80% at the specification's)
ir_top_straps,9_final,SS,10.0,0.0,8.5,,0,,five 2 um M8 and M9 straps under each pad: ir_drop.tcl 3.35% VDD 2.45% VSS (1.35% 0.77%)
ir_vdd_gaps,9_final,SS,9.6,0.0,7.3,3,0,12015,VDD strap on M8 and M9 between every two pads: ir_drop.tcl 2.73% VDD 2.45% VSS (1.11% 0.77%); global route left 3 tracks over; kept
signoff_ir,signoff,TT,,,,,,12015,sign-off power and ir on the final layout: 83.3 mW; ir 2.33% VDD 2.27% VSS pass
signoff_final,signoff,SS,16.9,0.0,7.3,0,0,12015,whole sign-off of the frozen layout: 28 checks pass; record written with --record
signoff_pass,signoff,SS,16.9,0.0,7.3,0,0,12015,"whole sign-off repeated with the record: SIGNOFF PASS, 29 checks"
reset_border_kept,6_detail,SS,-97.1,-33994.2,,,,11652,54% outline; bypass by kit cells with the synchronizer's border kept: synthesis relaxed the clock (estimate 300 ps short); dropped
outline_54,6_detail,SS,17.1,0.0,,,,11652,54% outline (182.682 x 121.770 um core); bypass by kit cells; flat synthesis (estimate 2 ps short)
outline_54_route,9_final,SS,9.9,0.0,8.4,8,0,12130,global route 8 tracks over the adjusted capacity over u_log (all with free tracks); detailed route clean; insertion max 304.4 ps
outline_54_signoff,signoff,SS,25.5,0.0,6.8,,0,12130,sign-off timing and layout groups: 16 pass; goals waited on the bench figures; utilization 54.5%
grt_adjust_m6,8_global_route,SS,10.5,0.0,7.7,7,,,M6 and M7 adjustment 0.25 to 0.15: 7 tracks over at the same place; not kept
east_pins_clear,8_global_route,SS,12.1,0.0,7.7,1,,,east pins 5 um clear of the log's span: 1 track over the log
log_flush,8_global_route,SS,19.4,0.0,6.7,0,,,log flush with the east edge and pins clear of it: no overflow; placed WNS -80.4 ps (register file to trackers) closed after the tree; kept
log_flush_route,9_final,SS,17.5,0.0,6.7,0,0,12064,detailed route clean; insertion max 315.2 ps mean 279.5 ps
whole_1,signoff,SS,28.8,0.0,7.1,0,0,12064,whole sign-off of a clean checkout (commit a3c357d) with --record: 27 pass; rebuilt failed with no committed views; ir 2.26% VDD 2.33% VSS at 83.8 mW; own checks pass
ir_54,10_eco,TT,,,,,,12064,make ir-drop with the whole run's power table: 1.17% VDD 1.10% VSS with the specification's macro power; 2.32% 2.41% with sign-off's
whole_2,signoff,SS,28.8,0.0,7.1,0,0,12064,whole sign-off of a clean checkout (commit fc59f2a): SIGNOFF PASS 29 checks; own checks and view checks pass; figures equal the record
release_1,signoff,SS,28.8,0.0,7.1,0,0,12064,release bars on the whole_2 build: SIGNOFF PASS 29 checks with nothing open
gain_limit_1,11_gain_limit,SS,-70.3,,3.0,,0,12075,ECO edit with RVT cells and the old inverters driven again: write code paths -31.4 ps and limit paths -70.3 ps at SS after routing
gain_limit_2,11_gain_limit,SS,19.7,0.0,3.0,,0,12075,LVT cells and loads moved past inverters that fed the gain control alone: write +102.5 ps; limits +33.6 ps on the window update path slowed by XNOR loads on QN
gain_limit_3,11_gain_limit,SS,19.7,0.0,3.0,,0,12075,XNOR inputs from the true values: write +91.4 ps; limits +31.4 ps through INVx1 register inverters with five loads
gain_limit_4,11_gain_limit,SS,19.7,0.0,3.0,,0,12075,register inverters INVx2: write +106.5 ps; limits +44.3 ps; the repair stage finds nothing (kept)
gain_limit_frozen,signoff,,,,,,,,frozen check of gain_limit_2 stopped: the netlist reader refused a cell and a net of one name; new nets get the suffix _y
gain_limit_trial,signoff,SS,28.8,0.0,6.8,0,0,12075,ECO configuration on gain_limit_4 before the final bench patch: 30 checks pass; record fails with no recorded figures
gain_limit_record,signoff,SS,28.8,0.0,6.8,0,0,12075,ECO configuration with --record on gain_limit_4: SIGNOFF PASS 30 checks; cells added 113 removed 1 moved 0 resized 0; nets rerouted 161; own checks and view checks pass
whole_3,signoff,SS,28.8,0.0,7.1,0,0,12064,make signoff of a clean checkout (commit 657b365) for release 1.0: SIGNOFF PASS 30 checks with the lock; own checks and view checks pass; figures equal the record
whole_3_gain_limit,signoff,SS,28.8,0.0,6.8,0,0,12075,same run for the ECO of release 1.1: SIGNOFF PASS 31 checks with frozen and record; cells added 113 removed 1 moved 0; nets rerouted 161; own checks and view checks pass
release_2,signoff,SS,28.8,0.0,6.8,0,0,12075,release bars of the ECO configuration on the whole_3 build: SIGNOFF PASS 31 checks with nothing open
g1250_base,5_repair,SS,-15.6,-640.3,,,,,"1.1 netlist (889 ps) with the 1.25 GHz constraints, RVT and LVT, placed and repaired, ideal clocks; coefficient broadcast -15.6, rotator -9.3"
g1250_base,7_cts,SS,-50.4,-7207.9,2.9,,,12253,"same netlist after the grade's tree stage; coefficient broadcast and rotator -50.4, gain control -35.7, FFT -27.2"
trial_rl,5_repair,SS,15.5,0.0,,,,11821,"synthesis at 800 ps with RVT and LVT (64,830 cells), placed and repaired; the grade's netlist"
trial_rls,5_repair,SS,16.3,0.0,,,,11372,"synthesis at 800 ps with SLVT allowed: 12,807 SLVT cells (21.1%) before layout; not taken"
g1250_a1,8_global_route,SS,8.8,0.0,6.2,0,,12238,"grade attempt 1, SLVT in every repair, eight threads; tree +12.9"
g1250_a1,signoff,SS,23.6,0.0,5.8,0,0,12238,"attempt 1 sign-off: 29 checks pass, record fails with nothing recorded; SLVT 8,516 (11.9%), leakage 1.025 mW; utilization 55.0% above the first band"
g1250_a2,8_global_route,SS,11.0,0.0,7.4,0,,12256,"grade attempt 2, SLVT only from the tree on, four threads; placed +15.1, tree +9.6"
g1250_a2,10_eco,SS,17.5,0.0,6.1,0,,12256,"attempt 2 routed, flow's extraction; no violation for the ECO stage; clock flavour query 238 gates and 438 tree cells LVT"
g1250_record,signoff,SS,24.0,0.0,6.2,0,0,12256,"attempt 2 with --record: SIGNOFF PASS 29 checks; SLVT 7,855 (11.0%); leakage 1.024 mW; IR 2.53/2.58%; own checks and view checks pass"
check_1125,10_eco,SS,19.7,0.0,3.0,0,,12064,"release 1.0 flow rebuilt into a scratch folder with the grade-ready scripts: DEF, netlist and SPEF equal to release 1.0's"
gain_limit_seed2,signoff,,,,,,,,"mutants of the ECO configuration with --seed 2 (not the sign-off draw): 25 of 30 over all modules, control passed; six survivors listed in the release note 7.6"
whole_4,signoff,SS,28.8,0.0,7.1,0,0,12064,make signoff of a clean checkout (commit 490c350) for release 1.0: SIGNOFF PASS 30 checks with the record; own checks and view checks pass
whole_4_gain_limit,signoff,SS,28.8,0.0,6.8,0,0,12075,same run for the ECO of release 1.1: SIGNOFF PASS 31 checks with frozen and record; cells added 113 moved 0; nets rerouted 161
whole_4_1250,signoff,SS,24.0,0.0,6.2,0,0,12256,same run for the 1.25 GHz grade: SIGNOFF PASS 30 checks with the record; DEF equal to g1250_record; own checks with clock flavour and view checks pass
release_3,signoff,SS,24.0,0.0,6.2,0,0,12256,release bars of the 1.25 GHz grade on the whole_4 build: SIGNOFF PASS 30 checks with nothing open
mutant_proofs,rtl,,,,,,,,"make mutant-proofs on commit 42cf5f9: 10 patches and 45 proofs in 49 min; acc_square_bit1 and reset_bypass_select equal at module level; control round_tie_up not equal; fft_shift_in_reset and the six environment mutants unproved (whole design no answer in 600 s, acc_write_enable_pin not equal at the register file pin)"
mutant_proofs_added,rtl,,,,,,,,"19 cases added on main (f9888bf), module level and behind the reset synchronizer only, in 8 min: acc1_window_first_every_cycle, gain_holdoff_limit_minus_one, power_tag_subch and square_bit1_set equal; 15 not equal; control not equal; no whole-design proofs"
renewal_before_s3,signoff,,,,,,,,"mutants --seed 3 on release 1.0 with the bench of release 1.2 (commit 50a45fe): 25 of 30 (below 85%), 17 of 20; survivors 2 7 13 14 26 90 94 107"
renewal_before_gl_s3,signoff,,,,,,,,"same draw on the ECO copy: 25 of 30, 17 of 20, same survivors"
renewal_before_s2,signoff,,,,,,,,"mutants --seed 2 on release 1.0 with the bench of release 1.2: 25 of 30, 18 of 20; survivors 6 19 20 22 27 99 105"
renewal_s1,signoff,,,,,,,,"sign-off draw, coverage and bench on release 1.0 with the renewed bench (commit 0794a73): 27 of 30, 18 of 20; lines 1365 of 1365, branches 575 of 575 (1 point excluded); all runs 10.4 s with other builds running"
renewal_s2,signoff,,,,,,,,"mutants --seed 2 on release 1.0, renewed bench: 26 of 30, 19 of 20; 6 caught by tones, 105 by clip"
renewal_s3,signoff,,,,,,,,"mutants --seed 3 on release 1.0, renewed bench: 27 of 30, 18 of 20; 7 caught by settle, 14 by tones, 107 by coef"
renewal_gl_s1,signoff,,,,,,,,"sign-off draw, coverage and bench on the ECO copy, renewed bench: 27 of 30, 18 of 20; lines 1371 of 1371, branches 580 of 580; all runs 10.5 s with other builds running"
renewal_gl_s2,signoff,,,,,,,,"mutants --seed 2 on the ECO copy, renewed bench: 26 of 30, 19 of 20"
renewal_gl_s3,signoff,,,,,,,,"mutants --seed 3 on the ECO copy, renewed bench: 27 of 30, 18 of 20"
whole_5,signoff,SS,24.0,0.0,6.2,0,0,12256,"make signoff of a clean checkout of f9888bf (first renewed bench): SIGNOFF PASS for release 1.0 (29 passed), the ECO (30) and the grade (29), lock not applicable in a clone; own checks pass; the grade's coverage left the six bypass arms of agc_coef_bank open at 0.8 ns, answered in 0794a73"
whole_6,signoff,SS,28.8,0.0,7.1,0,0,12064,"make signoff of a clean checkout of 0794a73 (renewed bench) for release 1.0: SIGNOFF PASS 29 passed, lock not applicable in a clone; sign-off draw 27 of 30 and 18 of 20; lines 1365 of 1365, branches 575 of 575; gatesim 1159 s; own checks pass"
whole_6_gain_limit,signoff,SS,28.8,0.0,6.8,0,0,12075,"same run for the ECO of release 1.1: SIGNOFF PASS 30 passed with frozen and record; 27 of 30, 18 of 20; lines 1371 of 1371, branches 580 of 580; own checks pass"
whole_6_1250,signoff,SS,24.0,0.0,6.2,0,0,12256,"same run for the 1.25 GHz grade: SIGNOFF PASS 29 passed with the record; 27 of 30, 18 of 20; lines 1371 of 1371, branches 580 of 580 (bypass reached at 0.8 ns); own checks finished in a second call on the same build after a full disk stopped the first (all pass, every bad case fails)"
lock_5,signoff,,,,,,,,"signoff run --only lock on the project's checkout for the three configurations: PASS"
ci_e2f2861,ci,,,,,,,,".ci/run on a clean clone of e2f2861 with an empty HOME: exit 0 in 12.1 min, with the invariant check and its cases"
ci_e569eb7,ci,,,,,,,,".ci/run on a clean clone of e569eb7 with an empty HOME: exit 0 in 9.9 min"
power_11,signoff,TT,,,,,,,"signoff --only power on release 1.1's routed layout (clean checkout of 0794a73): 83.760 mW, 25.925 mW standard cells, clock 5.446, leakage 0.940; equal to whole_6"
lp_base,9_final,SS,13.7,0.0,,,,,"low-power build: synthesis at max effort (58,682 cells), BUFx12 tree; 25.989 mW standard cells, clock 5.506"
lp_v1,9_final,SS,1.9,0.0,,,,,"tree of BUFx4f to BUFx12: 25.112 mW, clock 4.726"
lp_v2,9_final,SS,11.7,0.0,,,,,"and sink clusters 32 within 60 um: 25.217 mW, clock 4.684"
lp_v3,9_final,SS,8.4,0.0,,,,,"and clock gates moved to their registers: 25.374 mW, clock 4.694 (attempt 1)"
lp_v4,9_final,SS,11.8,0.0,,,,,"clusters 48 within 80 um: 25.189 mW, clock 4.753; not kept"
lp_v6_v8,9_final,SS,8.4,0.0,,,,,"repair_timing -recover_power 50 and 100 after the tree and on global routes: no cell changed (worst slack under the 10 ps margin); setting removed"
lp_v7,9_final,SS,10.6,0.0,,,,,"lp_v3 with density margin 0.25: 25.058 mW"
lp_v9,9_final,SS,16.1,0.0,,,,,"lp_v3 with density margin 0.40: 24.839 mW; kept"
a1_eco,10_eco,SS,20.7,0.0,4.4,,,,"lp_v9 through the ECO stage: 24.884 mW; sign-off slack and layout groups pass (setup +27.2, hold FF +4.5 ps, drop 2.34%)"
a1p_eco,10_eco,SS,6.0,0.0,7.8,,,,"with release 1.1's pins: 24.705 mW, clock 4.509"
a3_eco,10_eco,SS,14.0,0.0,5.9,,,,"setup repair after placement by sizing alone: 25.251 mW (attempt 3); not kept"
recover_first,11_recover,SS,6.0,0.0,7.8,,,,"recovery from +6.0 ps, under its floor: no buffer or size change kept; stopped on a buffer into a held clock gate (ODB-0370)"
lp_record,signoff,SS,15.0,0.0,3.6,0,0,9970,"release 1.3, layout of de69db8, figures recorded at 85c7d31: SIGNOFF OPEN, 28 passed, open: goals std_cell_power_mw 24.079 mW against 23.332; 81.920 mW, clock 4.501, leakage 0.927; --record wrote 16 figures; own checks pass, bad cases fail"
lock_6,signoff,,,,,,,,"signoff run --only lock on the project's checkout for the four configurations: PASS"
ci_de69db8,ci,,,,,,,,".ci/run on a clean clone of de69db8 with an empty HOME: exit 0 in 17.6 min, beside a sign-off run and a layout"
ci_bee0ea9,ci,,,,,,,,".ci/run on a clean clone of bee0ea9 with an empty HOME: exit 0 in 13.4 min, beside the whole run and the release run"
whole_7_1125,signoff,SS,28.8,0.0,7.1,0,0,,"make signoff of a clean checkout of bee0ea9 (three jobs side by side, sign-off runs in turn, 73.4 min): release 1.0 SIGNOFF PASS 29 passed; own checks pass"
whole_7_gain_limit,signoff,SS,28.8,0.0,6.8,0,0,,"same run for the ECO of release 1.1: SIGNOFF PASS 30 passed with frozen and record; own checks pass"
whole_7_1250,signoff,SS,24.0,0.0,6.2,0,0,,"same run for the 1.25 GHz grade: SIGNOFF PASS 29 passed; own checks pass"
whole_7_lp,signoff,SS,15.0,0.0,3.6,0,0,9970,"same run for release 1.3: SIGNOFF OPEN 28 passed, goals open (24.079 against 23.332 mW); record passes; own checks pass but compare-views (sts_ready hold at SS 5.46 ps pessimistic, 5 allowed), listed pending"
whole_7_first,signoff,,,,,,,,"first make signoff of the split on 85c7d31 (make -j3 without -j1 inside): the grade's views started before its layout; stopped after 7 min and fixed in bee0ea9"
release_lp,signoff,SS,15.0,0.0,3.6,0,0,9970,"signoff run signoff/duitama_agc_lp.toml --release on the project's build: SIGNOFF FAIL, 29 passed, failed: goals (the open standard-cell goal); record 18 of 18"
ci_529003f,ci,,,,,,,,".ci/run on a clean clone of 529003f with an empty HOME: exit 0 in 10.3 min"
views_lp2,views,SS,,,,,,,"views of release 1.3 written again with the layout tool's timer taking each input of a gate alone (6a7e072): make GRADE=lp compare-views 54 of 54, largest gap 0.29 ps (sts_ready hold at SS 88.56 against 88.71 ps, was 94.17); models of 1.0, 1.1 and 1.2 written the same way move by 0.62 ps at most and pass 54 of 54"
mis_recover,11_recover,SS,9.9,0.0,,,,,"recovery stage from release 1.3's 10_eco with the same timer setting in the stage: 1240 buffers removed, 3572 downsized, 12039 swapped to RVT (release 1.3: 1234, 3100, 12457); ended at 9.93 ps, under its 10 ps floor, so the stage stopped; power not measured, no fourth attempt"
whole_8_1125,signoff,SS,28.8,0.0,7.1,0,0,,"make signoff of a clean checkout of 6a7e072 (three jobs side by side, sign-off runs in turn, 67.4 min): release 1.0 SIGNOFF PASS 29 passed; own checks pass, bad inputs fail"
whole_8_gain_limit,signoff,SS,28.8,0.0,6.8,0,0,,"same run for the ECO of release 1.1: SIGNOFF PASS 30 passed with frozen and record; own checks pass; the committed models written with joint inputs stay within the rebuilt check"
whole_8_1250,signoff,SS,24.0,0.0,6.2,0,0,,"same run for the 1.25 GHz grade: SIGNOFF PASS 29 passed; own checks pass"
whole_8_lp,signoff,SS,15.0,0.0,3.6,0,0,9970,"same run for release 1.3: SIGNOFF OPEN 28 passed, goals open (24.079 against 23.332 mW); record passes; own checks pass, compare-views 54 of 54"
lock_7,signoff,,,,,,,,"signoff run --only lock on the project's checkout for releases 1.0, 1.1 and 1.2 (release 1.3 in release_lp2): PASS"
release_lp2,signoff,SS,15.0,0.0,3.6,0,0,9970,"signoff run signoff/duitama_agc_lp.toml --release on the project's build with the models written again: SIGNOFF FAIL, 29 passed (lock and rebuilt included), failed: goals (the open standard-cell goal)"
ci_79d62d0,ci,,,,,,,,".ci/run on a clean clone of 79d62d0 with an empty HOME: exit 0 in 9.8 min"
whole_9,signoff,,,,,,,,"make signoff of a clean checkout of 79d62d0 on a new machine with an empty HOME (three jobs side by side, 75 min, exit 0): releases 1.0, 1.1 (ECO) and 1.2 SIGNOFF PASS 29/30/29; release 1.3 SIGNOFF OPEN 28 passed, goals open; project checks pass, bad inputs fail"
cg_synth,synth,,,,,,,,"scratch synthesis of release 1.3's RTL with clock gates inferred on register enables (ICGx2 LVT, groups of 4 bits or more): no gate inferred, because every enable holds the core reset, which the reset bypass drives from the ports rst_core_n and scan_mode; a small case with and without the bypass showed the same; the lever needs the RTL change of specification section 12.4.2"
warm_1,signoff,,,,,,,,"make signoff of eb7a192 on an empty build folder of this machine: releases 1.0, 1.1 (ECO) and 1.2 SIGNOFF PASS 30/31/30, release 1.3 SIGNOFF OPEN 29 passed, goals open; view checks of two layouts failed because flow scripts were edited during the run (GDS older than DEF), so not a verdict; gave the power_11 proposals table again"
cg_trial,7_cts,SS,17.9,0.0,6.2,,,,"release 1.4 through the clock tree: 13 gated macro pins 242 to 289 ps (register mean 269 ps), newly gated registers by 294 ps, block latest 304 ps, gated-pin slew 28 to 48 ps, FF hold into the macros +14.1 ps, read-data setup at SS +29.2 ps, gate enables +251 ps; 2021 hold buffers"
cg_flow,11_recover,SS,10.0,0.0,5.5,0,0,10045,"release 1.4 routed, ECO (nothing under 16 ps) and recovery stage; gate figures with SPEF: gated pins by 272.8 ps, FF hold into macros +5.6 ps, read-data setup +10.0 ps; path classes with each input alone agree with the recovery at +10.0 ps"
lp_classes,11_recover,SS,-3.1,-4.7,,,,,"release 1.3 routed layout, one-corner path classes: power_acc -3.1 ps with joint gate inputs, +10.3 ps with each input alone; the setting is the whole gap to the recovery stage's +10.0 ps"
ci_ac8b38d,ci,,,,,,,,".ci/run on a clean clone of ac8b38d with an empty HOME, beside a sign-off run: exit 0 in 17.3 min (lockstep checks and the gated bench and coverage added)"
cg_signoff1,signoff,SS,11.2,0.0,3.8,0,0,10045,"signoff run signoff/duitama_agc_gated.toml: SIGNOFF FAIL 29 passed, failed: record (no figures yet); goals 8 of 8; project checks stopped at the reset bad case, whose patch did not apply to the gated RTL"
cg_record,signoff,SS,11.2,0.0,3.8,0,0,10045,"commit d54e25c: signoff run signoff/duitama_agc_gated.toml --record: SIGNOFF PASS 29; 59.795 mW total, macros 36.627, standard cells 23.169, clock 4.445, leakage 0.927; setup SS/TT/FF +11.2/+165.2/+245.8 ps, hold SS/FF +19.4/+3.8 ps; IR VDD/VSS 1.50/1.66%; every project check and bad case passes"
mutant14,rtl,,,,,,,,"sign-off survivor 14 (clock gate wrapper held open) on release 1.4's RTL under make lockstep-runs: all 12 runs fail at the first edge (u_regs.core_rdata loads before release 1.1's)"
mutant29,rtl,,,,,,,,"sign-off survivor 29 (a u_dec RSSI register gate enable held open on power levels) under make lockstep-runs: caught at edge 786 of the workload (u_dec.g_rssi_chain[0].g_rssi_subch[0].stored)"
mutant96,rtl,,,,,,,,"sign-off survivor 96 (bit 5 of u_gain.g_chain[1].event_last inverted in its increment) under make lockstep-runs: caught at edge 798803 of settle, 11 of 12 runs pass"
whole_10,signoff,,,,,,,,"make signoff of a clean checkout of 1288011 with an empty HOME (four jobs side by side, 88.2 min, exit 0): releases 1.0, 1.1 (ECO), 1.2 and 1.4 SIGNOFF PASS 29/30/29/29, release 1.3 SIGNOFF OPEN 28 passed, goals open; lock not applicable in the clone; release 1.4 figures equal cg_record; every project check passes and every bad input fails"
release_gated,signoff,SS,11.2,0.0,3.8,0,0,10045,"signoff run signoff/duitama_agc_gated.toml --release on the project's build of d54e25c's layout: SIGNOFF PASS, 30 passed (rebuilt 4/4, lock 2/2, record 18/18, goals 8/8)"
lock_8,signoff,,,,,,,,"signoff run --only lock for releases 1.0, 1.1, 1.2 and 1.3 on the project's checkout: PASS each"
ci_44d90bb,ci,,,,,,,,".ci/run on a clean clone of 44d90bb with an empty HOME: exit 0 in 14.5 min (lockstep checks, their bad cases and the gated bench and coverage included)"
mutant103_lockstep,rtl,,,,,,,,"sign-off survivor 103 (u_fft0.delay1_re[4] shifts in reset, patch fft_shift_in_reset) on release 1.4's copy under the lockstep comparison with release 1.1: caught in core_reset (edge 1478 from zero start, edge 1 in four states), 11 of 12 runs pass"
cg_invariants,rtl,,,,,,,,"make clock-gating-invariants on release 1.4's copy: 12 of 12 runs pass every invariant; kept patches fft_shift_in_reset, rssi_gate_power, acc_square_bit1 pass; bad inputs fail"
extra_bench_trial,signoff,,,,,,,,"lockstep bench as [[extra_bench]] of a copy of the gated configuration: design and bench judge only the design's bench, coverage passes, mutants refuse it (the bench does not build on the flat mutated netlist: no u_acc0 inside dut)"
rev_synth,synth,,,,,,,10117,"release 1.5 RTL with SYNTH_DONT_TOUCH on the eight revision cells: 59193 cells, all eight kept, ID bits read through logic; without the keep 58524 cells and the four unloaded cells removed"
rev_trial,gatesim,,,,,,,,"make GRADE=spare revision-trial on the synthesized netlist: ID 0x44414701, 0x44414700 with bit 0 moved to its TIELO; constant-bit case fails"
spare_lockstep,rtl,,,,,,,,"make spare-lockstep (release 1.4 reference, release 1.5 under test): 12 of 12 runs in both passes, 11215 bits a cycle, no difference; revision-2 and fft_shift_in_reset cases fail"
spare_trial,10_eco,SS,13.7,0.0,,,,,"spare flow trials: clusters outside band regions left a site 35 um from a cluster; a free spare flop was swapped to RVT by repair; ECO at the default price stopped at 13.7 ps with 19 control-unit endpoints under 50 ps"
spare_eco_price,10_eco,SS,17.3,0.0,,,,,"ECO_AREA_PER_PERIOD 20: 518 buffers (+48 um2), 4 control-unit endpoints under 50 ps (worst 38.3 ps)"
spare_recover_50,11_recover,SS,,,,,,,"recovery stopping at 50.0 ps on the control units failed: final extraction left one endpoint at 49.99 ps; trials now keep 50.1 ps"
spare_flow,11_recover,SS,10.0,0.0,4.6,,0,11803,"release 1.5 final layout: 117 clusters, 1755 spare cells (199.6 um2), 4 revision pairs side by side; u_gain 38.9 ps, u_dec 50.1, u_regs 50.4, u_sts 47.5 at SS; reach 8.64 um"
spare_nomargin,11_recover,SS,,,,,,,"recovery of spare_flow's ECO result without the 50 ps stop: 111.80 mW against 112.07 mW with it at the stage's named-only power report, a cost of 0.27 mW"
spare_1,signoff,SS,13.8,0.0,4.0,0,0,10217,"first sign-off of release 1.5: FAIL on record alone (no row yet), 29 passed, goals met (59.808 mW total, 23.183 std, 0.929 leakage)"
spare_moved,signoff,,,,,,,,"signoff --only rebuilt with the digests of the layout with one inverter moved one site: FAIL, views/spare/base_layers.txt differs"
spare_record,signoff,SS,13.8,0.0,4.0,0,0,10217,"signoff run signoff/duitama_agc_spare.toml --record on the rebuilt layout (same DEF as spare_flow): SIGNOFF PASS, 29 passed; every project check passed and every bad input failed (45.1 min with the rebuild)"
ci_0aeb066,ci,,,,,,,,".ci/run on a clean clone of 0aeb066 beside the whole run (load about 20 on 15 cores): exit 0 in 20.3 min, with release 1.5's bench and coverage and the invariants of release 1.4's copy added"
whole_11,signoff,,,,,,,,"make signoff of a clean checkout of 0aeb066 with an empty HOME (five jobs side by side, 95.5 min, exit 0): releases 1.0, 1.1 (ECO), 1.2, 1.4 and 1.5 SIGNOFF PASS 29/30/29/29/29, release 1.3 SIGNOFF OPEN 28 passed, goals open; lock not applicable in the clone; release 1.5 figures equal spare_record, digests rebuilt equal; every project check passes and every bad input fails"
lock_9,signoff,,,,,,,,"signoff run --only lock for releases 1.0, 1.1, 1.2, 1.3 and 1.4 on the project's checkout: PASS each"
release_spare,signoff,SS,13.8,0.0,4.0,0,0,10217,"signoff run signoff/duitama_agc_spare.toml --release on the project's build of 0aeb066's layout: SIGNOFF PASS, 30 passed (rebuilt 5/5 with the base-layer digests, lock 2/2, record 18/18, goals 8/8)"
ci_5278659,ci,,,,,,,,".ci/run on a clean clone of 5278659 with an empty HOME on an idle machine: exit 0 in 16.8 min"
ci_cda93a3,ci,,,,,,,,".ci/run on a clean clone of cda93a3 with an empty HOME: exit 0 in 17.3 min"
eco_trial1,eco,SS,2.7,0.0,4.6,,0,,"first trial of the release 1.5.1 ECO on release 1.5's routed layout: spare_11_5 NAND2 and INV on the strobe, revision bits 0 and 1 moved; 9 nets rerouted, every other net held as special wiring, 0 cells added/removed/moved, router DRC 0; gain_strobe setup at SS 50.4 -> 2.7 ps (0.7 ps without M1)"
eco_stage,eco,SS,14.0,0.0,4.6,,0,10217,"make GRADE=spare eco-gain-strobe on release 1.5's rebuilt layout: A1 of the strobe gate joined (51.9 ps against 50.4 on A2), spare_11_4 NAND2 and INVx2 by wire reach (15.0 um), revision bits 0 and 1 moved; 9 nets routed on M2 to M7 (38 um, 114 vias) with 70,289 held as special wiring, DRC 0, antennas 0, wiring encoded into the edited database (its DEF equals the spliced one), 47 s; gain_strobe setup at SS 50.4 -> 14.0 ps with the layout tool's extraction"
gs_trial1,signoff,SS,13.8,0.0,4.0,0,0,10217,"signoff run signoff/duitama_agc_gain_strobe.toml on the eco_stage layout: SIGNOFF FAIL, 28 passed; frozen could not read the start database (schema 0.139 against 0.129), so goals lacked nets_rerouted; record had no row yet"
gs_frozen1,signoff,,,,,,,,"signoff --only frozen with release 1.5's DEF as start and M1 held: FAIL on layer/M1, 9 changes, all VIA12 vias onto the reconnected pins; nothing else on M1"
gs_record,signoff,SS,13.8,0.0,4.0,0,0,10217,"signoff run signoff/duitama_agc_gain_strobe.toml --record, M1 out of layers: SIGNOFF PASS, 30 passed (frozen 9/9, nets_rerouted 9, cells added/removed/resized/moved 0/0/0/0, goals 9/9), 19.2 min; gain_strobe setup at SS 56.1 -> 22.2 ps and hold at FF 60.0 -> 43.1 ps against spare_record; power 59.808 mW; every project check of the ECO's layout passed and every bad input failed; 12 masks changed (M2-M7, V1-V6)"
ci_ce38e5f,ci,,,,,,,,".ci/run on a clean clone of ce38e5f with an empty HOME while run whole_12 loaded the machine (load about 20 on 15 cores): exit 0 in 25.0 min"
whole_12,signoff,,,,,,,,"make signoff of a clean checkout of ce38e5f with an empty HOME (five jobs side by side, the spare job signing off release 1.5 and then the 1.5.1 ECO, 140.4 min, exit 0): releases 1.0, 1.1 (ECO), 1.2, 1.4, 1.5 and 1.5.1 SIGNOFF PASS 29/30/29/29/29/30, release 1.3 SIGNOFF OPEN 28 passed, goals open; lock not applicable in the clone; the ECO's DEF equal byte for byte to gs_record's, its figures equal; every project check passes and every bad input fails (103 cases)"
lock_10,signoff,,,,,,,,"signoff run --only lock for all seven configurations on the project's checkout: PASS each; signoff lock: LOCK PASS"
release_strobe,signoff,SS,13.8,0.0,4.0,0,0,10217,"signoff run signoff/duitama_agc_gain_strobe.toml --release on the project's build of the ECO's layout (the same DEF as whole_12): SIGNOFF PASS, 31 passed (rebuilt 6/6 with both digest files, lock 2/2, frozen 9/9, record 18/18, goals 9/9), 14.5 min"
ci_9a864ee,ci,,,,,,,,".ci/run on a clean clone of 9a864ee with an empty HOME on an idle machine: exit 0 in 13.8 min"
plan_check,4_global,SS,,,,,,,"make GRADE=spare with the plan files (FLOORPLAN_PLAN = flow/plan_wide.tcl) through global placement in a scratch folder: 4_global.def and 4_global.v byte-identical to release 1.5's; release 1.0's 4_global.def also identical (make check-floorplan)"
square_trial_north_east,8_global_route,SS,9.8,0.0,5.6,98 edges,,,"square floorplan trial A, log against the north edge facing west: 210 congestion violations over the log, 98 gcell edges over by 99 tracks; u_gain 22, u_dec 13, u_sts 16 endpoints under 50 ps (decision unit held to the top band)"
square_b,7_cts,SS,2.1,0.0,6.0,,,,"square floorplan trial B, log in the north-west corner: stopped at the clock tree, insertion 361.3 ps at the log's clock pin (limit 350)"
square_trial_east,8_global_route,SS,6.8,0.0,8.1,1 edge,,,"square floorplan trial C (chosen), log 25 um in from the east edge below the top band facing east: 10 congestion violations, 1 gcell edge over by 1 track (decision unit held to the top band)"
signoff_square1,signoff,SS,13.9,0.0,7.7,0,0,10394,"first sign-off of the square: SIGNOFF FAIL, placement (875 cells outside their overlapping regions) and std_cell_power_mw 23.649 against 23.332; wire 359,931 um"
square_record,signoff,SS,13.6,0.0,5.3,0,0,10404,"signoff run --record of the square with the decision unit free: 28 passed, std_cell_power_mw 23.348 against 23.332 (pending), total 59.971 mW, IR 1.87%/1.13%, wire 334,501 um; control units >= 50.1 ps in the flow's extracted timing"
square_recover2,11_recover,SS,,,,,,,"recovery stage of the square alone with RECOVER_HOLD_MARGIN=5: 0 of 5,053 buffer removals kept, as with 10; stopped before the size and flavor steps, layout not kept"
ci_adf7298,ci,,,,,,,,".ci/run on a clean clone of adf7298 with an empty HOME, beside a recovery trial of the square: exit 0 in 14.2 min"
rs_square_tree1,7_cts,SS,0.7,,16.7,,,,"release 2.0 on revision 3's netlist: clock tree stopped at 353.6 ps insertion (u_sts.g_prefetch[1]), tree skew 69.0 ps; tree buffers kept out of the edge bands by legalization"
rs_square_band_buffers,11_recover,SS,-6.6,,4.1,,,,"tree buffers with band-only loads joined the band (49): 331.4 ps at the tree; coefficient bank clocked 44 ps after the lanes through buffers on the input band's edge; ECO stage stopped on an extraction-only count (96 vs 94), flow/eco.tcl then let such a round end"
rs_square_bands_released,11_recover,SS,10.0,0.0,4.4,,,,"edge bands released before the tree (CTS_RELEASE_BANDS): tree skew 16.8 ps, latency 254.5-271.4 ps, insertion 284.4 ps final, control units >= 50.2 ps"
rs_square_record,signoff,SS,14.0,0.0,4.2,0,0,10312,"signoff run --record of release 2.0 on revision 3: 28 passed, goals failed only on the pending std-cell row, now met (22.955 against 23.332 mW; row removed); total 59.576 mW, IR 1.81%/1.13%, wire 309,385 um"
rs_metal1,signoff,SS,13.8,0.0,4.0,0,0,,"first sign-off of release 1.5.2 (metal ECO): 30 passed, record failed (no rows in runs/signoff.csv)"
rs_metal_record,signoff,SS,13.8,0.0,4.0,0,0,10217,"signoff run --record of release 1.5.2: SIGNOFF PASS, 30 checks; nets_rerouted 13, 0 cells added/removed/moved; 59.808 mW; every project check passed and failed on its bad input"
rs_metal_release,signoff --release,SS,13.8,0.0,4.0,0,0,10217,"release bars of release 1.5.2 at commit 0ac3cbc: SIGNOFF PASS, 31 checks (lock, record and frozen included)"
square_release,signoff --release,SS,14.0,0.0,4.2,0,0,10312,"release bars of release 2.0 on revision 3 at commit 0ac3cbc: SIGNOFF PASS, 30 checks (lock and record included)"
ci_0ac3cbc,ci,,,,,,,,".ci/run on a clean clone of 0ac3cbc with an empty HOME: exit 0 in 27.2 min (revision 3's copy writes every vector file again, about 5.5 min, and two more bench runs)"
gs_rebuilt,"signoff --only rebuilt,lock",,,,,,,,"release 1.5.1 rebuilt after the flow edits of revision 3 (cts.tcl, eco.tcl): its views equal the committed ones, 6 of 6 rebuilt items"
ci_3e356d1,ci,,,,,,,,".ci/run on a clean clone of 3e356d1 with an empty HOME: exit 0 in 18.6 min, with revision 3's copy made beside the other checks"
