# ECO 3: TRAILERS ACROSS RESETS, IN METAL ALONE
# Release 1.5's sources and layout stay as they are. The ECO's changes are patches applied after ECO 2's to a copy
# under build/eco3/src. The layout is release 1.5's final database with spare cells rewired by eco/eco3/netlist.patch
# and only the changed nets routed again, below M5, by ECO 2's patch and route scripts.
ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3/rtl.patch eco/eco3/bench.patch
ECO3_CONFIG := signoff/mandola_eco3.toml
ECO3_NETLIST_PATCH := eco/eco3/netlist.patch
# The spares that ECO 2 and ECO 3 take, for the project's checks
ECO3_OWN_SPARES = $(shell awk '$$1 ~ /^spare_/ {print $$1}' $(ECO3_NETLIST_PATCH) | sort -u)
ECO3_SPARES = $(sort $(ECO2_SPARES) $(ECO3_OWN_SPARES))

.PHONY: eco3-sources eco3-ci-signoff eco3-synth eco3-layout eco3-final eco3-checks eco3-signoff eco3-handoff \
	eco3-handoff-fault eco3-masks eco3-masks-fault eco3-check-targets eco3-check-targets-fault eco3-abstract-check \
	eco3-estimate eco3-paths eco3

eco3-sources: $(ECO3)/design.json

