# Hornbill-BMA

Hornbill-BMA is the bit-manipulation coprocessor on the transmit side of a multi-carrier
satellite-terminal baseband SoC. It takes blocks of bits from the DSP on a 64-bit AXI4-Stream,
scrambles, convolutionally encodes, punctures, extracts and inserts, or interleaves them, and returns
the result on a second 64-bit AXI4-Stream. Four 256x64 SRAM tables hold the masks and polynomials,
eight 512x32 two-port SRAMs form the two halves of the block interleaver, and a 32-bit AXI4-Lite port
reaches the tables and registers. A 144-bit sample bus crosses the block with two register stages.
The block is built flat in IHP SG13G2 as `hornbill_bma`, at 122.88 MHz.

![Routed block](doc/images/routed.png)

The picture is the routed layout of run *clean-5* (`runs/`), drawn by `scripts/layout_image.py` from
the final DEF (`make gds` writes it as `build/flow/reports/final.png`): interleaver banks on the west,
tables on the east, the extract/insert network (red) under the stream pins, the sample band along the
south edge. Filler cells are not drawn.

## Status

Release 1.0 holds two revisions of the same block: the **base**, and the **changed revision**, which adds
the two late changes as ECOs on the routed base (MSB-first packing, then the overrun flag). Both keep the
outline, pins, SRAMs and clock tree of the base.

Run *release-4* (`runs/release-4.rst`) rebuilt both revisions from a clean checkout of commit `fbd5725`
with an empty stage folder, in one uninterrupted `make -j3 -k signoff` followed by `make -j3 release` (1 hour
49 minutes), and gave **SIGNOFF PASS** on all three configurations with `make signoff`: the base
(`hornbill_bma`, 30 checks), the first change (`hornbill_bma-eco1`, 31 checks) and the changed revision
(`hornbill_bma-eco2`, 31 checks), and every project script passed on each. `signoff run --release` then gave
**SIGNOFF PASS** on each. Its routed databases are byte for byte those of run *release-3* (`runs/release-3.rst`,
commit `6b9b182`), and those of the base and the first change also those of run *rebuild-1*, so its figures
are those below, which runs *clean-5* (base) and *release-2* (`runs/release-2.rst`, commit `eec403f`, the
late changes) gave first. The commits after `fbd5725` record this run, in the README and `runs/`, and
correct documents; none changes RTL, constraints or flow.
`signoff/pending` holds one row of the project's own, the clock gating miss below, which no check of
`signoff` covers. The clock gating target is missed, so the block is not signed off.

| target (specification) | base | first change (eco1) | changed revision (eco2) |
|---|---|---|---|
| run and commit | *clean-5*, `8c24b26`; again in *release-1*, *release-2*, *release-3* and *release-4* (`fbd5725`) | *release-2*, `eec403f`; again in *release-1*, *release-3* and *release-4* | *release-2*, `eec403f`; again in *release-1*, *release-3* and *release-4* |
| verdict of `signoff run` | SIGNOFF PASS | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) |
| core clock 8.138 ns, setup in func (slow, typical, fast) | +0.195, +1.997, +2.834 ns | +0.110, +1.999, +2.834 ns | +0.105, +1.961, +2.833 ns |
| hold in func (slow, typical, fast) | +0.210, +0.159, +0.087 ns | +0.212, +0.162, +0.091 ns | +0.209, +0.130, +0.031 ns |
| scan shift 50 ns, setup and hold in shift (slow; fast) | +32.246; +0.087 ns | +30.422; +0.091 ns | +30.362; +0.031 ns |
| registers on port paths within 0.5 ns of the mean, at slow | 0.488 (core_clk), 0.486 (reg_clk) ns | 0.483 (core_clk), 0.487 (reg_clk) ns | 0.485 (core_clk), 0.476 (reg_clk) ns |
| clock-pin slew 150 ps at typical | 113.3 ps | 113.2 ps | 113.3 ps |
| electrical: Liberty slew, 300 fF, fanout 8 | no miss; largest 287.2 fF | no miss; largest 298.5 fF; slowest pin 2.471 of 2.507 ns at slow | no miss; largest 299.0 fF (`u_reg_port.overrun_reg/Q`) |
| SRAM clocks 0.9 ns early (own clock check) | 0.82 to 0.97 ns | 0.82 to 0.97 ns | 0.82 to 0.96 ns |
| latency: encode, puncture at most 7 cycles; sample bus exactly 2 | 4 (rate 1/3: 6), 6; 2 | 4 (6), 6; 2 | 4 (6), 6; 2 |
| 6,144-bit rate-1/2 encode, at most 6,144/W + 8 cycles | 199 at W = 32 (limit 200) | 199 | 199 |
| late change: cells added + moved at most 400 (`[frozen]`) | - | 238 added, 0 moved (34 removed, 8 resized, 893 nets rerouted) | 29 added, 0 moved (1 removed, 6 resized, 194 nets rerouted) |
| die at most 4,545,000 um2, outline 1.6:1 | 4,247,077 um2, 1.600:1 | same | same |
| static IR drop 3% per rail | 0.22% (2.61 mV) | 0.22% (2.61 mV) | 0.22% (2.61 mV) |
| DRC and LVS | 0 markers, 11 of 11 | 0 markers, 11 of 11 | 0 markers, 11 of 11 |
| clock gating throughout | miss: 1,088 of the 2,992 flop bits with a load enable are behind the 22 gates (`make clock_gating`) | same | same |
| full scan: chains within 10% | 8 chains, 575 or 576 flops on core_clk, 119 on reg_clk | 7 x 576 on core_clk, 120 on reg_clk | 576, 576, 576, 578, 576, 576, 576 on core_clk, 121 on reg_clk |
| power on the workload (not a limit) | 41.9 mW | 42.1 mW | 42.1 mW |

