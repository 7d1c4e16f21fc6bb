# Hornbill-BMA

Hornbill-BMA is the bit-manipulation coprocessor on the transmit side of a multi-carrier
satellite-terminal baseband SoC. It takes blocks of bits from the DSP on a 64-bit AXI4-Stream,
scrambles, convolutionally encodes, punctures, extracts and inserts, or interleaves them, and returns
the result on a second 64-bit AXI4-Stream. Four 256x64 SRAM tables hold the masks and polynomials,
eight 512x32 two-port SRAMs form the two halves of the block interleaver, and a 32-bit AXI4-Lite port
reaches the tables and registers. A 144-bit sample bus crosses the block with two register stages.
The block is built flat in IHP SG13G2 as `hornbill_bma`, at 122.88 MHz.

![Routed block](doc/images/routed.png)

The picture is the routed layout of run *routed-3* (`runs/`), drawn by `scripts/layout_image.py` from
the final DEF (`make gds` writes it as `build/flow/reports/final.png`): interleaver banks on the west,
tables on the east, the extract/insert network (red) under the stream pins, the sample band along the
south edge. Filler cells are not drawn.

## Status

The design is **not signed off**. The RTL is frozen (see below). Every stage from synthesis to GDS runs
under make, and a whole `signoff run` judged the routed full-size layout of run *routed-3* (flow of
commit `82f5881`): SIGNOFF OPEN, 26 checks passed and slack, clocks and electrical open (an earlier whole run of the same layout, made before the pending rows were written, ended SIGNOFF FAIL with the same figures). Each failing check stands in `signoff/pending` with its figure.

| target (specification) | measured | run |
|---|---|---|
| core clock 8.138 ns, setup in func (slow, typical, fast) | -2.031, +0.302, +1.583 ns; 12 endpoints miss, the five reported all on smp_in (open) | routed-3 |
| hold in func (slow, typical, fast) | +0.172, -0.016, -0.114 ns; misses only on smp_in[55] (open) | routed-3 |
| scan shift 50 ns, setup in shift (slow, typical, fast) | +32.585, +35.554, +37.228 ns | routed-3 |
| hold in shift (slow, typical, fast) | +0.172, -0.016, -0.114 ns; the same smp_in[55] path (open) | routed-3 |
| register clock 16.276 ns | timed with core_clk in func; its paths are inside the func figures above | routed-3 |
| uncertainty 250 ps setup, 50 ps hold; port budgets | in the SDC; sdc, constrained and exceptions checks pass | routed-3 |
| clock trees: fanout 8, reg_clk balanced, SRAM clocks 0.9 ns early | fanout 8 and reg_clk within 0.15 ns of core_clk met; SRAM clocks 0.59 to 0.83 ns early on the sign-off extraction (own clock check, open) | routed-3 |
| registers on port paths within 0.5 ns of the mean | 0.632 ns at slow, 1 of 715 over (open) | routed-3 |
| clock-pin slew 150 ps at typical | 246.8 ps on 4 of 4,150 pins (open) | routed-3 |
| latency, encode and puncture, at most 7 cycles | encode 4 (rate 1/3: 6), puncture 6 | routed-3 |
| sample-bus latency exactly 2 cycles | 2 | routed-3 |
| 6,144-bit rate-1/2 encode, at most 6,144/W + 8 cycles | 199 at W = 32 (limit 200) | routed-3 |
| about 31,000 cells, W from 16 to 32 | 24,361 synthesized at W = 32 (22,139 at W = 16 in run ci-1); 34,745 placed instances by the command's count | routed-3 |
| outline 1.6:1, long east-west | 1.600:1, die 2,606.88 x 1,629.18 um, core 2,587.68 x 1,614.06 um | routed-3 |
| 46% starting utilization | 20.7% of the core less macros at placement, set by the macro arrangement (open) | routed-3 |
| static IR drop 3% per rail | VDD 3.53 mV (0.29%), VSS 5.65 mV (0.47%), fed where the chip's straps are assumed to cross | routed-3 |
| DRC and LVS | 0 DRC markers, LVS 11 of 11 items | routed-3 |
| full scan, clock gating | 8 chains (7 on core_clk, 575 or 576 flops; 1 on reg_clk, 119), shift simulation passes; 22 clock gates | routed-3 |
| power on the workload | 43.8 mW (not a limit) | routed-3 |

