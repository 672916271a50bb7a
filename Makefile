FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7

# BUILD FOLDERS

FLOW_DIR ?= build/flow
PLATFORM_DIR := build/platform/asap7_7m
RTL ?= $(sort $(wildcard rtl/*.v))

export FLOW_DIR
export KIT_DIR
export PLATFORM_DIR := $(abspath $(PLATFORM_DIR))

# Thread counts are pinned, since a stage's result can depend on them.
# The stages from the floorplan through global placement run before anything
# else can start, so they take 14 of the machine's 15 cores; the later
# stages take 8, so that a second run or the checks fit beside them.
THREADS := 8
EARLY_THREADS := 14
STAGE_THREADS = $(THREADS)
export PYTHON_EXE ?= python3
OPENROAD = openroad -no_splash -threads $(STAGE_THREADS) -exit
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: platform synth floorplan place clock_main tree cts grt route eco fix slew hold final gds picture congestion views check-floorplan FORCE
.SECONDARY:

platform: $(PLATFORM_DIR)/removed.txt
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
clock_main: $(FLOW_DIR)/clock_main.odb
tree: $(FLOW_DIR)/tree.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
fix: $(FLOW_DIR)/fix.odb
slew: $(FLOW_DIR)/slew.odb
hold: $(FLOW_DIR)/hold.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
picture: $(FLOW_DIR)/final.png

# CONTENT STAMPS

# A stage is redone when the content of its inputs changes, not their
# dates. Each stamp holds the hashes of one stage's inputs and settings and
# is rewritten only when they differ, so make sees a new date only then.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# PLATFORM

$(PLATFORM_DIR).stamp: scripts/platform/strip_layers.tcl $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
		$(KIT_DIR)/setRC.tcl $(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/KLayout/asap7.lyt \
		$(KIT_DIR)/KLayout/asap7.lyp $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/openlane/config.tcl \
		$(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lib/NLDM/fakeram7_64x256.lib FORCE
	$(call stamp,$(KIT_DIR))

$(PLATFORM_DIR)/removed.txt: $(PLATFORM_DIR).stamp
	tclsh scripts/platform/strip_layers.tcl $(KIT_DIR) $(PLATFORM_DIR) fakeram7_64x256 > $(PLATFORM_DIR).log

# SYNTHESIS

# Only synthesis comes from the stock flow. DONT_USE_CELLS goes on its
# command line because the platform's configuration overwrites it.
ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS_RESULT := $(ORFS_WORK)/results/asap7/poyang_rf/base

$(FLOW_DIR)/synth.stamp: $(RTL) flow/config.mk constraints/func.sdc $(PLATFORM_DIR)/removed.txt FORCE
	$(call stamp,$(RTL))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
		VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) \
		synth > $(FLOW_DIR)/synth.log 2>&1
	grep -E "cells$$|Chip area" $(ORFS_WORK)/reports/asap7/poyang_rf/base/synth_stat.txt
	cp $(ORFS_RESULT)/1_2_yosys.v $@

# OWN STAGES

# Each stage reads the database of the one before and writes its own.
STAGE_COMMON := flow/load.tcl constraints/func.sdc $(PLATFORM_DIR)/removed.txt

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v flow/floorplan.tcl flow/outline.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(EARLY_THREADS))
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/floorplan.odb flow/scan.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(EARLY_THREADS))
$(FLOW_DIR)/pins.stamp: $(FLOW_DIR)/scan.odb flow/pins.tcl flow/outline.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(EARLY_THREADS))
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/pins.odb flow/pdn.tcl flow/outline.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(EARLY_THREADS))
$(FLOW_DIR)/global_place.stamp: $(FLOW_DIR)/pdn.odb flow/global_place.tcl flow/outline.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(EARLY_THREADS))
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/global_place.odb flow/place.tcl flow/padding.tcl flow/picture.py flow/outline.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))
$(FLOW_DIR)/clock_main.stamp: $(FLOW_DIR)/place.odb flow/clock_main.tcl flow/outline.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))
$(FLOW_DIR)/tree.stamp: $(FLOW_DIR)/clock_main.odb flow/tree.tcl flow/padding.tcl flow/port_skew.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/tree.odb flow/cts.tcl flow/padding.tcl flow/port_skew.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))
$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/cts.odb flow/grt.tcl flow/port_skew.tcl flow/padding.tcl flow/slew_mend.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/grt.odb flow/route.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_common.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))
$(FLOW_DIR)/fix.stamp: $(FLOW_DIR)/eco.odb flow/fix.tcl flow/fix_route.tcl flow/eco_common.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))
$(FLOW_DIR)/slew.stamp: $(FLOW_DIR)/fix.odb flow/slew.tcl flow/slew_route.tcl flow/eco_common.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))
$(FLOW_DIR)/hold.stamp: $(FLOW_DIR)/slew.odb flow/hold_extract.tcl flow/hold.tcl flow/hold_route.tcl flow/eco_common.tcl \
		$(KIT_DIR)/rcx_patterns.rules $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/hold.odb flow/final.tcl flow/port_skew.tcl $(STAGE_COMMON) FORCE
	$(call stamp,$(THREADS))

$(addprefix $(FLOW_DIR)/,floorplan.odb scan.odb pins.odb pdn.odb global_place.odb): STAGE_THREADS = $(EARLY_THREADS)

# The ECO stage runs in two sessions: one finds the threshold swaps, the
# other makes them on the routed database (flow/eco.tcl).
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	$(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	$(OPENROAD) flow/eco_apply.tcl > $(FLOW_DIR)/eco_apply.log 2>&1 || { tail -20 $(FLOW_DIR)/eco_apply.log; exit 1; }
	grep -hE "^eco: " $(FLOW_DIR)/eco.log $(FLOW_DIR)/eco_apply.log

# The fix stage runs in two sessions: flow/fix.tcl makes the changes and
# takes the wires off, flow/fix_route.tcl routes. The second stops when the
# detailed router meets a pin without an access point, after it has written
# the pin's net to fix_unroute.txt, and runs again; each run routes the
# nets listed there anew.
$(FLOW_DIR)/fix.odb: $(FLOW_DIR)/fix.stamp
	rm -f $(FLOW_DIR)/fix_unroute.txt $(FLOW_DIR)/fix_route_try*.log
	$(OPENROAD) flow/fix.tcl > $(FLOW_DIR)/fix.log 2>&1 || { tail -20 $(FLOW_DIR)/fix.log; exit 1; }
	@for try in 1 2 3 4 5; do \
		if $(OPENROAD) flow/fix_route.tcl > $(FLOW_DIR)/fix_route.log 2>&1; then break; fi; \
		cp $(FLOW_DIR)/fix_route.log $(FLOW_DIR)/fix_route_try$$try.log; \
		if [ $$try = 5 ] || ! grep -q "^fix: pin without access point" $(FLOW_DIR)/fix_route.log; then \
			tail -20 $(FLOW_DIR)/fix_route.log; exit 1; fi; \
		grep "^fix: pin without access point" $(FLOW_DIR)/fix_route.log; \
	done
	grep -hE "^fix: " $(FLOW_DIR)/fix.log $(FLOW_DIR)/fix_route.log | cut -c1-300

# The slew stage also runs in two sessions: flow/slew.tcl puts in the
# repeaters and takes the wires off their nets, flow/slew_route.tcl routes.
$(FLOW_DIR)/slew.odb: $(FLOW_DIR)/slew.stamp
	$(OPENROAD) flow/slew.tcl > $(FLOW_DIR)/slew.log 2>&1 || { tail -20 $(FLOW_DIR)/slew.log; exit 1; }
	$(OPENROAD) flow/slew_route.tcl > $(FLOW_DIR)/slew_route.log 2>&1 || { tail -20 $(FLOW_DIR)/slew_route.log; exit 1; }
	grep -hE "^(slew|eco): " $(FLOW_DIR)/slew.log $(FLOW_DIR)/slew_route.log | cut -c1-300

# The hold stage extracts the slew stage's database with the kit's rules
# (flow/hold_extract.tcl) and then runs in rounds of two sessions: flow/hold.tcl mends the
# endpoints under its margin and takes the wires off the changed nets,
# flow/hold_route.tcl routes them (again on DRT-1231, as in the fix stage)
# and counts what is left. A round that finds nothing to mend writes
# hold.odb unchanged and ends the stage; after three rounds it ends anyway.
$(FLOW_DIR)/hold.odb: $(FLOW_DIR)/hold.stamp
	rm -f $(FLOW_DIR)/hold_unroute.txt $(FLOW_DIR)/hold_eco.odb $(FLOW_DIR)/hold_round*.log $(FLOW_DIR)/hold_route*.log
	$(OPENROAD) flow/hold_extract.tcl > $(FLOW_DIR)/hold_extract.log 2>&1 || { tail -20 $(FLOW_DIR)/hold_extract.log; exit 1; }
	@for round in 1 2 3; do \
		if ! HOLD_ROUND=$$round $(OPENROAD) flow/hold.tcl > $(FLOW_DIR)/hold_round$$round.log 2>&1; then \
			tail -20 $(FLOW_DIR)/hold_round$$round.log; exit 1; fi; \
		if [ ! -f $(FLOW_DIR)/hold_eco.odb ]; then break; fi; \
		rm -f $(FLOW_DIR)/hold_unroute.txt; \
		for try in 1 2 3 4 5; do \
			log=$(FLOW_DIR)/hold_route$$round.log; \
			if HOLD_ROUND=$$round HOLD_LOG=$$log $(OPENROAD) flow/hold_route.tcl > $$log 2>&1; then break; fi; \
			cp $$log $(FLOW_DIR)/hold_route$${round}_try$$try.log; \
			if [ $$try = 5 ] || ! grep -q "^hold: pin without access point" $$log; then \
				tail -20 $$log; exit 1; fi; \
			grep "^hold: pin without access point" $$log; \
		done; \
		rm -f $(FLOW_DIR)/hold_eco.odb; \
		if grep -q "^hold: round $$round: 0 endpoint checks" $(FLOW_DIR)/hold_route$$round.log; then break; fi; \
	done
	grep -hE "^(hold|eco): " $$(ls $(FLOW_DIR)/hold_round*.log $(FLOW_DIR)/hold_route*.log | grep -v _try | sort -V) | cut -c1-300

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.stamp
	$(OPENROAD) flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1 || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }
	grep -E "^[a-z_]+: " $(FLOW_DIR)/$*.log || true

# GDS

# The layer table is the seven-layer platform's, with LEF paths counted
# from the folder of the DEF. KLayout only warns when they do not resolve
# and then streams the signal wires without vias, so those warnings stop
# the target. The macro has no layout of its own, so its
# cell stays empty in the stream.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/removed.txt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --lef-files $(STREAM_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=poyang_rf -rd in_def=$(FLOW_DIR)/final.def \
		-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(FLOW_DIR)/final.tmp.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@if grep -qE "Invalid via name|Cannot determine routing layers" $(FLOW_DIR)/gds.log; then \
		echo "gds: the stream lost vias (the technology's LEF paths did not resolve from the DEF's folder)"; exit 1; fi
	mv $(FLOW_DIR)/final.tmp.gds $@

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $@

# HAND-OFF VIEWS

# What chip integration receives, taken from the final files of a run:
# timing models at SS, TT and FF, the LEF abstract, the SDC of both modes,
# the netlist, the SPEF and the GDS. The views never start a stage. A stamp
# in the view folder holds the hashes of the run's final files, so a
# missing one stops the target and a changed one redoes the views.
VIEW_DIR ?= build/views
VIEW_INPUTS := $(addprefix $(FLOW_DIR)/,final.odb final.def final.spef final.v final.gds bumps.txt)
VIEW_SESSION = VIEW_DIR=$(VIEW_DIR) $(OPENROAD)

$(VIEW_DIR)/final.stamp: FORCE
	@mkdir -p $(VIEW_DIR)
	@for file in $(VIEW_INPUTS); do test -f $$file || { echo "views: no $$file, the views need a finished run"; exit 1; }; done
	@sha256sum $(VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One session per corner, each with only that corner's libraries, in the
# functional mode (flow/views.tcl).
$(VIEW_DIR)/poyang_rf_%.lib: $(VIEW_DIR)/final.stamp flow/views.tcl constraints/func.sdc
	VIEW_KIND=model VIEW_CORNER=$* VIEW_MODE=func $(VIEW_SESSION) flow/views.tcl > $(VIEW_DIR)/$*.log 2>&1 || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }
	grep -E "^views: " $(VIEW_DIR)/$*.log

# Each mode's SDC as the timer reads it, written by the timer at TT. Every
# port budget counts from a register clock pin near the mean clock arrival,
# which the SDC picks when it is read; the TT pick stands for all corners.
$(VIEW_DIR)/poyang_rf_%.sdc: $(VIEW_DIR)/final.stamp flow/views.tcl constraints/%.sdc
	VIEW_KIND=sdc VIEW_CORNER=TT VIEW_MODE=$* $(VIEW_SESSION) flow/views.tcl > $(VIEW_DIR)/$*.log 2>&1 || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }
	grep -E "^views: " $(VIEW_DIR)/$*.log

# The L-shaped abstract, written from the database (flow/abstract.tcl).
$(VIEW_DIR)/poyang_rf.lef: $(VIEW_DIR)/final.stamp flow/abstract.tcl flow/outline.tcl
	$(VIEW_SESSION) flow/abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1 || { tail -20 $(VIEW_DIR)/abstract.log; exit 1; }
	grep -E "^abstract: " $(VIEW_DIR)/abstract.log

# The netlist, the SPEF and the GDS as the run wrote them. The kit has one
# extraction rule set for ASAP7, so the one SPEF serves every corner.
$(addprefix $(VIEW_DIR)/poyang_rf.,v spef gds): $(VIEW_DIR)/poyang_rf.%: $(VIEW_DIR)/final.stamp
	cp $(FLOW_DIR)/final.$* $@

views: $(foreach corner,SS TT FF,$(VIEW_DIR)/poyang_rf_$(corner).lib) $(foreach mode,func shift,$(VIEW_DIR)/poyang_rf_$(mode).sdc) \
		$(addprefix $(VIEW_DIR)/poyang_rf.,lef v spef gds)
	ls -l $(VIEW_DIR)

# CONGESTION MAP

# The global router's usage per tile of 10 x 10 gcells, as a CSV and a
# picture (scripts/maps).
$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/grt.odb scripts/maps/congestion.tcl scripts/maps/congestion_picture.py
	DB=$(FLOW_DIR)/grt.odb CSV=$(FLOW_DIR)/reports/grt_congestion.csv BOXES=$(FLOW_DIR)/reports/grt_congestion_boxes.txt TILE=10 \
		$(OPENROAD) scripts/maps/congestion.tcl > $(FLOW_DIR)/congestion.log 2>&1 || { tail -20 $(FLOW_DIR)/congestion.log; exit 1; }
	grep -E "^congestion: " $(FLOW_DIR)/congestion.log
	$(PYTHON_EXE) scripts/maps/congestion_picture.py $(FLOW_DIR)/reports/grt_congestion_boxes.txt $@

congestion: $(FLOW_DIR)/congestion.png

# CHECKS

check-floorplan: $(FLOW_DIR)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# MODEL AND BENCH

.PHONY: model x-after-reset one-collector short-loop ci

model:
	python3 model/rf_model.py --all

x-after-reset:
	tb/run_x_after_reset.sh build/x_after_reset

one-collector:
	tb/run_one_collector.sh build/one_collector

short-loop:
	tb/run_short_loop.sh build/short_loop

# SIGN-OFF

# Every stage to GDS, the project's own checks, the hand-off views and the
# sign-off command in both modes at every corner. A failing own check stops
# nothing here, but it must stand in signoff/pending under its own name,
# and a listed check that passes must leave the list, so the last step
# compares the two. The grid share and the bench figures read the sign-off
# report, and the abstract check the views, so they run after both, also
# when the sign-off fails; the target then ends with the sign-off's status.
SIGNOFF_REPORT := build/signoff/poyang_rf/report.json
OWN_CHECKS := x-after-reset short-loop floorplan scan-shift vt-mix utilization pin-sides gds-layers
OWN_AFTER := grid-share bench-figures abstract

.PHONY: signoff own-checks own-after $(addprefix own-,$(OWN_CHECKS) $(OWN_AFTER)) own-abstract-damaged

own-x-after-reset:
	tb/run_x_after_reset.sh build/checks/x_after_reset
own-short-loop:
	tb/run_short_loop.sh build/checks/short_loop
own-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl
own-scan-shift:
	$(PYTHON_EXE) scripts/checks/scan_shift.py
own-vt-mix:
	$(OPENROAD) scripts/checks/vt_mix.tcl
own-utilization:
	$(OPENROAD) scripts/checks/utilization.tcl
own-pin-sides:
	$(OPENROAD) scripts/checks/pin_sides.tcl
own-gds-layers:
	$(PYTHON_EXE) scripts/checks/gds_layers.py
own-grid-share:
	drop=$$(python3 -c "import json; print(json.load(open('$(SIGNOFF_REPORT)'))['figures']['ir_drop_pct'])") && \
		IR_DROP=$$drop $(OPENROAD) scripts/checks/grid_share.tcl
own-bench-figures:
	python3 scripts/checks/bench_figures.py $(SIGNOFF_REPORT)
own-abstract: $(VIEW_DIR)/poyang_rf.lef
	$(PYTHON_EXE) scripts/checks/abstract.py --lef $<

# Damaged copies of the abstract (a moved pin, an obstruction in the notch,
# an M8 shape), each of which the abstract check must fail.
own-abstract-damaged: $(VIEW_DIR)/poyang_rf.lef
	$(PYTHON_EXE) scripts/checks/abstract.py --lef $< --damaged

define run_checks
	for check in $(1); do \
		if $(MAKE) -s own-$$check > build/checks/$$check.log 2>&1; then echo "PASS $$check"; else echo "FAIL $$check"; fi; \
	done | tee -a build/checks/summary.txt
endef

own-checks: $(FLOW_DIR)/final.gds
	rm -rf build/checks
	mkdir -p build/checks
	$(call run_checks,$(OWN_CHECKS))

# Flags for the sign-off from make's command line: SIGNOFF_FLAGS=--record
# renews the record of figures (runs/signoff.csv), and a release is judged
# in a run of its own with --release, against the committed record. The
# sign-off takes the two in separate runs only.
SIGNOFF_FLAGS ?=

signoff: own-checks $(FLOW_DIR)/congestion.png
	$(MAKE) views
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/poyang_rf; echo $$? > build/signoff/status
	$(call run_checks,$(OWN_AFTER))
	@status=$$(cat build/signoff/status); while read result check; do \
		listed=$$(grep -c "^$$check[[:space:]]" signoff/pending 2>/dev/null); \
		if [ $$result = FAIL ] && [ "$$listed" = 0 ]; then echo "own check $$check failed and is not in signoff/pending"; status=1; fi; \
		if [ $$result = PASS ] && [ "$$listed" != 0 ]; then echo "own check $$check passes but stands in signoff/pending"; status=1; fi; \
	done < build/checks/summary.txt; exit $$status

# CONTINUOUS INTEGRATION

# The lock, the RTL checks, the bench with one collector, the sustained
# workload's loop of 8 (a listed miss, so it fails CI only when its result
# and signoff/pending disagree) and the flow through global placement, with the early constraint check on the placed
# database and the floorplan check. The function checks and the flow run
# side by side (make -j2): the flow takes 14 threads through global
# placement, the function checks 4, so the two fit the machine's 15 cores
# while they overlap.
SIGNOFF := signoff run signoff/poyang_rf.toml -j $(THREADS)

.PHONY: ci-function ci-flow
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run signoff/poyang_rf.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	python3 model/rf_model.py --selftest
	$(MAKE) x-after-reset
	$(MAKE) one-collector
	@if $(MAKE) -s short-loop; then result=PASS; else result=FAIL; fi; \
	listed=$$(grep -c "^short-loop[[:space:]]" signoff/pending 2>/dev/null); \
	if [ $$result = FAIL ] && [ "$$listed" = 0 ]; then echo "short-loop failed and is not in signoff/pending"; exit 1; fi; \
	if [ $$result = PASS ] && [ "$$listed" != 0 ]; then echo "short-loop passes but stands in signoff/pending"; exit 1; fi; \
	echo "short-loop: $$result, as signoff/pending lists"

ci-flow:
	$(MAKE) $(FLOW_DIR)/global_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/global_place.odb --out build/signoff/ci-early
	PLACED_DB=$(FLOW_DIR)/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl
