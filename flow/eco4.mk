# ECO 4: AN OPEN PHASE KEPT THROUGH A NOC RESET, IN METAL ALONE
# Release 1.6's sources and layout stay as they are. The ECO's changes are patches applied after ECO 3's to a copy
# under build/eco4/src. The layout is release 1.6's final database with spare cells rewired by eco/eco4/netlist.patch
# and only the changed nets routed again, below M5, by ECO 2's patch and route scripts.
ECO4 := build/eco4
ECO4_SRC := $(ECO4)/src
ECO4_PATCHES := $(ECO3_PATCHES) eco/eco4/rtl.patch eco/eco4/bench.patch
ECO4_CONFIG := signoff/mandola_eco4.toml
ECO4_NETLIST_PATCH := eco/eco4/netlist.patch
# The spares that ECO 2 to ECO 4 take, for the project's checks
ECO4_OWN_SPARES = $(shell awk '$$1 ~ /^spare_/ {print $$1}' $(ECO4_NETLIST_PATCH) | sort -u)
ECO4_SPARES = $(sort $(ECO3_SPARES) $(ECO4_OWN_SPARES))

.PHONY: eco4-sources eco4-ci-signoff eco4-synth eco4-layout eco4-final eco4-checks eco4-signoff eco4-handoff \
	eco4-handoff-fault eco4-masks eco4-masks-fault eco4-check-targets eco4-check-targets-fault eco4-abstract-check \
	eco4-estimate eco4-paths eco4

eco4-sources: $(ECO4)/design.json

