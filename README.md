# Lenana-TXF

Lenana-TXF is the transmit framer of one polarization in an 800G-class coherent DSP. It takes the 512-bit FEC codeword stream, cuts it into 128-slot symbol words at a format chosen word by word from a rate schedule (QPSK, 8QAM or 16QAM), inserts pilots, framing and training words, and sends one word per cycle on four source-synchronous lanes with forwarded clocks. It is one flat ASAP7 block with twelve SRAM macros (eight gearbox banks, the schedule, the pilot sequence and two training memories), configured over AXI4-Lite. The same RTL is built as two speed grades, which share the outline, pins, keep-out, macro placement and power grid so that either drops into the same chip floorplan, as a compact derivative of the 1.125 GHz grade in a smaller outline for a floorplan with less room, and as a register-file derivative of it whose training, schedule and pilot stores stand on register files and narrow SRAMs, 19 macros of three types.

<img src="runs/lenana_txf_layout.png" width="360" alt="final layout of the 1.125 GHz grade without wires: macros, cells, PLL keep-out and pins">

The 1.125 GHz grade without its wires, drawn by `make picture-layout` from the final DEF of release 2.0's deciding run (99e4da57), which 2.0.1, 2.1 and 2.2 rebuilt byte for byte. The gearbox banks stand on the west side, the training SRAMs on the south and north edges, and the schedule and pilot SRAMs on the south edge east of centre. The PLL keep-out is in the northeast corner. FEC pins are on the west edge, lane pins on the east edge, and AXI, clock, reset and test pins on the south edge. The other pictures are linked from the run records.

| Level | `GRADE` | `core_clk` | Base-layer set | `INFO` |
|---|---|---|---|---|
| `lenana_txf`, 1.125 GHz grade | `1g125` (the default) | 888.9 ps | 2 | 0x2007_0813 |
| `lenana_txf_1g25`, 1.25 GHz grade | `1g25` | 800 ps | 2 | 0x2007_0813 |
| `lenana_txf_compact`, compact derivative | `compact` | 888.9 ps | 3 | 0x3007_0813 |
| `lenana_txf_regfile`, register-file derivative | `regfile` | 888.9 ps | 4 | 0x4007_0813 |

The chip team's view of the block is in the [integration notes](doc/integration.rst).

## Targets and results

