# Hornbill-BMA

Hornbill-BMA is the bit-manipulation coprocessor on the transmit side of a multi-carrier
satellite-terminal baseband SoC. It takes blocks of bits from the DSP on a 64-bit AXI4-Stream,
scrambles, convolutionally encodes, punctures, extracts and inserts, or interleaves them, and returns
the result on a second 64-bit AXI4-Stream. Four 256x64 SRAM tables hold the masks and polynomials,
eight 512x32 two-port SRAMs form the two halves of the block interleaver, and a 32-bit AXI4-Lite port
reaches the tables and registers. A 144-bit sample bus crosses the block with two register stages.
The block is built flat in IHP SG13G2 as `hornbill_bma`, at 122.88 MHz.

![Placed block](doc/images/placement.png)

The picture is the placed design of run *ci-2* (`runs/`): interleaver banks on the west, tables on
the east, the extract/insert network (red) under the stream pins, the sample band along the south edge.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through detailed placement are
in and meet setup at placement. Routing, fill and GDS stages exist and were run once, with a whole
`signoff run`, on a stand-in layout (an older netlist with a clock tree but no repair after it): DRC,
LVS, IR drop, gate-level simulation and 24 checks passed there, and timing failed (`runs/standin-signoff.rst`).
The clock-tree stage with timing repair is not in yet.

| target (specification) | measured | run |
|---|---|---|
| core clock 8.138 ns, setup at the slow corner | +0.06 ns placed, global-route parasitics, ideal clocks; routed timing not run | ci-2 |
| register clock 16.276 ns, scan shift 50 ns | constrained; early sign-off passes (sdc, constrained, exceptions) | ci-2 |
| hold at slow and fast corners | not run (no clock tree yet) | |
| uncertainty 250 ps setup, 50 ps hold; port budgets | in the SDC; early sign-off sdc check passes | ci-2 |
| latency, encode and puncture, at most 7 cycles | encode 4 (rate 1/3: 6), puncture 6 | bench workload |
| sample-bus latency exactly 2 cycles | 2 | bench workload |
| 6,144-bit rate-1/2 encode, at most 6,144/W + 8 cycles | 199 at W = 32 (limit 200) | bench workload |
| about 31,000 cells, W from 16 to 32 | 23,758 at W = 32 at the first synthesis (22,139 at W = 16), so W = 32; now 24,282 | ci-1, ci-2 |
| outline 1.6:1, long east-west | 1.600:1, core 2,587.68 x 1,614.06 um | ci-2 |
| 46% starting utilization | 19.8%, set by the macro arrangement (open) | ci-2 |
| pins: streams, register port and scan north; sample bus west and east | as specified (floorplan check) | ci-2 |
| signal layers Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified (floorplan check) | ci-2 |
| static IR drop 3% per rail | 0.28% on a stand-in layout, fed at assumed crossings every 100 um | standin-signoff |
| full scan, clock gating | 8 chains (7 on core_clk within 0.2%, 1 on reg_clk), 22 clock gates | ci-2 |
| DRC and LVS | 0 DRC markers (density not run), LVS 11 of 11, on a stand-in layout | standin-signoff |

Figures come from commit `1f4a53a` (bench and run ci-2) unless the run column names ci-1 (`ad328ea`).
Each run is described in `runs/`.

Closed: the port-level specification (`doc/interface.rst`), the plan and review table (`doc/`),
the full RTL and the reference model, a bench of eleven runs that passes (mutants: 30 of 30, and 20 of
20 in control logic; line and branch coverage above 99%), the four-state reset check, the floorplan,
power grid, scan stitching and placement with their check, and placed setup timing at the slow corner.

Open:
- utilization 19.8% against 46% (`signoff/pending`);
- the placed setup margin is +0.06 ns, inside the extract/insert network (`runs/ci-2.rst`);
- the clock-tree stage with timing repair, then a whole sign-off run on the current RTL, the scan shift
  simulation and `runs/signoff.csv`;
- the two late changes (MSB-first packing and the overrun flag).

## Running

The test command, also run by CI:

    make ci

It runs `signoff run signoff/hornbill_bma.toml --only lock,design,bench,coverage,mutants`, the
four-state reset check (`scripts/xcheck.sh`), synthesis, floorplan, power grid, global placement, scan
stitching, repair and detailed placement, the floorplan and scan check (`scripts/check_floorplan.tcl`) with
its bad-input test, and `signoff run --early` on the placed database. It took 12.6 minutes on a clean
clone of commit `f3f7cb0`.

The whole build, outside CI:

    make signoff

It builds every stage to the GDS (clock tree, routing, the ECO stage on the sign-off command's own
extraction, fill and KLayout streaming), runs `signoff run` on it, and then the project's own scripts:
the floorplan and scan check, the four-state reset check, and the scan shift simulation through every
chain of the final netlist (`scripts/scan_shift.sh`), each with its bad-input case. A stage folder other
than `build/flow` is given as `FLOW=`.

Required tools, as installed on the build machine: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, GNU make, Python 3 and the IHP
SG13G2 PDK in `$PDK_ROOT`. `build/` holds every generated file; each stage reruns only when the content
of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates and reset synchronizers |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `tests/` | own checks and their test inputs |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, verification, design review |
| `runs/` | table of runs and their records |
