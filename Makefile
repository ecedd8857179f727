# ric build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := $(CURDIR)/build/ric
FLOW_VARIANT := base
RESULTS := $(WORK_HOME)/results/asap7/ric/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps

# The platform overwrites DONT_USE_CELLS from the design's settings, so it
# goes on the command line. DFFHQx4 is barred because it has no scan twin, and
# the scan flops the platform bars are let back in so that repair can size them.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/design.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/ric_func.sdc constraints/ric_shift.sdc constraints/ric_grade.tcl

YOSYS_INPUTS := design.json $(RTL_FILES) flow/config.mk flow/synth_synchronizers.tcl flow/synth_registers.tcl
FLOORPLAN_INPUTS := $(CONSTRAINTS) flow/config.mk flow/layer_rc.tcl flow/plan.tcl flow/outline.tcl \
	flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/flow_checks.tcl \
	flow/floorplan_checks.tcl
PLACE_INPUTS := flow/scan_stitch.tcl flow/flow_checks.tcl
CTS_INPUTS := flow/cts.mk flow/clock_trunk.tcl flow/post_cts.tcl flow/scan_reorder.tcl constraints/ric_flow.sdc
ROUTE_INPUTS := flow/route.mk flow/pin_access.tcl flow/global_route.tcl flow/clock_layers.tcl flow/trunk_keepout.tcl flow/clock_walk.tcl \
	flow/clock_nets.tcl flow/trunk_route.tcl flow/trunk_route_call.tcl flow/trunk_hold.tcl flow/trunk_hold_pre.tcl \
	flow/trunk_hold_post.tcl checks/trunk_layers.tcl
FINISH_INPUTS := flow/finish.mk flow/route_eco.tcl flow/port_slews.tcl flow/clock_walk.tcl flow/trunk_hold.tcl flow/eco_slew.tcl

# Routing runs on a fixed count of threads, so that it repeats exactly.
# Known to repeat: every stage up to the clock tree on the flow's 4 threads
# (one 4_1_cts digest in every clean run, on more than one machine); the
# global-route stage's two sessions, the trunk route and the detailed route
# on 12 threads (runs/repeat-grt.rst, and signoff-l8); the filler cells on
# 12, the density fill on 4, the route ECO on 12, the final report, slew ECO
# and GDS on 4, with the views (signoff-l8 against a second build of one
# commit, runs/signoff-l8.rst).
# From the global route on, that is on this machine only. No stage was
# tried on another thread count, so none is known to repeat on one.
ROUTE_CORES := 12

.PHONY: all ci signoff check-trunk clock-spacing check-clock-transition lockstep ci-function synth floorplan place detail-place cts grt route final gds handoff check-floorplan check-outline check-slvt check-aging reset-x scan-shift timing early model bench clean FORCE
all: place

# What every landing must pass
# The flow to global placement and the function checks share no files, so
# they run side by side on 4 and 10 of the machine's 15 cores. Every part runs
# even after another has failed, and the target fails if any did.
ci:
	@mkdir -p build
	@status=0; \
	( failed=0; \
	  $(MAKE) --no-print-directory NUM_CORES=4 check-floorplan || failed=1; \
	  $(MAKE) --no-print-directory NUM_CORES=4 early || failed=1; \
	  exit $$failed ) > build/ci-flow.log 2>&1 & flow=$$!; \
	for target in model reset-x ci-function; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	wait $$flow || { status=1; flow_failed=1; }; \
	cat build/ci-flow.log; \
	if [ -n "$$flow_failed" ]; then echo "ci: the flow to global placement failed (build/ci-flow.log)"; fi; \
	exit $$status

ci-function:
	signoff run signoff/ric.toml -j 10 --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Stage stamps
# Each stamp holds the hashes of its stage's inputs and is rewritten only when
# they change, so a stage is redone on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(DONT_USE_CELLS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/yosys.sum: FORCE
	$(call stamp,$(YOSYS_INPUTS))

$(STAMPS)/synth.sum: $(RESULTS)/1_2_yosys.v FORCE
	$(call stamp,$(RESULTS)/1_2_yosys.v $(CONSTRAINTS))

