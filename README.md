# Lenana-TXF

Lenana-TXF is the transmit framer of one polarization in an 800G-class coherent DSP. It takes the 512-bit FEC codeword stream, cuts it into 128-slot symbol words at a format chosen word by word from a rate schedule (QPSK, 8QAM or 16QAM), inserts pilots, framing and training words, and sends one word per cycle on four source-synchronous lanes with forwarded clocks. It is one flat ASAP7 block, `lenana_txf`, with twelve SRAM macros (eight gearbox banks, the schedule, the pilot sequence and two training memories), configured over AXI4-Lite. It is built in two speed grades from the same RTL, outline, pins, keep-out, macro placement and power grid, so either grade drops into the same chip floorplan, and since release 2.1 also as a compact derivative of the 1.125 GHz grade in a smaller outline for a floorplan with less room.

| Grade | Level | `core_clk` | Build | State |
|---|---|---|---|---|
| 1.125 GHz | `lenana_txf` | 888.9 ps | `make ...` (the default, `GRADE=1g125`), `build/lenana_txf/` | release 2.0.1 signed off: release 2.0's layouts, byte for byte; releases 1.0 to 1.3 signed off; release 2.0 met every target and failed sign-off on a replay case (below) |
| 1.25 GHz | `lenana_txf_1g25` | 800 ps | `make ... GRADE=1g25`, `build/lenana_txf_1g25/` | release 2.0.1 signed off as above; releases 1.1 to 1.3 signed off |
| 1.125 GHz, compact derivative | `lenana_txf_compact` | 888.9 ps | `make ... GRADE=compact`, `build/lenana_txf_compact/` | release 2.1 signed off: 22,872.5 um² on base-layer set 3 |

Release 2.0 gates the clocks of the SRAMs and of the register banks that idle, on new base layers, and draws 77.7 mW at 1.125 GHz and 86.3 mW at 1.25 GHz on the workload run, against 110.3 and 122.7 mW in release 1.3. Every SRAM clock pin now has a clock gate of its own, and 23 more gates clock the pipeline stages on their valid and the pilot, schedule and table buffers on their load conditions (specification, Clock gating). Its base-layer set is 2 and `INFO` reads 0x2007_0813. Both grades keep release 1.2's spare cells and revision field for later metal-only fixes, and `STATUS.UNDERRUN`, which release 1.3 added on spares, is now synthesized with the rest of the logic. Release 2.0.1 signs off release 2.0's layouts unchanged, after the bench's replay case stopped recording the `INFO` value of one base-layer set ([its record](runs/release_2_0_1.rst)).

<img src="runs/lenana_txf_layout.png" width="360" alt="final layout without wires: macros, cells, PLL keep-out and pins"> <img src="runs/lenana_txf_spares.png" width="360" alt="spare groups (red) over the logic (grey), the control units (blue), the macros and the PLL keep-out">

The 1.125 GHz grade's final layout of release 2.0 (and 2.0.1) without its wires (`make picture-layout`), and its 75 spare groups in red over the logic, with the control units in blue and the revision field's tie cells in green (`make picture-spares`). The gearbox banks stand on the west side, the training SRAMs on the south and north edges, the schedule and pilot SRAMs on the south edge east of centre, the PLL keep-out in the northeast corner, and the pins: FEC on the west edge, lanes on the east edge, and AXI, clocks, resets and test on the south edge. The routed block is in `runs/lenana_txf_route.png` (`make picture`), and the 1.25 GHz grade's pictures in `runs/lenana_txf_1g25_layout.png`, `runs/lenana_txf_1g25_route.png` and `runs/lenana_txf_1g25_spares.png` (the same targets with `GRADE=1g25`).

## Targets and results

### 1.125 GHz grade

