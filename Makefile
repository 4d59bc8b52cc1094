SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES := 8

PLATFORM_DIR := $(CURDIR)/build/platform/asap7_m7
WORK := build/mandola
STAMPS := $(WORK)/stamps
RESULTS := build/orfs/results/asap7/mandola/base
REPORTS := build/orfs/reports/asap7/mandola/base

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. Yosys would map every flop to
# DFFHQx4, which has no scan twin; scan flops and clock gates are left free.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/mandola/config.mk \
	WORK_HOME=$(CURDIR)/build/orfs \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	MANDOLA_ROOT=$(CURDIR) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: platform synth floorplan place cts grt route eco final signoff check-targets-final ci-flow ci ci-signoff early check-targets check-targets-fault clean-flow FORCE

platform: $(STAMPS)/platform.done
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# STAGES
# Each stage's stamp holds the hashes of its inputs and of the stage before, and is rewritten only when they change,
# so a stage runs again when its inputs' content changes, not their dates.

# PLATFORM
STOCK := $(FLOW_HOME)/platforms/asap7
PLATFORM_INPUTS := flow/platform/derive.tcl flow/platform/check.tcl \
	$(STOCK)/config.mk $(STOCK)/lef/asap7_tech_1x_201209.lef $(STOCK)/fastroute.tcl $(STOCK)/setRC.tcl \
	$(STOCK)/rcx_patterns.rules $(STOCK)/openRoad/make_tracks.tcl

$(STAMPS)/platform.sha: FORCE
	@flow/stamp.sh $@ $(PLATFORM_INPUTS)

$(STAMPS)/platform.done: $(STAMPS)/platform.sha
	tclsh flow/platform/derive.tcl $(STOCK) build/platform/asap7_m7
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/platform/check.tcl
	touch $@

# SYNTHESIS
$(STAMPS)/synth.sha: $(STAMPS)/platform.sha FORCE
	@flow/stamp.sh $@ $(RTL_FILES) design.json flow/mandola/config.mk $(CONSTRAINTS) $(STAMPS)/platform.sha -- "$(DONT_USE)"

$(STAMPS)/synth.done: $(STAMPS)/synth.sha $(STAMPS)/platform.done
	$(ORFS) clean_synth
	$(ORFS) -j1 do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(WORK)/synth.v
	sed -n '/Chip area/p;/cells$$/p' $(REPORTS)/synth_stat.txt | head -4
	touch $@

# FLOORPLAN
FLOORPLAN_INPUTS := flow/mandola/outline.mk flow/mandola/pins.tcl flow/mandola/macros.tcl flow/mandola/tapcell.tcl flow/mandola/pdn.tcl \
	flow/mandola/bumps.tcl \
	flow/scan/swap.tcl

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	@flow/stamp.sh $@ $(FLOORPLAN_INPUTS) $(STAMPS)/synth.sha

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(WORK)/floorplan.odb
	touch $@

# PLACEMENT
$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	@flow/stamp.sh $@ flow/mandola/global_place.tcl flow/mandola/reset_place.tcl flow/mandola/clock_gates.tcl flow/scan/stitch.tcl \
	  flow/scan/enable_tree.tcl flow/mandola/spares.tcl \
	  flow/mandola/place_repair.tcl flow/mandola/padding.tcl $(STAMPS)/floorplan.sha

$(STAMPS)/place.done: $(STAMPS)/place.sha $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(WORK)/placed.odb
	touch $@

# CLOCK TREE
$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	@flow/stamp.sh $@ flow/mandola/late.mk flow/mandola/clock.tcl flow/mandola/clock_macros.tcl flow/mandola/clock_stragglers.tcl \
	  flow/mandola/clock_repair.tcl flow/mandola/clock_branches.tcl \
	  flow/scan/restitch.tcl $(STAMPS)/place.sha

