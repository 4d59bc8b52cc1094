# ECO 1: NOT EXISTS ANTI-JOIN
# The frozen RTL, bench and model stay as release 1.2 has them. The ECO's changes are patches that are applied to a
# copy under build/eco1/src, and the copy's design file names the copy's files.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_CONFIG := signoff/mandola_eco1.toml

.PHONY: eco1-sources eco1-ci-signoff eco1-synth eco1-layout eco1-final eco1-cones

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
	$(MAKE) --no-print-directory eco1-context-equiv

# The patched context with not_exists at 0 equals the frozen context; with not_exists at 1 the same proof must fail.
.PHONY: eco1-context-equiv
eco1-context-equiv: $(ECO1)/design.json
	mkdir -p $(ECO1)/context_equiv
	BASE=rtl PATCHED=$(ECO1_SRC)/rtl NOT_EXISTS=0 yosys -q -c flow/eco1/context.tcl \
	  > $(ECO1)/context_equiv/not_exists_0.log 2>&1
	@echo "PASS  context equals the frozen context with not_exists at 0"
	if BASE=rtl PATCHED=$(ECO1_SRC)/rtl NOT_EXISTS=1 yosys -q -c flow/eco1/context.tcl \
	  > $(ECO1)/context_equiv/not_exists_1.log 2>&1; then \
	  echo "FAIL  the proof passed with not_exists at 1, so it tells nothing apart"; exit 1; fi
	grep -q "unproven" $(ECO1)/context_equiv/not_exists_1.log
	@echo "PASS  with not_exists at 1 the proof fails, as it must"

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

$(ECO1_STAMPS)/synth.sha: $(ECO1)/design.json $(STAMPS)/platform.sha $(STAMPS)/synth.sha FORCE
	@flow/stamp.sh $@ $(ECO1_RTL) $(ECO1)/design.json flow/mandola/config.mk $(CONSTRAINTS) $(STAMPS)/platform.sha \
	  $(STAMPS)/synth.sha flow/eco1/rename_registers.py -- "$(DONT_USE)"

$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/synth.sha $(STAMPS)/platform.done $(STAMPS)/synth.done
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/eco1/rename_registers.py --netlist $(ECO1_RESULTS)/1_2_yosys.v --reference $(WORK)/synth.v \
	  --out $(ECO1)/synth.v
	sed -n '/Chip area/p;/cells$$/p' $(ECO1_REPORTS)/synth_stat.txt | head -4
	touch $@

eco1-synth: $(ECO1_STAMPS)/synth.done

# LAYOUT
# The patch (eco/eco1/netlist.patch) is written against release 1.2's final netlist and checked against it by
# flow/eco1/patch.py, which stops on any name, cell or connection that differs. The layout script applies it to the
# release's final database with every other cell locked, joins the new registers to a leaf of their clock and to a
# scan chain, routes the changed nets and runs the ECO's repair. Copying cones from the resynthesis instead
# (flow/eco1/cones.py, make eco1-cones) gave 7,462 cells, since synthesis maps the whole netlist anew.
ECO1_LAYOUT := $(ECO1)/layout
# The whole block is routed again from the guides; ECO1_CHANGED_FIRST = 1 tries the changed nets alone first, and
# ECO1_WHOLE_ROUTE = 1 routes the block globally afresh (flow/eco1/layout.tcl, WHOLE SIGNAL WIRING).
ECO1_WHOLE_ROUTE ?=
ECO1_CHANGED_FIRST ?=
ECO1_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_DFFHQNV2X.lef asap7sc7p5t_DFFHQNH2V2X.lef asap7sc7p5t_DFFHQNV4X.lef \
	fakeram_256x64.lef fakeram_256x128.lef fakeregfile_128x64.lef)
ECO1_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)

$(ECO1_STAMPS)/layout.sha: $(STAMPS)/final.sha FORCE
	@flow/stamp.sh $@ eco/eco1/netlist.patch flow/eco1/patch.py flow/eco1/cones.py flow/eco1/layout.tcl \
	  flow/mandola/eco.tcl $(STAMPS)/final.sha -- "$(NUM_CORES)" "$(ECO1_WHOLE_ROUTE)" "$(ECO1_CHANGED_FIRST)"

$(ECO1_STAMPS)/layout.done: $(ECO1_STAMPS)/layout.sha $(STAMPS)/final.done $(ECO1)/design.json
	rm -rf $(ECO1_LAYOUT)
	mkdir -p $(ECO1_LAYOUT)
	$(PYTHON) flow/eco1/patch.py --patch eco/eco1/netlist.patch --netlist $(WORK)/final.v --lef $(ECO1_LEF) \
	  --out $(ECO1_LAYOUT)/patch.tcl --report $(ECO1_LAYOUT)/patch.txt
	ECO_DB_IN=$(CURDIR)/$(WORK)/final.odb ECO_DB_OUT=$(CURDIR)/$(ECO1_LAYOUT)/eco.odb \
	  ECO1_PATCH=$(CURDIR)/$(ECO1_LAYOUT)/patch.tcl ECO1_WHOLE_ROUTE=$(ECO1_WHOLE_ROUTE) \
	  ECO1_CHANGED_FIRST=$(ECO1_CHANGED_FIRST) \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1/layout.tcl RUN_LOG_NAME_STEM=eco1_layout
	touch $@