Figures come from the release 2.0.1 run: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 796d50b, which builds the block from synthesis to GDS, runs the whole sign-off at the release bars and our own checks ([its record](runs/release_2_0_1.rst)). Its final DEF has the sha256 hash 99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c, release 2.0's, and every figure equals that of release 2.0's run of commit b8e476e ([its record](runs/release_2_0.rst)). Release 1.3's figures are in [its record](runs/release_1_3.rst). Slacks that touch an SRAM rest on the macros' typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 888.9 ps at SS (0.63 V, 100 C) with 5% OCV, hold at SS, TT and FF | setup slack +94.2 ps (SS), hold slack +17.0 ps (FF); release 1.3 +92.6 and +17.8 ps | sign-off, release 2.0.1 run, 796d50b |
| Scan shift mode | shift clock at SS, TT and FF | setup slack +830.9 ps, hold slack +17.0 ps | sign-off, release 2.0.1 run, 796d50b |
| Hold margin at the registers | 15 ps at SS and FF, extracted | +17.5 ps (FF, also read as sign-off reads the budgets), +44.6 ps (SS) | ECO stage's judgement, release 2.0.1 run, 796d50b |
| Hold margin at the SRAM inputs | 20 ps at SS and FF, extracted | +22.2 ps (FF), +100.5 ps (SS) | ECO stage's judgement, release 2.0.1 run, 796d50b |
| Clock transition at the clock pins | 60 ps at TT, kept under 54 ps | 41.7 ps (an SRAM clock pin behind its gate) | `make clock-report`, release 2.0.1 run, 796d50b |
| Test capture mode | setup and hold at SS, TT and FF, shift clock | setup slack +830.0 ps (SS), hold slack +17.5 ps (FF) | `make capture-timing`, release 2.0.1 run, 796d50b |
| Throughput | one 128-slot word per cycle | 1000 lane words per 1000 cycles | bench run `workload`, release 2.0.1 run, 796d50b |
| Lane window at the pins | valid 280 ps before and after the lane clock, SS and FF | narrowest 384.6 ps (SS), 408.9 ps (FF) | `make lane-window`, release 2.0.1 run, 796d50b |
| Skew within a lane | 50 ps, SS and FF | 18.5 ps (SS), 13.7 ps (FF) | `make lane-window`, release 2.0.1 run, 796d50b |
| Skew across lanes | 200 ps, SS and FF | 27.8 ps (SS), 17.0 ps (FF) | `make lane-window`, release 2.0.1 run, 796d50b |
| `core_clk` insertion delay at the registers | 350 ps | 313.5 ps (SS), 193.9 ps (FF), latest register | `make clock-report`, release 2.0.1 run, 796d50b |
| `core_clk` skew at the registers | 80 ps | 46.0 ps (SS), 28.5 ps (FF), gated registers included | `make clock-report`, release 2.0.1 run, 796d50b |
| SLVT share | at most 35% of cells | 0.8% of 47,270 | `make vt-mix`, release 2.0.1 run, 796d50b |
| Outline, pins, keep-out, macros, grid | those of release 1.0 | the same; die 28,231 um² (ratio 1.2509), starting utilization 45.52% | sign-off goal, `make check-floorplan`, release 2.0.1 run, 796d50b |
| Static IR drop | 2% per rail | 1.14% VDD, 1.01% VSS (release 1.3: 1.57% and 1.38%) | sign-off, release 2.0.1 run, 796d50b |
| Power, whole workload run | at most 88.0 mW at TT | **77.7 mW** (release 1.3: 110.3 mW); SRAMs 54.7 mW, 32.0 of it in their clock pins (60.5); clock network 11.4 mW with the register clock pins (16.1), of which 0.30 mW in the 43 gates ([power report](runs/power_2_0_lenana_txf.rpt), release 2.0's; release 2.0.1's is the same but for the verdict and commit in its header) | sign-off, release 2.0.1 run, 796d50b; `make power-report` on it |
| Power, running window | at least 10% below release 1.3's 117.19 mW, so at most 105.47 mW | **103.56 mW**, 11.6% below | `signoff run signoff/lenana_txf_running.toml --only power` on release 2.0's and release 1.3's final views, run at release 2.0 (not run again for 2.0.1, whose final DEFs are release 2.0's) |
| Latency, gearbox read to lane pins | at most 10 cycles | 7 cycles, fixed | `latency` assertion in every bench run |
| Coverage | 90% of lines and branches | 100% of both (597 lines, 245 branches), with four written exclusions | sign-off, release 2.0.1 run, 796d50b |
| Mutants | 26 of 30 overall, 14 of 20 in control | 30 of 30, 19 of 20 in control; the control survivor of earlier releases (see Open) | sign-off, release 2.0.1 run, 796d50b |
| Spare cells | about 1% to 2% of the logic's cell area, clear of the keep-out, macro halos and lane strips | 75 groups, 975 spares and 75 tie cells, 108.3 um² (1.60%); every logic cell within 16.2 um of a group | `make spare-report`, release 2.0.1 run, 796d50b |
| Revision field | `INFO` = 0x2007_0813 (base-layer set 2, metal revision 0), each bit movable on metal | read as 0x2007_0813, and as 0x2107_0813 and 0xdf07_0813 with the next revision's bit and all eight nets moved | bench; `make revision-sim`, release 2.0.1 run, 796d50b |
| Placed cells | 48,000 planned | 47,270: 46,220 logic, 975 spares and 75 tie cells, besides taps, fill and decaps (34,071 at synthesis) | `make vt-mix`, `make spare-report`, release 2.0.1 run, 796d50b |

### Compact derivative

The compact derivative is the 1.125 GHz grade's RTL, constraints, pins and pin edges, keep-out rule, layers and macros in an outline of 135.324 by 169.020 um, 1.249 times as tall as wide, against the grades' 150.228 by 187.920 um. Its outline comes from the frozen netlist's area at 56.5% starting utilization, its macros and pins stand by the grades' rules, and it is laid out on base-layer set 3, so `INFO` reads 0x3007_0813 (specification, Compact derivative). Figures come from its release run, `make signoff GRADE=compact SIGNOFF_FLAGS=--release` from a clean checkout of commit 31bd648 ([its record](runs/release_2_1.rst)), whose final DEF has the sha256 hash 40d99de9164fe6939e31dd8b84d13a8ad128ee2bc31718bfa3beda4eac8a6489. The trials that fixed the outline are in [their record](runs/compact_trial.rst).

