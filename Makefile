LEVEL ?= fqa_lane_pair
THREADS := 8

ROOT := $(abspath .)
BUILD := build/$(LEVEL)
HASHES := build/flow_hash

.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:
.PHONY: synth floorplan pdn ir scan global_place place chains cts global_route route eco fix final gds views ci-flow check-floorplan check-constraints check-cases FORCE \
	ir-routed scan-shift scan-shift-timed flat-timing check-routed phase-arrivals scan-chain-table boundary-timing check-pins signoff signoff-pair signoff-top \
	scan-shift-timed-pair build-pair build-top compare-builds prove-mutant-30

# content hashes
# a stage depends on the hashes of its inputs. A hash file is rewritten only when the
# content changes, so a file that is touched but not changed redoes nothing. The
# temporary file carries the shell's process number, since two levels may be built at
# once.
$(HASHES)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cut -d' ' -f1 > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(HASHES)/settings/%.txt: FORCE
	@mkdir -p $(dir $@)
	@echo '$(SETTING_$*)' > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

hashes = $(addprefix $(HASHES)/,$(addsuffix .md5,$(1)))

# sources
# FQA_RTL=folder takes the lane and pair (or any other file) from that folder, for a
# scratch netlist while the RTL is being written
FQA_RTL ?= rtl
design_json_fqa_lane_pair ?= designs/fqa_lane_pair.json
design_json_fqa_top ?= design.json
RTL_fqa_lane_pair := $(shell python3 scripts/rtl_files.py $(design_json_fqa_lane_pair) $(FQA_RTL))
RTL_fqa_top := $(shell python3 scripts/rtl_files.py $(design_json_fqa_top) $(FQA_RTL))

# synthesis
# DONT_USE_CELLS goes on make's command line, because the platform overwrites it. DFFHQx4
# has no scan twin, and ICG and SDFH are left free for the wrappers and the scan swap.
SETTING_dont_use := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SETTING_rtl_fqa_lane_pair := $(RTL_fqa_lane_pair)
SETTING_rtl_fqa_top := $(RTL_fqa_top)

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(ROOT)/build/$(1)/orfs \
	RESULTS_DIR=$(ROOT)/build/$(1)/orfs/results \
	LOG_DIR=$(ROOT)/build/$(1)/orfs/logs \
	REPORTS_DIR=$(ROOT)/build/$(1)/orfs/reports \
	OBJECTS_DIR=$(ROOT)/build/$(1)/orfs/objects \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(RTL_$(1)))" \
	DONT_USE_CELLS="$(SETTING_dont_use)" \
	NUM_CORES=$(THREADS)

