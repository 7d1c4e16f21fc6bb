SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# abc can hang on a long TMPDIR when no terminal is attached
export TMPDIR := /tmp

FLOW ?= build/flow
SIGNOFF_OUT ?= build/signoff
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs
THREADS := 8
# each sign-off run's parallel checks: make -j3 signoff runs up to three of them beside an ECO build
SIGNOFF_CORES ?= 6
OPENROAD := openroad -no_init -exit -threads $(THREADS)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TIMING := flow/timing.tcl constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: all synth floorplan pdn place scan place_detail cts route eco finish gds check check_bad early function xcheck clock_gating clock_gating_test scan_shift scan_shift_bad clock_check clock_check_bad path_report crossing_slack ci power_sources signoff signoff_base release release_base release_eco1 release_eco2 clean FORCE

all: place_detail

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb
scan: $(FLOW)/4_scan.odb
place_detail: $(FLOW)/4_placed.odb
cts: $(FLOW)/5_cts.odb
route: $(FLOW)/6_route.odb
eco: $(FLOW)/6_eco.odb
finish: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds

# each stage hashes its inputs into a record beside its output, and is redone only when that record changes

# synthesis
$(FLOW)/1_synth.inputs: FORCE
	scripts/inputs.sh $@ design.json $(RTL) flow/synth.tcl flow/scan_flop.v

$(FLOW)/1_synth.v: $(FLOW)/1_synth.inputs
	scripts/stage.sh $(LOGS)/1_synth.log \
	  env IN=design.json OUT=$@ REPORTS=$(REPORTS) yosys -c flow/synth.tcl
	cat $(REPORTS)/synth_cells.txt

# floorplan and power grid
$(FLOW)/2_floorplan.inputs: $(FLOW)/1_synth.v FORCE
	scripts/inputs.sh $@ $(FLOW)/1_synth.v flow/floorplan.tcl

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.inputs
	scripts/stage.sh $(LOGS)/2_floorplan.log \
	  env IN=$(FLOW)/1_synth.v OUT=$@ $(OPENROAD) flow/floorplan.tcl

$(FLOW)/3_pdn.inputs: $(FLOW)/2_floorplan.odb FORCE
	scripts/inputs.sh $@ $(FLOW)/2_floorplan.odb flow/pdn.tcl

$(FLOW)/3_pdn.odb: $(FLOW)/3_pdn.inputs
	scripts/stage.sh $(LOGS)/3_pdn.log \
	  env IN=$(FLOW)/2_floorplan.odb OUT=$@ $(OPENROAD) flow/pdn.tcl

# global placement, scan chains, then repair and detailed placement
$(FLOW)/4_place.inputs: $(FLOW)/3_pdn.odb FORCE
	scripts/inputs.sh $@ $(FLOW)/3_pdn.odb flow/place.tcl $(TIMING)

$(FLOW)/4_place.odb: $(FLOW)/4_place.inputs
	scripts/stage.sh $(LOGS)/4_place.log \
	  env IN=$(FLOW)/3_pdn.odb OUT=$@ $(OPENROAD) flow/place.tcl

$(FLOW)/4_scan.inputs: $(FLOW)/4_place.odb FORCE
	scripts/inputs.sh $@ $(FLOW)/4_place.odb flow/scan.tcl

$(FLOW)/4_scan.odb: $(FLOW)/4_scan.inputs
	scripts/stage.sh $(LOGS)/4_scan.log \
	  env IN=$(FLOW)/4_place.odb OUT=$@ CHAINS=$(FLOW)/4_scan_chains.txt $(OPENROAD) flow/scan.tcl

$(FLOW)/4_placed.inputs: $(FLOW)/4_scan.odb FORCE
	scripts/inputs.sh $@ $(FLOW)/4_scan.odb flow/place_detail.tcl flow/check_mode.tcl scripts/layout_image.py $(TIMING)

$(FLOW)/4_placed.odb: $(FLOW)/4_placed.inputs
	scripts/stage.sh $(LOGS)/4_placed.log \
	  env IN=$(FLOW)/4_scan.odb OUT=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/place_detail.tcl
	scripts/stage.sh $(LOGS)/4_placed_shift.log \
	  env IN=$@ MODE=shift $(OPENROAD) flow/check_mode.tcl
	scripts/stage.sh $(LOGS)/4_placed_image.log \
	  klayout -zz -r scripts/layout_image.py -rd source=$(FLOW)/4_placed.def -rd target=$(REPORTS)/place.png
	sed -n '/Final congestion report/,/^Total/p' $(LOGS)/4_placed.log > $(REPORTS)/place_congestion.txt
	cat $(REPORTS)/place_congestion.txt