| Target | Limit | 1.125 GHz grade | 1.25 GHz grade | Compact derivative | Register-file derivative |
|---|---|---|---|---|---|
| Setup, functional mode, SS (0.63 V, 100 C), 5% OCV | period of 888.9 ps, or 800 ps at 1.25 GHz | +94.2 ps | +50.7 ps | +67.4 ps | +100.2 ps |
| Hold, functional mode, worst at FF | met at SS, TT and FF | +17.0 ps | +16.5 ps | +17.7 ps | +17.8 ps |
| Scan shift, setup / hold | shift clock at SS, TT and FF | +830.9 / +17.0 ps | +696.5 / +16.5 ps | +827.3 / +17.4 ps | +835.9 / +17.8 ps |
| Test capture, setup at SS / hold at FF | shift clock at SS, TT and FF | +830.0 / +17.5 ps | +695.3 / +16.8 ps | +826.2 / +17.9 ps | +835.5 / +18.2 ps |
| Hold margin at FF, registers / SRAM inputs | 15 / 20 ps at SS and FF, extracted | +17.5 / +22.2 ps | +17.0 / +26.8 ps | +18.2 / +25.3 ps | +17.5 / +22.5 ps |
| Clock transition at the clock pins, TT | 60 ps, kept under 54 ps | 41.7 ps | 42.0 ps | 42.7 ps | 53.5 ps |
| `core_clk` insertion / skew over every sink (registers, gated registers and SRAM clock pins), SS; FF | 350 / 80 ps | 313.5 / 46.0 ps; 193.9 / 28.5 ps | 292.6 / 29.8 ps; 178.2 / 19.3 ps | 285.3 / 32.9 ps; 179.2 / 28.0 ps | 296.7 / 39.4 ps; 185.1 / 27.6 ps |
| Lane window at the pins, narrowest, SS | valid 280 ps before and after the lane clock | 384.6 ps | 348.0 ps | 388.3 ps | 383.9 ps |
| Skew within a lane / across lanes, SS | 50 / 200 ps | 18.5 / 27.8 ps | 21.3 / 23.0 ps | 14.2 / 17.7 ps | 16.4 / 25.5 ps |
| Throughput, lane words per 1000 cycles | one 128-slot word per cycle | 1000 | 1000 | 1000 | 1000 |
| Latency, gearbox read to lane pins | at most 10 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Power, whole workload run, TT | 88.0 mW, or 98.0 mW at 1.25 GHz | [77.7 mW](runs/power_2_0_lenana_txf.rpt) | [86.3 mW](runs/power_2_0_lenana_txf_1g25.rpt) | [77.8 mW](runs/power_2_1_lenana_txf_compact.rpt) | [85.7 mW](runs/power_2_2_lenana_txf_regfile.rpt) |
| Power, running window, TT | 10% below release 1.3, so 105.47 mW, or 117.26 mW at 1.25 GHz, none for the derivatives | 103.56 mW | 115.12 mW | not set, not run | not set, not run |
| Static IR drop, VDD / VSS | 2% per rail | 1.14% / 1.01% | 1.27% / 1.12% | 1.17% / 1.03% | 1.17% / 1.02% |
| Die area, starting utilization | grades 28,230 to 28,232 um² (150.228 by 187.920 um), compact 22,872 to 22,873 um² (135.324 by 169.020 um), register-file 46% starting utilization, its outline of 141.156 by 176.580 um fixed in its settings | 28,231 um², 45.52% | 28,231 um², 45.52% | 22,872.5 um², 56.50% | 24,925.3 um², 45.94% |
| SLVT share | at most 35% of cells | 0.8% | 1.4% | 1.4% | 0.8% |
| Placed cells, and at synthesis | 48,000 planned | 47,270, 34,071 | 45,937, 34,159 | 46,644, 34,083 | 47,797, 34,097 |
| Spare cells | 1% to 2% of the logic's cell area | [975 in 75 groups, 1.60%](runs/spares_lenana_txf_2_0.rpt) | [1,001 in 77 groups, 1.67%](runs/spares_lenana_txf_1g25_2_0.rpt) | [806 in 62 groups, 1.34%](runs/spares_lenana_txf_compact_2_1.rpt) | [897 in 69 groups, 1.46%](runs/spares_lenana_txf_regfile_2_2.rpt) |
| `INFO` with the next revision's bit / all eight bits moved on metal | as the specification predicts (Revision field) | 0x2107_0813 / 0xdf07_0813 | 0x2107_0813 / 0xdf07_0813 | 0x3107_0813 / 0xcf07_0813 | 0x4107_0813 / 0xbf07_0813 |
| Coverage of lines and branches, mutants caught | 90%, 26 of 30 and 14 of 20 in control | 100%, 30 of 30 and 19 of 20 | 100%, 30 of 30 and 19 of 20 | 100%, 30 of 30 and 19 of 20 | 100%, 29 of 30 and 18 of 20 |

Each column is named after a release run from a clean checkout:

- 1.125 GHz grade: `make signoff SIGNOFF_FLAGS=--release` on commit 796d50b, final DEF 99e4da57 ([Release 2.0.1](runs/release_2_0_1.rst)).
- 1.25 GHz grade: `make signoff GRADE=1g25 SIGNOFF_FLAGS=--release` on commit 796d50b, final DEF 6cce147d ([Release 2.0.1](runs/release_2_0_1.rst)).
- Compact derivative: `make signoff GRADE=compact SIGNOFF_FLAGS=--release` on commit 0101b10, final DEF 40d99de9, which equals release 2.1's run of commit 31bd648 in the DEF and every figure ([Release 2.1](runs/release_2_1.rst)).
- Register-file derivative: `make signoff GRADE=regfile SIGNOFF_FLAGS=--release` on commit 09b0122, final DEF 490f8779 ([Release 2.2](runs/release_2_2.rst)).

Both grades' final DEFs are release 2.0's, and releases 2.1 and 2.2 rebuilt them byte for byte, as release 2.2 did the compact derivative's. Their linked reports are release 2.0's, which release 2.0.1 reproduced but for the power reports' headers. The running-window power was measured at release 2.0 on the same layouts and not run again. Slacks that touch an SRAM rest on the macros' typical-only Liberty, so they are estimates. Hold margins come from the post-route repair stage, and the capture, clock, lane, Vt, spare and revision figures from our own reports. The `core_clk` row comes from `make clock-report` of commit a54b8ce on each column's final DEF, rebuilt byte for byte, and release runs of b625965 and 15d0ae7 gave the same DEFs, figures and SIGNOFF PASS in every level ([Clock sinks](runs/clock_sinks.rst)). The worst paths of each mode are listed in the records of releases 2.0, 2.1 and 2.2, and every run is in the [run table](runs/runs.rst).