# The comparison of the two syntheses that the cone copy would start from, for the record.
eco1-cones: $(ECO1_STAMPS)/synth.done $(STAMPS)/final.done
	mkdir -p $(ECO1)/cones
	$(PYTHON) flow/eco1/cones.py --before $(WORK)/synth.v --after $(ECO1)/synth.v --layout $(WORK)/final.v \
	  --lef $(ECO1_LEF) --liberty $(ECO1_LIBERTY) --work $(ECO1)/cones --patch $(ECO1)/cones/patch.tcl \
	  --report $(ECO1)/cones/cones.txt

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

.PHONY: eco1-check-targets eco1-check-targets-fault eco1-checks

ECO1_TARGETS_ENV = TARGETS_SYNTH_DB=$(ECO1_RESULTS)/1_synth.odb TARGETS_PLATFORM=$(PLATFORM_DIR) TARGETS_STAGE=final

eco1-check-targets: $(ECO1_STAMPS)/final.done
	$(ECO1_TARGETS_ENV) TARGETS_DB=$(ECO1)/final.odb $(OPENROAD) scripts/check_targets.tcl

# Each check must also fail on a copy of the ECO's views with a planted fault, as on the release's: the same fault
# targets run with the ECO's views, and the floorplan faults are planted in a copy of the ECO's database.
ECO1_FAULTS := eco1-check-targets-fault scan-sim-fault reset-sim-fault measure-clocks-fault measure-vt-fault \
	gds-layers-fault grid-report-fault

eco1-check-targets-fault: $(ECO1_STAMPS)/final.done
	mkdir -p $(ECO1)/checks
	FAULT_DB_IN=$(ECO1)/final.odb FAULT_DB_OUT=$(ECO1)/checks/faulty.odb $(OPENROAD) scripts/plant_floorplan_faults.tcl
	if $(ECO1_TARGETS_ENV) TARGETS_DB=$(ECO1)/checks/faulty.odb $(OPENROAD) scripts/check_targets.tcl \
	  > $(ECO1)/checks/faulty.log 2>&1; then echo "check_targets passed a database with planted faults"; exit 1; fi
	for target in orientation/bank_1 pin_sides chains_cover keepout_rows; do \
	  grep -q "^FAIL  $$target" $(ECO1)/checks/faulty.log || { echo "check_targets missed the planted fault in $$target"; exit 1; }; done
	echo "check_targets failed on the planted faults as it must"

eco1-checks: $(ECO1_STAMPS)/final.done
	mkdir -p $(ECO1)/checks
	status=0; \
	for check in eco1-check-targets $(ECO1_CHECKS) $(ECO1_FAULTS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VIEWS) > $(ECO1)/checks/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else echo "FAIL  $$check, see $(ECO1)/checks/$$check.log"; status=1; fi; \
	done; \
	exit $$status

# SIGN-OFF OF THE ECO
# Sign-off's run on the ECO configuration, with the project's checks on the ECO layout beside it. SIGNOFF_ARGS passes
# options to the command, as for the release.
ECO1_SIGNOFF := build/signoff/mandola_eco1

.PHONY: eco1-signoff eco1-handoff eco1-handoff-fault eco1

eco1-signoff: $(ECO1_STAMPS)/final.done $(ECO1_STAMPS)/synth.done $(STAMPS)/final.done
	mkdir -p $(ECO1)/checks
	status=0; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_ARGS) -j $(NUM_CORES) --out $(ECO1_SIGNOFF) > $(ECO1)/signoff.log 2>&1 & \
	command=$$!; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	wait $$command || status=1; \
	cat $(ECO1)/signoff.log; \
	exit $$status

# The hand-off views of the ECO layout, built and read back as the release's are, from sign-off's run on it.
eco1-handoff: $(ECO1_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO1)/handoff HANDOFF_SIGNOFF=$(ECO1_SIGNOFF) \
	  HANDOFF_FROM=$(ECO1) HANDOFF_DONE=$(ECO1_STAMPS)/final.done

# The hand-off's planted-fault test on the ECO's views.
eco1-handoff-fault: $(ECO1_STAMPS)/final.done
	$(MAKE) --no-print-directory handoff-fault HANDOFF=$(ECO1)/handoff HANDOFF_SIGNOFF=$(ECO1_SIGNOFF) \
	  HANDOFF_FROM=$(ECO1) HANDOFF_DONE=$(ECO1_STAMPS)/final.done

# RELEASE 1.3
# From a clean checkout: release 1.2's stages to its final database, then the ECO's synthesis, layout and final
# views, its sign-off with the project's checks, and its hand-off views.
eco1:
	$(MAKE) --no-print-directory eco1-signoff
	$(MAKE) --no-print-directory eco1-handoff
	$(MAKE) --no-print-directory eco1-handoff-fault
