# Lenana-TXF

Lenana-TXF is the transmit framer of one polarization in an 800G-class coherent DSP. It takes the 512-bit FEC codeword stream, cuts it into 128-slot symbol words at a format chosen word by word from a rate schedule (QPSK, 8QAM or 16QAM), inserts pilots, framing and training words, and sends one word per 888.9 ps cycle on four source-synchronous lanes with forwarded clocks. It is one flat ASAP7 block, `lenana_txf`, at 1.125 GHz, with twelve SRAM macros (eight gearbox banks, the schedule, the pilot sequence and two training memories), configured over AXI4-Lite.

<img src="runs/lenana_txf_route.png" width="320" alt="routed block">

The block is **not signed off**. The latest whole sign-off run and its open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the run named in the last column, by commit. Slacks that touch an SRAM rest on the macros' typical-only Liberty and are estimates. The layout of commit a6c282e is also the one that the whole run from a clean checkout rebuilt (see below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 888.9 ps at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF | setup slack +96.7 ps, hold slack +10.0 ps | second whole sign-off run, 2d60f35 |
| Throughput | one 128-slot word per cycle | 1000 lane words per 1000 cycles | bench run `workload`, CI at 2d60f35 |
| Lane window at the pins | valid 280 ps before and after the lane clock, SS and FF | narrowest 413.9 ps (SS), 422.6 ps (FF) | `make lane-window`, a6c282e |
| Skew within a lane | 50 ps, SS and FF | 16.0 ps (SS), 12.8 ps (FF) | `make lane-window`, a6c282e |
| Skew across lanes | 200 ps, SS and FF | 21.9 ps (SS), 15.4 ps (FF) | `make lane-window`, a6c282e |
| `core_clk` insertion delay at the registers | 350 ps | 282.5 ps (SS), 180.4 ps (FF) | `make clock-report`, a6c282e |
| `core_clk` skew at the registers | 80 ps | 25.0 ps (SS), 22.3 ps (FF) | `make clock-report`, a6c282e |
| SLVT share | at most 35% of cells | 1.1% of 43,122 (LVT 5.0%, RVT 93.8%) | `make vt-mix`, a6c282e |
| Starting utilization | 46% | 46.00% | `make check-floorplan`, a6c282e |
| Outline | 1.25 times as tall as wide | 150.228 by 187.920 um (1.2509), 28,231 um² | `make floorplan`, frozen at RTL freeze |
| Static IR drop | 2% per rail | 2.61% VDD, 2.32% VSS (**open**) | second whole sign-off run, 2d60f35 |
| Latency, gearbox read to lane pins | at most 10 cycles | 7 cycles, fixed | `latency` assertion in every bench run |
| Placed cells | 48,000 planned | 43,122 besides taps and fill (35,460 at synthesis) | `make vt-mix`, a6c282e |

## What is closed and what is open

The RTL was frozen at commit db08d61, with the crossbar window set to 19, the value nearest the planned cell count. The outline was then fixed from that netlist at 150.228 by 187.920 um. Later RTL changes need a reason from a report, a review or a failing test.

The second whole sign-off run passed 26 checks, among them the bench, gate-level runs, coverage (99.0% of lines, 97.7% of branches), mutants, equivalence, the RTL match, structure, timing in both modes at SS and FF, clocks, electrical, placement, macros, grid, routing, power, DRC and LVS. It failed the crossing check on a scan chain that ended on a reset synchronizer, since fixed in the scan stitch, the static IR drop over the gearbox, and the recorded figures, which the run from a clean checkout records. The rows of `signoff/pending` carry each open item with its figure. Two control mutants survive the bench, within the bars, and are listed there as well.

This is a flat block, so flat timing across a hierarchy does not apply.

## Building

The tools the project needs are the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the function sign-off (lock, design, bench, mutants, coverage), the flow through placement, equivalence of the placed netlist with the RTL, the scan shift simulation, the early sign-off on the placed DEF, the floorplan check, the four-state reset check, and the failure demonstrations of our own checks |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow, one stage each, each leaving a database and a DEF under `build/lenana_txf/` |
| `make equiv`, `make scan-sim`, `make xcheck`, `make xcheck-netlist`, `make vt-mix`, `make lane-window`, `make clock-report`, `make check-floorplan` | our own checks of the targets that the sign-off command does not measure |
| `make handoff` | the hand-off views: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and the SDC of both modes |
| `make picture` | the layout picture in `runs/` |
| `make signoff` | every stage from a clean checkout to the GDS, then the whole sign-off run and our own checks |

Each stage reruns only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface (ports, registers, tables, rules), the design review |
| `rtl/` | the SystemVerilog RTL, one module per file, and `rtl/models/` with our own SRAM models |
| `tb/`, `model/`, `tests/` | the top-level testbench, the Python reference model and the test inputs |
| `constraints/` | the SDC of the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and final stages |
| `scripts/` | our own checks |
| `tools/` | everything that names the four build tools |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
