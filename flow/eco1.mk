# ECO 1: NOT EXISTS ANTI-JOIN
# The frozen RTL, bench and model stay as release 1.2 has them. The ECO's changes are patches that are applied to a
# copy under build/eco1/src, and the copy's design file names the copy's files.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_CONFIG := signoff/mandola_eco1.toml

.PHONY: eco1-sources eco1-ci-signoff eco1-synth eco1-layout eco1-final

eco1-sources: $(ECO1)/design.json

$(ECO1)/design.json: $(ECO1_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/*) flow/eco/sources.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	$(PYTHON) flow/eco/sources.py $(ECO1_SRC) > $@.new
	mv $@.new $@

eco1-ci-signoff: $(ECO1)/design.json
	signoff run $(ECO1_CONFIG) --only design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_eco1

# SYNTHESIS
# The patched copy goes through the flow's own synthesis with the flow's settings, in a work folder of its own, so that
# the release's results stay as they are.
ECO1_STAMPS := $(ECO1)/stamps
ECO1_ORFS_HOME := $(ECO1)/orfs
ECO1_RESULTS := $(ECO1_ORFS_HOME)/results/asap7/mandola/base
ECO1_REPORTS := $(ECO1_ORFS_HOME)/reports/asap7/mandola/base
ECO1_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1)/design.json"))["files"]))')
ECO1_ORFS = $(ORFS) WORK_HOME=$(CURDIR)/$(ECO1_ORFS_HOME) \
	VERILOG_FILES="$$($(PYTHON) -c 'import json, os; print(" ".join(os.path.abspath(path) for path in json.load(open("$(ECO1)/design.json"))["files"]))')"

$(ECO1_STAMPS)/synth.sha: $(ECO1)/design.json $(STAMPS)/platform.sha FORCE
	@flow/stamp.sh $@ $(ECO1_RTL) $(ECO1)/design.json flow/mandola/config.mk $(CONSTRAINTS) $(STAMPS)/platform.sha -- "$(DONT_USE)"

$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/synth.sha $(STAMPS)/platform.done
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1)/synth.v
	sed -n '/Chip area/p;/cells$$/p' $(ECO1_REPORTS)/synth_stat.txt | head -4
	touch $@

eco1-synth: $(ECO1_STAMPS)/synth.done

# LAYOUT
# The changed cones are found by comparing the two syntheses and are copied into the release's final database, and
# the ECO's repair and routing run on the changed nets only.
ECO1_LAYOUT := $(ECO1)/layout
# Empty, the changed nets are routed first and the whole block only if that leaves violations.
ECO1_WHOLE_ROUTE ?=
ECO1_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_DFFHQNV2X.lef asap7sc7p5t_DFFHQNH2V2X.lef asap7sc7p5t_DFFHQNV4X.lef \
	fakeram_256x64.lef fakeram_256x128.lef fakeregfile_128x64.lef)
ECO1_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)

$(ECO1_STAMPS)/layout.sha: $(ECO1_STAMPS)/synth.sha $(STAMPS)/final.sha FORCE
	@flow/stamp.sh $@ flow/eco1/cones.py flow/eco1/layout.tcl flow/mandola/eco.tcl $(ECO1_STAMPS)/synth.sha \
	  $(STAMPS)/final.sha -- "$(NUM_CORES)" "$(ECO1_WHOLE_ROUTE)"

$(ECO1_STAMPS)/layout.done: $(ECO1_STAMPS)/layout.sha $(ECO1_STAMPS)/synth.done $(STAMPS)/final.done
	rm -rf $(ECO1_LAYOUT)
	mkdir -p $(ECO1_LAYOUT)
	$(PYTHON) flow/eco1/cones.py --before $(WORK)/synth.v --after $(ECO1)/synth.v --layout $(WORK)/final.v \
	  --lef $(ECO1_LEF) --liberty $(ECO1_LIBERTY) --work $(ECO1_LAYOUT) --patch $(ECO1_LAYOUT)/patch.tcl \
	  --report $(ECO1_LAYOUT)/cones.txt
	ECO_DB_IN=$(CURDIR)/$(WORK)/final.odb ECO_DB_OUT=$(CURDIR)/$(ECO1_LAYOUT)/eco.odb \
	  ECO1_PATCH=$(CURDIR)/$(ECO1_LAYOUT)/patch.tcl ECO1_WHOLE_ROUTE=$(ECO1_WHOLE_ROUTE) \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1/layout.tcl RUN_LOG_NAME_STEM=eco1_layout
	touch $@

eco1-layout: $(ECO1_STAMPS)/layout.done

# FINAL DATABASE, DEF, NETLIST AND GDS
# The ECO's database takes the routed database's place in the ECO's own results folder, and the flow's final stage
# writes the views from there, with the release's constraints.
$(ECO1_STAMPS)/final.sha: $(ECO1_STAMPS)/layout.sha FORCE
	@flow/stamp.sh $@ $(ECO1_STAMPS)/layout.sha

$(ECO1_STAMPS)/final.done: $(ECO1_STAMPS)/final.sha $(ECO1_STAMPS)/layout.done
	rm -f $(ECO1_RESULTS)/5_* $(ECO1_RESULTS)/6_*
	cp $(ECO1_LAYOUT)/eco.odb $(ECO1_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds
	for view in odb def v gds sdc; do cp $(ECO1_RESULTS)/6_final.$$view $(ECO1)/final.$$view; done
	touch $@

eco1-final: $(ECO1_STAMPS)/final.done

# CHECKS ON THE ECO LAYOUT
# The project's own checks run on the ECO's final views, each into a work folder of its own. The RTL that reset-sim
# reads is the patched copy.
ECO1_CHECKS := scan-sim reset-sim measure-clocks measure-vt gds-layers grid-report
ECO1_CHECK_VIEWS = NETLIST=$(ECO1)/final.v SIM_WORK=$(ECO1)/scan_sim RESET_RTL=$(ECO1_SRC)/rtl \
	FINAL_DB=$(ECO1)/final.odb FINAL_GDS=$(ECO1)/final.gds MEASURE=$(ECO1)/measure \
	GRID_DB=$(ECO1)/final.odb GRID_WORK=$(ECO1)/grid

.PHONY: eco1-check-targets eco1-checks

eco1-check-targets: $(ECO1_STAMPS)/final.done
	TARGETS_SYNTH_DB=$(ECO1_RESULTS)/1_synth.odb TARGETS_PLATFORM=$(PLATFORM_DIR) TARGETS_STAGE=final \
	  TARGETS_DB=$(ECO1)/final.odb $(OPENROAD) scripts/check_targets.tcl

eco1-checks: $(ECO1_STAMPS)/final.done
	mkdir -p $(ECO1)/checks
	status=0; \
	for check in eco1-check-targets $(ECO1_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VIEWS) > $(ECO1)/checks/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else echo "FAIL  $$check, see $(ECO1)/checks/$$check.log"; status=1; fi; \
	done; \
	exit $$status
