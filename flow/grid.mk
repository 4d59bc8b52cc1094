SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

GRID_WORK ?= build/grid
GRID_DB ?= build/mandola/final.odb
SOURCES_DB ?= build/mandola/floorplan.odb
GRID_PLATFORM ?= build/platform/asap7_m7
GRID_SOURCES := signoff/mandola.sources.toml
GRID_LIMITS := signoff/mandola.limits.toml
GRID_OPENROAD := timeout 1800 openroad -no_init -no_splash -exit -threads 2
# The kit's own layer RC, from which the platform's is derived
FLOW_HOME ?= /opt/orfs/flow
GRID_KIT_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
GRID_ENV = GRID_DB=$(GRID_DB) GRID_PLATFORM=$(GRID_PLATFORM) GRID_SDC=constraints/func.sdc GRID_KIT_RC=$(GRID_KIT_RC)

.PHONY: bump-sources grid-report grid-report-fault

# BUMP FEED POINTS
bump-sources:
	SOURCES_DB=$(SOURCES_DB) SOURCES_TOML=$(GRID_SOURCES) $(GRID_OPENROAD) scripts/bump_sources.tcl

# GRID REPORT
grid-report: $(GRID_SOURCES)
	mkdir -p $(GRID_WORK)/report
	$(GRID_ENV) GRID_SOURCES=$(GRID_SOURCES) GRID_LIMITS=$(GRID_LIMITS) GRID_WORK=$(GRID_WORK)/report \
	  $(GRID_OPENROAD) scripts/grid_report.tcl 2>&1 | tee $(GRID_WORK)/report.log

# The report must fail on copies with every macro at 300 mW, the first VDD point off its strap and one buffer's VDD pin
# off its net, or it proves nothing.
grid-report-fault: $(GRID_SOURCES)
	mkdir -p $(GRID_WORK)/fault
	GRID_FAULT_DB_IN=$(GRID_DB) GRID_FAULT_DB_OUT=$(GRID_WORK)/fault/unconnected.odb \
	  $(GRID_OPENROAD) scripts/grid_fault_supply.tcl > $(GRID_WORK)/fault/plant.log 2>&1
	sed -E 's/^(macro_mw\.[A-Za-z0-9_]+ *= *)[0-9.]+/\1300.0/' $(GRID_LIMITS) > $(GRID_WORK)/fault/limits.toml
	test "$$(grep -c '^macro_mw\.' $(GRID_LIMITS))" -gt 0
	test "$$(grep -c '^macro_mw\.' $(GRID_LIMITS))" -eq "$$(grep -Ec '^macro_mw\.\w+ *= *300\.0' $(GRID_WORK)/fault/limits.toml)"
	awk '!moved && /^ *\["M7", / { sub(/\["M7", [0-9.]+,/, "[\"M7\", 2.000,"); moved = 1 } 1' $(GRID_SOURCES) \
	  > $(GRID_WORK)/fault/sources.toml
	if cmp -s $(GRID_SOURCES) $(GRID_WORK)/fault/sources.toml; then echo "no feed point was moved"; exit 1; fi
	if $(GRID_ENV) GRID_DB=$(GRID_WORK)/fault/unconnected.odb GRID_SOURCES=$(GRID_WORK)/fault/sources.toml GRID_LIMITS=$(GRID_WORK)/fault/limits.toml \
	  GRID_WORK=$(GRID_WORK)/fault $(GRID_OPENROAD) scripts/grid_report.tcl > $(GRID_WORK)/fault.log 2>&1; then \
	  echo "grid report passed the planted faults"; exit 1; fi
	for check in "supply_pins: [1-9][0-9]* supply pins" "feed_points/VDD: [0-9]+ bump points" "ir_drop/VDD: [0-9.]+ mV" "ir_drop/VSS: [0-9.]+ mV"; do \
	  grep -Eq "^FAIL  $$check" $(GRID_WORK)/fault.log || { echo "grid report missed the fault in $${check%%:*}"; exit 1; }; done
	echo "grid report failed on the planted faults as it must"
