# late changes
# each change is a copy of the tree with its patches from eco/ applied, synthesized as the base is, and
# patched into its predecessor's routed database: eco1 into the base, eco2 into eco1

ECO1 ?= build/eco1
ECO2 ?= build/eco2
ECO_OPENROAD := openroad -no_init -exit -threads $(THREADS)
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_VIEWS := --liberty $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lef $(ECO_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
ECO_SOURCES = $(shell git ls-files --cached --others --exclude-standard | grep -v '^build')
ECO_FOLDERS := $(ECO1) $(ECO2)

# the first change's RTL reverses the packer's word and spill as they leave, which the patch builds as
# multiplexers on the routed datapath's outputs with the new order flop as select
$(ECO1)/%: change := eco1
$(ECO1)/%: before := $(FLOW)
$(ECO1)/%: patch_options := --reverse-output u_packer.fill_msb_first_reg
$(ECO2)/%: change := eco2
$(ECO2)/%: before := $(ECO1)
$(ECO2)/%: patch_options :=

.PHONY: eco1 eco2 eco1_check eco2_check eco1_scan_shift eco2_scan_shift eco1_xcheck eco2_xcheck \
  eco1_clock_check eco2_clock_check eco1_path_report eco2_path_report eco1_crossing_slack eco2_crossing_slack eco1_signoff eco2_signoff

eco1: $(ECO1)/6_final.gds
eco2: $(ECO2)/6_final.gds

# patched tree, and its design description with the paths taken from the project's root
$(addsuffix /tree.inputs,$(ECO_FOLDERS)): FORCE
	scripts/inputs.sh $@ $(ECO_SOURCES)

$(addsuffix /design.json,$(ECO_FOLDERS)): %/design.json: %/tree.inputs
	scripts/eco_tree.sh $(change) $*/tree
	python3 scripts/eco_design.py $*/tree $@

# synthesis of the patched RTL, by the tree's own script
$(addsuffix /1_synth.inputs,$(ECO_FOLDERS)): %/1_synth.inputs: %/design.json FORCE
	scripts/inputs.sh $@ $*/design.json $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $*/design.json) \
	  $*/tree/flow/synth.tcl $*/tree/flow/scan_flop.v

$(addsuffix /1_synth.v,$(ECO_FOLDERS)): %/1_synth.v: %/1_synth.inputs
	scripts/stage.sh $*/logs/1_synth.log \
	  env -C $*/tree IN=design.json OUT=$(abspath $@) REPORTS=$(abspath $*/reports) yosys -c flow/synth.tcl
	cat $*/reports/synth_cells.txt

# the difference to the predecessor's routed database, patched in, placed and routed
$(ECO1)/6_change.inputs: $(FLOW)/6_final.odb
$(ECO2)/6_change.inputs: $(ECO1)/6_final.odb

$(addsuffix /6_change.inputs,$(ECO_FOLDERS)): %/6_change.inputs: %/1_synth.v FORCE
	scripts/inputs.sh $@ $(before)/6_final.odb $(before)/6_final.def $(before)/4_scan_chains.txt $*/1_synth.v \
	  scripts/eco_patch.py flow/change.tcl flow/change_common.tcl

$(addsuffix /6_change.odb,$(ECO_FOLDERS)): %/6_change.odb: %/6_change.inputs
	mkdir -p $*/reports
	scripts/stage.sh $*/logs/6_patch.log \
	  env PYTHONHASHSEED=0 python3 scripts/eco_patch.py --def $(before)/6_final.def --netlist $*/1_synth.v --chains $(before)/4_scan_chains.txt \
	  --prefix $(change) $(patch_options) --patch $*/patch.tcl --new-chains $*/4_scan_chains.txt \
	  --summary $*/reports/patch.txt $(ECO_VIEWS)
	grep -v '^  ' $*/reports/patch.txt
	scripts/stage.sh $*/logs/6_change.log \
	  env IN=$(before)/6_final.odb OUT=$@ REPORTS=$*/reports PATCH=$*/patch.tcl $(ECO_OPENROAD) flow/change.tcl
	grep -e '^change:' -e '^router violations' $*/logs/6_change.log

# hold and electrical repair on the sign-off extraction of the changed layout, where the cells that the
# patch added may move again
$(addsuffix /6_eco.inputs,$(ECO_FOLDERS)): %/6_eco.inputs: %/6_change.odb FORCE
	scripts/inputs.sh $@ $*/6_change.odb $*/patch.tcl flow/change_repair.tcl flow/change_common.tcl $(TIMING)