<img src="runs/lenana_txf_compact_layout.png" width="300" alt="compact derivative's final layout without wires"> <img src="runs/lenana_txf_compact_congestion.png" width="300" alt="congestion map of the placed compact derivative">

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline | at most 23,000 um², 1.25 times as tall as wide | 22,872.5 um², ratio 1.2490, starting utilization 56.50% | sign-off goal, `make check-floorplan GRADE=compact`, release 2.1 run, 31bd648 |
| Clock, functional mode | 888.9 ps at SS with 5% OCV, hold at SS, TT and FF | setup slack +67.4 ps (SS), hold slack +17.7 ps (FF) | sign-off, release 2.1 run, 31bd648 |
| Scan shift mode | shift clock at SS, TT and FF | setup slack +827.3 ps, hold slack +17.4 ps | sign-off, release 2.1 run, 31bd648 |
| Hold margin at the registers and SRAM inputs | 15 and 20 ps at SS and FF, extracted | +18.2 and +25.3 ps (FF) | ECO stage's judgement, release 2.1 run, 31bd648 |
| Clock transition at the clock pins | 60 ps at TT, kept under 54 ps | 42.7 ps | `make clock-report GRADE=compact`, release 2.1 run, 31bd648 |
| `core_clk` insertion delay and skew at the registers | 350 and 80 ps | 285.3 and 32.9 ps (SS), 179.2 and 28.0 ps (FF), gated registers included | `make clock-report GRADE=compact`, release 2.1 run, 31bd648 |
| Test capture mode | setup and hold at SS, TT and FF, shift clock | setup slack +826.2 ps (SS), hold slack +17.9 ps (FF) | `make capture-timing GRADE=compact`, release 2.1 run, 31bd648 |
| Throughput | one 128-slot word per cycle | 1000 lane words per 1000 cycles | bench run `workload`, release 2.1 run, 31bd648 |
| Lane window at the pins | valid 280 ps before and after the lane clock, SS and FF | narrowest 388.3 ps (SS), 409.7 ps (FF) | `make lane-window GRADE=compact`, release 2.1 run, 31bd648 |
| Skew within a lane and across lanes | 50 and 200 ps, SS and FF | 14.2 and 17.7 ps (SS), 13.1 and 14.2 ps (FF) | `make lane-window GRADE=compact`, release 2.1 run, 31bd648 |
| SLVT share | at most 35% of cells | 1.4% of 46,644 | `make vt-mix GRADE=compact`, release 2.1 run, 31bd648 |
| Static IR drop | 2% per rail | 1.17% VDD, 1.03% VSS | sign-off, release 2.1 run, 31bd648 |
| Power, whole workload run | at most 88.0 mW at TT | **77.8 mW**; SRAMs 54.9 mW, clock network 11.3 mW with the register clock pins ([power report](runs/power_2_1_lenana_txf_compact.rpt)) | sign-off, release 2.1 run, 31bd648; `make power-report GRADE=compact` on it |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 in control | 100% of 597 lines and 245 branches; 30 of 30, 19 of 20 in control | sign-off, release 2.1 run, 31bd648 |
| Spare cells | about 1% to 2% of the logic's cell area | 62 groups, 806 spares and 62 tie cells, 1.34%; every logic cell within 20.8 um of a group ([report](runs/spares_lenana_txf_compact_2_1.rpt)) | `make spare-report GRADE=compact`, release 2.1 run, 31bd648 |
| Revision field | `INFO` = 0x3007_0813 (base-layer set 3, metal revision 0), each bit movable on metal | read as 0x3007_0813, and as 0x3107_0813 and 0xcf07_0813 with the next revision's bit and all eight nets moved | bench under `design_compact.json`; `make revision-sim GRADE=compact`, release 2.1 run, 31bd648 |
| Placed cells | 48,000 planned | 46,644 besides taps, fill and decaps (34,083 at synthesis) | `make vt-mix GRADE=compact`, release 2.1 run, 31bd648 |

### 1.25 GHz grade