## Releases

The release runs are `make signoff SIGNOFF_FLAGS=--release` with each level's `GRADE`, from clean checkouts. Where the repository carries tags, `v1.0` to `v2.2` stand on the commits below. A commit in brackets is the older one the release runs used, and the commits after it change only documents, run records and, for 2.0, two of our own bench tests. `INFO` holds the base-layer set in bits 31:28 and the metal revision in bits 27:24, both 0 before release 1.2.

| Release | Commit | `INFO` | Sign-off, release runs | Record |
|---|---|---|---|---|
| 2.2 | ffb090b (`v2.2`) | grades 0x2007_0813, compact 0x3007_0813, register-file 0x4007_0813 | **SIGNOFF PASS** (09b0122 for the register-file and 1.125 GHz runs), 29 passed in each level | [Release 2.2](runs/release_2_2.rst) |
| 2.1 | 31bd648 (`v2.1`) | grades 0x2007_0813, compact 0x3007_0813 | **SIGNOFF PASS**, 29 passed in each level | [Release 2.1](runs/release_2_1.rst) |
| 2.0.1 | d257815 (`v2.0.1`) | grades 0x2007_0813 | **SIGNOFF PASS** (796d50b), 29 passed in each grade | [Release 2.0.1](runs/release_2_0_1.rst) |
| 2.0 | 90097ee (`v2.0`) | grades 0x2007_0813 | SIGNOFF FAIL (b8e476e), 25 passed in each grade, with bench, coverage, mutants and gatesim failed on the replay case | [Release 2.0](runs/release_2_0.rst) |
| 1.3 | 741773a (`v1.3`) | grades 0x1107_0813 | **SIGNOFF PASS** (485cbca), 30 passed in each grade | [Release 1.3](runs/release_1_3.rst) |
| 1.2 | 20db2f1 (`v1.2`) | grades 0x1007_0813 | **SIGNOFF PASS** (3bf88de), 29 passed in each grade | [Release 1.2](runs/release_1_2.rst) |
| 1.1 | dedba6b (`v1.1`) | grades 0x0007_0813 | **SIGNOFF PASS**, 29 passed in each grade | [Release 1.1](runs/release_1_1.rst) |
| 1.0 | 3c677fb (`v1.0`) | 1.125 GHz only, 0x0007_0813 | **SIGNOFF PASS**, 29 passed | [Release 1.0](runs/release_1_0.rst) |

Release 2.0 met every target and stays as recorded, and 2.0.1 signs off the same layouts. After release 1.3 the bench changed without a new release, and runs of fde05bc rebuilt release 1.3's layouts byte for byte with SIGNOFF PASS, 29 checks in each grade ([Bench and power report after release 1.3](runs/bench_power_1_3.rst)). How to rebuild a release, with the final DEFs' full hashes, is described in [Building Lenana-TXF](doc/building.rst).

## What is closed and what is open

Closed in every level:

- Every sign-off check at the release bars ([Release 2.2](runs/release_2_2.rst), [Release 2.1](runs/release_2_1.rst), [Release 2.0.1](runs/release_2_0_1.rst)).
- Our own checks of what the sign-off does not measure, among them scan shift through all 16 chains and the power report's 117 checks ([Release 2.0.1](runs/release_2_0_1.rst), Release runs).
- The hand-off views of `make handoff`, each with its own check ([integration notes](doc/integration.rst), Hand-off views).
- The replay case no longer depends on the base-layer set, as `make test-replay-revision` shows in CI ([Release 2.0.1](runs/release_2_0_1.rst), What shows it).
- The design review of the clock gating plan (rows 19 to 27), of the compact derivative (rows 28 to 38) and of the register-file derivative (rows 39 to 47) ([design review](doc/design_review.rst)).
- The register-file derivative: every sign-off check at the release bars, our own checks, its hand-off views and its wrapper mutants ([Release 2.2](runs/release_2_2.rst)).
- The compact derivative against its fixed outline of 22,872 to 22,873 um²: SIGNOFF PASS on commit 0101b10 with release 2.1's final DEF ([Release 2.1](runs/release_2_1.rst), The fixed outline).