$(addsuffix /6_eco.odb,$(ECO_FOLDERS)): %/6_eco.odb: %/6_eco.inputs
	signoff run signoff/hornbill_bma_$(change).toml -D flow=$* -D start=$(before)/6_final.odb -D stage=6_change \
	  --only parasitics --out $*/eco_parasitics
	scripts/stage.sh $*/logs/6_eco.log \
	  env IN=$*/6_change.odb OUT=$@ REPORTS=$*/reports PARASITICS=$*/eco_parasitics/parasitics PATCH=$*/patch.tcl CHANGE=$(change) \
	  $(ECO_OPENROAD) flow/change_repair.tcl
	grep -e '^before:' -e '^repair' -e '^router violations' $*/logs/6_eco.log

# the second change repairs again, by the same script on the extraction of each repaired layout, until an
# extraction shows nothing to repair (at most three more rounds): in run eco2-a the antenna diodes of the
# repair's routing took a first-change gate's output over the slew limit at slow (2.61 ns of 2.51), and the
# second round's legalization and routing took a 1,200 um net of the change to 3.01 ns, each after the
# round had measured it within. each round's buffers are named after it. the first change's routed
# database showed no such miss and was signed off without these rounds.
$(ECO1)/%: repaired := 6_eco
$(ECO2)/%: repaired := 6_eco_rounds

$(ECO2)/6_eco_rounds.inputs: $(ECO2)/6_eco.odb FORCE
	scripts/inputs.sh $@ $(ECO2)/6_eco.odb $(ECO2)/patch.tcl flow/change_repair.tcl flow/change_common.tcl $(TIMING)

$(ECO2)/6_eco_rounds.odb: $(ECO2)/6_eco_rounds.inputs
	cp $(ECO2)/6_eco.odb $(ECO2)/6_eco_r1.odb
	last=1; \
	for round in 2 3 4; do \
	  signoff run signoff/hornbill_bma_$(change).toml -D flow=$(ECO2) -D start=$(before)/6_final.odb -D stage=6_eco_r$$last \
	    --only parasitics --out $(ECO2)/eco_parasitics_r$$round; \
	  scripts/stage.sh $(ECO2)/logs/6_eco_r$$round.log \
	    env IN=$(ECO2)/6_eco_r$$last.odb OUT=$(ECO2)/6_eco_r$$round.odb REPORTS=$(ECO2)/reports \
	    PARASITICS=$(ECO2)/eco_parasitics_r$$round/parasitics PATCH=$(ECO2)/patch.tcl CHANGE=$(change)_round$$round \
	    $(ECO_OPENROAD) flow/change_repair.tcl; \
	  grep -e '^before:' -e '^repair' -e '^router violations' $(ECO2)/logs/6_eco_r$$round.log; \
	  last=$$round; \
	  if ! grep -q '^repair: setup' $(ECO2)/logs/6_eco_r$$round.log; then break; fi; \
	done; \
	echo "repair rounds: $$last"; \
	cp $(ECO2)/6_eco_r$$last.odb $@

# filler cells and the GDS, by the base's scripts
$(ECO2)/6_final.inputs: $(ECO2)/6_eco_rounds.odb

$(addsuffix /6_final.inputs,$(ECO_FOLDERS)): %/6_final.inputs: %/6_eco.odb FORCE
	scripts/inputs.sh $@ $*/$(repaired).odb flow/finish.tcl

$(addsuffix /6_final.odb,$(ECO_FOLDERS)): %/6_final.odb: %/6_final.inputs
	scripts/stage.sh $*/logs/6_final.log \
	  env IN=$*/$(repaired).odb OUT=$@ $(ECO_OPENROAD) flow/finish.tcl

$(addsuffix /6_final_gds.inputs,$(ECO_FOLDERS)): %/6_final_gds.inputs: %/6_final.odb FORCE
	scripts/inputs.sh $@ $*/6_final.def scripts/stream_gds.py

$(addsuffix /6_final.gds,$(ECO_FOLDERS)): %/6_final.gds: %/6_final_gds.inputs
	scripts/stage.sh $*/logs/6_final_gds.log \
	  klayout -zz -r scripts/stream_gds.py -rd source=$*/6_final.def -rd target=$@