$(ECO3)/design.json: $(ECO3_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/*) flow/eco/sources.py
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model tests design.json $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	$(PYTHON) flow/eco/sources.py $(ECO3_SRC) > $@.new
	mv $@.new $@

# The patched copy's lock, design and bench checks, in CI.
eco3-ci-signoff: $(ECO3)/design.json
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/ci_eco3

# SYNTHESIS
# As for ECO 2: the patched copy through the flow's own synthesis, for equiv to compare the layout with.
ECO3_STAMPS := $(ECO3)/stamps
ECO3_ORFS_HOME := $(ECO3)/orfs
ECO3_RESULTS := $(ECO3_ORFS_HOME)/results/asap7/mandola/base
ECO3_REPORTS := $(ECO3_ORFS_HOME)/reports/asap7/mandola/base
ECO3_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO3)/design.json"))["files"]))')
ECO3_ORFS = $(ORFS) WORK_HOME=$(CURDIR)/$(ECO3_ORFS_HOME) \
	VERILOG_FILES="$$($(PYTHON) -c 'import json, os; print(" ".join(os.path.abspath(path) for path in json.load(open("$(ECO3)/design.json"))["files"]))')"

$(ECO3_STAMPS)/synth.sha: $(ECO3)/design.json $(STAMPS)/platform.sha $(STAMPS)/synth.sha FORCE
	@flow/stamp.sh $@ $(ECO3_RTL) $(ECO3)/design.json flow/mandola/config.mk $(CONSTRAINTS) $(STAMPS)/platform.sha \
	  $(STAMPS)/synth.sha flow/eco/rename_registers.py -- "$(DONT_USE)"

$(ECO3_STAMPS)/synth.done: $(ECO3_STAMPS)/synth.sha $(STAMPS)/platform.done $(STAMPS)/synth.done
	$(ECO3_ORFS) clean_synth
	$(ECO3_ORFS) -j1 do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/eco/rename_registers.py --netlist $(ECO3_RESULTS)/1_2_yosys.v --reference $(WORK)/synth.v \
	  --out $(ECO3)/synth.v
	sed -n '/Chip area/p;/cells$$/p' $(ECO3_REPORTS)/synth_stat.txt | head -4
	touch $@

eco3-synth: $(ECO3_STAMPS)/synth.done

# LAYOUT
# The patch is applied to release 1.5's final database, and the nets that it changes are routed on M2 to M4 with
# every other wire held, on the same pinned thread count as ECO 2's route.
ECO3_LAYOUT := $(ECO3)/layout

$(ECO3_STAMPS)/layout.sha: $(ECO2_STAMPS)/final.sha FORCE
	@flow/stamp.sh $@ $(ECO3_NETLIST_PATCH) eco/eco3/route_keepouts.txt flow/eco2/patch.tcl flow/eco2/layout.tcl \
	  flow/eco2/route.tcl flow/eco2/route_compare.py $(ECO2_STAMPS)/final.sha -- "$(ECO2_ROUTE_CORES)"

$(ECO3_STAMPS)/layout.done: $(ECO3_STAMPS)/layout.sha $(ECO2_STAMPS)/final.done
	rm -rf $(ECO3_LAYOUT)
	mkdir -p $(ECO3_LAYOUT)
	ECO2_DB_IN=$(ECO2)/final.odb ECO2_DB_OUT=$(ECO3_LAYOUT)/patched.odb ECO2_PATCH=$(ECO3_NETLIST_PATCH) \
	  ECO2_NETS=$(ECO3_LAYOUT)/changed_nets.txt $(OPENROAD) flow/eco2/layout.tcl 2>&1 | tee $(ECO3_LAYOUT)/patch.log
	ECO2_DB_IN=$(ECO3_LAYOUT)/patched.odb ECO2_DB_OUT=$(ECO3_LAYOUT)/eco.odb ECO2_NETS=$(ECO3_LAYOUT)/changed_nets.txt \
	  ECO2_PLATFORM=$(PLATFORM_DIR) ECO2_WORK=$(ECO3_LAYOUT)/route ECO2_KEEPOUTS=eco/eco3/route_keepouts.txt \
	  openroad -no_init -no_splash -exit -threads $(ECO2_ROUTE_CORES) flow/eco2/route.tcl 2>&1 | tee $(ECO3_LAYOUT)/route.log
	touch $@

eco3-layout: $(ECO3_STAMPS)/layout.done

# FINAL DATABASE, DEF, NETLIST AND GDS
$(ECO3_STAMPS)/final.sha: $(ECO3_STAMPS)/layout.sha FORCE
	@flow/stamp.sh $@ $(ECO3_STAMPS)/layout.sha

$(ECO3_STAMPS)/final.done: $(ECO3_STAMPS)/final.sha $(ECO3_STAMPS)/layout.done
	mkdir -p $(ECO3_RESULTS)
	rm -f $(ECO3_RESULTS)/5_* $(ECO3_RESULTS)/6_*
	cp $(ECO3_LAYOUT)/eco.odb $(ECO3_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO3_RESULTS)/5_route.sdc
	$(ECO3_ORFS) do-finish
	$(ECO3_ORFS) do-gds
	for view in odb def v gds sdc; do cp $(ECO3_RESULTS)/6_final.$$view $(ECO3)/final.$$view; done
	touch $@

eco3-final: $(ECO3_STAMPS)/final.done

# MASKS
# Layer by layer, release 1.5's GDS against the ECO's, with every mask from V4 up unchanged.
eco3-masks: $(ECO3_STAMPS)/final.done
	$(PYTHON_EXE) scripts/gds_compare.py --before $(ECO2)/final.gds --after $(ECO3)/final.gds --top mandola \
	  --hold $(ECO2_HELD_MASKS) --report $(ECO3)/masks.txt

eco3-masks-fault: $(ECO3_STAMPS)/final.done
	mkdir -p $(ECO3)/checks
	$(PYTHON_EXE) scripts/gds_plant_fault.py --in $(ECO3)/final.gds --out $(ECO3)/checks/faulty.gds
	if $(PYTHON_EXE) scripts/gds_compare.py --before $(ECO2)/final.gds --after $(ECO3)/checks/faulty.gds --top mandola \
	  --hold $(ECO2_HELD_MASKS) > $(ECO3)/checks/masks_fault.log 2>&1; then \
	  echo "the mask comparison passed a GDS with a shape added on M5"; exit 1; fi
	grep -q "^FAIL  M5" $(ECO3)/checks/masks_fault.log
	echo "the mask comparison failed on the planted M5 shape as it must"

# CHECKS ON THE ECO LAYOUT
# As for ECO 2, on the ECO's own views, with the spares of both ECOs listed as taken.
ECO3_CHECK_VIEWS = NETLIST=$(ECO3)/final.v SIM_WORK=$(ECO3)/scan_sim RESET_RTL=$(ECO3_SRC)/rtl \
	FINAL_DB=$(ECO3)/final.odb FINAL_GDS=$(ECO3)/final.gds MEASURE=$(ECO3)/measure \
	GRID_DB=$(ECO3)/final.odb GRID_WORK=$(ECO3)/grid PIN_ORDER_FROM=$(ECO3)/final.odb PIN_CHECK=$(ECO3)/pin_check
ECO3_TARGETS_ENV = TARGETS_SYNTH_DB=$(RESULTS)/1_synth.odb TARGETS_PLATFORM=$(PLATFORM_DIR) TARGETS_STAGE=final \
	ECO_SPARES="$(ECO3_SPARES)"

eco3-check-targets: $(ECO3_STAMPS)/final.done
	$(ECO3_TARGETS_ENV) TARGETS_DB=$(ECO3)/final.odb $(OPENROAD) scripts/check_targets.tcl

eco3-check-targets-fault: $(ECO3_STAMPS)/final.done
	mkdir -p $(ECO3)/checks
	FAULT_DB_IN=$(ECO3)/final.odb FAULT_DB_OUT=$(ECO3)/checks/faulty.odb $(OPENROAD) scripts/plant_floorplan_faults.tcl
	if $(ECO3_TARGETS_ENV) TARGETS_DB=$(ECO3)/checks/faulty.odb $(OPENROAD) scripts/check_targets.tcl \
	  > $(ECO3)/checks/faulty.log 2>&1; then echo "check_targets passed a database with planted faults"; exit 1; fi
	for target in orientation/bank_1 pin_sides chains_cover keepout_rows spare_reach; do \
	  grep -q "^FAIL  $$target" $(ECO3)/checks/faulty.log || { echo "check_targets missed the planted fault in $$target"; exit 1; }; done
	if TARGETS_SYNTH_DB=$(RESULTS)/1_synth.odb TARGETS_PLATFORM=$(PLATFORM_DIR) TARGETS_STAGE=final \
	  ECO_SPARES="$(filter-out $(lastword $(ECO3_OWN_SPARES)),$(ECO3_SPARES))" TARGETS_DB=$(ECO3)/final.odb \
	  $(OPENROAD) scripts/check_targets.tcl > $(ECO3)/checks/unlisted.log 2>&1; then \
	  echo "check_targets passed a taken spare left off the list"; exit 1; fi
	grep -Eq '^FAIL  spare_(inputs|outputs)' $(ECO3)/checks/unlisted.log || \
	  { echo "check_targets missed the spare left off the list"; exit 1; }
	grep -q '^PASS  spare_taken' $(ECO3)/checks/unlisted.log || \
	  { echo "check_targets failed the list itself, not the unlisted spare"; exit 1; }
	echo "check_targets failed on the planted faults as it must"

ECO3_FAULTS := eco3-check-targets-fault scan-sim-fault reset-sim-fault measure-clocks-fault measure-vt-fault \
	gds-layers-fault grid-report-fault pin-order-check-fault eco3-masks-fault

eco3-checks: $(ECO3_STAMPS)/final.done
	mkdir -p $(ECO3)/checks
	status=0; \
	for check in eco3-check-targets eco3-masks $(ECO2_CHECKS) $(ECO3_FAULTS); do \
	  if ECO_SPARES="$(ECO3_SPARES)" $(MAKE) --no-print-directory $$check $(ECO3_CHECK_VIEWS) \
	    > $(ECO3)/checks/$$check.log 2>&1; then echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then echo "OPEN  $$check (pending)"; \
	  else echo "FAIL  $$check, see $(ECO3)/checks/$$check.log"; status=1; fi; \
	done; \
	exit $$status

# SIGN-OFF OF THE ECO
ECO3_SIGNOFF := build/signoff/mandola_eco3

eco3-signoff: $(ECO3_STAMPS)/final.done $(ECO3_STAMPS)/synth.done $(ECO2_STAMPS)/final.done
	mkdir -p $(ECO3)/checks
	status=0; \
	signoff run $(ECO3_CONFIG) $(SIGNOFF_ARGS) -j $(NUM_CORES) --out $(ECO3_SIGNOFF) > $(ECO3)/signoff.log 2>&1 & \
	command=$$!; \
	$(MAKE) --no-print-directory eco3-checks || status=1; \
	wait $$command || status=1; \
	cat $(ECO3)/signoff.log; \
	exit $$status

eco3-handoff: $(ECO3_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO3)/handoff HANDOFF_SIGNOFF=$(ECO3_SIGNOFF) \
	  HANDOFF_FROM=$(ECO3) HANDOFF_DONE=$(ECO3_STAMPS)/final.done

eco3-handoff-fault: $(ECO3_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff-fault HANDOFF=$(ECO3)/handoff HANDOFF_SIGNOFF=$(ECO3_SIGNOFF) \
	  HANDOFF_FROM=$(ECO3) HANDOFF_DONE=$(ECO3_STAMPS)/final.done

# The ECO's abstract must equal release 1.4's, so the top's abstract stays valid.
eco3-abstract-check: $(ECO3_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory abstract-check HANDOFF=$(ECO3)/handoff PIN_CHECK=$(ECO3)/pin_check \
	  REFERENCE_LEF=build/handoff/mandola.lef
	$(MAKE) --no-print-directory abstract-check-fault HANDOFF=$(ECO3)/handoff PIN_CHECK=$(ECO3)/pin_check

# RELEASE 1.6
eco3:
	$(MAKE) --no-print-directory eco3-signoff
	$(MAKE) --no-print-directory eco3-handoff
	$(MAKE) --no-print-directory eco3-handoff-fault
	$(MAKE) --no-print-directory eco3-abstract-check

# TIMING ESTIMATE
# The new and lengthened paths, with the patch applied in memory to release 1.5's final database and read with the
# parasitics of release 1.5's sign-off. Endpoints are the registers whose next state changes and the scan link, and
# each through pin drives a net that gains a load.
ECO3_ENDPOINTS := u_egress.hold\$$_SDFF_PN0_/D spare_9_SDFHx1_0/D spare_9_SDFHx1_0/SI u_egress.skid_valid\$$_SDFF_PP0_/SI \
	u_probe_engine.u_dispatch.abort_trailer_pending\$$_SDFFE_PN0P_/D
ECO3_THROUGHS := u_egress.skid_last\$$_DFF_P_/QN _47829_/Y _47833_/Y u_core_reset_to_noc_sync.data_out\$$_DFF_P_/QN \
	place7628/Y _46932_/Y u_egress.skid_valid\$$_SDFF_PP0_/QN u_egress.out_last\$$_SDFFE_PN0P_/QN _86166_/Y _47808_/Y \
	u_egress.out_valid\$$_SDFFE_PN0P_/QN u_egress.skid_tagged\$$_SDFF_PP0_/QN u_egress.phase_open\$$_SDFF_PP0_/QN _85161_/Y

eco3-estimate: $(ECO2_STAMPS)/final.done
	mkdir -p $(ECO3)/estimate
	for corner in SS FF; do \
	  ESTIMATE_CORNER=$$corner ESTIMATE_DB=$(ECO2)/final.odb ESTIMATE_PATCH=$(ECO3_NETLIST_PATCH) \
	    ESTIMATE_LIBERTY=$(CURDIR)/$(ECO2_SIGNOFF)/liberty ESTIMATE_PARASITICS=$(CURDIR)/$(ECO2_SIGNOFF)/parasitics \
	    ESTIMATE_PLATFORM=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) ESTIMATE_ENDPOINTS="$(ECO3_ENDPOINTS)" ESTIMATE_THROUGHS="$(ECO3_THROUGHS)" \
	    $(OPENROAD) flow/eco2/estimate.tcl > $(ECO3)/estimate/$$corner.log 2>&1 & \
	done; \
	wait
	grep -h "^SLACK\|^THROUGH" $(ECO3)/estimate/SS.log $(ECO3)/estimate/FF.log

# PICTURE
runs/eco3.png: $(ECO3_STAMPS)/final.done scripts/eco_picture.tcl scripts/picture_png.tcl
	ECO_PICTURE_DB=$(ECO3)/final.odb ECO_PICTURE_NETS=$(ECO3_LAYOUT)/changed_nets.txt ECO_PICTURE_PNG=runs/eco3.png \
	  ECO_PICTURE_SPARES="$(ECO3_OWN_SPARES)" ECO_PICTURE_TITLE="ECO 3" QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/eco_picture.tcl

# EXTRACTED SLACK OF THE NEW PATHS
eco3-paths: $(ECO3_STAMPS)/final.done
	mkdir -p $(ECO3)/paths
	for corner in SS FF; do \
	  ESTIMATE_CORNER=$$corner ESTIMATE_DB=$(ECO3)/final.odb ESTIMATE_PATCH=/dev/null \
	    ESTIMATE_LIBERTY=$(CURDIR)/$(ECO3_SIGNOFF)/liberty ESTIMATE_PARASITICS=$(CURDIR)/$(ECO3_SIGNOFF)/parasitics \
	    ESTIMATE_PLATFORM=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) ESTIMATE_ENDPOINTS="$(ECO3_ENDPOINTS)" ESTIMATE_THROUGHS="$(ECO3_THROUGHS)" \
	    $(OPENROAD) flow/eco2/estimate.tcl > $(ECO3)/paths/$$corner.log 2>&1 & \
	done; \
	wait
	grep -h "^SLACK signoff\|^THROUGH signoff" $(ECO3)/paths/SS.log $(ECO3)/paths/FF.log