$(ECO4)/design.json: $(ECO4_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/*) flow/eco/sources.py
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r rtl tb model tests design.json $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -d $(ECO4_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	$(PYTHON) flow/eco/sources.py $(ECO4_SRC) > $@.new
	mv $@.new $@

# The patched copy's lock, design and bench checks, in CI.
eco4-ci-signoff: $(ECO4)/design.json
	signoff run $(ECO4_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/ci_eco4

# SYNTHESIS
# As for ECO 2: the patched copy through the flow's own synthesis, for equiv to compare the layout with.
ECO4_STAMPS := $(ECO4)/stamps
ECO4_ORFS_HOME := $(ECO4)/orfs
ECO4_RESULTS := $(ECO4_ORFS_HOME)/results/asap7/mandola/base
ECO4_REPORTS := $(ECO4_ORFS_HOME)/reports/asap7/mandola/base
ECO4_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO4)/design.json"))["files"]))')
ECO4_ORFS = $(ORFS) WORK_HOME=$(CURDIR)/$(ECO4_ORFS_HOME) \
	VERILOG_FILES="$$($(PYTHON) -c 'import json, os; print(" ".join(os.path.abspath(path) for path in json.load(open("$(ECO4)/design.json"))["files"]))')"

$(ECO4_STAMPS)/synth.sha: $(ECO4)/design.json $(STAMPS)/platform.sha $(STAMPS)/synth.sha FORCE
	@flow/stamp.sh $@ $(ECO4_RTL) $(ECO4)/design.json flow/mandola/config.mk $(CONSTRAINTS) $(STAMPS)/platform.sha \
	  $(STAMPS)/synth.sha flow/eco/rename_registers.py -- "$(DONT_USE)"

$(ECO4_STAMPS)/synth.done: $(ECO4_STAMPS)/synth.sha $(STAMPS)/platform.done $(STAMPS)/synth.done
	$(ECO4_ORFS) clean_synth
	$(ECO4_ORFS) -j1 do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/eco/rename_registers.py --netlist $(ECO4_RESULTS)/1_2_yosys.v --reference $(WORK)/synth.v \
	  --out $(ECO4)/synth.v
	sed -n '/Chip area/p;/cells$$/p' $(ECO4_REPORTS)/synth_stat.txt | head -4
	touch $@

eco4-synth: $(ECO4_STAMPS)/synth.done

# LAYOUT
# The patch is applied to release 1.6's final database, and the nets that it changes are routed on M2 to M4 with
# every other wire held, on the same pinned thread count as ECO 2's route.
ECO4_LAYOUT := $(ECO4)/layout

$(ECO4_STAMPS)/layout.sha: $(ECO3_STAMPS)/final.sha FORCE
	@flow/stamp.sh $@ $(ECO4_NETLIST_PATCH) flow/eco2/patch.tcl flow/eco2/layout.tcl \
	  flow/eco2/route.tcl flow/eco2/route_compare.py $(ECO3_STAMPS)/final.sha -- "$(ECO2_ROUTE_CORES)"

$(ECO4_STAMPS)/layout.done: $(ECO4_STAMPS)/layout.sha $(ECO3_STAMPS)/final.done
	rm -rf $(ECO4_LAYOUT)
	mkdir -p $(ECO4_LAYOUT)
	ECO2_DB_IN=$(ECO3)/final.odb ECO2_DB_OUT=$(ECO4_LAYOUT)/patched.odb ECO2_PATCH=$(ECO4_NETLIST_PATCH) \
	  ECO2_NETS=$(ECO4_LAYOUT)/changed_nets.txt $(OPENROAD) flow/eco2/layout.tcl 2>&1 | tee $(ECO4_LAYOUT)/patch.log
	ECO2_DB_IN=$(ECO4_LAYOUT)/patched.odb ECO2_DB_OUT=$(ECO4_LAYOUT)/eco.odb ECO2_NETS=$(ECO4_LAYOUT)/changed_nets.txt \
	  ECO2_PLATFORM=$(PLATFORM_DIR) ECO2_WORK=$(ECO4_LAYOUT)/route ECO2_KEEPOUTS= \
	  openroad -no_init -no_splash -exit -threads $(ECO2_ROUTE_CORES) flow/eco2/route.tcl 2>&1 | tee $(ECO4_LAYOUT)/route.log
	touch $@

eco4-layout: $(ECO4_STAMPS)/layout.done

# FINAL DATABASE, DEF, NETLIST AND GDS
$(ECO4_STAMPS)/final.sha: $(ECO4_STAMPS)/layout.sha FORCE
	@flow/stamp.sh $@ $(ECO4_STAMPS)/layout.sha

$(ECO4_STAMPS)/final.done: $(ECO4_STAMPS)/final.sha $(ECO4_STAMPS)/layout.done
	mkdir -p $(ECO4_RESULTS)
	rm -f $(ECO4_RESULTS)/5_* $(ECO4_RESULTS)/6_*
	cp $(ECO4_LAYOUT)/eco.odb $(ECO4_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO4_RESULTS)/5_route.sdc
	$(ECO4_ORFS) do-finish
	$(ECO4_ORFS) do-gds
	for view in odb def v gds sdc; do cp $(ECO4_RESULTS)/6_final.$$view $(ECO4)/final.$$view; done
	touch $@

eco4-final: $(ECO4_STAMPS)/final.done

# MASKS
# Layer by layer, release 1.6's GDS against the ECO's, with every mask from V4 up unchanged.
eco4-masks: $(ECO4_STAMPS)/final.done
	$(PYTHON_EXE) scripts/gds_compare.py --before $(ECO3)/final.gds --after $(ECO4)/final.gds --top mandola \
	  --hold $(ECO2_HELD_MASKS) --report $(ECO4)/masks.txt

eco4-masks-fault: $(ECO4_STAMPS)/final.done
	mkdir -p $(ECO4)/checks
	$(PYTHON_EXE) scripts/gds_plant_fault.py --in $(ECO4)/final.gds --out $(ECO4)/checks/faulty.gds
	if $(PYTHON_EXE) scripts/gds_compare.py --before $(ECO3)/final.gds --after $(ECO4)/checks/faulty.gds --top mandola \
	  --hold $(ECO2_HELD_MASKS) > $(ECO4)/checks/masks_fault.log 2>&1; then \
	  echo "the mask comparison passed a GDS with a shape added on M5"; exit 1; fi
	grep -q "^FAIL  M5" $(ECO4)/checks/masks_fault.log
	echo "the mask comparison failed on the planted M5 shape as it must"

# CHECKS ON THE ECO LAYOUT
# As for ECO 2, on the ECO's own views, with the spares of all three ECOs listed as taken.
ECO4_CHECK_VIEWS = NETLIST=$(ECO4)/final.v SIM_WORK=$(ECO4)/scan_sim RESET_RTL=$(ECO4_SRC)/rtl \
	FINAL_DB=$(ECO4)/final.odb FINAL_GDS=$(ECO4)/final.gds MEASURE=$(ECO4)/measure \
	GRID_DB=$(ECO4)/final.odb GRID_WORK=$(ECO4)/grid PIN_ORDER_FROM=$(ECO4)/final.odb PIN_CHECK=$(ECO4)/pin_check
ECO4_TARGETS_ENV = TARGETS_SYNTH_DB=$(RESULTS)/1_synth.odb TARGETS_PLATFORM=$(PLATFORM_DIR) TARGETS_STAGE=final \
	ECO_SPARES="$(ECO4_SPARES)"

eco4-check-targets: $(ECO4_STAMPS)/final.done
	$(ECO4_TARGETS_ENV) TARGETS_DB=$(ECO4)/final.odb $(OPENROAD) scripts/check_targets.tcl

eco4-check-targets-fault: $(ECO4_STAMPS)/final.done
	mkdir -p $(ECO4)/checks
	FAULT_DB_IN=$(ECO4)/final.odb FAULT_DB_OUT=$(ECO4)/checks/faulty.odb $(OPENROAD) scripts/plant_floorplan_faults.tcl
	if $(ECO4_TARGETS_ENV) TARGETS_DB=$(ECO4)/checks/faulty.odb $(OPENROAD) scripts/check_targets.tcl \
	  > $(ECO4)/checks/faulty.log 2>&1; then echo "check_targets passed a database with planted faults"; exit 1; fi
	for target in orientation/bank_1 pin_sides chains_cover keepout_rows spare_reach; do \
	  grep -q "^FAIL  $$target" $(ECO4)/checks/faulty.log || { echo "check_targets missed the planted fault in $$target"; exit 1; }; done
	if TARGETS_SYNTH_DB=$(RESULTS)/1_synth.odb TARGETS_PLATFORM=$(PLATFORM_DIR) TARGETS_STAGE=final \
	  ECO_SPARES="$(filter-out $(lastword $(ECO4_OWN_SPARES)),$(ECO4_SPARES))" TARGETS_DB=$(ECO4)/final.odb \
	  $(OPENROAD) scripts/check_targets.tcl > $(ECO4)/checks/unlisted.log 2>&1; then \
	  echo "check_targets passed a taken spare left off the list"; exit 1; fi
	grep -Eq '^FAIL  spare_(inputs|outputs)' $(ECO4)/checks/unlisted.log || \
	  { echo "check_targets missed the spare left off the list"; exit 1; }
	grep -q '^PASS  spare_taken' $(ECO4)/checks/unlisted.log || \
	  { echo "check_targets failed the list itself, not the unlisted spare"; exit 1; }
	echo "check_targets failed on the planted faults as it must"

ECO4_FAULTS := eco4-check-targets-fault scan-sim-fault reset-sim-fault measure-clocks-fault measure-vt-fault \
	gds-layers-fault grid-report-fault pin-order-check-fault eco4-masks-fault

eco4-checks: $(ECO4_STAMPS)/final.done
	mkdir -p $(ECO4)/checks
	status=0; \
	for check in eco4-check-targets eco4-masks $(ECO2_CHECKS) $(ECO4_FAULTS); do \
	  if ECO_SPARES="$(ECO4_SPARES)" $(MAKE) --no-print-directory $$check $(ECO4_CHECK_VIEWS) \
	    > $(ECO4)/checks/$$check.log 2>&1; then echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then echo "OPEN  $$check (pending)"; \
	  else echo "FAIL  $$check, see $(ECO4)/checks/$$check.log"; status=1; fi; \
	done; \
	exit $$status

# SIGN-OFF OF THE ECO
ECO4_SIGNOFF := build/signoff/mandola_eco4

eco4-signoff: $(ECO4_STAMPS)/final.done $(ECO4_STAMPS)/synth.done $(ECO3_STAMPS)/final.done
	mkdir -p $(ECO4)/checks
	status=0; \
	signoff run $(ECO4_CONFIG) $(SIGNOFF_ARGS) -j $(NUM_CORES) --out $(ECO4_SIGNOFF) > $(ECO4)/signoff.log 2>&1 & \
	command=$$!; \
	$(MAKE) --no-print-directory eco4-checks || status=1; \
	wait $$command || status=1; \
	cat $(ECO4)/signoff.log; \
	exit $$status

eco4-handoff: $(ECO4_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO4)/handoff HANDOFF_SIGNOFF=$(ECO4_SIGNOFF) \
	  HANDOFF_FROM=$(ECO4) HANDOFF_DONE=$(ECO4_STAMPS)/final.done

eco4-handoff-fault: $(ECO4_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff-fault HANDOFF=$(ECO4)/handoff HANDOFF_SIGNOFF=$(ECO4_SIGNOFF) \
	  HANDOFF_FROM=$(ECO4) HANDOFF_DONE=$(ECO4_STAMPS)/final.done

# The ECO's abstract must equal release 1.4's, so the top's abstract stays valid.
eco4-abstract-check: $(ECO4_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory abstract-check HANDOFF=$(ECO4)/handoff PIN_CHECK=$(ECO4)/pin_check \
	  REFERENCE_LEF=build/handoff/mandola.lef
	$(MAKE) --no-print-directory abstract-check-fault HANDOFF=$(ECO4)/handoff PIN_CHECK=$(ECO4)/pin_check

# RELEASE 1.7
eco4:
	$(MAKE) --no-print-directory eco4-signoff
	$(MAKE) --no-print-directory eco4-handoff
	$(MAKE) --no-print-directory eco4-handoff-fault
	$(MAKE) --no-print-directory eco4-abstract-check

# TIMING ESTIMATE
# The new and lengthened paths, with the patch applied in memory to release 1.6's final database and read with the
# parasitics of release 1.6's sign-off. Endpoints are the registers whose next state changes and the scan link, and
# each through pin drives a net that gains a load.
ECO4_ENDPOINTS := u_egress.phase_open\$$_SDFF_PP0_/D spare_9_SDFHx1_1/D spare_9_SDFHx1_1/SI \
	u_egress.skid_valid\$$_SDFF_PP0_/SI
ECO4_THROUGHS := place7628/Y u_core_reset_to_noc_sync.data_out\$$_DFF_P_/QN u_egress.phase_open\$$_SDFF_PP0_/QN \
	place8864/Y _86244_/Y spare_9_SDFHx1_0/QN

eco4-estimate: $(ECO3_STAMPS)/final.done
	mkdir -p $(ECO4)/estimate
	for corner in SS FF; do \
	  ESTIMATE_CORNER=$$corner ESTIMATE_DB=$(ECO3)/final.odb ESTIMATE_PATCH=$(ECO4_NETLIST_PATCH) \
	    ESTIMATE_LIBERTY=$(CURDIR)/$(ECO3_SIGNOFF)/liberty ESTIMATE_PARASITICS=$(CURDIR)/$(ECO3_SIGNOFF)/parasitics \
	    ESTIMATE_PLATFORM=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) ESTIMATE_ENDPOINTS="$(ECO4_ENDPOINTS)" ESTIMATE_THROUGHS="$(ECO4_THROUGHS)" \
	    $(OPENROAD) flow/eco2/estimate.tcl > $(ECO4)/estimate/$$corner.log 2>&1 & \
	done; \
	wait
	grep -h "^SLACK\|^THROUGH" $(ECO4)/estimate/SS.log $(ECO4)/estimate/FF.log

# PICTURE
runs/eco4.png: $(ECO4_STAMPS)/final.done scripts/eco_picture.tcl scripts/picture_png.tcl
	ECO_PICTURE_DB=$(ECO4)/final.odb ECO_PICTURE_NETS=$(ECO4_LAYOUT)/changed_nets.txt ECO_PICTURE_PNG=runs/eco4.png \
	  ECO_PICTURE_SPARES="$(ECO4_OWN_SPARES)" ECO_PICTURE_TITLE="ECO 4" QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/eco_picture.tcl

# EXTRACTED SLACK OF THE NEW PATHS
eco4-paths: $(ECO4_STAMPS)/final.done
	mkdir -p $(ECO4)/paths
	for corner in SS FF; do \
	  ESTIMATE_CORNER=$$corner ESTIMATE_DB=$(ECO4)/final.odb ESTIMATE_PATCH=/dev/null \
	    ESTIMATE_LIBERTY=$(CURDIR)/$(ECO4_SIGNOFF)/liberty ESTIMATE_PARASITICS=$(CURDIR)/$(ECO4_SIGNOFF)/parasitics \
	    ESTIMATE_PLATFORM=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) ESTIMATE_ENDPOINTS="$(ECO4_ENDPOINTS)" ESTIMATE_THROUGHS="$(ECO4_THROUGHS)" \
	    $(OPENROAD) flow/eco2/estimate.tcl > $(ECO4)/paths/$$corner.log 2>&1 & \
	done; \
	wait
	grep -h "^SLACK signoff\|^THROUGH signoff" $(ECO4)/paths/SS.log $(ECO4)/paths/FF.log