# the project's own checks on each change: floorplan and chains, scan shift through every chain, the
# four-state reset check of the patched RTL, and the clock targets on the parasitics of the change's
# last sign-off run
eco1_check eco1_scan_shift eco1_clock_check eco1_path_report: $(ECO1)/6_final.odb
eco2_check eco2_scan_shift eco2_clock_check eco2_path_report: $(ECO2)/6_final.odb
eco1_check eco1_scan_shift eco1_xcheck eco1_clock_check eco1_path_report eco1_signoff: folder := $(ECO1)
eco2_check eco2_scan_shift eco2_xcheck eco2_clock_check eco2_path_report eco2_signoff: folder := $(ECO2)
eco1_check: before_chains := $(FLOW)/4_scan_chains.txt
eco2_check: before_chains := $(ECO1)/4_scan_chains.txt
eco1_check eco1_scan_shift eco1_xcheck eco1_clock_check eco1_path_report eco1_signoff: change := eco1
eco2_check eco2_scan_shift eco2_xcheck eco2_clock_check eco2_path_report eco2_signoff: change := eco2

eco1_check eco2_check:
	scripts/stage.sh $(folder)/logs/check_floorplan.log \
	  env IN=$(folder)/6_final.odb CHAINS=$(folder)/4_scan_chains.txt STAGE=final $(ECO_OPENROAD) scripts/check_floorplan.tcl
	grep -e '^PASS' -e '^FAIL' -e '^SKIP' -e 'passed,' $(folder)/logs/check_floorplan.log
	tests/cases/check_floorplan_bad.sh $(FLOW)/4_placed.odb $(FLOW)/4_scan_chains.txt $(folder)/6_final.odb \
	  $(before_chains)

eco1_scan_shift eco2_scan_shift:
	SCAN_SHIFT_DIR=$(folder)/scan_shift CHAINS=$(folder)/4_scan_chains.txt scripts/scan_shift.sh $(folder)/6_final.odb

eco1_xcheck: $(ECO1)/design.json
eco2_xcheck: $(ECO2)/design.json
eco1_xcheck eco2_xcheck:
	XCHECK_DIR=$(abspath $(folder)/xcheck) $(folder)/tree/scripts/xcheck.sh

eco1_clock_check eco2_clock_check:
	scripts/stage.sh $(folder)/logs/clock_check.log \
	  env IN=$(folder)/6_final.odb PARASITICS=$(SIGNOFF_OUT)/hornbill_bma_$(change)/parasitics $(ECO_OPENROAD) scripts/clock_report.tcl
	sed -n '/^clock targets/,$$p' $(folder)/logs/clock_check.log

# the worst paths by group and the packer's fill-pointer loop, on the same parasitics
eco1_path_report eco2_path_report:
	scripts/stage.sh $(folder)/logs/path_report.log \
	  env IN=$(folder)/6_final.odb PARASITICS=$(SIGNOFF_OUT)/hornbill_bma_$(change)/parasitics $(ECO_OPENROAD) scripts/path_report.tcl
	sed -n '/^20 worst setup paths/,$$p' $(folder)/logs/path_report.log | tee $(folder)/reports/path_report.txt

# paths between the two clocks, as for the base
eco1_crossing_slack: $(ECO1)/6_final.odb
eco2_crossing_slack: $(ECO2)/6_final.odb
eco1_crossing_slack: folder := $(ECO1)
eco2_crossing_slack: folder := $(ECO2)
eco1_crossing_slack: change := eco1
eco2_crossing_slack: change := eco2
eco1_crossing_slack eco2_crossing_slack:
	for corner in $(CROSSING_CORNERS); do \
	  scripts/stage.sh $(folder)/logs/crossing_slack_$$corner.log \
	    env IN=$(folder)/6_final.odb PARASITICS=$(SIGNOFF_OUT)/hornbill_bma_$(change)/parasitics CORNER=$$corner \
	    $(ECO_OPENROAD) scripts/crossing_slack.tcl || exit 1; \
	done
	grep -h -e '^crossing' -e '^skew' $(foreach corner,$(CROSSING_CORNERS),$(folder)/logs/crossing_slack_$(corner).log) \
	  | tee $(folder)/reports/crossing_slack.txt

# whole sign-off of each change, with the project's own checks
eco1_signoff: $(ECO1)/6_final.gds
eco1_signoff: start := $(FLOW)/6_final.odb
eco2_signoff: $(ECO2)/6_final.gds
eco2_signoff: start := $(ECO1)/6_final.odb
eco1_signoff eco2_signoff:
	status=0; \
	signoff run signoff/hornbill_bma_$(change).toml -D flow=$(folder) -D start=$(start) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  --out $(SIGNOFF_OUT)/hornbill_bma_$(change) || status=1; \
	$(MAKE) $(change)_check || status=1; \
	$(MAKE) $(change)_xcheck || status=1; \
	$(MAKE) $(change)_scan_shift || status=1; \
	$(MAKE) $(change)_clock_check || status=1; \
	$(MAKE) $(change)_path_report || status=1; \
	$(MAKE) $(change)_crossing_slack || status=1; \
	exit $$status
