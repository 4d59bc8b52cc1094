# ECO 2: IGNORED-BEATS FLAG, IN METAL ALONE
# Release 1.4's RTL, bench, model and cases stay as they are. The ECO's changes are patches applied to a copy under
# build/eco2/src, whose design file names the copy's files. The layout is release 1.4's final database with spare cells
# rewired by eco/eco2/netlist.patch and only the changed nets routed again, below M5.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/bench.patch
ECO2_CONFIG := signoff/mandola_eco2.toml
ECO2_NETLIST_PATCH := eco/eco2/netlist.patch
# The spares that the patch takes, for the project's checks
ECO2_SPARES = $(shell awk '$$1 ~ /^spare_/ {print $$1}' $(ECO2_NETLIST_PATCH) | sort -u)

.PHONY: eco2-sources eco2-ci-signoff eco2-synth eco2-layout eco2-final eco2-checks eco2-signoff eco2-handoff \
	eco2-handoff-fault eco2-masks eco2-masks-fault eco2-check-targets eco2-check-targets-fault eco2-abstract-check eco2-estimate eco2-paths eco2

eco2-sources: $(ECO2)/design.json

$(ECO2)/design.json: $(ECO2_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/*) flow/eco/sources.py
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	$(PYTHON) flow/eco/sources.py $(ECO2_SRC) > $@.new
	mv $@.new $@

# The patched copy's lock, design and bench checks, in CI.
eco2-ci-signoff: $(ECO2)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/ci_eco2

# SYNTHESIS
# The patched copy goes through the flow's own synthesis in a work folder of its own. Its netlist is what equiv
# compares the layout with; the layout itself is not made from it.
ECO2_STAMPS := $(ECO2)/stamps
ECO2_ORFS_HOME := $(ECO2)/orfs
ECO2_RESULTS := $(ECO2_ORFS_HOME)/results/asap7/mandola/base
ECO2_REPORTS := $(ECO2_ORFS_HOME)/reports/asap7/mandola/base
ECO2_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2)/design.json"))["files"]))')
ECO2_ORFS = $(ORFS) WORK_HOME=$(CURDIR)/$(ECO2_ORFS_HOME) \
	VERILOG_FILES="$$($(PYTHON) -c 'import json, os; print(" ".join(os.path.abspath(path) for path in json.load(open("$(ECO2)/design.json"))["files"]))')"

$(ECO2_STAMPS)/synth.sha: $(ECO2)/design.json $(STAMPS)/platform.sha $(STAMPS)/synth.sha FORCE
	@flow/stamp.sh $@ $(ECO2_RTL) $(ECO2)/design.json flow/mandola/config.mk $(CONSTRAINTS) $(STAMPS)/platform.sha \
	  $(STAMPS)/synth.sha flow/eco/rename_registers.py -- "$(DONT_USE)"

$(ECO2_STAMPS)/synth.done: $(ECO2_STAMPS)/synth.sha $(STAMPS)/platform.done $(STAMPS)/synth.done
	$(ECO2_ORFS) clean_synth
	$(ECO2_ORFS) -j1 do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/eco/rename_registers.py --netlist $(ECO2_RESULTS)/1_2_yosys.v --reference $(WORK)/synth.v \
	  --out $(ECO2)/synth.v
	sed -n '/Chip area/p;/cells$$/p' $(ECO2_REPORTS)/synth_stat.txt | head -4
	touch $@

eco2-synth: $(ECO2_STAMPS)/synth.done

# LAYOUT
# The patch is applied to release 1.4's final database, and the nets that it changes are routed on M2 to M4 with
# every other wire held (flow/eco2/route.tcl). A net that gains a pin keeps its wiring and gets a branch.
ECO2_LAYOUT := $(ECO2)/layout
# The router's result follows its thread count, so the ECO's route runs on a pinned count whatever NUM_CORES is.
ECO2_ROUTE_CORES := 4

$(ECO2_STAMPS)/layout.sha: $(STAMPS)/final.sha FORCE
	@flow/stamp.sh $@ $(ECO2_NETLIST_PATCH) eco/eco2/route_keepouts.txt flow/eco2/patch.tcl flow/eco2/layout.tcl \
	  flow/eco2/route.tcl flow/eco2/route_compare.py $(STAMPS)/final.sha -- "$(ECO2_ROUTE_CORES)"

$(ECO2_STAMPS)/layout.done: $(ECO2_STAMPS)/layout.sha $(STAMPS)/final.done
	rm -rf $(ECO2_LAYOUT)
	mkdir -p $(ECO2_LAYOUT)
	ECO2_DB_IN=$(WORK)/final.odb ECO2_DB_OUT=$(ECO2_LAYOUT)/patched.odb ECO2_PATCH=$(ECO2_NETLIST_PATCH) \
	  ECO2_NETS=$(ECO2_LAYOUT)/changed_nets.txt $(OPENROAD) flow/eco2/layout.tcl 2>&1 | tee $(ECO2_LAYOUT)/patch.log
	ECO2_DB_IN=$(ECO2_LAYOUT)/patched.odb ECO2_DB_OUT=$(ECO2_LAYOUT)/eco.odb ECO2_NETS=$(ECO2_LAYOUT)/changed_nets.txt \
	  ECO2_PLATFORM=$(PLATFORM_DIR) ECO2_WORK=$(ECO2_LAYOUT)/route ECO2_KEEPOUTS=eco/eco2/route_keepouts.txt \
	  openroad -no_init -no_splash -exit -threads $(ECO2_ROUTE_CORES) flow/eco2/route.tcl 2>&1 | tee $(ECO2_LAYOUT)/route.log
	touch $@

eco2-layout: $(ECO2_STAMPS)/layout.done

# FINAL DATABASE, DEF, NETLIST AND GDS
# The ECO's database takes the routed database's place in the ECO's own results folder, and the flow's final stage
# writes the views from there, with the release's constraints.
$(ECO2_STAMPS)/final.sha: $(ECO2_STAMPS)/layout.sha FORCE
	@flow/stamp.sh $@ $(ECO2_STAMPS)/layout.sha

$(ECO2_STAMPS)/final.done: $(ECO2_STAMPS)/final.sha $(ECO2_STAMPS)/layout.done
	mkdir -p $(ECO2_RESULTS)
	rm -f $(ECO2_RESULTS)/5_* $(ECO2_RESULTS)/6_*
	cp $(ECO2_LAYOUT)/eco.odb $(ECO2_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_ORFS) do-finish
	$(ECO2_ORFS) do-gds
	for view in odb def v gds sdc; do cp $(ECO2_RESULTS)/6_final.$$view $(ECO2)/final.$$view; done
	touch $@

eco2-final: $(ECO2_STAMPS)/final.done

# MASKS
# Layer by layer, release 1.4's GDS against the ECO's. Every mask from V4 up must be unchanged; the list of the masks
# that do change goes into the hand-off notes.
ECO2_HELD_MASKS := V4,M5,V5,M6,V6,M7

eco2-masks: $(ECO2_STAMPS)/final.done
	$(PYTHON_EXE) scripts/gds_compare.py --before $(WORK)/final.gds --after $(ECO2)/final.gds --top mandola \
	  --hold $(ECO2_HELD_MASKS) --report $(ECO2)/masks.txt

eco2-masks-fault: $(ECO2_STAMPS)/final.done
	mkdir -p $(ECO2)/checks
	$(PYTHON_EXE) scripts/gds_plant_fault.py --in $(ECO2)/final.gds --out $(ECO2)/checks/faulty.gds
	if $(PYTHON_EXE) scripts/gds_compare.py --before $(WORK)/final.gds --after $(ECO2)/checks/faulty.gds --top mandola \
	  --hold $(ECO2_HELD_MASKS) > $(ECO2)/checks/masks_fault.log 2>&1; then \
	  echo "the mask comparison passed a GDS with a shape added on M5"; exit 1; fi
	grep -q "^FAIL  M5" $(ECO2)/checks/masks_fault.log
	echo "the mask comparison failed on the planted M5 shape as it must"

# CHECKS ON THE ECO LAYOUT
# The project's own checks run on the ECO's final views, each into a work folder of its own, and are told which
# spares the ECO took. The RTL that reset-sim reads is the patched copy.
ECO2_CHECKS := scan-sim reset-sim measure-clocks measure-vt gds-layers grid-report pin-order-check
ECO2_CHECK_VIEWS = NETLIST=$(ECO2)/final.v SIM_WORK=$(ECO2)/scan_sim RESET_RTL=$(ECO2_SRC)/rtl \
	FINAL_DB=$(ECO2)/final.odb FINAL_GDS=$(ECO2)/final.gds MEASURE=$(ECO2)/measure \
	GRID_DB=$(ECO2)/final.odb GRID_WORK=$(ECO2)/grid PIN_ORDER_FROM=$(ECO2)/final.odb PIN_CHECK=$(ECO2)/pin_check
ECO2_TARGETS_ENV = TARGETS_SYNTH_DB=$(RESULTS)/1_synth.odb TARGETS_PLATFORM=$(PLATFORM_DIR) TARGETS_STAGE=final \
	ECO_SPARES="$(ECO2_SPARES)"

eco2-check-targets: $(ECO2_STAMPS)/final.done
	$(ECO2_TARGETS_ENV) TARGETS_DB=$(ECO2)/final.odb $(OPENROAD) scripts/check_targets.tcl

# The floorplan faults are planted in a copy of the ECO's database. A spare that the ECO took and that is left off the
# list must fail the spare rules too.
eco2-check-targets-fault: $(ECO2_STAMPS)/final.done
	mkdir -p $(ECO2)/checks
	FAULT_DB_IN=$(ECO2)/final.odb FAULT_DB_OUT=$(ECO2)/checks/faulty.odb $(OPENROAD) scripts/plant_floorplan_faults.tcl
	if $(ECO2_TARGETS_ENV) TARGETS_DB=$(ECO2)/checks/faulty.odb $(OPENROAD) scripts/check_targets.tcl \
	  > $(ECO2)/checks/faulty.log 2>&1; then echo "check_targets passed a database with planted faults"; exit 1; fi
	for target in orientation/bank_1 pin_sides chains_cover keepout_rows spare_reach; do \
	  grep -q "^FAIL  $$target" $(ECO2)/checks/faulty.log || { echo "check_targets missed the planted fault in $$target"; exit 1; }; done
	if TARGETS_SYNTH_DB=$(RESULTS)/1_synth.odb TARGETS_PLATFORM=$(PLATFORM_DIR) TARGETS_STAGE=final \
	  ECO_SPARES="$(filter-out $(lastword $(ECO2_SPARES)),$(ECO2_SPARES))" TARGETS_DB=$(ECO2)/final.odb \
	  $(OPENROAD) scripts/check_targets.tcl > $(ECO2)/checks/unlisted.log 2>&1; then \
	  echo "check_targets passed a taken spare left off the list"; exit 1; fi
	grep -Eq '^FAIL  spare_(inputs|outputs)' $(ECO2)/checks/unlisted.log || \
	  { echo "check_targets missed the spare left off the list"; exit 1; }
	grep -q '^PASS  spare_taken' $(ECO2)/checks/unlisted.log || \
	  { echo "check_targets failed the list itself, not the unlisted spare"; exit 1; }
	echo "check_targets failed on the planted faults as it must"

ECO2_FAULTS := eco2-check-targets-fault scan-sim-fault reset-sim-fault measure-clocks-fault measure-vt-fault \
	gds-layers-fault grid-report-fault pin-order-check-fault eco2-masks-fault

eco2-checks: $(ECO2_STAMPS)/final.done
	mkdir -p $(ECO2)/checks
	status=0; \
	for check in eco2-check-targets eco2-masks $(ECO2_CHECKS) $(ECO2_FAULTS); do \
	  if ECO_SPARES="$(ECO2_SPARES)" $(MAKE) --no-print-directory $$check $(ECO2_CHECK_VIEWS) \
	    > $(ECO2)/checks/$$check.log 2>&1; then echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then echo "OPEN  $$check (pending)"; \
	  else echo "FAIL  $$check, see $(ECO2)/checks/$$check.log"; status=1; fi; \
	done; \
	exit $$status

# SIGN-OFF OF THE ECO
ECO2_SIGNOFF := build/signoff/mandola_eco2

eco2-signoff: $(ECO2_STAMPS)/final.done $(ECO2_STAMPS)/synth.done $(STAMPS)/final.done
	mkdir -p $(ECO2)/checks
	status=0; \
	signoff run $(ECO2_CONFIG) $(SIGNOFF_ARGS) -j $(NUM_CORES) --out $(ECO2_SIGNOFF) > $(ECO2)/signoff.log 2>&1 & \
	command=$$!; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	wait $$command || status=1; \
	cat $(ECO2)/signoff.log; \
	exit $$status

# The hand-off views of the ECO layout, built and read back as the release's are, from sign-off's run on it.
eco2-handoff: $(ECO2_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO2)/handoff HANDOFF_SIGNOFF=$(ECO2_SIGNOFF) \
	  HANDOFF_FROM=$(ECO2) HANDOFF_DONE=$(ECO2_STAMPS)/final.done

eco2-handoff-fault: $(ECO2_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff-fault HANDOFF=$(ECO2)/handoff HANDOFF_SIGNOFF=$(ECO2_SIGNOFF) \
	  HANDOFF_FROM=$(ECO2) HANDOFF_DONE=$(ECO2_STAMPS)/final.done

# The ECO's abstract must equal release 1.4's, so the top's abstract stays valid.
eco2-abstract-check: $(ECO2_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory abstract-check HANDOFF=$(ECO2)/handoff PIN_CHECK=$(ECO2)/pin_check \
	  REFERENCE_LEF=build/handoff/mandola.lef
	$(MAKE) --no-print-directory abstract-check-fault HANDOFF=$(ECO2)/handoff PIN_CHECK=$(ECO2)/pin_check

# RELEASE 1.5
eco2:
	$(MAKE) --no-print-directory eco2-signoff
	$(MAKE) --no-print-directory eco2-handoff
	$(MAKE) --no-print-directory eco2-handoff-fault
	$(MAKE) --no-print-directory eco2-abstract-check

# TIMING ESTIMATE
# The plan's estimate of each new or lengthened path (plan, section ECO 2): the patch applied in memory to release
# 1.4's final database, read with sign-off's parasitics and then estimated from the placement before and after it.
eco2-estimate: $(STAMPS)/final.done
	mkdir -p $(ECO2)/estimate
	for corner in SS FF; do \
	  ESTIMATE_CORNER=$$corner ESTIMATE_DB=$(WORK)/final.odb ESTIMATE_PATCH=$(ECO2_NETLIST_PATCH) \
	    ESTIMATE_LIBERTY=$(CURDIR)/build/signoff/mandola/liberty ESTIMATE_PARASITICS=$(CURDIR)/build/signoff/mandola/parasitics \
	    ESTIMATE_PLATFORM=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/eco2/estimate.tcl > $(ECO2)/estimate/$$corner.log 2>&1 & \
	done; \
	wait
	grep -h "^SLACK\|^THROUGH" $(ECO2)/estimate/SS.log $(ECO2)/estimate/FF.log

# PICTURE
# The ECO's changed nets and taken spares over release 1.5's macros.
runs/eco2.png: $(ECO2_STAMPS)/final.done scripts/eco_picture.tcl scripts/picture_png.tcl
	ECO_PICTURE_DB=$(ECO2)/final.odb ECO_PICTURE_NETS=$(ECO2_LAYOUT)/changed_nets.txt ECO_PICTURE_PNG=runs/eco2.png \
	  ECO_PICTURE_SPARES="$(ECO2_SPARES)" QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/eco_picture.tcl

# EXTRACTED SLACK OF THE NEW PATHS
# The estimate's endpoints read on the ECO's own views with sign-off's parasitics and constraints, and no patch.
eco2-paths: $(ECO2_STAMPS)/final.done
	mkdir -p $(ECO2)/paths
	for corner in SS FF; do \
	  ESTIMATE_CORNER=$$corner ESTIMATE_DB=$(ECO2)/final.odb ESTIMATE_PATCH=/dev/null \
	    ESTIMATE_LIBERTY=$(CURDIR)/$(ECO2_SIGNOFF)/liberty ESTIMATE_PARASITICS=$(CURDIR)/$(ECO2_SIGNOFF)/parasitics \
	    ESTIMATE_PLATFORM=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/eco2/estimate.tcl > $(ECO2)/paths/$$corner.log 2>&1 & \
	done; \
	wait
	grep -h "^SLACK signoff\|^THROUGH signoff" $(ECO2)/paths/SS.log $(ECO2)/paths/FF.log
