# Hornbill-BMA

Hornbill-BMA is the bit-manipulation coprocessor on the transmit side of a multi-carrier
satellite-terminal baseband SoC. It takes blocks of bits from the DSP on a 64-bit AXI4-Stream,
scrambles, convolutionally encodes, punctures, extracts and inserts, or interleaves them, and returns
the result on a second 64-bit AXI4-Stream. Four 256x64 SRAM tables hold the masks and polynomials,
eight 512x32 two-port SRAMs form the two halves of the block interleaver, and a 32-bit AXI4-Lite port
reaches the tables and registers. A 144-bit sample bus crosses the block with two register stages.
The block is built flat in IHP SG13G2 as `hornbill_bma`, at 122.88 MHz.

![Routed block](doc/images/routed.png)

The picture is the routed layout of run *routed-7* (`runs/`), drawn by `scripts/layout_image.py` from
the final DEF (`make gds` writes it as `build/flow/reports/final.png`): interleaver banks on the west,
tables on the east, the extract/insert network (red) under the stream pins, the sample band along the
south edge. Filler cells are not drawn.

## Status

The design is **not signed off**. The RTL is frozen (see below). Every stage from synthesis to GDS runs
under make, and a whole `signoff run` judged the routed full-size layout of run *routed-7*: SIGNOFF
OPEN, 28 checks passed and electrical open, on three capacitance misses of up to 3.5%. Setup and
hold are met in both modes at every corner, and the clock checks (tree, port skew, clock slew) pass.
Each failing check stands in `signoff/pending` with its figure, and so does the project's clock check,
which still finds four SRAMs' clock pins short of the plan's advance. Run *routed-7* was built by
`make signoff` from a clean checkout of commit `e331dc3` up to detailed routing, and its ECO stage, fill
and GDS by make at commit `5c5ea6b` (`runs/routed-7.rst`). `runs/signoff.csv` holds its figures.

| target (specification) | measured | run |
|---|---|---|
| core clock 8.138 ns, setup in func (slow, typical, fast) | +0.107, +2.014, +2.830 ns | routed-7 |
| hold in func (slow, typical, fast) | +0.160, +0.081, +0.037 ns (the fast figure on an output, m_axis_tdata[31]) | routed-7 |
| scan shift 50 ns, setup in shift (slow, typical, fast) | +32.265, +35.400, +37.113 ns | routed-7 |
| hold in shift (slow, typical, fast) | +0.160, +0.081, +0.037 ns | routed-7 |
| register clock 16.276 ns | timed with core_clk in func; its paths are inside the func figures above | routed-7 |
| uncertainty 250 ps setup, 50 ps hold; port budgets | in the SDC; sdc, constrained and exceptions checks pass | routed-7 |
| clock trees: fanout 8, reg_clk balanced, SRAM clocks 0.9 ns early | fanout 8 and reg_clk within 0.15 ns of core_clk met; SRAM clocks 0.71 to 0.93 ns early on the sign-off extraction, four SRAMs under 0.75 ns (own clock check, open) | routed-7 |
| registers on port paths within 0.5 ns of the mean | met (clocks check) | routed-7 |
| clock-pin slew 150 ps at typical | met (clocks check) | routed-7 |
| electrical: Liberty slew, capacitance, fanout 8 | no slew or fanout miss; 3 capacitance misses, worst 620.8 fF against 600 fF (open) | routed-7 |
| latency, encode and puncture, at most 7 cycles | encode 4 (rate 1/3: 6), puncture 6 | routed-7 |
| sample-bus latency exactly 2 cycles | 2 | routed-7 |
| 6,144-bit rate-1/2 encode, at most 6,144/W + 8 cycles | 199 at W = 32 (limit 200) | routed-7 |
| about 31,000 cells, W from 16 to 32 | 24,361 synthesized at W = 32 (22,139 at W = 16 in run ci-1); 34,430 placed instances by the command's count | routed-7 |
| outline 1.6:1, long east-west | 1.600:1, die 2,606.88 x 1,629.18 um, core 2,587.68 x 1,614.06 um | routed-7 |
| 46% starting utilization | 20.7% of the core less macros at placement, set by the macro arrangement (open) | routed-7 |
| static IR drop 3% per rail | VDD 2.70 mV (0.23%), VSS 2.60 mV (0.22%), fed where the chip's straps are assumed to cross | routed-7 |
| DRC and LVS | 0 DRC markers, LVS 11 of 11 items | routed-7 |
| full scan, clock gating | 8 chains (7 on core_clk, 575 or 576 flops; 1 on reg_clk, 119), shift simulation passes; 22 clock gates | routed-7 |
| power on the workload | 42.1 mW (not a limit) | routed-7 |