$(STAMPS)/cts.done: $(STAMPS)/cts.sha $(STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(WORK)/cts.odb
	touch $@

# GLOBAL ROUTE
$(STAMPS)/grt.sha: $(STAMPS)/cts.sha FORCE
	@flow/stamp.sh $@ flow/mandola/route.tcl $(STAMPS)/cts.sha

$(STAMPS)/grt.done: $(STAMPS)/grt.sha $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(WORK)/grt.odb
	touch $@

# DETAILED ROUTE
# The router runs to convergence on a thread count of its own, pinned so that a rerun repeats it exactly.
ROUTE_CORES := 12

$(STAMPS)/route.sha: $(STAMPS)/grt.sha FORCE
	@flow/stamp.sh $@ $(STAMPS)/grt.sha -- "$(ROUTE_CORES)"

$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/grt.done
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.*
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(WORK)/routed.odb
	touch $@

# ECO
# Slew, capacitance, setup and hold are repaired once more on the routed database with extracted parasitics, and
# only the changed nets are routed again. The result takes the routed database's place in the results folder.
ECO := $(WORK)/eco
# Empty, the ECO's router runs to convergence. A development run may bound it on the command line.
ECO_ROUTE_END_ITERATION ?=

$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	@flow/stamp.sh $@ flow/mandola/eco.tcl flow/mandola/clock_macro_sizes.tcl $(STAMPS)/route.sha -- "$(ROUTE_CORES)" "$(ECO_ROUTE_END_ITERATION)"

$(STAMPS)/eco.done: $(STAMPS)/eco.sha $(STAMPS)/route.done
	rm -rf $(ECO)
	mkdir -p $(ECO)
	ECO_DB_IN=$(CURDIR)/$(WORK)/routed.odb ECO_DB_OUT=$(CURDIR)/$(ECO)/eco.odb \
	  $(ORFS) NUM_CORES=$(ROUTE_CORES) $(if $(ECO_ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/mandola/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(ECO)/eco.odb $(RESULTS)/5_route.odb
	touch $@

eco: $(STAMPS)/eco.done

# FINAL DATABASE, DEF, NETLIST AND GDS
# The grid's M5 bars are brought to lengths that the kit allows before the final database is written.
$(STAMPS)/final.sha: $(STAMPS)/eco.sha FORCE
	@flow/stamp.sh $@ flow/mandola/grid_bars.tcl $(STAMPS)/eco.sha

$(STAMPS)/final.done: $(STAMPS)/final.sha $(STAMPS)/eco.done
	rm -f $(RESULTS)/6_*
	BARS_DB_IN=$(ECO)/eco.odb BARS_DB_OUT=$(RESULTS)/5_route.odb $(OPENROAD) flow/mandola/grid_bars.tcl
	$(ORFS) do-finish
	$(ORFS) do-gds
	for view in odb def v gds sdc; do cp $(RESULTS)/6_final.$$view $(WORK)/final.$$view; done
	touch $@

cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# CI
# CI runs the flow through global placement only, into a database of its own. The stamped stages are left alone, so
# a local run keeps its later results.
GPLACED := $(WORK)/gplaced.odb

$(GPLACED): $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

# The globally placed database is read afresh with each mode's constraints and with the flow's own, the three runs
# side by side on one thread each. Their exit codes are not taken: the verdict reads every log and fails a run that
# did not reach its end.
CHECK_MODES := func shift flow
CHECK_CORES := 1

ci-flow: $(GPLACED)
	rm -f $(WORK)/checks/*.log
	mkdir -p $(WORK)/checks
	for mode in $(CHECK_MODES); do \
	  CHECK_STAGE=global CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc CHECK_DB=$(CURDIR)/$(GPLACED) \
	    timeout 1200 $(ORFS) NUM_CORES=$(CHECK_CORES) run RUN_SCRIPT=$(CURDIR)/flow/check/placed.tcl \
	    RUN_LOG_NAME_STEM=check_$$mode > $(WORK)/checks/$$mode.log 2>&1 & \
	done; \
	wait
	CHECK_STAGE=global tclsh flow/check/verdict.tcl $(addprefix $(WORK)/checks/,$(addsuffix .log,$(CHECK_MODES)))

# TARGET CHECKS
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
TARGETS_ENV = TARGETS_SYNTH_DB=$(RESULTS)/1_synth.odb TARGETS_PLATFORM=$(PLATFORM_DIR) TARGETS_STAGE=$(TARGETS_STAGE)

TARGETS_INPUT ?= $(GPLACED)
TARGETS_STAGE ?= global

check-targets: $(TARGETS_INPUT)
	$(TARGETS_ENV) TARGETS_DB=$(TARGETS_INPUT) $(OPENROAD) scripts/check_targets.tcl

# The check must fail on a copy with planted faults, or it proves nothing.
check-targets-fault: $(TARGETS_INPUT)
	FAULT_DB_IN=$(TARGETS_INPUT) FAULT_DB_OUT=$(WORK)/faulty.odb $(OPENROAD) scripts/plant_floorplan_faults.tcl
	if $(TARGETS_ENV) TARGETS_DB=$(WORK)/faulty.odb $(OPENROAD) scripts/check_targets.tcl > $(WORK)/faulty.log 2>&1; then \
	  echo "check_targets passed a database with planted faults"; exit 1; fi
	for target in orientation/bank_1 pin_sides chains_cover keepout_rows spare_reach; do \
	  grep -q "^FAIL  $$target" $(WORK)/faulty.log || { echo "check_targets missed the planted fault in $$target"; exit 1; }; done
	echo "check_targets failed on the planted faults as it must"

# SIGN-OFF IN CI
SIGNOFF_CONFIG := signoff/mandola.toml

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci

early: $(GPLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(GPLACED) -j $(NUM_CORES) --out build/signoff/early

# PARTS OF CI
# Each part runs in a make of its own on a pinned thread count, into its own log and status file, and every log is
# printed once all parts have ended. The sign-off checks and the reset simulations need only the sources and start
# beside the flow, the others as soon as the globally placed database is written. Thread counts add up to 15 at most:
# 6 for the sign-off checks (the release's, then the ECO 2 to ECO 4 copies' lock, design and bench), 1 for the reset
# simulations and 8 for the flow, and once the flow and the simulations have ended, 5 for the early run, 3 for the
# placed checks (one a mode) and 1 for the target checks.
CI_LOGS := build/ci
CI_PARTS := ci-signoff eco2-ci-signoff eco3-ci-signoff eco4-ci-signoff reset-sim reset-sim-fault ci-flow early check-targets check-targets-fault

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	@part() { \
	  local start=$$SECONDS status=0; \
	  $(MAKE) --no-print-directory $$1 NUM_CORES=$$2 > $(CI_LOGS)/$$1.log 2>&1 || status=$$?; \
	  echo "$$status $$start $$SECONDS" > $(CI_LOGS)/$$1.status; \
	}; \
	{ part ci-signoff 6; part eco2-ci-signoff 6; part eco3-ci-signoff 6; part eco4-ci-signoff 6; } & \
	{ part reset-sim 1; part reset-sim-fault 1; } & reset=$$!; \
	status=0; \
	if $(MAKE) --no-print-directory $(GPLACED); then \
	  echo "flow through global placement: $$SECONDS s"; \
	  wait $$reset || true; \
	  part early 5 & \
	  part ci-flow 1 & \
	  { part check-targets 1; part check-targets-fault 1; } & \
	else \
	  echo "FAIL  flow through global placement"; status=1; \
	fi; \
	wait; \
	for target in $(CI_PARTS); do \
	  if [ -f $(CI_LOGS)/$$target.log ]; then echo "==== $$target"; cat $(CI_LOGS)/$$target.log; fi; \
	done; \
	echo "==== parts, in seconds from the start"; \
	for target in $(CI_PARTS); do \
	  if [ ! -f $(CI_LOGS)/$$target.status ]; then echo "FAIL  $$target: not run"; status=1; continue; fi; \
	  read code start end < $(CI_LOGS)/$$target.status; \
	  if [ "$$code" = 0 ]; then echo "PASS  $$target: $$start to $$end"; \
	  else echo "FAIL  $$target: exit $$code, $$start to $$end"; status=1; fi; \
	done; \
	exit $$status

clean-flow:
	rm -rf build/orfs $(WORK) build/platform

FORCE:

# PROJECT CHECKS
include flow/checks.mk flow/measure.mk flow/grid.mk flow/handoff.mk flow/eco2.mk flow/eco3.mk flow/eco4.mk

# FULL SIGN-OFF
# The command judges the final database, and the project's own checks measure what it leaves out. A failing check whose
# make target is a key in signoff/pending is reported as open, as the command does with its own pending rows.
PROJECT_CHECKS := check-targets-final scan-sim reset-sim measure-clocks measure-vt gds-layers grid-report pin-order-check
PROJECT_FAULTS := check-targets-fault scan-sim-fault reset-sim-fault measure-clocks-fault measure-vt-fault gds-layers-fault \
	grid-report-fault pin-order-check-fault
PROJECT_LOGS := build/signoff/project

check-targets-final: $(STAMPS)/final.done
	$(TARGETS_ENV) TARGETS_STAGE=final TARGETS_DB=$(WORK)/final.odb $(OPENROAD) scripts/check_targets.tcl

# The planted-fault run of make signoff works on the final database.
$(WORK)/final.odb: $(STAMPS)/final.done

# The project's checks run one after another beside the command. SIGNOFF_ARGS passes options to the command, such
# as --record, which writes runs/signoff.csv from the run. make signoff judges release 1.4, release 1.5, whose layout
# is ECO 2 on release 1.4's final database (flow/eco2.mk), release 1.6, ECO 3 on release 1.5's (flow/eco3.mk), and
# release 1.7, ECO 4 on release 1.6's (flow/eco4.mk). Release 1.4's layout is built first on NUM_CORES threads. The
# four levels are then judged side by side on SIGNOFF_CORES threads each, while each ECO's layout is built on the one
# before it, and every level is judged even when another fails. The flow's own make gets -j1 where one call names
# several of its steps, since they do not depend on each other there.
SIGNOFF_ARGS ?=
SIGNOFF_CORES := 4

.PHONY: release-signoff signoff-levels
signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory -k -j 6 --output-sync=target signoff-levels NUM_CORES=$(SIGNOFF_CORES)

signoff-levels: release-signoff eco2-signoff eco3-signoff eco4-signoff

release-signoff: $(STAMPS)/final.done
	mkdir -p $(PROJECT_LOGS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(NUM_CORES) > $(PROJECT_LOGS)/signoff.log 2>&1 & command=$$!; \
	for check in $(PROJECT_CHECKS) $(PROJECT_FAULTS); do \
	  if $(MAKE) --no-print-directory $$check TARGETS_INPUT=$(WORK)/final.odb TARGETS_STAGE=final > $(PROJECT_LOGS)/$$check.log 2>&1; then echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then echo "OPEN  $$check (pending)"; \
	  else echo "FAIL  $$check, see $(PROJECT_LOGS)/$$check.log"; status=1; fi; \
	done; \
	wait $$command || status=1; \
	cat $(PROJECT_LOGS)/signoff.log; \
	exit $$status

# LAYOUT PICTURES
runs/layout.png runs/congestion.png &: $(STAMPS)/final.done scripts/layout_picture.tcl
	LAYOUT_DB=$(WORK)/final.odb LAYOUT_PNG=runs/layout.png CONGESTION_PNG=runs/congestion.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture.tcl