$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,$(RESULTS)/1_2_yosys.v $(FLOORPLAN_INPUTS))

$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(STAMPS)/floorplan.sum $(PLACE_INPUTS))

# Stages
# New constraints alone only redo the database that synthesis leaves, from
# the same netlist.
# clean_synth also removes 1_synth.odb, which make still believes present, so
# the next stamp is dropped to force that stage
$(RESULTS)/1_2_yosys.v: $(STAMPS)/yosys.sum
	$(ORFS) clean_synth
	rm -f $(STAMPS)/synth.sum
	$(ORFS) $@

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	cp constraints/ric_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(STAMPS)/detail_place.sum: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(STAMPS)/place.sum)

$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(STAMPS)/detail_place.sum $(CTS_INPUTS))

$(STAMPS)/grt.sum: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(STAMPS)/cts.sum $(ROUTE_INPUTS))

$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(STAMPS)/grt.sum)

$(STAMPS)/finish.sum: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(STAMPS)/route.sum $(FINISH_INPUTS))

$(RESULTS)/3_place.odb: $(STAMPS)/detail_place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts

# The global-route stage is the project's own, in two sessions: the trunk
# keep-out and the router's pin access (pin_access.tcl), then the global
# route and its repair (global_route.tcl), since with the pin access in the
# same session the repair did not repeat (runs/repeat-grt.rst). Each session
# runs on the routing's thread count, its log ends with its time as the
# flow's own stages' logs do, and the digests of both databases are printed.
# The clock nets above the leaves are then routed alone and written back
# into the global route's database; a failed trunk route leaves none.
LOG_DIR := $(WORK_HOME)/logs/asap7/ric/$(FLOW_VARIANT)
TIMED = /usr/bin/time -a -o $(LOG_DIR)/$(1).log -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=$(1) OR_ARGS='-metrics $(LOG_DIR)/$(1).json'
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	rm -f $@ $(RESULTS)/5_1_pin_access.odb
	mkdir -p $(LOG_DIR)
	$(call TIMED,5_1_pin_access,pin_access.tcl)
	$(call TIMED,5_1_grt,global_route.tcl)
	test -f $@
	python3 $(FLOW_HOME)/util/genElapsedTime.py --match 5_1_pin_access -d $(LOG_DIR)
	python3 $(FLOW_HOME)/util/genElapsedTime.py --match 5_1_grt -d $(LOG_DIR)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunk \
		|| { rm -f $@; exit 1; }

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The route ECO rewrites the filled database in place before the final
# report, on the routing's fixed count of threads; a failed ECO leaves none.
# Its router can stop on a pin without access point (DRT-1231) on a net that
# the ECO did not touch. A call that stopped so is followed by another, up
# to the third, in a session of its own; it reads the pins from the earlier
# calls' logs and routes their nets again (route_eco.tcl). Any other failure
# ends the stage.
# The slew ECO then rewrites the finished database, DEF and netlist in place.
$(RESULTS)/6_final.odb: $(STAMPS)/finish.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	rm -f $(LOG_DIR)/6_1_eco.log $(LOG_DIR)/6_1_eco_2.log $(LOG_DIR)/6_1_eco_3.log
	for call in 1 2 3; do \
		stem=6_1_eco$$([ $$call = 1 ] || echo _$$call); \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=$$stem ECO_CALL=$$call \
			&& break; \
		if [ $$call = 3 ] || ! grep -q '^\[ERROR DRT-1231\] Pin ' $(LOG_DIR)/$$stem.log; then \
			rm -f $(RESULTS)/6_1_fill.odb; exit 1; \
		fi; \
	done
	$(ORFS) do-6_final.sdc do-6_report elapsed
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=6_eco

# The GDS digest leaves out the writer's dates, so that two runs' layouts
# can be compared (flow/gds_digest.py)
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds
	python3 flow/gds_digest.py $@

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
detail-place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Everything from a clean checkout to GDS, the sign-off run and our own checks.
# Every step runs even after another has failed, and the target fails if any
# did. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(RESULTS)/6_final.gds
	status=0; \
	for target in handoff check-outline reset-x scan-shift lockstep check-trunk clock-spacing; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) check-slvt check-aging CHECK_DESIGN=$(RESULTS)/6_final.odb || status=1; \
	signoff run signoff/ric.toml -j 8 --out build/signoff $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-clock-transition clock-insertion || status=1; \
	exit $$status