# clock tree
$(FLOW)/5_cts.inputs: $(FLOW)/4_placed.odb FORCE
	scripts/inputs.sh $@ $(FLOW)/4_placed.odb flow/cts.tcl scripts/clock_report.tcl $(TIMING)

$(FLOW)/5_cts.odb: $(FLOW)/5_cts.inputs
	scripts/stage.sh $(LOGS)/5_cts.log \
	  env IN=$(FLOW)/4_placed.odb OUT=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/cts.tcl

# global route, antenna repair and detailed route
$(FLOW)/6_route.inputs: $(FLOW)/5_cts.odb FORCE
	scripts/inputs.sh $@ $(FLOW)/5_cts.odb flow/route.tcl $(TIMING)

$(FLOW)/6_route.odb: $(FLOW)/6_route.inputs
	scripts/stage.sh $(LOGS)/6_route.log \
	  env IN=$(FLOW)/5_cts.odb OUT=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/route.tcl
	sed -n '/Final congestion report/,/^Total/p' $(LOGS)/6_route.log > $(REPORTS)/route_congestion.txt
	cat $(REPORTS)/route_congestion.txt
	grep -e '^antenna diodes' -e '^router violations' $(LOGS)/6_route.log

# last timing repair on the routed database, with the parasitics that the sign-off command extracts from it
$(FLOW)/6_eco.inputs: $(FLOW)/6_route.odb FORCE
	scripts/inputs.sh $@ $(FLOW)/6_route.odb flow/eco.tcl $(TIMING)

$(FLOW)/6_eco.odb: $(FLOW)/6_eco.inputs
	signoff run signoff/hornbill_bma.toml -D flow=$(FLOW) -D stage=6_route --only parasitics --out $(FLOW)/eco_parasitics
	scripts/stage.sh $(LOGS)/6_eco.log \
	  env IN=$(FLOW)/6_route.odb OUT=$@ REPORTS=$(REPORTS) PARASITICS=$(FLOW)/eco_parasitics/parasitics $(OPENROAD) flow/eco.tcl
	grep -e '^before:' -e '^eco:' -e '^router violations' $(LOGS)/6_eco.log

# filler cells, then the GDS with the kit's cells and SRAMs merged in
$(FLOW)/6_final.inputs: $(FLOW)/6_eco.odb FORCE
	scripts/inputs.sh $@ $(FLOW)/6_eco.odb flow/finish.tcl

$(FLOW)/6_final.odb: $(FLOW)/6_final.inputs
	scripts/stage.sh $(LOGS)/6_final.log \
	  env IN=$(FLOW)/6_eco.odb OUT=$@ $(OPENROAD) flow/finish.tcl

$(FLOW)/6_final_gds.inputs: $(FLOW)/6_final.odb FORCE
	scripts/inputs.sh $@ $(FLOW)/6_final.def scripts/stream_gds.py

$(FLOW)/6_final.gds: $(FLOW)/6_final_gds.inputs
	scripts/stage.sh $(LOGS)/6_final_gds.log \
	  klayout -zz -r scripts/stream_gds.py -rd source=$(FLOW)/6_final.def -rd target=$@
	scripts/stage.sh $(LOGS)/6_final_image.log \
	  klayout -zz -r scripts/layout_image.py -rd source=$(FLOW)/6_final.def -rd target=$(REPORTS)/final.png

# checks on the placed design
check: $(FLOW)/4_placed.odb
	scripts/stage.sh $(LOGS)/check_floorplan.log \
	  env IN=$(FLOW)/4_placed.odb CHAINS=$(FLOW)/4_scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl

# the check must also fail on a placed database with a macro turned R180, and on one whose die is larger
# than the 46% outline
check_bad: $(FLOW)/4_placed.odb
	tests/cases/check_floorplan_bad.sh $(FLOW)/4_placed.odb $(FLOW)/4_scan_chains.txt

early: $(FLOW)/4_placed.odb
	signoff run signoff/hornbill_bma.toml -D flow=$(FLOW) --early $(FLOW)/4_placed.odb --out $(SIGNOFF_OUT)/hornbill_bma.early

# bench, coverage and mutants on the RTL, and the four-state reset check
function:
	signoff run signoff/hornbill_bma.toml -D flow=$(FLOW) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/hornbill_bma.function

xcheck:
	XCHECK_DIR=build/xcheck scripts/xcheck.sh

# flop bits behind a clock gate, and enabled banks that no gate serves, in the base and both changes
clock_gating:
	python3 scripts/clock_gating.py .
	for change in eco1 eco2; do \
	  scripts/eco_tree.sh $$change build/clock_gating/$$change > /dev/null && \
	  python3 scripts/clock_gating.py build/clock_gating/$$change || exit 1; \
	done

clock_gating_test:
	tests/cases/clock_gating_test.sh

