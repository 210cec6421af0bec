run,date,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,core area um2,cells,commit
ofb_bank_place,2026-12-22,ofb_bank,place,0.0940,0.0,-0.0106,,,11566.0,16809,01a9fa0
ofb_bank_place,2026-12-22,ofb_bank,final,0.0311,0.0,0.0163,0,0,11566.0,21346,01a9fa0
ofb_top_place,2026-12-22,ofb_top,place,-0.0043,-0.0055,0.0043,,,154935.2,82263,dc5e7d7
ofb_top_place,2026-12-22,ofb_top,cts,-0.0523,-1.9674,0.0015,,,154935.2,91448,dc5e7d7
ofb_top_place,2026-12-22,ofb_top,global route (stopped),,,,107573,,154935.2,,dc5e7d7
ofb_top_route,2026-12-22,ofb_top,route,-0.2867,-36.3045,0.0124,,0,154935.2,,2900f07
ofb_top_route,2026-12-22,ofb_top,flat timing SS func,-0.3158,-149.9568,0.0116,,,,,2900f07
ofb_top_scan_clock,2026-12-22,ofb_top,place,-0.0118,-0.0400,0.0223,,,154935.2,84152,3341373
ofb_top_scan_clock,2026-12-22,ofb_top,cts,-0.0875,-7.2333,0.0055,,,154935.2,94023,3341373
ofb_top_scan_clock,2026-12-22,ofb_top,route,-0.1326,-29.5786,0.0049,,0,154935.2,,3341373
ofb_top_scan_clock,2026-12-22,ofb_top,flat timing SS func,-0.1930,-111.7629,0.0146,,,,,3341373
ofb_top_scan_clock,2026-12-22,ofb_top,flat timing SS shift,0.3926,0.0,0.0146,,,,,3341373
ofb_top_scan_clock,2026-12-22,ofb_top,flat timing FF func,0.1675,0.0,0.0026,,,,,3341373
ofb_top_scan_clock,2026-12-22,ofb_top,flat timing FF shift,0.6331,0.0,0.0026,,,,,3341373
ofb_bank_signoff,2026-12-22,ofb_bank,sign-off (SIGNOFF PASS),0.0770,0.0,0.0159,,0,11566.0,,528ddc3
ofb_top_signoff,2026-12-22,ofb_top,sign-off (stopped before drc and the timing audit),-0.1819,-87.49,0.0020,,,188500.0,,528ddc3
ofb_top_grid,2026-12-23,ofb_top,route,-0.1428,-25.7768,0.0064,,,,,39f19fe
ofb_top_grid,2026-12-23,ofb_top,place,0.0182,0.0,0.0225,,,,,ad3701f
ofb_top_grid,2026-12-23,ofb_top,cts,-0.0051,-0.0373,0.0142,,,,,ad3701f
ofb_top_grid,2026-12-23,ofb_top,route,-0.1354,-35.4746,0.0131,,0,,,ad3701f
ofb_top_closure_a,2026-12-23,ofb_top,final,-0.1023,-6.012,0.0003,,,,,uncommitted layout A (record Top timing closure)
ofb_top_closure_b,2026-12-23,ofb_top,final,-0.0626,-2.971,-0.0060,,,,,uncommitted layout B (record Top timing closure)
ofb_top_closure_c,2026-12-23,ofb_top,global route failed,,,,3425 nets over 2611 tracks,,,,uncommitted layout C (record Top timing closure)
ofb_top_closure_d,2026-12-23,ofb_top,route,-0.0082,-0.0082,-0.0025,,,,,4f2ad74 without the repair stage
ofb_top_closure_d,2026-12-23,ofb_top,eco,0.0042,0.0,0.0071,,,,,4f2ad74
ofb_top_grid_trial,2026-12-23,ofb_top,final,,,,,,,,uncommitted trial grid (M7 5.4 um; M8 and M9 2.0 um): IR 2.97% VDD and 3.17% VSS; slack passes (record Top sign-off first whole run)
ofb_top_layout_e,2026-12-23,ofb_top,route,-0.3038,-359.763,0.0094,,,,,be10171 before the repair stage (flow report)
ofb_top_layout_e,2026-12-23,ofb_top,eco,0.0024,0.0,0.0051,,,,122312,be10171 with 8b79e46 (flow report; SLVT 31.1%)
ofb_top_signoff_e,2026-12-23,ofb_top,sign-off,-0.0029,-0.0029,0.0054,,0,,57634,be10171: IR 0.84% VDD and 1.16% VSS; DRC and LVS pass; setup misses on one endpoint (record Top sign-off first whole run)
ofb_top_audit_4f2ad74,2026-12-23,ofb_top,sign-off,,,,,,,,4f2ad74: clocks sdc constrained exceptions pass in 7324 s (record Top sign-off first whole run)
ofb_bank_signoff_616fd3a,2026-12-23,ofb_bank,sign-off,0.0770,0.0,0.0159,,0,11566.0,14701,616fd3a: SIGNOFF PASS (same bank as 528ddc3)
ofb_top_layout_f1,2026-12-23,ofb_top,sign-off,0.0061,,0.0042,,,,,both ports' write data at the central channel's west end (not committed): slack passes; electrical fails on 11 slew pins (record Top timing closure)
ofb_top_layout_f,2026-12-23,ofb_top,eco,0.0104,0.0,0.0000,,,,113832,d28a479 (flow report; hold +0.04 ps at FF; SLVT 28.8%)
ofb_top_signoff_d28a479,2026-12-23,ofb_top,sign-off,0.0184,0.0,0.0036,,0,188503,57634,d28a479: SIGNOFF OPEN (size only); IR 0.91% VDD 1.16% VSS; whole run with --record (record Top sign-off first whole run)
ofb_top_flat_d28a479,2026-12-23,ofb_top,flat,0.0105,0.0,-0.0058,,,,,d28a479: flat timing; hold misses at FF on 4 input paths; 18 of 24 func budget groups over (Project checks)
ofb_bank_record_d261c50,2026-12-23,ofb_bank,sign-off,0.0347,0.0,0.0177,,,11566.0,14684,d261c50: bank rebuilt against the second budget split; record checks only (record Bank port budgets against flat timing)
ofb_top_flat_d261c50,2026-12-23,ofb_top,flat,0.0293,0.0,0.0030,,,,,d261c50: flat timing met in all four cases; 4 of 32 budget groups over at SS (record Bank port budgets against flat timing)
ofb_top_budget_hold,2026-12-24,ofb_top,flat,-0.0238,-0.0835,0.0093,,,,,ba64e6b with b46db84: top repair held to the bank budgets; SS func only; write 723.8 ps of 670; reverted (record Bank port budgets against flat timing)
ofb_bank_release,2026-12-24,ofb_bank,sign-off,0.0347,0.0,0.0177,,0,11566.0,14678,e4c1eb3: SIGNOFF PASS with --release (record Release 1.0 sign-off run)
ofb_top_flat_release,2026-12-24,ofb_top,flat,0.0293,0.0,0.0030,,,,,e4c1eb3: release run; flat timing met in all four cases; budgets fail at SS (4 groups) (record Release 1.0 sign-off run)
ofb_top_release,2026-12-24,ofb_top,sign-off,0.0366,0.0,0.0032,,0,188503,57634,e4c1eb3: SIGNOFF PASS with --release; IR 1.26% VDD 1.16% VSS; power 315.9 mW (record Release 1.0 sign-off run)
ofb_top_drc_seeds,2026-12-24,ofb_top,sign-off,,,,,0,,,e217239 layout (= release): drc --seed 2 and 3 pass; 615 distinct windows of 1980 with the release draw (record Release 1.0 sign-off run)
ofb_top_budget_copies,2026-12-24,ofb_top,cts,-0.2969,-637.8844,0.0024,,,,,27ea309 (not in the repository): write data and injection columns copied at every bank (63924 cells in synthesis); repair at the tree taken back
ofb_top_budget_copies,2026-12-24,ofb_top,global route failed,,,,79290,,,,27ea309 (not in the repository): crowding at the notch's corner (record Bank port budgets against flat timing)
ofb_top_budget_rows_middle,2026-12-24,ofb_top,global route failed,-0.2593,-312.4671,0.0007,87808,,,,64c58a2 (not in the repository): row data registers at u_bank_2 and u_bank_6 (58999 cells in synthesis); slack at the tree
ofb_top_budget_rows_west,2026-12-24,ofb_top,final,0.0040,0.0,0.0164,,0,,,3d1a29b (not in the repository): row data registers at u_bank_0 and u_bank_5; not taken into the design
ofb_top_budget_rows_west,2026-12-24,ofb_top,flat timing SS func,0.0047,0.0,0.0164,,,,,3d1a29b (not in the repository): budgets fail (2 groups: u_bank_7 write 710.1 ps and u_bank_0 elbow inputs 603.8 ps)
ofb_top_budget_rows_held,2026-12-24,ofb_top,final,-0.1164,-18.7788,0.0162,,0,,,d107687 with db941b3 (not in the repository): row command registers and the repair held to the budgets
ofb_top_budget_rows_read,2026-12-24,ofb_top,cts,-0.3608,-362.2865,-0.0291,,,,,6c213da with 226f5e6 (not in the repository): row command and read row registers; detailed routing then left 31 violations; mutants 25 of 30
ofb_top_budget_rows_elbow,2026-12-24,ofb_top,final,-0.0974,-4.1669,0.0191,,0,,,eb0fb34 (not in the repository): row data registers with the command registers in the elbow
ofb_bank_budget_split5,2026-12-24,ofb_bank,final,0.0036,0.0,0.0181,,,11566.0,20903,7df6cda (not in the repository): write 720/25 ps and elbow inputs 620/25 ps; write inputs take the whole setup margin
ofb_bank_budget_split5,2026-12-24,ofb_bank,sign-off,0.0053,0.0,0.0173,,,,,7df6cda (not in the repository): 28 checks pass; record fails (layout changed; not recorded)
ofb_top_budget_split5_held,2026-12-24,ofb_top,final,-0.0182,-0.1288,0.0031,,0,,,7df6cda (not in the repository): new split with the repair held to it; tree -295.5 ps
ofb_top_budget_split5_held,2026-12-24,ofb_top,flat timing SS func,-0.0148,-0.0636,0.0057,,,,,7df6cda (not in the repository): FF func hold -9.1 ps on 259 endpoints; budgets fail (3 groups; u_bank_7 write 740.5 ps of 720)
ofb_top_budget_split5,2026-12-24,ofb_top,eco failed,,,,,,,,9624ec3 (not in the repository): threshold swaps moved the worst path from +8.3 to +5.7 ps and the stage stopped
ofb_top_budget_split5,2026-12-24,ofb_top,final,-0.0078,-0.0174,0.0043,,0,,,77dcbe5 (not in the repository): new split without the hold; swaps keep 30 ps at their drivers
ofb_top_budget_split5,2026-12-24,ofb_top,flat timing SS func,0.0142,0.0,0.0023,,,,,77dcbe5 (not in the repository): met at SS and FF func; budgets fail (2 groups: u_bank_0 elbow outputs 669.1 ps of 640 and u_bank_4 write 726.6 ps of 720); not taken into the design
ofb_bank_budget_split6,2026-12-24,ofb_bank,sign-off,0.0047,0.0,0.0177,,,11566,,eff5407: split of 700 and 620 ps on the release bank (layout unchanged); SIGNOFF PASS at its side
ofb_top_budget_split6,2026-12-24,ofb_top,flat timing SS func,0.0293,0.0,0.0103,,,,,eff5407: release layouts unchanged; FLAT BUDGETS PASS (write 694.6 ps of 700 at u_bank_7)
ofb_top_budget_split6,2026-12-24,ofb_top,flat timing FF func,0.2311,0.0,0.0030,,,,,eff5407: FLAT BUDGETS PASS (elbow input minimum 34.0 ps of 25 at u_bank_4)
ofb_clean_signoff,2026-12-24,ofb_bank,sign-off,0.0047,0.0,0.0177,,,11566,,eff5407: make signoff SIGNOFF_FLAGS=--record in a fresh clone; SIGNOFF PASS (27 passed)
ofb_clean_signoff,2026-12-24,ofb_top,sign-off,0.0366,0.0,0.0032,,,188500,,eff5407: SIGNOFF PASS (28 passed); every project check passed; make signoff took 13576 s
ofb_top_drc_seed4,2026-12-24,ofb_top,sign-off drc,,,,,0,,,eff5407: --seed 4 draw passed (7280 s); make drc-windows failed on it (389 clips map to 388 windows)
ofb_release_1_1,2026-12-25,ofb_bank,sign-off,0.0047,0.0,0.0177,,,11566,,4f7e632: make signoff SIGNOFF_FLAGS=--release in a fresh clone with the lock beside it; SIGNOFF PASS (29 passed)
ofb_release_1_1,2026-12-25,ofb_top,sign-off,0.0366,0.0,0.0032,,,188500,,4f7e632: SIGNOFF PASS (30 passed); every project check passed; make signoff took 10583 s
ofb_drain_repairs_1,2026-12-25,ofb_top,route failed,,,,,,,,2735260: bank derived 82.392 um wide; top synthesis at the default effort; global routing overflowed (GRT-0232) after the repair sharpened 29219 nets
ofb_drain_repairs_2,2026-12-25,ofb_top,route failed,,,,,,,,f28575b: top synthesis at high effort and the bank's repair stage; hold repair at its buffer limit; GRT-0232
ofb_drain_repairs_3,2026-12-25,ofb_top,route failed,,,,,,,,d9a3f92: bank output paths on LVT cells; 28238 nets sharpened; GRT-0232
ofb_drain_repairs_4,2026-12-25,ofb_top,place,-0.8000,-346.1063,0.0149,,,,,d9a3f92 with the register port fenced (not in the repository): placement worse than without the fence (-361.2 ps); stopped
ofb_drain_repairs_5,2026-12-25,ofb_top,route failed,,,,,,,,e3e42bd: the aim without crosstalk terms from global routing on; 28998 nets sharpened; GRT-0232; taken back
ofb_drain_repairs_6,2026-12-25,ofb_bank,final,0.0235,0.0,0.0129,0,0,11566.0,21438,a37e2a4: bank outline frozen at 82.104 x 146.880 um; repair stage left +5.4 ps setup by the sign-off reading
ofb_drain_repairs_6,2026-12-25,ofb_top,final,0.0094,0.0,-0.0055,0,0,188503.3,,44085cc: routed; repair on the routed top +9.4 ps setup and +3.1 ps hold by its own reading
ofb_drain_repairs_6,2026-12-25,ofb_bank,sign-off,0.0057,0.0,0.0124,,,11566,,a37e2a4 layouts: SIGNOFF PASS (28 passed; record written)
ofb_drain_repairs_6,2026-12-25,ofb_top,flat timing SS func,0.0094,0.0,0.0005,,,,,ec5fa7e layouts: met; FLAT BUDGETS FAIL (7 groups over, u_bank_0 elbow inputs 706.5 ps of 620)
ofb_drain_repairs_6,2026-12-25,ofb_top,flat timing FF func,0.2351,0.0,-0.0171,,,,,ec5fa7e layouts: hold missed at 183 endpoints (arr_b_queue[8] to u_control.u_arrival_b.port_queue[8])
ofb_flat_closure_A,2026-12-25,ofb_bank,final,0.0272,0.0,0.0114,0,0,11566.0,21091,a642366: bank tree of SLVT buffers (dropped in 212c1dd)
ofb_flat_closure_A,2026-12-25,ofb_top,global route,,,,,,188503.3,,a642366: GRT-0232 after 17055 repair buffers
ofb_flat_closure_R1,2026-12-25,ofb_top,global route,,,,,,188503.3,,cadac62: GRT-0232 after 16472 repair buffers
ofb_flat_closure_R2,2026-12-25,ofb_top,place,,,,,,188503.3,,db51330 less its last change: DPL-0033 on 45 tap cells under the keep-out
ofb_flat_closure_R3,2026-12-25,ofb_top,global route,,,,,,188503.3,,db51330: GRT-0232 after 17000 repair buffers
ofb_flat_closure_X1,2026-12-25,ofb_top,final,-0.1987,,,0,,188503.3,,4c32d77: routed; repair on the routed top stopped at -198.7 ps
ofb_flat_closure_nb,2026-12-25,ofb_top,detail route,,,,,85,188503.3,,db51330 without limits on 7 threads: 85 shorts left
ofb_flat_closure_Y,2026-12-25,ofb_top,detail route,-0.4977,,,,348,188503.3,,2a85215: -497 ps after global routing's repair; stopped
ofb_flat_closure_pb,2026-12-25,ofb_top,eco,-0.1640,,-0.1247,,2338,188503.3,,1c9b40c on 7 threads: stopped
ofb_flat_closure_F,2026-12-25,ofb_top,final,0.0084,0.0,0.0051,0,0,188503.3,115547,d342586: layouts of ec5fa7e to routing; repair with budget limits and a second pass
ofb_flat_closure_F,2026-12-25,ofb_bank,sign-off,0.0057,0.0,0.0124,,,11566,,d342586 layouts: SIGNOFF PASS (29 passed; record compared)
ofb_flat_closure_F,2026-12-25,ofb_top,flat timing SS func,0.0084,0.0,0.0051,,,,,d342586 layouts: met; FLAT BUDGETS FAIL (1 group over; u_bank_5 elbow inputs 630.7 ps of 620)
ofb_flat_closure_F,2026-12-25,ofb_top,flat timing SS shift,0.3278,0.0,0.0051,,,,,d342586 layouts: met; FLAT BUDGETS FAIL (3 groups over)
ofb_flat_closure_F,2026-12-25,ofb_top,flat timing FF func,0.2078,0.0,0.0031,,,,,d342586 layouts: met; budgets pass
ofb_flat_closure_F,2026-12-25,ofb_top,flat timing FF shift,0.6016,0.0,0.0031,,,,,d342586 layouts: met; budgets pass
ofb_flat_closure_F,2026-12-25,ofb_top,sign-off,0.0143,0.0,0.0016,,,188503,,d342586 layouts: SIGNOFF OPEN (28 passed; open: goals, the drain rate)
ofb_link_sequence_L1,2026-12-26,ofb_top,eco,-0.0205,-0.0621,0.0032,0,,188503.3,120988,9d62527: repair on the routed top ends on the enables of the drain output's buffer clock gates (flow report)
ofb_link_sequence_L2,2026-12-26,ofb_top,final,0.0102,0.0,0.0030,0,,188503.3,,425d696: delay buffers before the gates' clock pins and a repair (stage's own reading)
ofb_link_sequence_L2,2026-12-26,ofb_top,flat timing SS func,-0.0014,-0.0014,0.0058,,,,,425d696 layouts: FLAT FAIL on arr_b_offset[0]; FLAT BUDGETS FAIL (5 groups over)
ofb_link_sequence_L3,2026-12-26,ofb_top,final,0.0083,0.0,0.0030,0,,188503.3,121664,7963445: inputs repaired 15 ps later, then within the budget limits (stage's own reading with the later inputs)
ofb_link_sequence_L3,2026-12-26,ofb_top,flat timing SS func,0.0100,0.0,0.0057,,,,,7963445 layouts: met; FLAT BUDGETS FAIL (5 groups over; u_bank_7 elbow inputs 666.9 ps of 620)
ofb_link_sequence_L3,2026-12-26,ofb_top,flat timing SS shift,0.4630,0.0,0.0057,,,,,7963445 layouts: met; FLAT BUDGETS FAIL (6 groups over)
ofb_link_sequence_L3,2026-12-26,ofb_top,flat timing FF func,0.1817,0.0,0.0030,,,,,7963445 layouts: met; budgets pass
ofb_link_sequence_L3,2026-12-26,ofb_top,flat timing FF shift,0.6723,0.0,0.0030,,,,,7963445 layouts: met; budgets pass
ofb_link_sequence_e2,2026-12-26,ofb_top,eco,-0.4026,,0.0031,,,188503.3,,scratch session on the L3 database: INJECT registers moved west and their 427 buffers removed; repair rounds undone for routing violations; stopped
ofb_link_sequence_L3,2026-12-26,ofb_bank,sign-off,0.0057,0.0,0.0124,,,11566,,7963445 layouts (the bank of ec5fa7e): SIGNOFF PASS (28 passed; figures written by --record)
ofb_link_sequence_L3,2026-12-26,ofb_top,sign-off,-0.0005,-0.0005,,,,188503,,7963445 layouts: slack FAIL (setup -0.5 ps on arr_a_data[244]); stopped after 55 minutes
ofb_link_sequence_L4,2026-12-26,ofb_top,final,0.0054,0.0,0.0030,0,,188503.3,,59b4ca9: constraints read again on extracted wires in the clock gate stage (read afresh on the final wires)
ofb_link_sequence_L4,2026-12-26,ofb_top,flat timing SS func,0.0151,0.0,0.0058,,,,,59b4ca9 layouts: met; FLAT BUDGETS FAIL (4 groups over; u_bank_7 elbow inputs 666.3 ps of 620)
ofb_link_sequence_L4,2026-12-26,ofb_top,flat timing SS shift,0.4639,0.0,0.0058,,,,,59b4ca9 layouts: met; FLAT BUDGETS FAIL (4 groups over)
ofb_link_sequence_L4,2026-12-26,ofb_top,flat timing FF func,0.1868,0.0,0.0029,,,,,59b4ca9 layouts: met; budgets pass
ofb_link_sequence_L4,2026-12-26,ofb_top,flat timing FF shift,0.6728,0.0,0.0029,,,,,59b4ca9 layouts: met; budgets pass
ofb_link_sequence_e3,2026-12-26,ofb_top,eco,0.0072,,0.0031,,,188503.3,,scratch session on L4: INJECT fanout rebuffered from placement estimates and routed again; limits 26.4 ps short (u_bank_5/ij_column_0[2]); not laid out further
ofb_link_sequence_L4,2026-12-26,ofb_top,sign-off,0.0072,0.0,0.0018,,0,188503,,59b4ca9 layouts: not finished at landing; every check reported passed (slack 39 of 39; DRC default draw); audit at SS still running
ofb_link_sequence_s1,2026-12-26,ofb_top,eco,,,,,,188503.3,,scratch session on L4: the layout tool's tree repair with 120 ps of useful skew within the budget limits; its round on clk_core read -69.5 ps setup and -8.1 ps hold and was undone
ofb_link_sequence_s2A,2026-12-26,ofb_top,eco,0.0040,,0.0031,,,188503.3,,scratch session on L4: INJECT and valid registers on a clock buffer three levels up; write registers' gated leaves one level up; limits pass met every bank pin
ofb_link_sequence_s2B,2026-12-26,ofb_top,eco,0.0023,,0.0031,,,188503.3,,s2A with the INJECT fanout rebuffered from placement estimates; limits pass ended -22.0 ps; dropped
ofb_link_sequence_L5,2026-12-26,ofb_top,final,0.0149,0.0,0.0029,0,,188503.3,121829,ca7b26b: launch clock stage (top-skew) after the clock gate stage
ofb_link_sequence_L5,2026-12-26,ofb_top,flat timing SS func,0.0145,0.0,0.0058,,,,,ca7b26b layouts: met; FLAT BUDGETS PASS (least margin 7.0 ps; u_bank_7 elbow inputs 613.0 ps of 620)
ofb_link_sequence_L5,2026-12-26,ofb_top,flat timing SS shift,0.4643,0.0,0.0058,,,,,ca7b26b layouts: met; FLAT BUDGETS PASS
ofb_link_sequence_L5,2026-12-26,ofb_top,flat timing FF func,0.1876,0.0,0.0029,,,,,ca7b26b layouts: met; FLAT BUDGETS PASS
ofb_link_sequence_L5,2026-12-26,ofb_top,flat timing FF shift,0.6728,0.0,0.0029,,,,,ca7b26b layouts: met; FLAT BUDGETS PASS
ofb_link_sequence_L5,2026-12-26,ofb_top,sign-off,0.0068,0.0,0.0018,,0,188503,121829,ca7b26b layouts: SIGNOFF FAIL on clocks (port skew at SS 50.6 ps of 45.7 on 2 of 998 port registers; drain output buffer entries behind the delayed gates); goals open (drain rate); 27 groups pass
ofb_link_sequence_L6a,2026-12-27,ofb_top,skew,0.0005,0.0,0.0031,,,188503.3,,a91ab80: drain output scan-end entries on an earlier clock before the launch clock stage's repairs (stage's own reading with inputs 5 ps late)
ofb_link_sequence_L6a,2026-12-27,ofb_top,flat timing SS func,0.0140,0.0,0.0053,,,,,a91ab80 layouts: met; FLAT BUDGETS FAIL (1 group over; u_bank_7 elbow inputs 625.7 ps of 620); dropped
ofb_link_sequence_L6,2026-12-27,ofb_top,final,0.0148,0.0,0.0029,0,,188503.3,121934,d61519e: the same move after the launch clock stage's repairs and one more repair
ofb_link_sequence_L6,2026-12-27,ofb_top,flat timing SS func,0.0144,0.0,0.0044,,,,,d61519e layouts: met; FLAT BUDGETS PASS (least margin 6.9 ps; u_bank_7 elbow inputs 613.1 ps of 620)
ofb_link_sequence_L6,2026-12-27,ofb_top,flat timing SS shift,0.4643,0.0,0.0044,,,,,d61519e layouts: met; FLAT BUDGETS PASS
ofb_link_sequence_L6,2026-12-27,ofb_top,flat timing FF func,0.1876,0.0,0.0029,,,,,d61519e layouts: met; FLAT BUDGETS PASS
ofb_link_sequence_L6,2026-12-27,ofb_top,flat timing FF shift,0.6728,0.0,0.0029,,,,,d61519e layouts: met; FLAT BUDGETS PASS
ofb_link_sequence_L6,2026-12-27,ofb_bank,sign-off,0.0057,0.0,0.0124,,,11566,,d61519e layouts (the bank of ec5fa7e): SIGNOFF PASS (28 passed; figures written by --record and unchanged)
ofb_link_sequence_L6,2026-12-27,ofb_top,sign-off,0.0072,0.0,0.0018,,0,188503,121934,d61519e layouts: SIGNOFF OPEN (28 passed; open: goals, the drain rate); port skew 34.8 ps of 45.7; figures written by --record
ofb_workload_window,2026-12-27,ofb_bank,sign-off,0.0057,0.0,0.0124,,,11566,,ca744ae on the d61519e layouts (the bank of ec5fa7e): SIGNOFF PASS (28 passed); bench_drain_rate 1 and power 33.9 mW written by --record
ofb_workload_window,2026-12-27,ofb_top,sign-off,0.0072,0.0,0.0018,,0,188503,121934,ca744ae on the d61519e layouts: SIGNOFF PASS (29 passed); goals bench_park_rate 2 and bench_drain_rate 1; power 318.4 mW; figures written by --record