The base's other figures, unchanged by the late changes' targets: register clock 16.276 ns timed with
core_clk; uncertainty and port budgets in the SDC (sdc, constrained and exceptions pass); fanout 8 and
reg_clk within 0.15 ns of core_clk in both trees; 24,361 cells synthesized at W = 32 (22,139 at W = 16 in
run *ci-1*) and 34,372 placed instances by the command's count; die 2,606.88 x 1,629.18 um, core 2,587.68 x
1,614.06 um, 49.3% of the core by the flow's count, standard-cell density 18.4%; 22 clock gates. Bench
figures come from each run's bench check, which runs the RTL of that revision. Each run is described in
`runs/` (`runs/clean-5.rst`, `runs/release-1.rst`, `runs/release-2.rst`, `runs/release-3.rst`,
`runs/release-4.rst`, `runs/eco1-a.rst`, `runs/eco1-b.rst`, `runs/eco2-a.rst`).

The first change reverses the packer's word and spill as they leave, not each group before the rotate:
on the routed base the group reversal needed 394 cells and left the fill-pointer paths 0.501 ns (run
*eco1-a*), the output reversal 238 cells and 0.680 ns (run *eco1-b*), against 1.684 ns on the base
(*Plan*, section "Late changes").

Closed: the port-level specification (`doc/interface.rst`), the plan and review table (`doc/`), the full
RTL and the reference model, the bench of eleven runs (mutants 30 of 30 and 20 of 20 in control logic,
coverage 99.7% of lines and 99.4% of branches, all in CI), the four-state reset check, the floorplan and
placement with their check, the sample band's planned repeaters, the clock trees and the project's clock
check with the SRAM advance, routing, the ECO stage on the sign-off extraction, fill and GDS, DRC, LVS, IR
drop, setup and hold in both modes, the flow's timer aligned with the sign-off timer
(`runs/timer-alignment.rst`), the scan shift simulation through all eight chains; both late changes as
patches (`eco/`), their patched benches, coverage and mutants in CI, their ECO stages (`make eco1`, `make
eco2`) and sign-off configurations; the hand-off views of both revisions (`make views`, checked against
flat timing, `doc/integration.rst`); the slack of the paths between the two clocks and the pin skew that it
allows at each corner (`make crossing_slack`, *Integration notes*, section "Clocks", from run *release-3*);
release 1.0's release run, uninterrupted at one commit (run *release-2*), and its whole rebuild on a replaced
machine, again at the commit of its current documents (runs *release-3* and *release-4*).

Open:
- clock gating falls short of the specification's "throughout". The 22 gates clock 1,088 flop bits (the
  register port's table data and read data, the interleaver's gather, capture, chunk, buffer and group
  registers), and 1,904 flop bits with a load enable have no gate and hold their value through a multiplexer,
  among them the extract/insert counts, the sequencer's mask queue, the stream port's skid and beat
  registers and the tables' access copy. The counts come from `make clock_gating` on the RTL of each revision
  and are the same in all three, and the miss stands in `signoff/pending` as a row of the project's own, which
  no check of `signoff` covers. Gating these banks would change the frozen base RTL and need a new layout of
  the base and of both changes;
- margins that sign-off passes but that are thin: port skew at slow 0.488 ns (core_clk) and 0.486 ns
  (reg_clk) in the base, 0.483 and 0.487 ns (first) and 0.485 and 0.476 ns (second) in the changes, against 0.5 ns; the largest capacitance 298.5 fF of 300
  (`place10314/X`) in both changes; the slowest pin at slow 2.471 ns of 2.507 in the first change
  (`u_reg_port.eco1_368/B1`); hold at fast +0.031 ns and the largest capacitance 299.0 fF of 300 (`u_reg_port.overrun_reg/Q`) in the changed revision;