# scan shift through every chain of the final layout, and the same check on broken chains
scan_shift: $(FLOW)/6_final.odb
	SCAN_SHIFT_DIR=build/scan_shift CHAINS=$(FLOW)/4_scan_chains.txt scripts/scan_shift.sh $(FLOW)/6_final.odb

scan_shift_bad: $(FLOW)/6_final.odb
	CHAINS=$(FLOW)/4_scan_chains.txt tests/cases/scan_shift_bad.sh $(FLOW)/6_final.odb

# clock targets of the plan on the final database, with the parasitics of the last sign-off run, and the
# same script failing on the placed database, which has no tree
clock_check: $(FLOW)/6_final.odb
	scripts/stage.sh $(LOGS)/clock_check.log \
	  env IN=$(FLOW)/6_final.odb PARASITICS=$(SIGNOFF_OUT)/hornbill_bma/parasitics $(OPENROAD) scripts/clock_report.tcl
	sed -n '/^clock targets/,$$p' $(LOGS)/clock_check.log

# worst setup paths by group, the packer's loop and the sample band, on the parasitics of the last sign-off run
path_report: $(FLOW)/6_final.odb
	scripts/stage.sh $(LOGS)/path_report.log \
	  env IN=$(FLOW)/6_final.odb PARASITICS=$(SIGNOFF_OUT)/hornbill_bma/parasitics $(OPENROAD) scripts/path_report.tcl
	sed -n '/^20 worst setup paths/,$$p' $(LOGS)/path_report.log | tee $(REPORTS)/path_report.txt

# worst slack of the paths between the two clocks at each corner, and the pin skew that it allows
CROSSING_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
crossing_slack: $(FLOW)/6_final.odb
	for corner in $(CROSSING_CORNERS); do \
	  scripts/stage.sh $(LOGS)/crossing_slack_$$corner.log \
	    env IN=$(FLOW)/6_final.odb PARASITICS=$(SIGNOFF_OUT)/hornbill_bma/parasitics CORNER=$$corner \
	    $(OPENROAD) scripts/crossing_slack.tcl || exit 1; \
	done
	grep -h -e '^crossing' -e '^skew' $(foreach corner,$(CROSSING_CORNERS),$(LOGS)/crossing_slack_$(corner).log) \
	  | tee $(REPORTS)/crossing_slack.txt

clock_check_bad: $(FLOW)/4_placed.odb
	tests/cases/clock_check_bad.sh $(FLOW)/4_placed.odb

ci: function function_eco1 function_eco2 xcheck clock_gating clock_gating_test place_detail check check_bad early

# feed points for the drop analysis, where the chip's straps are assumed to cross the supply pins
power_sources: $(FLOW)/3_pdn.odb
	env IN=$(FLOW)/3_pdn.odb OUT=signoff/hornbill_bma_power.toml $(OPENROAD) scripts/power_sources.tcl

# whole sign-off, outside CI (SIGNOFF_ARGS=--record rewrites each configuration's rows of runs/signoff.csv
# from its run). the base and both late changes are built to GDS, every check of the command runs on each
# configuration, and then the project's own scripts on each. a failure does not stop the others, but it
# fails the target. make -j3 -k signoff runs the three configurations side by side as their GDS is ready.
signoff: signoff_base eco1_signoff eco2_signoff

signoff_base: $(FLOW)/6_final.gds
	status=0; \
	signoff run signoff/hornbill_bma.toml -D flow=$(FLOW) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/hornbill_bma || status=1; \
	$(MAKE) check || status=1; \
	$(MAKE) check_bad || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) scan_shift || status=1; \
	$(MAKE) scan_shift_bad || status=1; \
	$(MAKE) clock_check || status=1; \
	$(MAKE) clock_check_bad || status=1; \
	$(MAKE) path_report || status=1; \
	$(MAKE) crossing_slack || status=1; \
	exit $$status

# the release bars on each configuration, after make signoff: nothing may be open
release: release_base release_eco1 release_eco2

release_base:
	signoff run signoff/hornbill_bma.toml -D flow=$(FLOW) -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release/hornbill_bma

release_eco1:
	signoff run signoff/hornbill_bma_eco1.toml -D flow=$(ECO1) -D start=$(FLOW)/6_final.odb -j $(SIGNOFF_CORES) --release \
	  --out $(SIGNOFF_OUT)/release/hornbill_bma_eco1

release_eco2:
	signoff run signoff/hornbill_bma_eco2.toml -D flow=$(ECO2) -D start=$(ECO1)/6_final.odb -j $(SIGNOFF_CORES) --release \
	  --out $(SIGNOFF_OUT)/release/hornbill_bma_eco2

clean:
	rm -rf $(FLOW)

include eco/eco.mk
include eco/eco_function.mk
include views.mk