Figures come from the release 2.0.1 run of this grade, `make signoff GRADE=1g25 SIGNOFF_FLAGS=--release` in a clean checkout of commit 796d50b ([its record](runs/release_2_0_1.rst)), by the same methods as above. Its final DEF has the sha256 hash 6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17, release 2.0's, and every figure equals that of release 2.0's run. Budgets that the chip and the receiver see in absolute time are the same as in the 1.125 GHz grade. The specification (Speed grades) gives what changes with the period.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 800 ps at SS (0.63 V, 100 C) with 5% OCV, hold at SS, TT and FF | setup slack +50.7 ps (SS), hold slack +16.5 ps (FF); release 1.3 +28.6 and +15.9 ps | sign-off, release 2.0.1 run, 796d50b |
| Scan shift mode | shift clock at SS, TT and FF | setup slack +696.5 ps, hold slack +16.5 ps | sign-off, release 2.0.1 run, 796d50b |
| Hold margin at the registers | 15 ps at SS and FF, extracted | +17.0 ps (FF, read as sign-off reads the budgets), +44.1 ps (SS) | ECO stage's judgement, release 2.0.1 run, 796d50b |
| Hold margin at the SRAM inputs | 20 ps at SS and FF, extracted | +26.8 ps (FF), +100.9 ps (SS) | ECO stage's judgement, release 2.0.1 run, 796d50b |
| Clock transition at the clock pins | 60 ps at TT, kept under 54 ps | 42.0 ps (an SRAM clock pin behind its gate) | `make clock-report`, release 2.0.1 run, 796d50b |
| Test capture mode | setup and hold at SS, TT and FF, shift clock | setup slack +695.3 ps (SS), hold slack +16.8 ps (FF) | `make capture-timing`, release 2.0.1 run, 796d50b |
| Throughput | one 128-slot word per cycle | 1000 lane words per 1000 cycles at 0.8 ns | bench run `workload`, release 2.0.1 run, 796d50b |
| Lane window at the pins | valid 280 ps before and after the lane clock, SS and FF | narrowest 348.0 ps (SS), 369.9 ps (FF) | `make lane-window`, release 2.0.1 run, 796d50b |
| Skew within a lane | 50 ps, SS and FF | 21.3 ps (SS), 14.4 ps (FF) | `make lane-window`, release 2.0.1 run, 796d50b |
| Skew across lanes | 200 ps, SS and FF | 23.0 ps (SS), 16.0 ps (FF) | `make lane-window`, release 2.0.1 run, 796d50b |
| `core_clk` insertion delay at the registers | 350 ps | 284.2 ps (SS), 178.2 ps (FF), latest register | `make clock-report`, release 2.0.1 run, 796d50b |
| `core_clk` skew at the registers | 80 ps | 21.5 ps (SS), 19.3 ps (FF), gated registers included | `make clock-report`, release 2.0.1 run, 796d50b |
| SLVT share | at most 35% of cells | 1.4% of 45,937 | `make vt-mix`, release 2.0.1 run, 796d50b |
| Outline, pins, keep-out, macros, grid | those of release 1.0 | the same; starting utilization 45.52% | sign-off goal, `make check-floorplan`, release 2.0.1 run, 796d50b |
| Static IR drop | 2% per rail, SRAM power scaled by 1.25 / 1.125 | 1.27% VDD, 1.12% VSS (release 1.3: 1.74% and 1.53%) | sign-off, release 2.0.1 run, 796d50b |
| Power, whole workload run | at most 98.0 mW at TT | **86.3 mW** (release 1.3: 122.7 mW); SRAMs 60.7 mW, 35.5 of it in their clock pins (67.2); clock network 12.9 mW with the register clock pins (18.3), of which 0.29 mW in the 43 gates ([power report](runs/power_2_0_lenana_txf_1g25.rpt), release 2.0's, the same as release 2.0.1's but for its header) | sign-off, release 2.0.1 run, 796d50b; `make power-report` on it |
| Power, running window | at least 10% below release 1.3's 130.29 mW, so at most 117.26 mW | **115.12 mW**, 11.6% below | `signoff run signoff/lenana_txf_1g25_running.toml --only power` on release 2.0's and release 1.3's final views, run at release 2.0 (not run again for 2.0.1, whose final DEFs are release 2.0's) |
| Latency, gearbox read to lane pins | at most 10 cycles | 7 cycles, fixed | `latency` assertion in every bench run |
| Coverage | 90% of lines and branches | 100% of both (597 lines, 245 branches), with four written exclusions | sign-off, release 2.0.1 run, 796d50b |
| Mutants | 26 of 30 overall, 14 of 20 in control | 30 of 30, 19 of 20 in control; the same control survivor | sign-off, release 2.0.1 run, 796d50b |
| Spare cells | about 1% to 2% of the logic's cell area, clear of the keep-out, macro halos and lane strips | 77 groups, 1,001 spares and 77 tie cells, 111.1 um² (1.67%); every logic cell within 16.3 um of a group | `make spare-report`, release 2.0.1 run, 796d50b |
| Revision field | `INFO` = 0x2007_0813, each bit movable on metal | read as 0x2007_0813, and as 0x2107_0813 and 0xdf07_0813 with the next revision's bit and all eight nets moved | bench at 0.8 ns; `make revision-sim`, release 2.0.1 run, 796d50b |
| Placed cells | 48,000 planned | 45,937: 44,859 logic, 1,001 spares and 77 tie cells, besides taps, fill and decaps (34,159 at synthesis) | `make vt-mix`, `make spare-report`, release 2.0.1 run, 796d50b |