# Hand-off views, each corner's parasitics and timing model in a session of
# its own. Another variant's finished block is named by HANDOFF_RESULTS, since
# a FLOW_VARIANT on the command line would have its stages checked and redone.
HANDOFF ?= build/handoff
HANDOFF_RESULTS ?= $(RESULTS)
handoff: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_RESULTS)/scan_chains.txt constraints/ric_func.sdc constraints/ric_shift.sdc constraints/ric_grade.tcl $(HANDOFF)/
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner CORNERS=$$corner \
			HANDOFF_CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_RESULTS=$(abspath $(HANDOFF_RESULTS)) \
			HANDOFF_SDC=$(CURDIR)/constraints/ric_func.sdc || exit 1; \
	done

# Checks
# Both run in the flow's environment, which gives them its settings and paths
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DESIGN=$(or $(CHECK_DESIGN),$(RESULTS)/3_3_place_gp.odb)

check-outline: floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/outline.tcl RUN_LOG_NAME_STEM=check_outline \
		CHECK_DESIGN=$(RESULTS)/2_floorplan.odb CHECK_SYNTH=$(RESULTS)/1_synth.odb

check-slvt: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/slvt_share.tcl RUN_LOG_NAME_STEM=check_slvt \
		CHECK_DESIGN=$(or $(CHECK_DESIGN),$(RESULTS)/3_3_place_gp.odb)

# The aging factor applies at SS only, so both roles are read back
check-aging: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/aging_derate.tcl RUN_LOG_NAME_STEM=check_aging_slow \
		CHECK_DESIGN=$(or $(CHECK_DESIGN),$(RESULTS)/3_3_place_gp.odb) \
		CHECK_SDC=$(CURDIR)/constraints/ric_func.sdc SIGNOFF_ROLE=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/aging_derate.tcl RUN_LOG_NAME_STEM=check_aging_fast \
		CHECK_DESIGN=$(or $(CHECK_DESIGN),$(RESULTS)/3_3_place_gp.odb) \
		CHECK_SDC=$(CURDIR)/constraints/ric_func.sdc SIGNOFF_ROLE=fast

# The clock transition limit of the constraints and the clock pins' slew on a
# sign-off run's parasitics, at both corners
check-clock-transition:
	for role in slow fast; do \
		spef=$$([ $$role = slow ] && echo SS || echo FF); \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/clock_transition.tcl RUN_LOG_NAME_STEM=check_clock_transition_$$role \
			CHECK_DESIGN=$(abspath $(or $(CHECK_DESIGN),$(RESULTS)/6_final.odb)) \
			CHECK_SPEF=$(abspath $(INSERTION_RUN)/parasitics/$$spef.spef) \
			CHECK_SDC=$(CURDIR)/constraints/ric_func.sdc SIGNOFF_ROLE=$$role || exit 1; \
	done

scan-shift: $(RESULTS)/6_final.odb
	python3 tb/scan/run_scan.py $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt --work build/scan

# The final netlist against the RTL from reset, in one simulation, since the
# sign-off rtl check compares them from any start state
lockstep: $(RESULTS)/6_final.odb
	python3 tb/lockstep/run.py $(RESULTS)/6_final.odb --work build/lockstep

check-trunk: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/trunk_layers.tcl RUN_LOG_NAME_STEM=check_trunk \
		CHECK_DESIGN=$(RESULTS)/6_final.odb

# Clock wiring closer than its non-default spacing rule, by layer and
# neighbour; fails on any such wiring on M3 or above
clock-spacing: $(RESULTS)/6_final.odb
	CHECK_DESIGN=$(abspath $(or $(CHECK_DESIGN),$(RESULTS)/6_final.odb)) \
		openroad -python -no_splash -exit checks/clock_spacing.py

reset-x:
	python3 tb/reset_x/run.py --out build/reset_x

timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

early: place
	signoff run signoff/ric.toml -j 4 --early $(RESULTS)/3_3_place_gp.odb --out build/signoff-early

model:
	python3 -m pytest model -q

