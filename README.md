# Lenana-TXF

Lenana-TXF is the transmit framer of one polarization in an 800G-class coherent DSP. It takes the 512-bit FEC codeword stream, cuts it into 128-slot symbol words at a format chosen word by word from a rate schedule (QPSK, 8QAM or 16QAM), inserts pilots, framing and training words, and sends one word per cycle on four source-synchronous lanes with forwarded clocks. It is one flat ASAP7 block, `lenana_txf`, with twelve SRAM macros (eight gearbox banks, the schedule, the pilot sequence and two training memories), configured over AXI4-Lite. It is built in two speed grades from the same RTL, outline, pins, keep-out, macro placement and power grid, so either grade drops into the same chip floorplan.

| Grade | Level | `core_clk` | Build | State |
|---|---|---|---|---|
| 1.125 GHz | `lenana_txf` | 888.9 ps | `make ...` (the default, `GRADE=1g125`), `build/lenana_txf/` | signed off, releases 1.0 to 1.3 |
| 1.25 GHz | `lenana_txf_1g25` | 800 ps | `make ... GRADE=1g25`, `build/lenana_txf_1g25/` | signed off, releases 1.1 to 1.3 |

Since release 1.2 both grades carry spare cells for metal-only fixes, and `INFO` bits 31:24 (`REVISION`) tell software the base-layer set and metal revision. Release 1.3 is metal revision 1 on release 1.2's base layers: it adds the sticky flag `STATUS.UNDERRUN` on spare cells, changes only M1 to M3 and vias V1 and V2, and reads 0x11 (specification, Underrun flag, Revision field and Spare cells).

<img src="runs/lenana_txf_layout.png" width="360" alt="final layout without wires: macros, cells, PLL keep-out and pins"> <img src="runs/lenana_txf_spares.png" width="360" alt="spare groups (red) over the logic (grey), the control units (blue), the macros and the PLL keep-out">

The 1.125 GHz grade's final layout of release 1.2 without its wires (`make picture-layout`), and its 74 spare groups in red over the logic, with the control units in blue and the revision field's tie cells in green (`make picture-spares`). The layout shows the gearbox banks on the west side, the training SRAMs on the south and north edges, the schedule and pilot SRAMs on the south edge east of centre, the PLL keep-out in the northeast corner, and the pins: FEC on the west edge, lanes on the east edge, and AXI, clocks, resets and test on the south edge. The routed block is in `runs/lenana_txf_route.png` (`make picture`), and the 1.25 GHz grade's pictures in `runs/lenana_txf_1g25_layout.png`, `runs/lenana_txf_1g25_route.png` and `runs/lenana_txf_1g25_spares.png` (the same targets with `GRADE=1g25`).

## Targets and results

### 1.125 GHz grade