The worst setup path at SS runs from `u_sequencer.tok_bits` into the gearbox's row count at 1.125 GHz and within the sequencer (`repeat_count` to `phase`) at 1.25 GHz; release 1.3's worst path at 1.25 GHz, in the slot selector (`r1_first` to `r2_placed`), now ends behind `u_slot_select.u_r1_gate` and has 65.1 ps or more. The worst hold paths at FF end on scan inputs (`SI`) of neighbouring flops, which the functional mode times although `scan_en` is 0 there, and at 1.25 GHz also on `fec_data[292]` ([the release 2.0 record](runs/release_2_0.rst) lists the five worst paths of each mode of both grades, which the release 2.0.1 runs' `make worst-paths` gave again on the same layouts).

### Releases

Each release's commit is named below; the tags `v1.0` to `v2.1` stand on these commits where the repository carries tags. The sign-off result is that of the release runs, `make signoff SIGNOFF_FLAGS=--release` and `make signoff GRADE=1g25 SIGNOFF_FLAGS=--release` in clean checkouts with empty build folders, on the commit named in brackets where the release runs ran on an earlier commit than the release's (the commits between change only documents, run records and, for 2.0, two of our own bench tests). `INFO` is the value the register reads: base-layer set in bits 31:28, metal revision in bits 27:24, none before release 1.2.

| Release | Commit | Grades | Base-layer set, metal revision (`INFO`) | Final DEF sha256, 1.125 GHz | Final DEF sha256, 1.25 GHz | Final DEF sha256, compact | Sign-off, release runs | Record |
|---|---|---|---|---|---|---|---|---|
| 2.1 | 31bd648 (`v2.1`) | all three | grades: set 2, revision 0 (0x2007_0813); compact: set 3, revision 0 (0x3007_0813) | 99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c, release 2.0's | 6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17, release 2.0's | 40d99de9164fe6939e31dd8b84d13a8ad128ee2bc31718bfa3beda4eac8a6489 | **SIGNOFF PASS**, 29 passed in each level | [release 2.1](runs/release_2_1.rst) |
| 2.0.1 | 796d50b (`v2.0.1`) | both | set 2, revision 0 (0x2007_0813) | 99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c | 6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17 | — | **SIGNOFF PASS**, 29 passed in each grade (796d50b) | [release 2.0.1](runs/release_2_0_1.rst) |
| 2.0 | 90097ee (`v2.0`) | both | set 2, revision 0 (0x2007_0813) | 99e4da57c97e84caec15a0d7233d67921fd0973975215f2764a4c7fae0bc1e9c | 6cce147db30f2ef288afae4618ca64d4166b66eb6cd9548ee74b62ca9457ed17 | — | SIGNOFF FAIL, 25 passed in each grade; bench, coverage, mutants and gatesim failed on the replay case (b8e476e) | [release 2.0](runs/release_2_0.rst) |
| 1.3 | 741773a (`v1.3`) | both | set 1, revision 1 (0x1107_0813) | 024517a5b986d7fc2f49f4b625181ffdb4eb67a779aca77b1c1fe27225a55db7 | 0bac706b4d5a769ea40be436b1e30d335464b94d06c6fb171e25e856d7da8dbc | — | **SIGNOFF PASS**, 30 passed in each grade (485cbca) | [release 1.3](runs/release_1_3.rst) |
| 1.2 | 20db2f1 (`v1.2`) | both | set 1, revision 0 (0x1007_0813) | 6ae0692ea382a63f144532a0c67fb937fa868478010fa89f8729fb9091b04142 | 95384cd049ac58a8700d08f61933e5e194327538b84f5547288da287a68d3a2f | — | **SIGNOFF PASS**, 29 passed in each grade (3bf88de) | [release 1.2](runs/release_1_2.rst) |
| 1.1 | dedba6b (`v1.1`) | both | no revision field (0x0007_0813) | ba0e17a5a5f81ac84752578bf9df9993323c782cf72dffe37f068ffbd8bb555c, release 1.0's | 0b345585794977b1e2bac3259f95a2e2af87c8642bca3d07ecbb89978116c843 | — | **SIGNOFF PASS**, 29 passed in each grade | [release 1.1](runs/release_1_1.rst) |
| 1.0 | 3c677fb (`v1.0`) | 1.125 GHz | no revision field (0x0007_0813) | ba0e17a5a5f81ac84752578bf9df9993323c782cf72dffe37f068ffbd8bb555c | — | — | **SIGNOFF PASS**, 29 passed | [release 1.0](runs/release_1_0.rst) |

**Release 2.1** adds the compact derivative beside the released grades. Its layout is new, on base-layer set 3, and the grades keep release 2.0's layouts: one set of flow scripts serves all three levels, the derivative's outline, south pin moves and a bound of four SRAM clock gates per clock tree net being settings of its level, and the grades' release runs rebuilt release 2.0's final DEFs byte for byte. All three release runs passed the whole sign-off at the release bars and our own checks, and `make handoff GRADE=compact` gave the derivative's views with every check passing; CI passed on 31bd648 in 812 s ([the record](runs/release_2_1.rst), with the derivative against the 1.125 GHz grade, its worst paths and its DRC draws).

**Release 2.0.1** is the signed-off state of release 2.0's layouts. Release 2.0's replay case recorded the `INFO` value that base-layer set 1 reads, so the bench's `vectors` run failed on set 2's 0x2007_0813; the case now marks its `INFO` read as taken from the design description, which the bench compares with `TXF_INFO` like every other `INFO` read. The RTL, descriptions, constraints, flow and sign-off configurations are release 2.0's, and both release runs rebuilt release 2.0's final DEFs byte for byte, passed the whole sign-off at the release bars with no `--record` run needed, and passed our own checks; `make handoff` and `make handoff GRADE=1g25` then gave each grade's views with every check passing. CI (`.ci/run` in a clean clone, with an empty HOME and the environment cleared but for PATH and PDK_ROOT) passed on 796d50b in 726 s ([the record](runs/release_2_0_1.rst), with the cause, the fix, the runs before and after, and what stays open).

**Release 2.0** gates the clocks of the SRAMs and idle register banks on new base layers. It met every target in both grades, and its release runs ended in SIGNOFF FAIL with only the four checks that replay the case failing ([the record](runs/release_2_0.rst), with the failed runs on the way, the table against release 1.3, the power, the five worst setup and hold paths of each mode of both grades and the DRC draws). It stays as recorded; release 2.0.1 signs off the same layouts.

**Releases 1.0 to 1.3** each passed its release runs, our own checks and `make handoff` in every grade it has, as their records give. Release 1.3 is a metal-only change (the sticky flag `STATUS.UNDERRUN` on spare cells) on release 1.2's base layers, which its flow rebuilds and checks against release 1.2's hash before making the change. After release 1.3 the bench changed with no new release (commits 621e76b to fde05bc); `--record` runs of fde05bc rebuilt release 1.3's final DEFs byte for byte and passed with SIGNOFF PASS, 29 checks in each grade ([the record](runs/bench_power_1_3.rst)).

**How an earlier release is rebuilt.** Check out its commit (or tag) and run `make signoff SIGNOFF_FLAGS=--release` and `make signoff GRADE=1g25 SIGNOFF_FLAGS=--release` with an empty build folder; each release's own RTL, flow and checks rebuild it, and the final DEFs' hashes above are what to compare with. The last such rebuilds were release 1.3's from fde05bc and release 2.0's layouts from 796d50b. The table of every run is in [runs/runs.rst](runs/runs.rst).

## What is closed and what is open

Closed for the compact derivative of release 2.1: every sign-off check at the release bars with the held bench passing unchanged under its own description, the outline goal of at most 23,000 um², the record of its figures, and every own check that the grades have (floorplan for its outline, lane window and skew, clock report, Vt mix, capture timing, scan shift through all chains, the four-state check, spare report, revision simulation reading 0x3007_0813, power report), the hand-off views with their checks, the DRC draws to the design review's limit of 20, and the plan's review (rows 28 to 38 of the [design review](doc/design_review.rst)). In both grades, release 2.1's scripts rebuild release 2.0's layouts byte for byte and sign them off again.

Closed, in each grade of release 2.0.1: every sign-off check at the release bars, in both modes at SS, TT and FF, on the layout built from a clean checkout, the bench with the replay case, gatesim, coverage, mutants, the power goal, the outline goal and the recorded figures among them; the replay case free of the base-layer set, shown by `make test-replay-revision` in CI; the post-route ECO stage, which leaves 15 ps of hold at every register and 20 ps at every SRAM input at SS and FF on the extracted layout in both modes, as the specification derives (Budgets, hold margins); every clock transition at least a tenth under its limit; the lane window, skew and clock targets with the gated registers and SRAMs included; the running-window power target (run at release 2.0 on the same layouts); the Vt mix; the floorplan targets; the scan shift simulation through all 16 chains of the final netlist; the four-state reset check on the RTL and on the final netlist; setup and hold of the test capture mode at SS, TT and FF; the hand-off views of `make handoff`, each with its own check, and the [integration notes](doc/integration.rst); the spare cells, with their report and its checks, and the revision field, read in a simulation of the final netlist; the power report with its 117 checks, among them each of the 43 gates against the RTL run's enabled cycles; the design review of the clock gating plan (rows 19 to 27 of the [design review](doc/design_review.rst)), each row with the run that covers it.

Open, on `tb/pending`, in every level:

- One control mutant survives the bench (90 in the sign-off's draw). It lets the table engine drop its busy flag as it returns to idle, before the configuration domain drops its request; no port shows this, since the AXI slave serves one transaction at a time, and the bench may not look inside the design. The bars are met.

Not run in full, or resting on estimates:

- DRC on the compact derivative's layout: the default draw and 19 more (seeds 2 to 20) passed with 0 judged markers and drew 191 of its 238 windows; the 47 never drawn hold 544 of 45,776 logic cells (1.2%), and 35 of them none ([report](runs/drc_windows_lenana_txf_compact_2_1.rpt), as generated).
- The running-window power target is set for the grades only, and was not run on the compact derivative.
- The congestion maps (`make picture-congestion`) are our own estimate from the route guides, without the power straps, and read higher than the router's own figures on M2 and M3; the router's report is the measure of overflow.

- DRC on release 2.0's layouts, which release 2.0.1 keeps: the sign-off's deck checks a drawn sample of 61 of the 304 windows in each run. The default draw of each release run and 19 more draws per grade (`make drc-draw`, seeds 2 to 20), run in the release clones, all passed with 0 judged markers. By our own count (`make drc-windows`) they drew 220 of the 304 windows in each grade, and the draws stopped at 20 as the design review's rule for a new layout allows (row 17), while still adding windows (3, 1 and 2 in the last three at 1.125 GHz, 4, 1 and 2 at 1.25 GHz). The 84 windows never drawn hold 771 of 46,220 (1.7%) and 845 of 44,859 (1.9%) logic cells ([1.125 GHz](runs/drc_windows_lenana_txf_2_0.rpt), [1.25 GHz](runs/drc_windows_lenana_txf_1g25_2_0.rpt), as generated).
- The SRAMs' timing and power come from their typical-only views. Their SS and FF hold is not characterized, and the 20 ps margin at their inputs is our estimate. The SRAM gates' delay is the kit's, but the macro clock pin they drive is the typical view's.
- The sign-off command reports one hold slack for all endpoints, so the SRAM input and register margins are the ECO stage's figures on the flow's extraction.
- Test capture (`test_mode` high, `scan_en` low) is timed by our own report (`make capture-timing`), not by the sign-off command, which signs off the functional and scan shift modes only. `scan_en` is constant in every mode, so its arrival at the clock gates' test enables is not timed; the integration notes give the tester's rule. The pins of the 20 SRAM gates and the `held` ≥ 2 compare are not observable in capture, because the SRAMs are black boxes there.
- The running-window power target was met by 1.9 and 2.1 mW. The power report names what still idles while the framer runs (the slot selector's pitch-dependent registers and the crossbar's group selects behind gates that open on every valid, about 1.4 mW, and the ungated lane launch registers); gating those on a change of the pitch would need its own review.
- A mutant that widens a clock gate's enable changes only power, so the bench cannot catch it. One is in the sign-off's draw, `u_training.word_read` stuck at 1, which also holds the training SRAMs' enable and gates open; the sign-off sets it aside by its rule for a RAM's idle pins. The power report's check of each gate against the RTL run's enabled cycles is the only check of a too-wide enable, and only on the workload.
- The bench's limits on the underrun flag are those of release 1.3: no read can sample between E and E + 2 of a stop, the words of the last seven issue cycles before a core reset are not compared, and a table access cut short by a configuration reset could delay leaving idle with no run enabling in that case.
- The power report's idle cycles and savings are estimates from the workload's activity (a gate and its enable taken as free, only leaf clock buffers credited), and its register clock-pin share is estimated from each cell type's energy per clock transition. Activity comes from a run without cell delays, so glitch power is left out.
- The kit's SRAMs have no layout, so their cells in the GDS are empty, and the PLL keep-out is in the LEF abstract and the DEF but draws nothing in the GDS.

This is a flat block, so flat timing across a hierarchy does not apply.

## Building

Every target takes `GRADE=1g125` (the default, 1.125 GHz, level `lenana_txf`), `GRADE=1g25` (1.25 GHz, level `lenana_txf_1g25`) or `GRADE=compact` (the compact derivative, level `lenana_txf_compact`), which sets the design description (`design.json`, `design_1g25.json`, `design_compact.json`), the constraints' core_clk period (`CORE_PERIOD_PS`), the sign-off configuration (`signoff/LEVEL.toml`), the level's own layout settings where it has any (`flow/levels/LEVEL.tcl`) and the build folder (`build/LEVEL/`). For example, `make signoff GRADE=1g25 SIGNOFF_FLAGS=--release` rebuilds and signs off the 1.25 GHz grade, and `make handoff GRADE=1g25` writes its views.

The tools the project needs are the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the function sign-off (lock, design, bench, mutants, coverage), the 1.25 GHz grade's lock, design description and bench at its period (`make ci-grade`), the compact derivative's lock, design description and bench, its flow through placement with the early sign-off on that DEF and its floorplan check (`make ci-compact`), the flow through placement, equivalence of the placed netlist with the RTL, the scan shift simulation, the early sign-off on the placed DEF, the floorplan check, the four-state reset check, the revision read on the placed netlist (`make ci-revision`), the bench against a wrong `TXF_INFO`, the underrun flag's mutants and window variants, the replay across base-layer sets (`make test-replay-revision`), the reference model's examples with the committed case (`make test-model`), and the failure demonstrations of our own checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow, one stage each, each leaving a database and a DEF under `build/LEVEL/`; `make eco` repairs the routed block on its extracted parasitics, in the functional mode, in scan shift and at FF alone with the budgets read as sign-off reads them, and fails if a hold margin, a limit or a router marker is left |
| `make south-pins` | remakes the table of south-edge pins (`flow/south_pins.txt`) from a final DEF; the committed table was made from release 1.0's |
| `make equiv`, `make scan-sim`, `make xcheck`, `make xcheck-netlist`, `make vt-mix`, `make lane-window`, `make clock-report`, `make capture-timing`, `make check-floorplan` | our own checks of the targets that the sign-off command does not measure |
| `make test-check-floorplan`, `make test-xcheck`, `make test-vt-mix`, `make test-scan-sim`, `make test-clock-report`, `make test-scan-chains`, `make test-lef-readback`, `make test-handoff-sdc`, `make test-eco`, `make test-capture-timing`, `make test-worst-paths` | each of our own checks run on a bad input, on which it must fail: a floorplan that breaks each target, RTL whose write response has no reset, a layout with 40% SLVT, a netlist whose scan chain is cut at one flop, the placed block before its clock tree (clock report and capture timing), a chain list with two flops swapped, an abstract without the keep-out, a hand-off SDC with one budget changed, the ECO stage with a repair that does nothing (in each of its passes) or that leaves no setup path timed, and a small hand-written sign-off output whose timing reports are broken or disagree with its figures; the lane window report failed on the first routed block (`runs/routed_block_first.rst`) |
| `make revision-sim`, `make test-revision-sim` | the revision field as a metal-only change would move it, on the final netlist: `INFO` read over AXI with the netlist as it is (whose value is the bench define `TXF_INFO` of the grade's design description), with the net of the next metal revision's bit moved to its opposite tie cell (`revision_alt_<i>`), and with all eight bits moved, each of which must read as the Lenana-TXF specification (Revision field) predicts. `REVISION_NETLIST` picks another netlist, and `REVISION_FLAGS=--add-opposite` adds the opposite cells to the synthesized netlist, which has none. The test target must see the check fail on a tie cell cut off its net, two tie nets swapped, a tie net folded into a constant, a read that is never accepted, a netlist that does not build and one that does not exist. `make signoff` runs the check on the final netlist, and `make ci` runs both targets on the placed netlist (`make ci-revision`), which already holds the opposite cells. |
| `make spare-report`, `make test-spare-report` | the spare-cell report of the final layout (`build/<level>/final/spares.rpt`, also in `make handoff` as `<level>_spares.rpt`): every spare and tie cell with its master, place and group, the revision field's tie cells with their opposite cells, the spares' count, area, share of the logic area, power and reach, with checks that every spare data input is on its group's tie cell and every spare flop is clocked by `core_clk`, no spare is in a scan chain, every output is open, every spare is kept from repair and fixed, none lies in the PLL keep-out, a macro's halo or a lane strip, and the share stays within 1% to 2%. `make signoff` runs it. The test target must see it fail on the placed block after a hook (tests/cases/spares_bad) has broken each of these. |
| `make drc-draw DRC_SEED=N`, `make drc-windows DRC_SEEDS="2 3 ..."`, `make test-drc-windows` | one more draw of the sign-off command's DRC deck (`signoff run signoff/LEVEL.toml --only drc --seed N`, out folder `build/LEVEL/signoff/drc_draws/seedN/`), and our own tally of the windows that the whole sign-off run's draw and the seeds' draws covered, per draw and in all, with the map of windows never drawn and the logic cells they hold (`build/LEVEL/drc_windows.rpt`); the test shows the tally refusing a draw whose drc check did not pass and one without window clips |
| `make handoff` | the hand-off views in `build/LEVEL/handoff/`, named after the level: GDS, the LEF abstract with the PLL keep-out and its read-back, Liberty, SPEF and plain SDC of both modes at SS and FF (each SDC timed against the working constraints), the final netlist with its traced scan chains, the lane window report and the spare-cell report |
| `make picture`, `make picture-layout`, `make picture-spares` | the layout pictures in `runs/`, routed, without wires, and the spare groups over the logic |
| `make picture-congestion`, `make congestion-map`, `make test-congestion-map` | the congestion map of the placed block from the placement stage's route guides (`scripts/congestion_map.py`), into `runs/LEVEL_congestion.png` or `build/LEVEL/place/congestion.png`; the test must see it refuse a guide file with one broken line |
| `make signoff` | every stage from a clean checkout to the GDS, then the whole sign-off run and our own checks |
| `make power-report`, `make test-power-report` | where the whole sign-off run's workload power goes (`build/LEVEL/power/power_2_0_LEVEL.rpt`): each SRAM's clock pins, other pins, leakage and the limits' per-macro figure, with the share of cycles each is enabled and clocked; each of the 43 clock gates with what it drives, its enabled share against its SRAM's enables or its registers' new values, and checks that the sign-off's activity of every gated clock matches the enabled cycles of an RTL run of the workload with a probe bound in (`scripts/power_probe.sv`) and that every SRAM gate is open whenever its port is enabled; the clock network and the registers by unit; the combinational logic by unit; leakage by threshold voltage; and, as an estimate, what still idles behind or without gates. Its shares must add up to the sign-off's `power_mw` within 0.1 mW. `POWER_SIGNOFF` picks another sign-off folder and `POWER_RUNS=1` copies the report into `runs/`. The test must see it refuse 14 inputs made from the real ones (`tests/cases/power_bad`), among them a per-instance table with one SRAM missing, shares 0.15 mW off and an SRAM gate enabled in one cycle fewer than its port. `make signoff` runs both. |
| `make test-bench-info`, `make test-underrun-mutants`, `make test-underrun-windows` | the bench against a wrong design description and wrong RTL: the run that reads `INFO` must pass with the description's `TXF_INFO` and fail with release 1.2's base value and without the define; every run on each of the underrun flag's 16 mutants (`tests/cases/underrun_mutants`) and 3 window variants (`tests/cases/underrun_windows`), each of which some run must catch. `make ci` runs all three. |
| `make test-replay-revision`, `make test-model` | the replay case across base-layer sets: the whole bench on a copy of the RTL whose revision field holds 0x30 must pass under a description stating 0x3007_0813 and fail in every run under 0x2007_0813, the replay's `INFO` read included, and the `vectors` run must fail on copies of the case with another read's value changed, the read-from-description mark moved to another read, and `INFO`'s value recorded (`tests/cases/replay_revision/run_replay.py`); the target must see the test fail with a bench whose replay skips its `INFO` read. `make test-model` runs the reference model's worked examples and compares the case generator's output with `tests/cases/mixed_*.hex`. |
| `make worst-paths` | the five worst setup and hold paths of each mode at its worst corner, read from the whole sign-off run's own timing reports into `build/LEVEL/signoff/worst_paths.rpt`, as `make signoff` does after its sign-off run, with every corner's worst slack compared to the run's figures. It builds nothing and fails when there is no run. |
| `signoff run signoff/LEVEL_running.toml --only power --out DIR` | the sign-off's power check over the running window of the workload (its first to last lane word), with `-D final=FOLDER -D synthesized=NETLIST` for another release's final views |

Each stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface (ports, registers, tables, rules), the design review, and the [integration notes](doc/integration.rst) for the chip team that places two instances |
| `rtl/` | the SystemVerilog RTL, one module per file, and `rtl/models/` with our own SRAM models |
| `tb/`, `model/`, `tests/` | the top-level testbench with the pending list, the Python reference model and the test inputs |
| `constraints/` | the SDC of the functional, scan shift and capture modes, with the core_clk period as their one parameter |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, post-route repair and final stages, with `flow/levels/` holding a level's own settings |
| `scripts/` | our own checks and reports |
| `tools/` | everything that names the four build tools |
| `signoff/` | the sign-off configuration of each level over a shared part, the specification's locked limits of each level, and the running-window power configurations of the grades |
| `runs/` | the run table, run records, reports and layout pictures |