Bench figures come from the whole run's bench check, which runs the RTL. Each run is described in
`runs/`.

Closed: the port-level specification (`doc/interface.rst`), the plan and review table (`doc/`), the full
RTL and the reference model, the bench of eleven runs (mutants 30 of 30 and 20 of 20 in control logic,
coverage 99.7% of lines and 99.4% of branches, all in CI), the four-state reset check, the floorplan and
placement with their check, the clock trees (the command's clocks check passes) and the project's clock
check (its SRAM advance is open), routing, the ECO stage on the sign-off extraction, fill and GDS, DRC,
LVS, IR drop, setup and hold in both modes, the scan shift simulation through all eight chains, and the
`make signoff` target, which rebuilt run *routed-3* from a clean checkout with every stage database
byte-identical (run *clean-1*).

Open:
- three capacitance misses of up to 3.5% (a sample-band first stage driving its 2.4 mm run, two
  interleaver capture flops); the ECO stage has no electrical repair, since `repair_design` there made
  timing worse in run *routed-5*;
- the SRAM clock advance, 0.71 to 0.93 ns on the sign-off extraction against the plan's 0.90 +/- 0.15 ns
  (`make clock_check`);
- utilization 20.7% against 46%, set by the macro arrangement;
- a whole `make signoff` from a clean checkout of the current flow: run *clean-2* was stopped in its
  ECO stage, and the ECO stage and later were rebuilt by make in a copy of its stage folder;
- the two late changes (MSB-first packing and the overrun flag).

Each of the first three stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit `82f5881`, the commit of run *routed-3*. Its files have not changed since
`2522e09`, and no run of the first full pass called for an RTL change: every miss found on the routed
layouts was traced to the flow (wire loads, fences, the clock tree, the scan output buffers and the sample
band's input buffers, `runs/routed-1.rst` to `runs/routed-3.rst`). Runs *routed-4* to *routed-7* changed
the flow only, and their misses were traced to it as well. The late changes come as ECOs.
The synthesized netlist has 24,361 cells and 0.479 mm2 of standard cells, scan flops included. The 46%
rule alone gives a die of 2,069.0 x 1,293.2 um; the macro arrangement binds and gives the outline, a die
of 2,606.88 x 1,629.18 um and a core of 2,587.68 x 1,614.06 um (`doc/floorplan.rst`).

## Running

The test command, also run by CI:

    make ci

It runs `signoff run signoff/hornbill_bma.toml --only lock,design,bench,coverage,mutants`, the
four-state reset check (`scripts/xcheck.sh`), synthesis, floorplan, power grid, global placement, scan
stitching, repair and detailed placement, the floorplan and scan check (`scripts/check_floorplan.tcl`) with
its bad-input test, and `signoff run --early` on the placed database. It took 12.6 minutes on a clean
clone of commit `e331dc3`, with an empty HOME, while other runs shared the machine.

The whole build, outside CI:

    make signoff

It builds every stage to the GDS (clock tree, routing, the ECO stage on the sign-off command's own
extraction, fill and KLayout streaming), runs `signoff run` on it, and then the project's own scripts:
the floorplan and scan check, the four-state reset check, the scan shift simulation through every chain
of the final netlist (`scripts/scan_shift.sh`) and the clock check on the sign-off extraction
(`scripts/clock_report.tcl`), each with its bad-input case. A stage folder other than `build/flow` is given
as `FLOW=`. From a clean checkout of commit `eade133` it took 102 minutes at the Makefile's 8 threads a
stage (run *clean-1*); the whole `signoff run` of *routed-7* took 38 minutes at 14 cores, and in run
*clean-2* the routing stage took 23.5 minutes and the clock tree 7.6 at 8 threads. The target fails
while any check or script fails, as it does now. `signoff run --record` writes `runs/signoff.csv`,
against which the command's record check holds later runs.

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