Figures come from the release 1.3 run: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 485cbca, which rebuilds release 1.2's base layers from synthesis to the final DEF, checks that DEF against release 1.2's sha256 (6ae0692ea382a63f144532a0c67fb937fa868478010fa89f8729fb9091b04142), makes the metal change, and runs the whole sign-off at the release bars, the frozen check against the base included, and our own checks ([its record](runs/release_1_3.rst)). Its final DEF has the sha256 hash 024517a5b986d7fc2f49f4b625181ffdb4eb67a779aca77b1c1fe27225a55db7. Slacks that touch an SRAM rest on the macros' typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 888.9 ps at SS (0.63 V, 100 C) with 5% OCV, hold at SS, TT and FF | setup slack +92.6 ps (SS), hold slack +17.8 ps (FF) | sign-off, release 1.3 run, 485cbca |
| Scan shift mode | shift clock at SS, TT and FF | setup slack +833.7 ps, hold slack +17.8 ps | sign-off, release 1.3 run, 485cbca |
| Hold margin at the registers | 15 ps at SS and FF, extracted | +18.2 ps (FF, also read as sign-off reads the budgets), +42.1 ps (SS) | ECO stage's judgement of the change, release 1.3 run, 485cbca |
| Hold margin at the SRAM inputs | 20 ps at SS and FF, extracted | +22.4 ps (FF), +106.3 ps (SS) | ECO stage's judgement of the change, release 1.3 run, 485cbca |
| Clock transition at the clock pins | 60 ps at TT, kept under 54 ps | 46.3 ps (SRAM clock pin), 34.7 ps at the registers | `make clock-report`; sign-off, release 1.3 run, 485cbca |
| Test capture mode | setup and hold at SS, TT and FF, shift clock | setup slack +832.9 ps (SS), hold slack +18.2 ps (FF) | `make capture-timing`, release 1.3 run, 485cbca |
| Throughput | one 128-slot word per cycle | 1000 lane words per 1000 cycles | bench run `workload`, release 1.3 run, 485cbca |
| Lane window at the pins | valid 280 ps before and after the lane clock, SS and FF | narrowest 378.9 ps (SS), 403.8 ps (FF), timed now in the place-and-route tool | `make lane-window`, release 1.3 run, 485cbca |
| Skew within a lane | 50 ps, SS and FF | 19.9 ps (SS), 15.4 ps (FF) | `make lane-window`, release 1.3 run, 485cbca |
| Skew across lanes | 200 ps, SS and FF | 19.9 ps (SS), 15.6 ps (FF) | `make lane-window`, release 1.3 run, 485cbca |
| `core_clk` insertion delay at the registers | 350 ps | 304.9 ps (SS), 191.0 ps (FF), latest register | `make clock-report`, release 1.3 run, 485cbca |
| `core_clk` skew at the registers | 80 ps | 34.3 ps (SS), 24.8 ps (FF) | `make clock-report`, release 1.3 run, 485cbca |
| SLVT share | at most 35% of cells | 0.9% of 46,160 | `make vt-mix`, release 1.3 run, 485cbca |
| Starting utilization | 46% | 46.02% | `make check-floorplan`, release 1.3 run, 485cbca |
| Outline | 150.228 by 187.920 um, 28,230 to 28,232 um² | 28,231 um² (ratio 1.2509) | sign-off goal, release 1.3 run, 485cbca |
| Static IR drop | 2% per rail | 1.57% VDD, 1.38% VSS | sign-off, release 1.3 run, 485cbca |
| Power | recorded | 110.3 mW at TT on the workload run, 83.3 mW of it in the SRAMs (their views' figures), 60.5 mW of that in their clock pins; clock network 5.15 mW, 16.1 mW with the register clock pins ([power report](runs/power_1_3_lenana_txf.rpt)) | sign-off, release 1.3 run, 485cbca; `make power-report` on it, fde05bc |
| Latency, gearbox read to lane pins | at most 10 cycles | 7 cycles, fixed | `latency` assertion in every bench run |
| Coverage | 90% of lines and branches | 100% of both, with four written exclusions | sign-off, release 1.3 run, 485cbca |
| Mutants | 26 of 30 overall, 14 of 20 in control | 30 of 30, 19 of 20 in control; one control survivor | sign-off, release 1.3 run, 485cbca |
| Spare cells | about 1% to 2% of the logic's cell area, clear of the keep-out, macro halos and lane strips | 74 groups, 962 spares and 74 tie cells, 106.8 um² (1.61%), 16 of them used by release 1.3; every logic cell within 16.8 um of a group; 0.10 uW of leakage and 110 uW in all at TT, the used ones switching | `make spare-report`, release 1.3 run, 485cbca |
| Revision field | `INFO` = 0x1107_0813 (metal revision 1), each bit movable on metal | read as 0x1107_0813, and as 0x1307_0813 and 0xee07_0813 with the next revision's bit and all eight nets moved | bench; `make revision-sim`, release 1.3 run, 485cbca |
| Metal-only change | base layers, cells, pins and clock tree of release 1.2; `STATUS.UNDERRUN` | frozen check passed, layers V3 and M4 to M9 untouched; 16 spares used, 31 nets changed, 181.1 um of wire added on M1 to M3 | sign-off frozen check; `make metal-report`, release 1.3 run, 485cbca |
| Placed cells | 48,000 planned | 46,160: 45,124 logic, 962 spares and 74 tie cells, besides taps, fill and decaps (35,522 at synthesis of release 1.3's RTL) | `make vt-mix`, `make spare-report`, release 1.3 run, 485cbca |

### 1.25 GHz grade

Figures come from the release 1.3 run of this grade, `make signoff GRADE=1g25 SIGNOFF_FLAGS=--release` in the same clean checkout of commit 485cbca ([its record](runs/release_1_3.rst)), by the same methods as above, on release 1.2's base layers (final DEF sha256 95384cd049ac58a8700d08f61933e5e194327538b84f5547288da287a68d3a2f). Its final DEF has the sha256 hash 0bac706b4d5a769ea40be436b1e30d335464b94d06c6fb171e25e856d7da8dbc. Budgets that the chip and the receiver see in absolute time are the same as in the 1.125 GHz grade. The specification (Speed grades) gives what changes with the period.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 800 ps at SS (0.63 V, 100 C) with 5% OCV, hold at SS, TT and FF | setup slack +28.6 ps (SS), hold slack +15.9 ps (FF) | sign-off, release 1.3 run, 485cbca |
| Scan shift mode | shift clock at SS, TT and FF | setup slack +710.3 ps, hold slack +15.9 ps | sign-off, release 1.3 run, 485cbca |
| Hold margin at the registers | 15 ps at SS and FF, extracted | +15.1 ps (FF, read as sign-off reads the budgets), +42.7 ps (SS) | ECO stage's judgement of the change, release 1.3 run, 485cbca |
| Hold margin at the SRAM inputs | 20 ps at SS and FF, extracted | +22.1 ps (FF), +106.2 ps (SS) | ECO stage's judgement of the change, release 1.3 run, 485cbca |
| Clock transition at the clock pins | 60 ps at TT, kept under 54 ps | 45.7 ps (SRAM clock pin), 30.9 ps at the registers | `make clock-report`; sign-off, release 1.3 run, 485cbca |
| Test capture mode | setup and hold at SS, TT and FF, shift clock | setup slack +707.8 ps (SS), hold slack +15.1 ps (FF) | `make capture-timing`, release 1.3 run, 485cbca |
| Throughput | one 128-slot word per cycle | 1000 lane words per 1000 cycles at 0.8 ns | bench run `workload`, release 1.3 run, 485cbca |
| Lane window at the pins | valid 280 ps before and after the lane clock, SS and FF | narrowest 350.3 ps (SS), 368.3 ps (FF), timed now in the place-and-route tool | `make lane-window`, release 1.3 run, 485cbca |
| Skew within a lane | 50 ps, SS and FF | 13.4 ps (SS), 13.3 ps (FF) | `make lane-window`, release 1.3 run, 485cbca |
| Skew across lanes | 200 ps, SS and FF | 18.5 ps (SS), 17.0 ps (FF) | `make lane-window`, release 1.3 run, 485cbca |
| `core_clk` insertion delay at the registers | 350 ps | 295.4 ps (SS), 183.8 ps (FF), latest register | `make clock-report`, release 1.3 run, 485cbca |
| `core_clk` skew at the registers | 80 ps | 27.4 ps (SS), 17.2 ps (FF) | `make clock-report`, release 1.3 run, 485cbca |
| SLVT share | at most 35% of cells | 1.4% of 45,371; leakage 1.564 mW at TT against 1.561 mW at 1.125 GHz | `make vt-mix`; sign-off power, release 1.3 run, 485cbca |
| Outline, pins, keep-out, macros, grid | those of release 1.0 | the same; die 28,231 um², starting utilization 46.03% | sign-off goal, `make check-floorplan`, release 1.3 run, 485cbca |
| Static IR drop | 2% per rail, SRAM power scaled by 1.25 / 1.125 | 1.74% VDD, 1.53% VSS | sign-off, release 1.3 run, 485cbca |
| Power | recorded | 122.7 mW at TT on the workload run, 92.4 mW of it in the SRAMs, 67.2 mW of that in their clock pins; clock network 6.12 mW, 18.3 mW with the register clock pins ([power report](runs/power_1_3_lenana_txf_1g25.rpt)) | sign-off, release 1.3 run, 485cbca; `make power-report` on it, fde05bc |
| Latency, gearbox read to lane pins | at most 10 cycles | 7 cycles, fixed | `latency` assertion in every bench run |
| Coverage | 90% of lines and branches | 100% of both, with four written exclusions | sign-off, release 1.3 run, 485cbca |
| Mutants | 26 of 30 overall, 14 of 20 in control | 30 of 30, 19 of 20 in control; the same control survivor | sign-off, release 1.3 run, 485cbca |
| Spare cells | about 1% to 2% of the logic's cell area, clear of the keep-out, macro halos and lane strips | 74 groups, 962 spares and 74 tie cells, 106.8 um² (1.62%), 16 of them used by release 1.3; every logic cell within 15.8 um of a group; 0.10 uW of leakage and 122 uW in all at TT, the used ones switching | `make spare-report`, release 1.3 run, 485cbca |
| Revision field | `INFO` = 0x1107_0813 (metal revision 1), each bit movable on metal | read as 0x1107_0813, and as 0x1307_0813 and 0xee07_0813 with the next revision's bit and all eight nets moved | bench at 0.8 ns; `make revision-sim`, release 1.3 run, 485cbca |
| Metal-only change | base layers, cells, pins and clock tree of release 1.2; `STATUS.UNDERRUN` | frozen check passed, layers V3 and M4 to M9 untouched; 16 spares used, 31 nets changed, 251.9 um of wire added on M1 to M3 | sign-off frozen check; `make metal-report`, release 1.3 run, 485cbca |
| Placed cells | 48,000 planned | 45,371: 44,335 logic, 962 spares and 74 tie cells, besides taps, fill and decaps (35,557 at synthesis of release 1.3's RTL) | `make vt-mix`, `make spare-report`, release 1.3 run, 485cbca |

The worst setup path at SS runs from `u_sequencer.tok_valid` into the pilot reader at 1.125 GHz, where the change taps an inverted copy of `tok_valid` and costs 6.3 ps against release 1.2, and in the slot selector at 1.25 GHz (`u_slot_select.r1_first[2]` to `r2_placed[14]`), as in release 1.2. The worst hold paths at FF of both grades end on scan inputs (`SI`), from the lane registers or from `scan_in[5]`, which the functional mode times although `scan_en` is 0 there ([the release 1.2 record](runs/release_1_2.rst) says why; [the release 1.3 record](runs/release_1_3.rst) lists the five worst paths of each mode of both grades).

### Releases

**After release 1.3 the bench changed, with no new release.** Commits 621e76b to fde05bc, after the tag `v1.3`, make the bench expect each build's own `INFO` from the bench define `TXF_INFO` of its design description and predict the underrun flag in every cycle, and add the power report (`make power-report`) and the names of the frozen check's added and removed cell to the ECO report. Release 1.3's RTL, layouts and views are unchanged. In clean clones of commit fde05bc with empty build folders, `make signoff SIGNOFF_FLAGS=--record` and `make signoff GRADE=1g25 SIGNOFF_FLAGS=--record` rebuilt release 1.3's final DEFs byte for byte and passed with **SIGNOFF PASS lenana_txf** and **SIGNOFF PASS lenana_txf_1g25**, 29 checks each, and our own checks; they renewed `runs/signoff.csv`, and every figure came out as in release 1.3's release runs, which the tables above name. CI passed on fde05bc in 775 s and on e6e9738 in 498 s. Power reports, from release 1.3's release runs: [1.125 GHz](runs/power_1_3_lenana_txf.rpt), [1.25 GHz](runs/power_1_3_lenana_txf_1g25.rpt); [the record](runs/bench_power_1_3.rst).

**Release 1.3 is the commit tagged `v1.3`, both grades, metal revision 1 on release 1.2's base layers, with the sticky flag `STATUS.UNDERRUN`.** In a clean checkout of commit 485cbca, whose design, constraints, flow and checks the tagged commit keeps unchanged, `make signoff SIGNOFF_FLAGS=--release` passed with **SIGNOFF PASS lenana_txf**, 30 checks, and `make signoff GRADE=1g25 SIGNOFF_FLAGS=--release` with **SIGNOFF PASS lenana_txf_1g25**, 30 checks, each rebuilding release 1.2's base layers (both final DEFs had release 1.2's sha256), making the metal change, passing the frozen check against the base and our own checks; `make handoff` and `make handoff GRADE=1g25` then gave each grade's views with every check passing, the ECO reports among them ([the release record](runs/release_1_3.rst), with the change, the spares used, the layers changed, the frozen figures, the timing against release 1.2 and the five worst setup and hold paths of each mode of both grades; as generated, the ECO reports ([1.125 GHz](runs/metal_lenana_txf_1_3.rpt), [1.25 GHz](runs/metal_lenana_txf_1g25_1_3.rpt)), the spare-cell reports with the used spares marked ([1.125 GHz](runs/spares_lenana_txf_1_3.rpt), [1.25 GHz](runs/spares_lenana_txf_1g25_1_3.rpt)) and the lane window reports ([1.125 GHz](runs/lane_window_1_3.rpt), [1.25 GHz](runs/lane_window_1g25_1_3.rpt))). The change touches M1, V1, M2, V2 and M3 only; its nets are in [the 1.125 GHz picture](runs/lenana_txf_metal.png) and [the 1.25 GHz picture](runs/lenana_txf_1g25_metal.png) (`make picture-metal`). Each grade's final DEF there was byte for byte the one of its deciding run (full hashes above). CI (`.ci/run` in a clean clone, with an empty HOME and the environment cleared but for PATH and PDK_ROOT) passed on commit fcce736 in 654 s, and before that on commit 67fb861; the commits after fcce736 change only documents and run records. It passed again on commit cfd7d2a in 366 s, and on the tagged commit, 741773a, in 373 s. The tag stands on 741773a, which adds to cfd7d2a only a Makefile comment that no longer names a tool.

**Release 1.2 is commit 20db2f1 (tag `v1.2`), both grades, with spare cells and the revision field.** In a clean checkout of commit 3bf88de, whose design, constraints, flow and scripts the tagged commit keeps unchanged (the commits between them change only documents and run records), `make signoff GRADE=1g25 SIGNOFF_FLAGS=--release` passed with **SIGNOFF PASS lenana_txf_1g25**, 29 checks, and `make signoff SIGNOFF_FLAGS=--release` with **SIGNOFF PASS lenana_txf**, 29 checks, each with our own checks; `make handoff GRADE=1g25` and `make handoff` then gave each grade's views with every check passing, the spare-cell reports among them ([the release record](runs/release_1_2.rst), with the five worst setup and hold paths of each mode of both grades, and, as generated, the lane window reports ([1.125 GHz](runs/lane_window_1_2.rpt), [1.25 GHz](runs/lane_window_1g25_1_2.rpt)) and the spare-cell reports ([1.125 GHz](runs/spares_lenana_txf.rpt), [1.25 GHz](runs/spares_lenana_txf_1g25.rpt))). Each grade's final DEF there was byte for byte the one of its deciding run, and is the base for later metal-only changes: 1.125 GHz 6ae0692e..., 1.25 GHz 95384cd0... (full hashes above). CI (`.ci/run` in a clean clone with an empty HOME) passed on the tagged commit, 20db2f1, in 29 minutes. A later CI run with FLOW_HOME cleared from the environment failed the clock report's and the capture timing's failure tests for that reason alone; since commit 9438b02 the Makefile exports its default, and CI passed so, last on commit 64399d5. Both release runs, repeated from an empty build on a replaced machine, passed again with the same final DEFs.

**Release 1.1 is commit dedba6b (tag `v1.1`), both grades.** From a clean checkout of that commit, `make signoff GRADE=1g25 SIGNOFF_FLAGS=--release` passed with **SIGNOFF PASS lenana_txf_1g25**, 29 checks, and our own checks, on the layout from which the 1.25 GHz table was taken; `make signoff SIGNOFF_FLAGS=--release` passed with **SIGNOFF PASS lenana_txf**, 29 checks, on release 1.0's layout (final DEF sha256 ba0e17a5...) with every figure equal to release 1.0's; `make handoff GRADE=1g25` and `make handoff` gave each grade's views with every check passing; and CI passed on the same commit ([the release record](runs/release_1_1.rst), with the five worst setup and hold paths of each mode of both grades, and the 1.25 GHz per-lane window report [as generated](runs/lane_window_1g25_release.rpt)). The commits after it add only run records, the DRC draws and this statement.

**Release 1.0 is commit 3c677fb (tag `v1.0`), the 1.125 GHz grade alone.** `make signoff SIGNOFF_FLAGS=--release` and then `make handoff` from a clean checkout of that commit passed: **SIGNOFF PASS**, 29 checks, our own checks and the hand-off views with their checks, on a layout identical to the one the 1.125 GHz table was taken from and with every figure equal ([the release record](runs/release_1_0.rst), and the per-lane window report [as generated](runs/lane_window_release.rpt)). Every commit up to release 1.1 rebuilds that grade to the same final DEF (sha256 ba0e17a5...). Release 1.2 adds spare cells and the revision field, so its layouts are new.

The whole sign-off run from a clean checkout of commit 6f9ae50 at the release bars (`make signoff SIGNOFF_FLAGS=--release`) ended in **SIGNOFF PASS**: 29 checks passed, both modes, SS, TT and FF, the outline goal and the recorded figures among them, and five do not apply to this block (see [the run's record](runs/closure_eco.rst)). Our own checks of the targets passed on the same build. One item stays on `signoff/pending`: a control mutant that no port shows survives the bench. Earlier runs are listed in [the run table](runs/runs.rst).

A first release run, of commit e4b7cfb, passed the same way on the same layout, with `make handoff` from the same checkout ([its record](runs/release_candidate.rst)).

## What is closed and what is open

The RTL was frozen at commit db08d61, with the crossbar window set to 19, the value nearest the planned cell count; the count stays under the plan, as `runs/synthesis_size.rst` explains, and the design was neither padded nor cut. The outline was then fixed from that netlist at 150.228 by 187.920 um, and the locked limits hold it as a goal. Later RTL changes need a reason from a report, a review or a failing test.

Closed, in each grade: every sign-off check that applies, in both modes at SS, TT and FF, at the release bars, on the layout rebuilt from a clean checkout, the outline goal and the recorded figures among them; the post-route ECO stage, which leaves 15 ps of hold at every register and 20 ps at every SRAM input at SS and FF on the extracted layout in both modes, as the specification derives (Budgets, hold margins), and reads the port budgets at FF as sign-off does; every clock transition at least a tenth under its limit; the lane window, skew and clock targets; the Vt mix; the floorplan targets; the scan shift simulation through all 16 chains of the final netlist; the four-state reset check on the RTL and on the final netlist; setup and hold of the test capture mode at SS, TT and FF; the hand-off views of `make handoff`, each with its own check, and the [integration notes](doc/integration.rst); the spare cells, with their report and its checks, and the revision field, read in a simulation of the final netlist as it is and with its nets moved as a metal change would move them; release 1.3's metal-only change on release 1.2's rebuilt and checked base, with the frozen check passing on every held layer, its ECO report and its checks, and the underrun flag in the bench, the reference model and the specification, the bench predicting it in every cycle since commit 621e76b.

The 1.25 GHz grade met its period with the flow's own repair, 1.4% SLVT and no RTL change, so nothing of the grade is open. Release 1.2's spare cells and revision field left every target of both grades met, and so did release 1.3's metal-only change, with the frozen check against release 1.2's layout passing in both grades, so no item was added to `signoff/pending`.

Open, on `signoff/pending`, in both grades: one control mutant survives the bench. It lets the table engine drop its busy flag as it returns to idle, before the configuration domain drops its request; no port shows this, since the AXI slave serves one transaction at a time, and the bench may not look inside the design. The bars are met.

Not run in full, or resting on estimates:

- On release 1.3's layouts, `make drc-metal` drew seeds in order until every window holding wiring of the change had been through the deck: the default draw and seeds 2 to 5 at 1.125 GHz (10 of 10 such windows, 159 of 304 in all) and seeds 2 to 11 at 1.25 GHz (12 of 12, 205 of 304; 227 with seeds 12 to 14 and 18 to 20, drawn beside the loop), all passed with 0 judged markers. The windows never drawn hold only release 1.2's wiring ([the release 1.3 record](runs/release_1_3.rst), DRC draws over the change; reports as generated: [1.125 GHz](runs/drc_windows_lenana_txf_1_3.rpt), [1.25 GHz](runs/drc_windows_lenana_txf_1g25_1_3.rpt)).
- The DRC deck of the sign-off command checks a drawn sample of 61 of the die's 304 windows in each run, and draws others with `--seed`. The draws favour windows with many cells. On release 1.2's layouts the default draw and seeds 2 to 20 (`make drc-draw`) all passed with 0 judged markers, and reached the limit of 20 draws while still adding windows (3, 1 and 3 in the last three). By our own count (`make drc-windows`), 229 of the 304 windows at 1.125 GHz and 230 at 1.25 GHz have been through the deck; the 75 and 74 never drawn hold 621 of 45,124 (1.4%) and 452 of 44,335 (1.0%) logic cells, and most lie over an SRAM or in the PLL keep-out ([the release 1.2 record](runs/release_1_2.rst), DRC draws; reports as generated: [1.125 GHz](runs/drc_windows_lenana_txf.rpt), [1.25 GHz](runs/drc_windows_lenana_txf_1g25.rpt)).
- The SRAMs' timing and power come from their typical-only views. Their SS and FF hold is not characterized, and the 20 ps margin at their inputs is our estimate.
- The sign-off command reports one hold slack for all endpoints, so the SRAM input and register margins are the ECO stage's figures on the flow's extraction, judged again on release 1.3's layouts. There its pass at FF alone read the worst register 0.4 ps above sign-off's overall worst at 1.125 GHz (+18.2 against +17.8 ps) and 0.8 ps below it at 1.25 GHz (+15.1 against +15.9 ps).
- Test capture (`test_mode` high, `scan_en` low) is timed by our own report (`make capture-timing`, on the shift constraints with `scan_en` low), not by the sign-off command, which signs off the functional and scan shift modes only.
- Since commit 621e76b, after the tag `v1.3`, the bench predicts the underrun flag in every cycle from the interface document's cycle timing and checks every `STATUS` read, none left open, and three RTL variants that set the flag at start-up, after the last offered cycle and against a core reset are each caught ([the record](runs/bench_power_1_3.rst)). No read can sample between E and E + 2 of a stop, because the slave answers the disabling write only as the drain ends, and the words of the last seven issue cycles before a core reset never reach the lanes and are not compared, although their held cycles still count in the flag. A table access cut short by a configuration reset could delay leaving idle, and no run enables in that case. The flag's register is not scanned, so patterns with one capture cycle leave the faults of its next-state gates untested.
- The power report's idle cycles and savings are estimates from the workload's activity (a clock gate and its enable taken as free, only leaf clock buffers credited), and its register clock-pin share is estimated from each cell type's energy per clock transition.
- The kit's SRAMs have no layout, so their cells in the GDS are empty, and the PLL keep-out is in the LEF abstract and the DEF but draws nothing in the GDS.

This is a flat block, so flat timing across a hierarchy does not apply.

## Building

Every target takes `GRADE=1g125` (the default, 1.125 GHz, level `lenana_txf`) or `GRADE=1g25` (1.25 GHz, level `lenana_txf_1g25`), which sets the design description (`design.json`, `design_1g25.json`), the constraints' core_clk period (`CORE_PERIOD_PS`), the sign-off configuration (`signoff/LEVEL.toml`) and the build folder (`build/LEVEL/`). For example, `make signoff GRADE=1g25 SIGNOFF_FLAGS=--release` rebuilds and signs off the 1.25 GHz grade, and `make handoff GRADE=1g25` writes its views.

The tools the project needs are the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the function sign-off (lock, design, bench, mutants, coverage), the 1.25 GHz grade's lock, design description and bench at its period (`make ci-grade`), the flow through placement, equivalence of the placed netlist with the RTL, the scan shift simulation, the early sign-off on the placed DEF, the floorplan check, the four-state reset check, the revision read on the placed netlist (`make ci-revision`), the bench against a wrong `TXF_INFO` and the underrun flag's mutants and window variants, and the failure demonstrations of our own checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow, one stage each, each leaving a database and a DEF under `build/LEVEL/`; `make eco` repairs the routed block on its extracted parasitics, in the functional mode, in scan shift and at FF alone with the budgets read as sign-off reads them, and fails if a hold margin, a limit or a router marker is left |
| `make south-pins` | remakes the table of south-edge pins (`flow/south_pins.txt`) from a final DEF; the committed table was made from release 1.0's |
| `make equiv`, `make scan-sim`, `make xcheck`, `make xcheck-netlist`, `make vt-mix`, `make lane-window`, `make clock-report`, `make capture-timing`, `make check-floorplan` | our own checks of the targets that the sign-off command does not measure |
| `make test-check-floorplan`, `make test-xcheck`, `make test-vt-mix`, `make test-scan-sim`, `make test-clock-report`, `make test-scan-chains`, `make test-lef-readback`, `make test-handoff-sdc`, `make test-eco`, `make test-capture-timing`, `make test-worst-paths` | each of our own checks run on a bad input, on which it must fail: a floorplan that breaks each target, RTL whose write response has no reset, a layout with 40% SLVT, a netlist whose scan chain is cut at one flop, the placed block before its clock tree (clock report and capture timing), a chain list with two flops swapped, an abstract without the keep-out, a hand-off SDC with one budget changed, the ECO stage with a repair that does nothing (in each of its passes) or that leaves no setup path timed, and a small hand-written sign-off output whose timing reports are broken or disagree with its figures; the lane window report failed on the first routed block (`runs/routed_block_first.rst`) |
| `make base-check`, `make test-base-check` | the check that the base's final DEF (`build/LEVEL/final/`, rebuilt from release 1.2's RTL in `base/rtl` and `rtl/`) has the sha256 that release 1.2 recorded, and its failure on a DEF that differs by one line |
| `make metal`, `make metal-report`, `make test-metal-report` | the metal-only change on the base: the plan on spare cells (`flow/metal_patch.py`), the edits, the routing of the changed nets with every other net held, and the final views in `build/LEVEL/metal/final/`, judged at every margin as the ECO stage judges; then the ECO report (spares used, nets changed, wire added, layers changed, spares left, and the sign-off frozen check's figures when a run exists, with the cells behind its cells_added and cells_removed from the check's own start and final netlists), whose test must see it fail on a DEF with a filler cell moved and a held M5 wire shifted, and on the frozen check's netlist with one more cell cut off |
| `make drc-metal` | DRC draws (`make drc-draw`) from seed 2 on, until every window that holds wiring of the metal change has been drawn once or `DRC_MAX_SEED` is reached |
| `make revision-sim`, `make test-revision-sim` | the revision field after a metal-only change, on the final netlist: `INFO` read over AXI with the netlist as it is (whose value is the bench define `TXF_INFO` of the grade's design description), with the net of the next metal revision's bit moved to its opposite tie cell (`revision_alt_<i>`), and with all eight bits moved, each of which must read as the Lenana-TXF specification (Revision field) predicts. `REVISION_NETLIST` picks another netlist, and `REVISION_FLAGS=--add-opposite` adds the opposite cells to the synthesized netlist, which has none. The test target must see the check fail on a tie cell cut off its net, two tie nets swapped, a tie net folded into a constant, a read that is never accepted, a netlist that does not build and one that does not exist. `make signoff` runs the check on the final netlist, and `make ci` runs both targets on the placed netlist (`make ci-revision`), which already holds the opposite cells. |
| `make spare-report`, `make test-spare-report` | the spare-cell report of the final layout (`build/<level>/metal/final/spares.rpt`, with the spares a metal change used marked, also in `make handoff` as `<level>_spares.rpt`): every spare and tie cell with its master, place and group, the revision field's tie cells with their opposite cells, the spares' count, area, share of the logic area, power and reach, with checks that every spare data input is on its group's tie cell and every spare flop is clocked by `core_clk`, no spare is in a scan chain, every output is open, every spare is kept from repair and fixed, none lies in the PLL keep-out, a macro's halo or a lane strip, and the share stays within 1% to 2%. `make signoff` runs it. The test target must see it fail on the placed block after a hook (tests/cases/spares_bad) has broken each of these. |
| `make drc-draw DRC_SEED=N`, `make drc-windows DRC_SEEDS="2 3 ..."`, `make test-drc-windows` | one more draw of the sign-off command's DRC deck (`signoff run signoff/LEVEL.toml --only drc --seed N`, out folder `build/LEVEL/signoff/drc_draws/seedN/`), and our own tally of the windows that the whole sign-off run's draw and the seeds' draws covered, per draw and in all, with the map of windows never drawn and the logic cells they hold (`build/LEVEL/drc_windows.rpt`); the test shows the tally refusing a draw whose drc check did not pass and one without window clips |
| `make handoff` | the hand-off views in `build/LEVEL/metal/handoff/`, named after the level: GDS, the LEF abstract with the PLL keep-out and its read-back, Liberty, SPEF and plain SDC of both modes at SS and FF (each SDC timed against the working constraints), the final netlist with its traced scan chains, the lane window report, the spare-cell report and the ECO report with the frozen check's figures |
| `make picture`, `make picture-layout`, `make picture-spares` | the layout pictures in `runs/`, routed, without wires, and the spare groups over the logic |
| `make signoff` | every stage from a clean checkout: release 1.2's base layers, the base check, the metal change and its GDS, then the whole sign-off run and our own checks |
| `make power-report`, `make test-power-report` | where the whole sign-off run's workload power goes (`build/LEVEL/power/power_1_3_LEVEL.rpt`): each SRAM's clock pins, other pins, leakage and the limits' per-macro figure, with the share of cycles each is enabled and clocked; the clock network and the registers by unit; the combinational logic by unit; leakage by threshold voltage; and, as an estimate, the idle cycles of every SRAM port and register of more than 64 flops, counted by a probe bound into an RTL run of the workload (`scripts/power_probe.sv`), with what gating their clocks or holding their inputs in those cycles would save. Its shares must add up to the sign-off's `power_mw` within 0.1 mW. `POWER_SIGNOFF` picks another sign-off folder and `POWER_RUNS=1` copies the report into `runs/`. The test must see it refuse eleven inputs made from the real ones (`tests/cases/power_bad`), among them a per-instance table with one SRAM missing and shares 0.15 mW off. `make signoff` runs both. |
| `make test-bench-info`, `make test-underrun-mutants`, `make test-underrun-windows` | the bench against a wrong design description and wrong RTL: the run that reads `INFO` must pass with the description's `TXF_INFO` and fail with release 1.2's base value and without the define; every run on each of the underrun flag's 16 mutants (`tests/cases/underrun_mutants`) and 3 window variants (`tests/cases/underrun_windows`), each of which some run must catch. `make ci` runs all three. |
| `make worst-paths` | the five worst setup and hold paths of each mode at its worst corner, read from the whole sign-off run's own timing reports into `build/LEVEL/signoff/worst_paths.rpt`, as `make signoff` does after its sign-off run, with every corner's worst slack compared to the run's figures. It builds nothing and fails when there is no run. |

Each stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface (ports, registers, tables, rules), the design review, and the [integration notes](doc/integration.rst) for the chip team that places two instances |
| `rtl/` | the SystemVerilog RTL, one module per file, and `rtl/models/` with our own SRAM models |
| `base/` | release 1.2's versions of the RTL files that the metal change edited, for the base layers |
| `tb/`, `model/`, `tests/` | the top-level testbench, the Python reference model and the test inputs |
| `constraints/` | the SDC of the functional, scan shift and capture modes, with the core_clk period as their one parameter |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and final stages, and the metal change |
| `scripts/` | our own checks |
| `tools/` | everything that names the four build tools |
| `signoff/` | the sign-off configuration of each grade over a shared part, the specification's locked limits of each grade and the pending list |
| `runs/` | the run table, run records and layout pictures |