bench:
	signoff run signoff/ric.toml --only lock,design,bench --out build/signoff-bench

clean:
	rm -rf $(WORK_HOME)

FORCE:

# Clock insertion delay and skew at SS and FF, on the parasitics of a sign-off
# run. It builds nothing, so it measures the layout that run judged.
INSERTION_RUN ?= build/signoff
.PHONY: clock-insertion
clock-insertion:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion_SS \
		CHECK_DESIGN=$(abspath $(or $(CHECK_DESIGN),$(RESULTS)/6_final.odb)) \
		CHECK_SPEF=$(abspath $(INSERTION_RUN)/parasitics/SS.spef) \
		CHECK_SDC=$(CURDIR)/constraints/ric_func.sdc SIGNOFF_ROLE=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion_FF \
		CHECK_DESIGN=$(abspath $(or $(CHECK_DESIGN),$(RESULTS)/6_final.odb)) \
		CHECK_SPEF=$(abspath $(INSERTION_RUN)/parasitics/FF.spef) \
		CHECK_SDC=$(CURDIR)/constraints/ric_func.sdc SIGNOFF_ROLE=fast

# Clock slew, insertion delay and skew at SS and FF, and power at TT on the
# workload activity of a sign-off run (TRIAL_SIGNOFF), of any database
# (TRIAL_DESIGN), with wires estimated from the placement. Not part of the
# flow; the logs are trial_*.log in this build's log folder.
TRIAL_DESIGN ?= $(RESULTS)/4_cts.odb
TRIAL_SIGNOFF ?= build/signoff
TRIAL_CHECK = $(ORFS) run CHECK_DESIGN=$(abspath $(TRIAL_DESIGN)) CHECK_SDC=$(CURDIR)/constraints/ric_func.sdc CHECK_ESTIMATE=1
.PHONY: trial-report
trial-report:
	test -f $(TRIAL_DESIGN) -a -f $(TRIAL_SIGNOFF)/activity/activity.tcl
	for role in slow fast; do \
		$(TRIAL_CHECK) RUN_SCRIPT=$(CURDIR)/checks/clock_transition.tcl RUN_LOG_NAME_STEM=trial_clock_transition_$$role \
			SIGNOFF_ROLE=$$role || exit 1; \
		$(TRIAL_CHECK) RUN_SCRIPT=$(CURDIR)/checks/clock_insertion.tcl RUN_LOG_NAME_STEM=trial_clock_insertion_$$role \
			SIGNOFF_ROLE=$$role || exit 1; \
	done
	$(TRIAL_CHECK) RUN_SCRIPT=$(CURDIR)/flow/power_trial.tcl RUN_LOG_NAME_STEM=trial_power \
		TRIAL_SIGNOFF=$(abspath $(TRIAL_SIGNOFF))

# Trial of the global-route stage from this build's clock-tree database, in a
# folder of its own under build/grt-trials, with the database saved after
# every step of both sessions (flow/grt_trial.tcl). It runs on the stage's
# thread count. GRT_TRIAL names the trial, GRT_TRIAL_STA_THREADS puts the
# timer on that many threads, GRT_TRIAL_ONE_THREAD names commands that run on
# one thread, and GRT_TRIAL_WRAP prefixes the command (setarch -R, for one).
# GRT_TRIAL_SCRIPT=flow/grt_step_trial.tcl runs repair_design alone from the
# database named by GRT_TRIAL_FROM, after the pin access if
# GRT_TRIAL_PIN_ACCESS=1. Not part of the flow; several trials may run side
# by side.
GRT_TRIAL ?= trial
GRT_TRIAL_SCRIPT ?= flow/grt_trial.tcl
GRT_TRIAL_FROM ?= $(RESULTS)/4_cts.odb
GRT_TRIAL_STA_THREADS ?=
GRT_TRIAL_ONE_THREAD ?=
GRT_TRIAL_PIN_ACCESS ?= 0
GRT_TRIAL_WRAP ?=
GRT_TRIAL_HOME = $(CURDIR)/build/grt-trials/$(GRT_TRIAL)
GRT_TRIAL_RUN = $(GRT_TRIAL_WRAP) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/design.mk \
	WORK_HOME=$(GRT_TRIAL_HOME) FLOW_VARIANT=$(FLOW_VARIANT) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath $(GRT_TRIAL_SCRIPT)) GRT_TRIAL_DIR=$(GRT_TRIAL_HOME)/steps \
	GRT_TRIAL_STA_THREADS='$(GRT_TRIAL_STA_THREADS)' GRT_TRIAL_ONE_THREAD='$(GRT_TRIAL_ONE_THREAD)' \
	GRT_TRIAL_PIN_ACCESS=$(GRT_TRIAL_PIN_ACCESS)