- each late change hangs its new `reg_clk` flop on a clock leaf with room, which lies far from the flop's
  logic (the first change's `CONTROL` flop 995 um from its leaf buffer, the second's `STATUS` flop on the
  base's clock slew buffer net, 1,284 um away), so their data nets run about 1,200 um; the `STATUS` flop's data net
  caused the second slew miss of run *eco2-a*, which the second change's repair rounds mend. Placing new flops beside their
  logic on a nearby leaf is not done;
- the repeated repair rounds run on the second change only; the first change passed `signoff run` without them;
- the kit's antenna deck (`antenna.drc`, which `signoff` does not run), run outside the flow on the GDS of the base
  (run *clean-5*) and of the changed revision (run *release-1*), both as run *release-2* rebuilt them, marks four sample-bus inputs (`smp_in[15]`, `[27]`, `[51]`, `[63]`): each
  runs about 107 um on Metal3 from its pin to a hold delay cell (`sg13g2_dlygate4sd3_1`) with no diode in
  the block, at a cumulative ratio of 202.0 to 204.7 against 200. A copy of the deck that counts a diode
  only from the layer where it joins adds one internal net (`net10958`, 200.2). `signoff`'s antenna check
  (OpenROAD's `check_antennas`) passes both revisions. The chip is asked to protect every input net
  (`doc/integration.rst`); diodes beside the block's inputs are not placed.

## RTL freeze

The RTL is frozen at commit `82f5881`, the commit of run *routed-3*. Its files have not changed since
`2522e09`, and no run of the first full pass called for an RTL change: every miss found on the routed
layouts was traced to the flow (wire loads, fences, the clock tree, the scan output buffers and the sample
band's input buffers, `runs/routed-1.rst` to `runs/routed-3.rst`). Runs *routed-4* to *clean-5* changed
the flow and constraints only, and their misses were traced to them as well. The late changes come as
patches and ECOs (`eco/`).
The synthesized netlist has 24,361 cells and 0.479 mm2 of standard cells, scan flops included, and the
twelve SRAMs take 1.578 mm2. Counted as the flow counts utilization (every instance over the core), 46%
allows a die of up to 4,545,000 um2; the macro arrangement gives the outline, a die of 2,606.88 x 1,629.18
um and a core of 2,587.68 x 1,614.06 um, at 49.3% (`doc/plan.rst`, `doc/floorplan.rst`).

## Running

The test command, also run by CI:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the design and on each late change's
patched tree (`make function`, `function_eco1`, `function_eco2`), the four-state reset check
(`scripts/xcheck.sh`), the count of gated and ungated flop bits on each revision (`make clock_gating`,
`scripts/clock_gating.py`) with its test, synthesis, floorplan, power grid, global placement, scan stitching, repair and
detailed placement, the floorplan and scan check (`scripts/check_floorplan.tcl`) with its bad-input test,
and `signoff run --early` on the placed database. It took 6.5 minutes (391 s) on a clean clone of commit `fbd5725`, with an empty HOME.

The whole build, outside CI:

    make -j3 -k signoff

It builds the base to the GDS (synthesis, floorplan, placement, scan, clock tree, routing, the ECO stage on
the sign-off command's own extraction, fill and KLayout streaming), then each late change on its
predecessor's routed database (`make eco1`, `make eco2`: the patched tree, its synthesis, the patch of the
routed database by `scripts/eco_patch.py`, incremental routing, repair on the sign-off extraction, fill
and GDS), and runs `signoff run` on each of the three configurations (`signoff/hornbill_bma.toml`,
`hornbill_bma_eco1.toml`, `hornbill_bma_eco2.toml`) as its GDS is ready. After each run come the
project's own scripts on that revision: the floorplan and scan check (`scripts/check_floorplan.tcl`), the
four-state reset check, the scan shift simulation through every chain of the final netlist
(`scripts/scan_shift.sh`), the clock check on the sign-off extraction (`scripts/clock_report.tcl`), each
with its bad-input case, the path report (`scripts/path_report.tcl`) and the slack of the paths between
the two clocks at each corner (`scripts/crossing_slack.tcl`). The target fails while any check
or script fails. `make signoff SIGNOFF_ARGS=--record` writes each configuration's rows of
`runs/signoff.csv`, against which the command's record check holds later runs, and `make -j3 release` then
runs `signoff run --release` on each configuration (`make release_base`, `release_eco1` and `release_eco2`
run one each). In run *release-2* the base took 1 hour 26 minutes to its GDS (routing 43 minutes, ECO
stage 25), the first change 35 minutes after it (patch and change stage 10 minutes, repair 24) and the second
change 1 hour 10 minutes after the first with its four repair rounds; each `signoff run` took 53 to 62 minutes,
most of it DRC (52 to 61 minutes), and each `--release` run 16 to 21 minutes; the whole release run, 4 hours 40 minutes, with
the three configurations side by side as their GDS was ready (`runs/release-2.rst`).
On the machine of run *release-4* the same whole build took 1 hour 49 minutes: the base 34 minutes to its
GDS, the late changes 14 and 26 minutes after it, each `signoff run` 22 to 23 minutes, nearly all of it DRC,
and the three `--release` runs 9 minutes side by side (`runs/release-4.rst`).

The hand-off views (GDS, abstract LEF, Liberty at each corner, netlist, SPEF at each corner, SDC of each
mode, routed database) are built by `make views` into `build/views/`, and `make views_check` compares each
Liberty view's port figures with flat timing at its corner (`doc/integration.rst`); `make views
VIEWS_REVISIONS="base eco2"` adds the changed revision. The late changes' patched trees are built by
`scripts/eco_tree.sh`.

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