Open:

- One control mutant survives the bench in every level and stays on `tb/pending`. The table engine drops its busy flag before the configuration domain drops its request, which no port shows, and the bars are met ([Release 2.0.1](runs/release_2_0_1.rst), What stays open).
- In the register-file derivative three wrapper mutants survive the held bench, and two draw mutants that the sign-off sets aside at single-port SRAMs survive at its register files. No port shows any of them, and all five are listed in `tb/pending` ([Release 2.2](runs/release_2_2.rst), What stays open).

Not run in full, or resting on estimates:

- DRC is checked on a sample of windows drawn in each run. The design review's limit of 20 draws covered 220 of 304 windows in each grade and 216 of 270 in the register-file derivative, still adding windows, and 191 of 238 in the compact derivative, so 1.7%, 1.9%, 2.4% and 1.2% of the logic cells were never checked ([Release 2.0](runs/release_2_0.rst), [Release 2.1](runs/release_2_1.rst), [Release 2.2](runs/release_2_2.rst), DRC draws).
- The SRAMs have typical-only views, so their SS and FF hold is not characterized, the 20 ps margin at their inputs is our estimate, and the clock pins behind the SRAM gates are the typical view's ([integration notes](doc/integration.rst), Estimates and gaps).
- The sign-off reports one hold slack for all endpoints, so the register and SRAM input margins are the repair stage's, on the flow's extraction ([Closure](runs/closure_eco.rst)).
- Test capture is timed by our own report only, because the sign-off covers the functional and scan shift modes ([integration notes](doc/integration.rst), Scan).
- `scan_en` is not timed to the clock gates' test enables in any mode, and the pins of the 20 SRAM gates and the `held` ≥ 2 compare cannot be observed in capture because the SRAMs are black boxes there ([integration notes](doc/integration.rst), Release 2.0, with the tester's rule).
- A mutant that widens a clock gate's enable changes only power, so the bench cannot catch it. The sign-off set aside the one in its draw (`u_training.word_read` stuck at 1) by its rule for a RAM's idle pins, and only the power report checks the gates, on the workload alone ([Release 2.0](runs/release_2_0.rst), Not run or open).
- The bench keeps release 1.3's limits on the underrun flag. No read samples between E and E + 2 of a stop, the words of the last seven issue cycles before a core reset are not compared, and no run covers a table access cut short by a configuration reset ([Bench and power report after release 1.3](runs/bench_power_1_3.rst), The underrun flag in every cycle).
- The running-window power target is met by only 1.9 and 2.1 mW. About 1.4 mW still idles behind gates that open on every valid, and gating it on a change of the pitch would need its own review ([Release 2.0](runs/release_2_0.rst), Power).
- The running-window power target is not set for the two derivatives and was not run on them ([Release 2.1](runs/release_2_1.rst), [Release 2.2](runs/release_2_2.rst), What stays open).
- The power report's idle cycles, savings and register clock-pin share are estimates, and glitch power is left out because activity comes from a run without cell delays ([Release 2.0](runs/release_2_0.rst), Power).
- The kit's SRAMs have no layout, so their cells in the GDS are empty, and the PLL keep-out is in the LEF abstract and the DEF but draws nothing in the GDS ([integration notes](doc/integration.rst), Estimates and gaps).
- The congestion maps are our own estimate from the route guides without the power straps, and read higher than the router on M2 and M3, whose report is the measure of overflow ([Compact derivative trials](runs/compact_trial.rst), Congestion).

The block is flat, so flat timing across a hierarchy does not apply.

## Building

```
make signoff                                   # 1.125 GHz grade, synthesis to GDS, sign-off and our own checks
make signoff GRADE=1g25 SIGNOFF_FLAGS=--release
make handoff GRADE=compact                     # views in build/lenana_txf_compact/handoff/
make ci                                        # the test command
```

`GRADE` picks the level (`1g125`, `1g25`, `compact` or `regfile`), and each level builds in `build/LEVEL/`. The `signoff` command installed on the build machine is the project's sign-off, and only SIGNOFF PASS counts as signed off. The other tools and their versions are listed under [tools/](tools/README.rst). Every command and the layout of the repository are described in [Building Lenana-TXF](doc/building.rst).