.PHONY: grt-trial
grt-trial:
	test -f $(GRT_TRIAL_FROM) -a -f $(RESULTS)/4_cts.sdc || { echo "grt-trial: no $(GRT_TRIAL_FROM); run make cts first"; exit 1; }
	rm -rf $(GRT_TRIAL_HOME)
	mkdir -p $(GRT_TRIAL_HOME)/results/asap7/ric/$(FLOW_VARIANT)
	cp $(GRT_TRIAL_FROM) $(GRT_TRIAL_HOME)/results/asap7/ric/$(FLOW_VARIANT)/4_cts.odb
	cp $(RESULTS)/4_cts.sdc $(GRT_TRIAL_HOME)/results/asap7/ric/$(FLOW_VARIANT)/
	if [ $(notdir $(GRT_TRIAL_SCRIPT)) = grt_trial.tcl ]; then \
		$(GRT_TRIAL_RUN) RUN_LOG_NAME_STEM=5_1_pin_access GRT_TRIAL_SESSION=$(CURDIR)/flow/pin_access.tcl \
			GRT_TRIAL_OUTPUT=5_1_pin_access.odb && \
		$(GRT_TRIAL_RUN) RUN_LOG_NAME_STEM=5_1_grt GRT_TRIAL_SESSION=$(CURDIR)/flow/global_route.tcl \
			GRT_TRIAL_OUTPUT=5_1_grt.odb && \
		grep -q "output 5_1_grt.odb" $(GRT_TRIAL_HOME)/steps/steps.txt; \
	else \
		$(GRT_TRIAL_RUN) RUN_LOG_NAME_STEM=5_1_grt && grep -q "repair_design" $(GRT_TRIAL_HOME)/steps/steps.txt; \
	fi

# Layout picture of the finished block for the README. The clock nets above
# the leaves are listed from the database first, because the DEF marks the
# leaf nets as clock nets too.
PICTURE := build/pics/final.png
.PHONY: picture
picture: $(RESULTS)/6_final.def
	mkdir -p $(dir $(PICTURE))
	rm -f $(PICTURE) $(dir $(PICTURE))clock_nets.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_nets.tcl RUN_LOG_NAME_STEM=clock_nets \
		PICTURE_DESIGN=$(RESULTS)/6_final.odb PICTURE_NETS=$(abspath $(dir $(PICTURE))clock_nets.txt)
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/picture.py -rd placed=$(RESULTS)/6_final.def \
		-rd nets=$(dir $(PICTURE))clock_nets.txt -rd png=$(PICTURE)

# Picture of the trunk keep-out round a group of trunk cells, from the global
# route's database, which holds the keep-out until the signals are routed
KEEPOUT_PICTURE := build/pics/keepout.png
.PHONY: keepout-picture
keepout-picture: $(RESULTS)/5_1_grt.odb
	mkdir -p $(dir $(KEEPOUT_PICTURE))
	rm -f $(KEEPOUT_PICTURE)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/keepout_picture.tcl RUN_LOG_NAME_STEM=keepout_picture \
		PICTURE_DESIGN=$(RESULTS)/5_1_grt.odb PICTURE_DEF=$(abspath $(dir $(KEEPOUT_PICTURE)))/keepout.def \
		PICTURE_CELLS=$(abspath $(dir $(KEEPOUT_PICTURE)))/keepout_cells.txt
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/keepout_picture.py -rd placed=$(dir $(KEEPOUT_PICTURE))keepout.def \
		-rd cells=$(dir $(KEEPOUT_PICTURE))keepout_cells.txt -rd png=$(KEEPOUT_PICTURE)
