# Lenana-TXF

Lenana-TXF is the transmit framer of one polarization in an 800G-class coherent DSP. It takes the 512-bit FEC codeword stream, cuts it into 128-slot symbol words at a format chosen word by word from a rate schedule (QPSK, 8QAM or 16QAM), inserts pilots, framing and training words, and sends one word per 888.9 ps cycle on four source-synchronous lanes with forwarded clocks. It is one flat ASAP7 block, `lenana_txf`, at 1.125 GHz, with twelve SRAM macros (eight gearbox banks, the schedule, the pilot sequence and two training memories), configured over AXI4-Lite.

<img src="runs/lenana_txf_route.png" width="320" alt="routed block">

The block is **not signed off**. The latest whole sign-off run and its open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the run named in the last column. Slacks that touch an SRAM rest on the macros' typical-only Liberty and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 888.9 ps at SS, 0.63 V, 100 C, 5% OCV | setup slack +95.4 ps, hold slack +3.9 ps (sign-off, SS and FF) | whole sign-off at dfc9b20 |
| Throughput | one 128-slot word per cycle | 1000 lane words per 1000 cycles (workload run) | bench at 0b6a8f5 |
| Lane window at the pins, SS | 280 ps before and after the lane clock | narrowest 398.4 ps | `make lane-window` at 0d8faf6 |
| Skew within a lane, SS / FF | 50 ps | 26 / 15 ps | `make lane-window` at 0d8faf6 |
| Skew across lanes, SS / FF | 200 ps | 26 / 15 ps | `make lane-window` at 0d8faf6 |
| `core_clk` insertion delay at the registers, SS | 350 ps | 289.8 ps | `make clock-report` at 0d8faf6 |
| `core_clk` skew at the registers, SS / FF | 80 ps | 31.5 / 27.4 ps | `make clock-report` at 0d8faf6 |
| SLVT share | at most 35% of cells | 0.7% | `make vt-mix` at 2537f9a |
| Starting utilization | 46% | 46.04% | `make check-floorplan` |
| Outline | 1.25 times as tall as wide | 149.148 by 186.300 um (1.2491) | `make floorplan` |
| Static IR drop | 2% per rail | open (sign-off's drop check needs the workload on the final netlist) | |
| Latency, gearbox read to lane pins | at most 10 cycles | 7 cycles, fixed (assertion in the RTL) | bench |

## What is closed and what is open

Closed in the whole sign-off run at dfc9b20: lock, design, placement, size, structure, grid, equivalence, RTL match, LVS, DRC, parasitics, corners, slack, clocks, constraints, exceptions and goals. Open at that run were the testbench (since passed), gate-level simulation, coverage and mutants (which need the passing bench), crossings, routing (one M4 spacing marker between the pilot and schedule SRAMs), power and IR drop (which need the workload on the final netlist), electrical (four output buffers, since added) and the recorded figures. The rows of `signoff/pending` carry each open item with its figure.

This is a flat block, so flat timing across a hierarchy does not apply.

## Building

The tools the project needs are the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the function sign-off (lock, design, bench), the flow through placement, equivalence of the placed netlist with the RTL, the scan shift simulation, the early sign-off on the placed DEF and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make gds` | the flow, one stage each, each leaving a database and a DEF under `build/lenana_txf/` |
| `make equiv`, `make scan-sim`, `make xcheck`, `make vt-mix`, `make clock-report`, `make check-floorplan` | our own checks of the targets that the sign-off command does not measure |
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