build/%/synth.v: $(HASHES)/settings/dont_use.txt $(HASHES)/settings/rtl_%.txt \
		$$(call hashes,flow/%/config.mk constraints/%_func.sdc $$(RTL_$$*))
	@mkdir -p build/$*/logs build/$*/reports
	rm -rf build/$*/orfs
	@start=$$(date +%s); \
	$(call orfs,$*) $(ROOT)/build/$*/orfs/results/1_2_yosys.v > build/$*/logs/synth.log 2>&1 || { tail -40 build/$*/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> build/$*/reports/runtime.txt
	python3 scripts/cell_count.py build/$*/orfs/results/1_2_yosys.v $* > build/$*/reports/cells.txt
	@cat build/$*/reports/cells.txt
	cp build/$*/orfs/results/1_2_yosys.v $@

# project stages
openroad = FQA_FLOW=1 LEVEL=$(LEVEL) openroad -threads $(THREADS) -no_init -no_splash -exit
stage_inputs := flow/common.tcl flow/$(LEVEL)/settings.tcl \
	$(if $(filter fqa_top,$(LEVEL)),$(addprefix build/fqa_lane_pair/views/fqa_lane_pair,.lef _slow.lib _typical.lib _fast.lib))

define stage
$(BUILD)/$(1): $(call hashes,$(2) $(stage_inputs))
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(LEVEL) $(basename $(notdir $(1)))"
	@start=$$$$(date +%s); \
	$(openroad) $(3) > $(BUILD)/logs/$(basename $(notdir $(1))).log 2>&1 || { tail -40 $(BUILD)/logs/$(basename $(notdir $(1))).log; exit 1; }; \
	echo "$(basename $(notdir $(1))) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/reports/runtime.txt
	@grep -h "^figure" $(BUILD)/logs/$(basename $(notdir $(1))).log || true
endef

$(eval $(call stage,floorplan.odb,$(BUILD)/synth.v constraints/$(LEVEL)_func.sdc flow/$(LEVEL)/floorplan.tcl,flow/$(LEVEL)/floorplan.tcl))
$(eval $(call stage,pdn.odb,$(BUILD)/floorplan.odb flow/$(LEVEL)/pdn.tcl,flow/$(LEVEL)/pdn.tcl))
$(eval $(call stage,reports/ir.txt,$(BUILD)/pdn.odb flow/ir.tcl constraints/$(LEVEL)_func.sdc $(if $(filter fqa_top,$(LEVEL)),build/fqa_lane_pair/reports/ir.txt),flow/ir.tcl))
$(eval $(call stage,scan.odb,$(BUILD)/pdn.odb flow/scan.tcl,flow/scan.tcl))
$(eval $(call stage,global_place.odb,$(BUILD)/scan.odb flow/global_place.tcl constraints/$(LEVEL)_func.sdc,flow/global_place.tcl))
$(eval $(call stage,placed.odb,$(BUILD)/global_place.odb flow/detail_place.tcl constraints/$(LEVEL)_func.sdc,flow/detail_place.tcl))
$(eval $(call stage,chains.odb,$(BUILD)/placed.odb flow/chains.tcl constraints/$(LEVEL)_func.sdc,flow/chains.tcl))
# a level's own tree and global route stages, where it has them, wrap the common ones
level_script = $(or $(wildcard flow/$(LEVEL)/$(1).tcl),flow/$(1).tcl)
level_wrapper = $(if $(wildcard flow/$(LEVEL)/$(1).tcl),flow/$(LEVEL)/$(1).tcl flow/$(LEVEL)/held_nets.tcl)
$(eval $(call stage,cts_slow.odb,$(BUILD)/chains.odb flow/cts.tcl $(call level_wrapper,cts) constraints/$(LEVEL)_func.sdc $(wildcard flow/$(LEVEL)/clock_branches.tcl),$(call level_script,cts)))
# a level's own hold stage, where it has one, wraps the common one
hold_wrapper = $(wildcard flow/$(LEVEL)/hold.tcl flow/$(LEVEL)/held_nets.tcl)
hold_script = $(or $(wildcard flow/$(LEVEL)/hold.tcl),flow/hold.tcl)
$(eval $(call stage,cts.odb,$(BUILD)/cts_slow.odb flow/hold.tcl $(hold_wrapper) constraints/$(LEVEL)_func.sdc,$(hold_script)))
$(eval $(call stage,global_route_slow.odb,$(BUILD)/cts.odb flow/global_route.tcl $(call level_wrapper,global_route) constraints/$(LEVEL)_func.sdc,$(call level_script,global_route)))
$(eval $(call stage,global_route.odb,$(BUILD)/global_route_slow.odb flow/hold.tcl $(hold_wrapper) constraints/$(LEVEL)_func.sdc,$(hold_script)))
$(eval $(call stage,routed.odb,$(BUILD)/global_route.odb flow/detail_route.tcl,flow/detail_route.tcl))
# a level's own post-route script, where it has one, wraps the common one
eco_script = $(or $(wildcard flow/$(LEVEL)/eco.tcl),flow/eco.tcl)
$(eval $(call stage,eco.odb,$(BUILD)/routed.odb flow/eco.tcl $(wildcard flow/$(LEVEL)/eco.tcl flow/$(LEVEL)/held_nets.tcl) constraints/$(LEVEL)_func.sdc,$(eco_script)))
# a level's last repairs on the routed database, where it has them, come before the hand-off
fix_script = $(wildcard flow/$(LEVEL)/fix.tcl)
final_from = $(if $(fix_script),fix,eco)
$(if $(fix_script),$(eval $(call stage,fix.odb,$(BUILD)/eco.odb $(fix_script) $(wildcard flow/$(LEVEL)/shift_hold.tcl flow/$(LEVEL)/held_nets.tcl flow/$(LEVEL)/extract.tcl) constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc,$(fix_script))))
$(eval $(call stage,final.odb,$(BUILD)/$(final_from).odb flow/final.tcl constraints/$(LEVEL)_func.sdc,flow/final.tcl))
$(BUILD)/final.odb: export FINAL_FROM := $(final_from)
# hold and the electrical limits at FF, in a session of its own, before any hand-off view
$(eval $(call stage,reports/final_fast.txt,$(BUILD)/final.odb flow/final_fast.tcl constraints/$(LEVEL)_func.sdc,flow/final_fast.tcl))

# hold at the fast corner, in a session of its own after each repair at the slow corner
$(BUILD)/cts.odb: export HOLD_FROM := cts_slow
$(BUILD)/cts.odb: export HOLD_TO := cts
$(BUILD)/global_route.odb: export HOLD_FROM := global_route_slow
$(BUILD)/global_route.odb: export HOLD_TO := global_route

$(BUILD)/scan_chains.def $(BUILD)/scan_chains.txt: $(BUILD)/chains.odb
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb

# GDS
# the technology file names its LEFs relative to the DEF's folder, or the vias are lost
# at the top the partition's own GDS and abstract join the cells'
gds_lefs = $(kit_lef)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(kit_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(kit_lef)/fakeregfile_128x64.lef $(kit_lef)/fakeregfile_64x64.lef \
	$(if $(filter fqa_top,$(LEVEL)),$(ROOT)/build/fqa_lane_pair/views/fqa_lane_pair.lef)
gds_cells = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(if $(filter fqa_top,$(LEVEL)),$(ROOT)/build/fqa_lane_pair/final.gds)

$(BUILD)/final.gds: $(call hashes,$(BUILD)/final.def $(if $(filter fqa_top,$(LEVEL)),build/fqa_lane_pair/final.gds)) $(BUILD)/reports/final_fast.txt
	@mkdir -p $(BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(gds_lefs) --reference-dir $(BUILD)
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(gds_cells)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/runtime.txt
	@grep -h "ERROR\|WARNING" $(BUILD)/logs/gds.log || true

# hand-off views, one corner a session
$(BUILD)/views/$(LEVEL)_%.lib: $(call hashes,$(BUILD)/final.odb flow/views.tcl constraints/$(LEVEL)_func.sdc $(stage_inputs)) $(BUILD)/reports/final_fast.txt
	@mkdir -p $(BUILD)/views $(BUILD)/logs
	VIEW_CORNER=$* $(openroad) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || (tail -40 $(BUILD)/logs/views_$*.log; exit 1)
	@grep -h "^figure" $(BUILD)/logs/views_$*.log || true

$(BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL).spef: $(BUILD)/views/$(LEVEL)_typical.lib

# the layout, netlist, scan DEF and constraints of the final database, as handed over
$(BUILD)/views/$(LEVEL).gds: $(BUILD)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(BUILD)/views/$(LEVEL).v: $(BUILD)/final.v
	@mkdir -p $(dir $@)
	cp $< $@
$(BUILD)/views/$(LEVEL)_scan_chains.def: $(BUILD)/scan_chains.def
	@mkdir -p $(dir $@)
	cp $< $@
$(BUILD)/views/$(LEVEL)_%.sdc: constraints/$(LEVEL)_%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

ifneq ($(LEVEL),fqa_lane_pair)
build/fqa_lane_pair/views/%: FORCE
	$(MAKE) --no-print-directory LEVEL=fqa_lane_pair $@

build/fqa_lane_pair/reports/%: FORCE
	$(MAKE) --no-print-directory LEVEL=fqa_lane_pair $@
endif

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
ir: $(BUILD)/reports/ir.txt
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/placed.odb
chains: $(BUILD)/chains.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
fix: $(BUILD)/$(final_from).odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(addprefix $(BUILD)/views/$(LEVEL),.lef _slow.lib _typical.lib _fast.lib .spef .gds .v _scan_chains.def _func.sdc _shift.sdc)

# checks
CHECK_DB ?= $(BUILD)/placed.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(openroad) scripts/check_floorplan.tcl

check-constraints: $(BUILD)/global_place.odb
	CHECK_MODE=func CHECK_DB=$< $(openroad) scripts/check_constraints.tcl > $(BUILD)/logs/check_func.log 2>&1; \
		status=$$?; grep -h "^\(PASS\|FAIL\)" $(BUILD)/logs/check_func.log; exit $$status
	CHECK_MODE=shift CHECK_DB=$< $(openroad) scripts/check_constraints.tcl > $(BUILD)/logs/check_shift.log 2>&1; \
		status=$$?; grep -h "^\(PASS\|FAIL\)" $(BUILD)/logs/check_shift.log; exit $$status

# each bad input must make its check fail
check-cases: build/fqa_lane_pair/placed.odb
	@mkdir -p build/flow_cases
	@if CHECK_DB=build/flow_cases/missing.odb LEVEL=fqa_lane_pair openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/flow_cases/missing.log 2>&1; then \
		echo "missing database: the check passed"; exit 1; \
	fi
	@echo "missing database: $$(grep -h '^FAIL ' build/flow_cases/missing.log | head -1)"
	@for case in tests/cases/*.tcl; do \
		log=build/flow_cases/$$(basename $$case .tcl).log; \
		if CHECK_DB=build/fqa_lane_pair/placed.odb CHECK_CASE=$$case LEVEL=fqa_lane_pair openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
			echo "$$case: the check passed a bad input"; exit 1; \
		fi; \
		echo "$$case: $$(grep -h '^FAIL ' $$log | head -3 | tr '\n' ' ')"; \
	done
	@for case in tests/cases/*.sdc; do \
		log=build/flow_cases/$$(basename $$case .sdc).log; \
		if CHECK_MODE=func CHECK_SDC=$$case CHECK_DB=build/fqa_lane_pair/global_place.odb LEVEL=fqa_lane_pair openroad -no_init -no_splash -exit scripts/check_constraints.tcl > $$log 2>&1; then \
			echo "$$case: the check passed a bad input"; exit 1; \
		fi; \
		echo "$$case: $$(grep -h '^FAIL ' $$log | head -3 | tr '\n' ' ')"; \
	done

# the pair is legalised as well, since the keep-out check needs legal cells
ci-flow:
	$(MAKE) LEVEL=fqa_lane_pair place
	$(MAKE) LEVEL=fqa_lane_pair check-constraints
	$(MAKE) LEVEL=fqa_lane_pair check-floorplan
	$(MAKE) LEVEL=fqa_top synth

FORCE:

# SRAM views for sign-off
# the kit's fakeregfile Liberty carries placeholder power, which sign-off would add to
# the power that the specification gives each SRAM, so sign-off reads a copy without it
macro_libs := build/macros/fakeregfile_128x64.lib build/macros/fakeregfile_64x64.lib

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_liberty.py
	python3 scripts/macro_liberty.py $< $@

# continuous integration
# Each step prints its verdict; the last line counts the steps that passed and failed.
CI_STEPS := ci-function check-fourstate prove-mutant-30 check-stage-gates ci-flow check-cases ci-early-pair ci-early-top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the flow's stage checks on good and bad figures and router reports; the run that reads
# the report with two shorts as the clean one must fail
check-stage-gates:
	@rm -rf build/stage_gates build/stage_gates_bad
	LEVEL=fqa_lane_pair BUILD_DIR=build/stage_gates openroad -no_init -no_splash -exit \
		scripts/check_stage_gates.tcl > build/stage_gates.log 2>&1 || { cat build/stage_gates.log; exit 1; }
	@grep -h "as expected\|stage gates:" build/stage_gates.log
	@if STAGE_GATES_BAD=1 LEVEL=fqa_lane_pair BUILD_DIR=build/stage_gates_bad openroad -no_init -no_splash -exit \
		scripts/check_stage_gates.tcl > build/stage_gates_bad.log 2>&1; then \
		echo "stage gates: passed with two shorts read as a clean report"; exit 1; \
	else \
		echo "stage gates: fails as it must with two shorts read as a clean report: $$(grep -h 'NOT AS EXPECTED' build/stage_gates_bad.log | head -1)"; \
	fi

# four-state simulation: no control output unknown after reset, and the broken
# synchronizer in tests/cases must make it fail
check-fourstate:
	bash scripts/fourstate.sh build/fourstate
	@if bash scripts/fourstate.sh build/fourstate_bad rtl/fqa_sync.sv=tests/cases/fourstate/fqa_sync.sv > /dev/null; then \
		echo "fourstate: the check passed a design whose reset never arrives"; exit 1; \
	else \
		echo "fourstate: fails as it must on tests/cases/fourstate/fqa_sync.sv"; \
	fi

# partition mutant 30: the proof that it changes no port of the lane, with its controls,
# and the proof on the harness that frees valid words too, which must fail
prove-mutant-30:
	bash scripts/prove_mutant_30.sh build/mutant_30
	@if bash scripts/prove_mutant_30.sh build/mutant_30_bad --bad > /dev/null; then \
		echo "mutant 30: the proof passed the harness that frees valid words"; exit 1; \
	else \
		echo "mutant 30: fails as it must with --bad"; \
	fi

ci-function: $(macro_libs)
	signoff run signoff/fqa_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-early-pair: build/fqa_lane_pair/placed.odb $(macro_libs)
	signoff run signoff/fqa_lane_pair.toml --early build/fqa_lane_pair/placed.odb

ci-early-top: build/fqa_top/synth.v $(macro_libs)
	signoff run signoff/fqa_top.toml --early build/fqa_top/synth.v

# layout pictures for runs/
kit_lef := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(kit_lef)/asap7_tech_1x_201209.lef,$(kit_lef)/asap7sc7p5t_28_R_1x_220121a.lef,$(kit_lef)/asap7sc7p5t_28_L_1x_220121a.lef,$(kit_lef)/asap7sc7p5t_28_SL_1x_220121a.lef,$(kit_lef)/fakeregfile_128x64.lef,$(kit_lef)/fakeregfile_64x64.lef
PICTURE_LEFS_fqa_lane_pair := $(PICTURE_LEFS)
PICTURE_LEFS_fqa_top := $(PICTURE_LEFS),$(ROOT)/build/fqa_lane_pair/views/fqa_lane_pair.lef

# the routed picture is drawn from the GDS, cells and partitions included
picture-routed-%: build/%/final.gds
	@mkdir -p build/$*/pictures
	klayout -zz -rd layout=build/$*/final.gds -rd levels=3 \
		-rd png=build/$*/pictures/routed.png -r scripts/layout_picture.py

picture-%: build/%/placed.odb
	@mkdir -p build/$*/pictures
	echo "read_db build/$*/placed.odb" > build/$*/pictures/def.tcl
	echo "write_def build/$*/pictures/placed.def" >> build/$*/pictures/def.tcl
	LEVEL=$* openroad -no_init -no_splash -exit build/$*/pictures/def.tcl > build/$*/pictures/def.log 2>&1
	klayout -zz -rd layout=build/$*/pictures/placed.def -rd lefs=$(PICTURE_LEFS_$*) \
		-rd png=build/$*/pictures/placed.png -r scripts/layout_picture.py

# IR drop of the routed levels in both modes, and the block's drop at 1.25 times the
# heavier load of each level, the two levels' drops added
ir-routed:
	@mkdir -p build/fqa_lane_pair/logs build/fqa_top/logs
	for mode in func shift; do \
		IR_STAGE=final IR_MODE=$$mode LEVEL=fqa_lane_pair openroad -threads $(THREADS) -no_init -no_splash -exit flow/ir.tcl \
			> build/fqa_lane_pair/logs/ir_final_$$mode.log 2>&1 || { tail -20 build/fqa_lane_pair/logs/ir_final_$$mode.log; exit 1; }; \
		IR_STAGE=final IR_MODE=$$mode LEVEL=fqa_top openroad -threads $(THREADS) -no_init -no_splash -exit flow/ir.tcl \
			> build/fqa_top/logs/ir_final_$$mode.log 2>&1 || { tail -20 build/fqa_top/logs/ir_final_$$mode.log; exit 1; }; \
	done
	python3 scripts/ir_combined.py build/fqa_lane_pair/reports build/fqa_top/reports
	@mkdir -p build/fqa_lane_pair/pictures build/fqa_top/pictures
	@for level in fqa_lane_pair fqa_top; do \
		for mode in func shift; do \
			for net in VDD VSS; do \
				python3 scripts/ir_map.py build/$$level/reports/ir_$${net}_final_$$mode.csv $$net 0.7 \
					build/$$level/pictures/ir_$${net}_$$mode.png --max-pct 1.5 | sed "s/^/$$level $$mode: /" || exit 1; \
			done; \
		done; \
	done

# project checks of the routed levels, each with the bad input that must fail it
scan-shift:
	bash scripts/scan_shift.sh fqa_lane_pair build/scan_shift/fqa_lane_pair
	bash scripts/scan_shift.sh fqa_top build/scan_shift/fqa_top
	@if bash scripts/scan_shift.sh fqa_lane_pair build/scan_shift/broken broken > build/scan_shift/broken.log 2>&1; then \
		echo "scan shift: passed a broken chain"; exit 1; \
	fi
	@echo "scan shift: fails as it must with one scan input tied low ($$(grep -h '^FAIL chain' build/scan_shift/broken.log | head -1))"

# both levels' chains with the routed netlists' delays at SS and FF (the top took about
# 85 minutes a corner in signoff-39's run, so its corners are targets of their own that
# can run side by side); a flop clocked a quarter period late must fail the partition
scan-shift-timed: scan-shift-timed-pair scan-shift-timed-top-ss scan-shift-timed-top-ff

scan-shift-timed-pair:
	@mkdir -p build/scan_shift_timed
	bash scripts/scan_shift.sh fqa_lane_pair build/scan_shift_timed/fqa_lane_pair_ss ss
	bash scripts/scan_shift.sh fqa_lane_pair build/scan_shift_timed/fqa_lane_pair_ff ff
	@if bash scripts/scan_shift.sh fqa_lane_pair build/scan_shift_timed/late late ss > build/scan_shift_timed/late.log 2>&1; then \
		echo "scan shift timed: passed a flop clocked a quarter period late"; exit 1; \
	fi
	@grep -q '^FAIL chain' build/scan_shift_timed/late.log || { echo "scan shift timed: the late clock failed for another reason"; tail -5 build/scan_shift_timed/late.log; exit 1; }
	@echo "scan shift timed: fails as it must with one flop's clock a quarter period late ($$(grep -h '^FAIL chain' build/scan_shift_timed/late.log | head -1))"

scan-shift-timed-top-%:
	@mkdir -p build/scan_shift_timed
	bash scripts/scan_shift.sh fqa_top build/scan_shift_timed/fqa_top_$* $*

flat-timing:
	@mkdir -p build/flat_timing
	@status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -threads $(THREADS) -no_init -exit scripts/flat_timing.tcl \
				> build/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
			grep -h "^PASS\|^FAIL" build/flat_timing/$${mode}_$$corner.log || { echo "FAIL flat $$mode $$corner: no verdict"; status=1; }; \
		done; \
	done; \
	for case in tests/cases/flat_timing/*.sdc; do \
		mode=$$(basename $$case | cut -d_ -f1); \
		if FLAT_MODE=$$mode FLAT_CORNER=slow FLAT_SDC=$$case sta -threads $(THREADS) -no_init -exit \
				scripts/flat_timing.tcl > build/flat_timing/bad_$$(basename $$case .sdc).log 2>&1; then \
			echo "flat timing: passed $$case"; status=1; \
		else \
			echo "flat timing: fails as it must on $$case: $$(grep -h '^FAIL' build/flat_timing/bad_$$(basename $$case .sdc).log)"; \
		fi; \
	done; \
	if FLAT_MODE=shift FLAT_CORNER=slow FLAT_GATES_AS_HELD=1 sta -threads $(THREADS) -no_init -exit scripts/flat_timing.tcl \
			> build/flat_timing/bad_gates_held.log 2>&1; then \
		echo "flat timing: passed with the clock gates' held pins as constants"; status=1; \
	else \
		echo "flat timing: fails as it must with the clock gates' held pins as constants: $$(grep -h '^FAIL' build/flat_timing/bad_gates_held.log | cut -c1-200)"; \
	fi; \
	grep -v "^0 $$(grep -c '^0 ' build/fqa_lane_pair/scan_chains.txt | xargs expr -1 +) " build/fqa_lane_pair/scan_chains.txt \
		> build/flat_timing/short_chain.txt; \
	if FLAT_MODE=func FLAT_CORNER=slow FLAT_CHAINS="build/flat_timing/short_chain.txt build/fqa_top/scan_chains.txt" \
			sta -threads $(THREADS) -no_init -exit scripts/flat_timing.tcl > build/flat_timing/bad_short_chain.log 2>&1; then \
		echo "flat timing: passed a chain table without chain 0's last register"; status=1; \
	else \
		echo "flat timing: fails as it must without chain 0's last register: $$(grep -h '^FAIL' build/flat_timing/bad_short_chain.log)"; \
	fi; \
	exit $$status

# the partitions' boundary paths with their timing views against their netlists, in func
# mode at SS and FF. Flat timing's figures, with one pin made 10 ps better in the views'
# place, must fail.
boundary-timing:
	@mkdir -p build/fqa_top/reports build/fqa_top/logs build/boundary_bad
	@status=0; \
	for view in model flat; do \
		for corner in slow fast; do \
			BOUNDARY_VIEW=$$view BOUNDARY_CORNER=$$corner sta -threads $(THREADS) -no_init -exit scripts/boundary_timing.tcl \
				> build/fqa_top/logs/boundary_$${view}_$$corner.log 2>&1 || status=1; \
			grep -h "^PASS\|^FAIL" build/fqa_top/logs/boundary_$${view}_$$corner.log || { echo "FAIL boundary $$view $$corner: no verdict"; status=1; }; \
		done; \
	done; \
	python3 scripts/boundary_compare.py build/fqa_top/reports > build/fqa_top/reports/boundary.txt || status=1; \
	tail -1 build/fqa_top/reports/boundary.txt; \
	cp build/fqa_top/reports/boundary_flat_*.tsv build/boundary_bad/; \
	cp build/fqa_top/reports/boundary_flat_fast.tsv build/boundary_bad/boundary_model_fast.tsv; \
	awk -F '\t' 'BEGIN {OFS = "\t"} $$3 ~ /^-?[0-9]/ && !done {$$3 += 10; done = 1} {print}' build/fqa_top/reports/boundary_flat_slow.tsv \
		> build/boundary_bad/boundary_model_slow.tsv; \
	if python3 scripts/boundary_compare.py build/boundary_bad > build/boundary_bad/compare.txt; then \
		echo "boundary: passed a view 10 ps better than flat timing"; status=1; \
	else \
		echo "boundary: fails as it must on a view 10 ps better on one pin"; \
	fi; \
	exit $$status

# the top's abstract against the pin plan, with the partitions where its DEF puts them,
# and a pin map picture; the abstract with a descriptor pin on the south edge must fail
# the stage databases of this build against another checkout's, file by file (OTHER is
# that checkout's folder)
compare-builds:
	@test -n "$(OTHER)" || { echo "compare-builds: give OTHER=folder of the other checkout"; exit 1; }
	python3 scripts/compare_builds.py build $(OTHER)/build

check-pins: build/fqa_top/views/fqa_top.lef build/fqa_top/final.def build/fqa_lane_pair/views/fqa_lane_pair.lef
	@mkdir -p build/fqa_top/pictures
	@width=$$(awk '/^ *SIZE/ {print $$2; exit}' build/fqa_lane_pair/views/fqa_lane_pair.lef); \
	units=$$(awk '/^UNITS DISTANCE MICRONS/ {print $$4; exit}' build/fqa_top/final.def); \
	ranges=$$(awk -v width=$$width -v units=$$units '/^ *- u_pair[0-9] fqa_lane_pair/ {x = $$7 / units; printf "%.3f:%.3f ", x, x + width}' build/fqa_top/final.def); \
	python3 scripts/pin_map.py build/fqa_top/views/fqa_top.lef --partitions $$ranges --png build/fqa_top/pictures/pins.png || exit 1; \
	if python3 scripts/pin_map.py tests/cases/pin_map/desc_on_south.lef --partitions $$ranges > /dev/null 2>&1; then \
		echo "pin map: passed tests/cases/pin_map/desc_on_south.lef"; exit 1; \
	fi; \
	echo "pin map: fails as it must on tests/cases/pin_map/desc_on_south.lef"

# arrival of each scan clock phase at its registers, for every tap, at each corner
phase-arrivals:
	@mkdir -p build/fqa_top/reports build/fqa_top/logs
	@status=0; \
	for corner in slow typical fast; do \
		PHASE_CORNER=$$corner sta -threads $(THREADS) -no_init -exit scripts/phase_arrivals.tcl \
			> build/fqa_top/logs/phase_arrivals_$$corner.log 2>&1 || status=1; \
		grep -h "^PASS\|^FAIL" build/fqa_top/logs/phase_arrivals_$$corner.log || { echo "FAIL phase arrivals $$corner: no verdict"; status=1; }; \
	done; \
	if PHASE_CORNER=typical PHASE_RESET_TAP=0 sta -threads $(THREADS) -no_init -exit scripts/phase_arrivals.tcl \
			> build/fqa_top/logs/phase_arrivals_bad.log 2>&1; then \
		echo "phase arrivals: passed tap 0 as the reset tap"; status=1; \
	else \
		echo "phase arrivals: fails as it must with tap 0 as the reset tap: $$(grep -h '^FAIL' build/fqa_top/logs/phase_arrivals_bad.log)"; \
	fi; \
	exit $$status

# the block's scan chain definitions, from both levels' chain tables, and the page of the
# integration notes that lists them; the broken table in tests/cases must fail
scan-chain-table: build/fqa_lane_pair/scan_chains.txt build/fqa_top/scan_chains.txt
	@mkdir -p build/fqa_top/views
	python3 scripts/scan_chain_table.py $^ --tsv build/fqa_top/views/fqa_top_scan_chains.tsv --rst doc/scan_chains.rst
	@if python3 scripts/scan_chain_table.py tests/cases/scan_chains/pair_wrong_length.txt tests/cases/scan_chains/top.txt > /dev/null 2>&1; then \
		echo "scan chain table: passed tests/cases/scan_chains/pair_wrong_length.txt"; exit 1; \
	fi
	@echo "scan chain table: fails as it must on tests/cases/scan_chains/pair_wrong_length.txt"

check-routed:
	@status=0; \
	for level in fqa_lane_pair fqa_top; do \
		CHECK_DB=build/$$level/final.odb LEVEL=$$level openroad -no_init -no_splash -exit scripts/check_routed.tcl \
			> build/$$level/logs/check_routed.log 2>&1 || status=1; \
		grep -h "^PASS\|^FAIL" build/$$level/logs/check_routed.log | sed "s/^/$$level: /"; \
	done; \
	if CHECK_DB=build/fqa_lane_pair/final.odb CHECK_CASE=tests/cases/routed/slvt.tcl LEVEL=fqa_lane_pair openroad -no_init -no_splash -exit \
			scripts/check_routed.tcl > build/fqa_lane_pair/logs/check_routed_bad.log 2>&1; then \
		echo "check-routed: passed tests/cases/routed/slvt.tcl"; status=1; \
	else \
		echo "check-routed: fails as it must on tests/cases/routed/slvt.tcl ($$(grep -h '^FAIL slvt' build/fqa_lane_pair/logs/check_routed_bad.log))"; \
	fi; \
	exit $$status

# the whole sign-off: both levels to GDS and views, the command on each, then the
# project's own checks. The steps run side by side as far as their inputs allow, at most
# SIGNOFF_JOBS at a time: the partition's checks while the top is built, then the top's
# sign-off run and shorter checks ahead of its views and its two timed scan shift runs
# (about 85 minutes each). Each step writes its own log in build/signoff_steps; the end
# lists every step's verdict and counts them. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_JOBS := 4
SIGNOFF_CORES := 8
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-pair scan-shift-timed-pair signoff-top flat-timing boundary-timing phase-arrivals \
	check-routed scan-shift scan-chain-table ir-routed scan-shift-timed-top-ss scan-shift-timed-top-ff views-top \
	check-pins

signoff-pair: $(macro_libs)
	$(MAKE) --no-print-directory LEVEL=fqa_lane_pair gds views
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/fqa_lane_pair.toml

signoff-top: $(macro_libs)
	$(MAKE) --no-print-directory LEVEL=fqa_top gds views
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/fqa_top.toml

# what each step waits for, and what it runs where that is not the target of its name
build-pair:
	$(MAKE) --no-print-directory LEVEL=fqa_lane_pair gds views
build-top: build-pair
	$(MAKE) --no-print-directory LEVEL=fqa_top gds
step_after = build-top
step_after_signoff-pair = build-pair $(macro_libs)
step_after_scan-shift-timed-pair = build-pair
step_after_signoff-top = build-top step-signoff-pair
step_after_ir-routed = step-signoff-top
step_after_check-pins = step-views-top
step_run = $(MAKE) --no-print-directory $(1)
step_run_views-top = $(MAKE) --no-print-directory LEVEL=fqa_top views
step_run_signoff-pair = signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/fqa_lane_pair.toml
step_run_signoff-top = signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/fqa_top.toml

$(addprefix step-,$(SIGNOFF_STEPS)): step-%: $$(or $$(step_after_$$*),$$(step_after))
	@mkdir -p build/signoff_steps
	@start=$$(date +%s); echo "start $* $$(date -u +%H:%M)"; \
	if $(or $(step_run_$*),$(call step_run,$*)) > build/signoff_steps/$*.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	echo "$$verdict $$(( ($$(date +%s) - start) / 60 )) min" > build/signoff_steps/$*.status; \
	echo "== $* $$(cat build/signoff_steps/$*.status)"; \
	grep -h "^PASS\|^FAIL\|SIGNOFF\|fails as it must\|passed\|^scan\|^ir\|^block" build/signoff_steps/$*.log | tail -12 | sed 's/^/   /'

signoff:
	@rm -rf build/signoff_steps
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix step-,$(SIGNOFF_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		status=$$(cat build/signoff_steps/$$step.status 2>/dev/null || echo "not run"); \
		echo "$$step: $$status"; \
		case $$status in passed*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