Bench figures come from the whole run's bench check, which runs the RTL. Each run is described in
`runs/`, and `runs/signoff.csv` holds the figures of run *routed-3* for the command's record check.

Closed: the port-level specification (`doc/interface.rst`), the plan and review table (`doc/`), the full
RTL and the reference model, the bench of eleven runs (mutants 30 of 30 and 20 of 20 in control logic,
coverage 99.7% of lines and 99.4% of branches, all in CI), the four-state reset check, the floorplan and
placement with their check, the clock trees and the project's clock check (its SRAM advance is open),
routing, the ECO stage on the sign-off extraction, fill and GDS, DRC, LVS, IR drop, the scan shift
simulation through all eight chains, and the `make signoff` target.

Open:
- setup and hold on the `smp_in` inputs (-2.031 ns setup on 12 endpoints, -0.114 ns hold on one) and the
  slew and capacitance misses of their buffers: the port and hold buffers of the sample band are
  legalized outside it, beside bank 0 (`runs/routed-3.rst`);
- port skew 0.632 ns on one table register against 0.5 ns, and clock slew 246.8 ps on four table capture
  flops against 150 ps;
- the SRAM clock advance, 0.59 to 0.83 ns on the sign-off extraction against the plan's 0.90 ns
  (`make clock_check`);
- utilization 20.7% against 46%, set by the macro arrangement;
- a rebuild of `make signoff` from a clean checkout, which was not run in this pass;
- the two late changes (MSB-first packing and the overrun flag).

Each of the first four stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit `82f5881`, the commit of run *routed-3*. Its files have not changed since
`2522e09`, and no run of the first full pass called for an RTL change: every miss found on the routed
layouts was traced to the flow (wire loads, fences, the clock tree, the scan output buffers and the sample
band's input buffers, `runs/routed-1.rst` to `runs/routed-3.rst`). The late changes come as ECOs.
The synthesized netlist has 24,361 cells and 0.479 mm2 of standard cells, scan flops included. The 46%
rule alone gives a die of 2,069.0 x 1,293.2 um; the macro arrangement binds and gives the outline, a die
of 2,606.88 x 1,629.18 um and a core of 2,587.68 x 1,614.06 um (`doc/floorplan.rst`).

## Running

The test command, also run by CI:

    make ci

It runs `signoff run signoff/hornbill_bma.toml --only lock,design,bench,coverage,mutants`, the
four-state reset check (`scripts/xcheck.sh`), synthesis, floorplan, power grid, global placement, scan
stitching, repair and detailed placement, the floorplan and scan check (`scripts/check_floorplan.tcl`) with
its bad-input test, and `signoff run --early` on the placed database. It took 10.7 minutes on a clean
clone of commit `9bb7ac7`.

The whole build, outside CI:

    make signoff

It builds every stage to the GDS (clock tree, routing, the ECO stage on the sign-off command's own
extraction, fill and KLayout streaming), runs `signoff run` on it, and then the project's own scripts:
the floorplan and scan check, the four-state reset check, the scan shift simulation through every chain
of the final netlist (`scripts/scan_shift.sh`) and the clock check on the sign-off extraction
(`scripts/clock_report.tcl`), each with its bad-input case. A stage folder other than `build/flow` is given
as `FLOW=`. The whole run of *routed-3* took 32 minutes at 14 cores, the routing stage 25 minutes and the
clock tree 8 minutes at 8 threads.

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
