# HAND-OFF VIEWS
HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SIGNOFF ?= build/signoff/mandola
# The folder of the final views and the stamp that makes them.
HANDOFF_FROM ?= $(WORK)
HANDOFF_DONE ?= $(STAMPS)/final.done
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
PYTHON_EXE ?= python3
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(NUM_CORES)
HANDOFF_ENV = HANDOFF_ROOT=$(CURDIR) HANDOFF_PLATFORM=$(abspath $(PLATFORM_DIR)) HANDOFF_LIBERTY=$(abspath $(HANDOFF_WORK)/liberty) \
	HANDOFF_DB=$(abspath $(HANDOFF_FROM)/final.odb) HANDOFF_PARASITICS=$(abspath $(HANDOFF_SIGNOFF)/parasitics) \
	HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK))

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,mandola.gds mandola.lef mandola.v mandola.pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),mandola_$(corner).lib mandola_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),mandola_$(mode).sdc))

.PHONY: handoff handoff-fault pin-order

# The views come from the final database and from sign-off's extraction and reports. Each is read back once as the
# top would read it, and the target fails if one does not load.
handoff: $(HANDOFF_WORK)/readback.done

# SIGN-OFF'S OUTPUTS
# Parasitics and reports are taken only from sign-off's run on this same database.
HANDOFF_FROM_SIGNOFF := layout/final.odb $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef \
	$(foreach mode,$(HANDOFF_MODES),timing/$(mode)/$(corner)/setup.rpt timing/$(mode)/$(corner)/hold.rpt)) \
	power/instances.tsv $(foreach rail,VDD VSS,ir/$(rail).log ir/$(rail).voltage.csv)

$(HANDOFF_WORK)/signoff.sha: $(HANDOFF_DONE) FORCE
	mkdir -p $(@D)
	@for file in $(HANDOFF_FROM_SIGNOFF); do \
	  test -s $(HANDOFF_SIGNOFF)/$$file || { echo "handoff: $(HANDOFF_SIGNOFF)/$$file is missing, run make signoff first"; exit 1; }; \
	done
	@cmp -s $(HANDOFF_FROM)/final.odb $(HANDOFF_SIGNOFF)/layout/final.odb || \
	  { echo "handoff: sign-off in $(HANDOFF_SIGNOFF) ran on another database than $(HANDOFF_FROM)/final.odb, run make signoff again"; exit 1; }
	@flow/stamp.sh $@ $(addprefix $(HANDOFF_SIGNOFF)/,$(HANDOFF_FROM_SIGNOFF))

$(HANDOFF)/mandola_%.spef: $(HANDOFF_WORK)/signoff.sha
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

$(HANDOFF_WORK)/reports.done: $(HANDOFF_WORK)/signoff.sha
	rm -rf $(HANDOFF)/reports
	mkdir -p $(HANDOFF)/reports
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do for check in setup hold; do \
	  cp $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/$$check.rpt $(HANDOFF)/reports/timing_$${mode}_$${corner}_$$check.rpt; \
	done; done; done
	for rail in VDD VSS; do \
	  cp $(HANDOFF_SIGNOFF)/ir/$$rail.log $(HANDOFF)/reports/ir_$$rail.log; \
	  cp $(HANDOFF_SIGNOFF)/ir/$$rail.voltage.csv $(HANDOFF)/reports/ir_$$rail.voltage.csv; \
	done
	cp $(HANDOFF_SIGNOFF)/power/instances.tsv $(HANDOFF)/reports/power_instances.tsv
	touch $@

# LIBERTY COPIES
# Sign-off reads the clock gates from copies without the condition on their clock arc, and the views are timed alike.
HANDOFF_SEQUENTIAL := $(foreach corner,$(HANDOFF_CORNERS),$(foreach flavour,RVT LVT SLVT,\
	$(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(HANDOFF_WORK)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^ *when : "(ENA) + (!ENA \* SE)";$$//' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -gt 0 || { echo "handoff: no clock gate condition in $<"; rm $@; exit 1; }

# VIEWS FROM THE DATABASE
$(HANDOFF)/mandola.gds: $(HANDOFF_DONE)
	mkdir -p $(@D)
	cp $(HANDOFF_FROM)/final.gds $@

$(HANDOFF)/mandola.lef $(HANDOFF)/mandola.v $(HANDOFF)/mandola.pg.v &: $(HANDOFF_DONE) flow/handoff/views.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF)/mandola.lef HANDOFF_NETLIST=$(HANDOFF)/mandola.v HANDOFF_PG_NETLIST=$(HANDOFF)/mandola.pg.v \
	  $(OPENROAD) flow/handoff/views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || { tail -5 $(HANDOFF_WORK)/views.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/views.log

# The port delays are resolved at all three corners at once, in the session that sign-off's variables set.
$(HANDOFF)/mandola_%.sdc: $(HANDOFF_WORK)/signoff.sha $(HANDOFF_SEQUENTIAL) flow/handoff/sdc.tcl flow/handoff/libraries.tcl \
		$(wildcard constraints/*.sdc)
	$(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $@) $(OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/sdc_$*.log

# One session a corner
$(HANDOFF)/mandola_%.lib: $(HANDOFF)/mandola_func.sdc $(HANDOFF_WORK)/signoff.sha $(HANDOFF_SEQUENTIAL) flow/handoff/model.tcl \
		flow/handoff/libraries.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $<) HANDOFF_LIB=$(abspath $@) \
	  $(OPENROAD) flow/handoff/model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	grep -E '^worst slack ' $(HANDOFF_WORK)/model_$*.log

# READBACK
# Each reading writes its own log and leaves the verdict to the summary, so that one failure does not hide another.
# A reading that stops without a verdict line counts as not loaded.
HANDOFF_READINGS := gds lef abstract netlist pg_netlist $(addprefix model_,$(HANDOFF_CORNERS)) \
	$(foreach mode,$(HANDOFF_MODES),$(addprefix timing_$(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_READ = $(HANDOFF_WORK)/readback
HANDOFF_VERDICT = { status=$$?; grep -q '^FAIL  ' $@ || echo "FAIL  $(basename $(@F)): stopped with status $$status and no verdict" >> $@; }
HANDOFF_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(HANDOFF_READ)/gds.log: $(HANDOFF)/mandola.gds flow/handoff/readback_gds.py
	mkdir -p $(@D)
	PYTHONPATH=scripts $(PYTHON_EXE) flow/handoff/readback_gds.py --tech $(HANDOFF_LAYER_MAP) $< > $@ 2>&1 || \
	  $(HANDOFF_VERDICT)

$(HANDOFF_READ)/lef.log: $(HANDOFF)/mandola.lef $(HANDOFF)/mandola.v flow/handoff/check_lef.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/check_lef.py $< --def $(HANDOFF_FROM)/final.def --netlist $(HANDOFF)/mandola.v > $@ 2>&1 || \
	  $(HANDOFF_VERDICT)

$(HANDOFF_READ)/abstract.log $(HANDOFF_READ)/netlist.log $(HANDOFF_READ)/pg_netlist.log: $(HANDOFF_READ)/%.log: \
		$(HANDOFF)/mandola.lef $(HANDOFF)/mandola.v $(HANDOFF)/mandola.pg.v flow/handoff/readback_layout.tcl flow/handoff/wrapper.tcl
	mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_READ=$* $(OPENROAD) flow/handoff/readback_layout.tcl > $@ 2>&1 || $(HANDOFF_VERDICT)

$(HANDOFF_READ)/model_%.log: $(HANDOFF)/mandola_%.lib $(HANDOFF)/mandola.v flow/handoff/readback_model.tcl flow/handoff/wrapper.tcl
	mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_STA) flow/handoff/readback_model.tcl > $@ 2>&1 || $(HANDOFF_VERDICT)

# Flat timing from the netlist, the SPEF and the SDC, against sign-off's worst slack
$(HANDOFF_READ)/timing_%.log: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/reports.done $(HANDOFF_SEQUENTIAL) flow/handoff/readback_timing.tcl \
		flow/handoff/libraries.tcl
	mkdir -p $(@D)
	reading=$*; $(HANDOFF_ENV) HANDOFF_MODE=$${reading%_*} HANDOFF_CORNER=$${reading#*_} \
	  $(HANDOFF_STA) flow/handoff/readback_timing.tcl > $@ 2>&1 || $(HANDOFF_VERDICT)

$(HANDOFF_WORK)/readback.done: $(addprefix $(HANDOFF_READ)/,$(addsuffix .log,$(HANDOFF_READINGS)))
	rm -f $@
	status=0; \
	{ echo "Read back from $(HANDOFF) on $$(date -u +%Y-%m-%d)."; \
	  echo "The kit's SRAM macros have no layout of their own, so the GDS holds them as empty cells."; \
	  for reading in $(HANDOFF_READINGS); do \
	    log=$(HANDOFF_READ)/$$reading.log; \
	    echo; echo "$$reading ($$log)"; grep -E '^(PASS|FAIL|NOTE)  ' $$log || true; \
	    if awk '/^FAIL  / && !/^FAIL  signoff_/ { found = 1 } END { exit !found }' $$log || ! grep -q '^PASS  ' $$log; then \
	      echo "NOT LOADED  $$reading"; status=1; \
	    else \
	      echo "LOADED  $$reading"; \
	    fi; \
	    if grep -q '^FAIL  signoff_' $$log; then echo "DIFFERS FROM SIGN-OFF  $$reading"; status=1; fi; \
	    if grep -q '^FAIL  ' $$log; then mv -f $$log $$log.failed; fi; \
	  done; \
	  echo; if [ $$status = 0 ]; then echo "READBACK PASS"; else echo "READBACK FAIL"; fi; \
	} > $(HANDOFF)/readback.log; \
	grep -E '^(NOT LOADED|DIFFERS|READBACK)' $(HANDOFF)/readback.log; \
	exit $$status
	touch $@

# PLANTED FAULTS
# A copy of the views with one fault in each kind of reading must fail each reading for that fault, or the readback
# proves nothing.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

handoff-fault: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/reports.done $(HANDOFF_SEQUENTIAL) flow/handoff/plant_faults.py
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/work
	for view in $(notdir $(HANDOFF_VIEWS)) reports; do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_FAULT)/$$view; done
	for view in mandola.lef mandola.gds mandola_SS.lib mandola_func.sdc; do \
	  rm $(HANDOFF_FAULT)/$$view; \
	  PYTHONPATH=scripts $(PYTHON_EXE) flow/handoff/plant_faults.py --tech $(HANDOFF_LAYER_MAP) \
	    $(HANDOFF)/$$view $(HANDOFF_FAULT)/$$view; \
	done
	fault="$(HANDOFF_ENV) HANDOFF_DIR=$(abspath $(HANDOFF_FAULT)) HANDOFF_WORK=$(abspath $(HANDOFF_FAULT))/work"; \
	$(PYTHON_EXE) flow/handoff/check_lef.py $(HANDOFF_FAULT)/mandola.lef --def $(HANDOFF_FROM)/final.def --netlist $(HANDOFF)/mandola.v \
	  > $(HANDOFF_FAULT)/lef.log 2>&1 || true; \
	PYTHONPATH=scripts $(PYTHON_EXE) flow/handoff/readback_gds.py --tech $(HANDOFF_LAYER_MAP) $(HANDOFF_FAULT)/mandola.gds \
	  > $(HANDOFF_FAULT)/gds.log 2>&1 || true; \
	env $$fault HANDOFF_CORNER=SS $(HANDOFF_STA) flow/handoff/readback_model.tcl > $(HANDOFF_FAULT)/model.log 2>&1 || true; \
	env $$fault HANDOFF_MODE=func HANDOFF_CORNER=SS $(HANDOFF_STA) flow/handoff/readback_timing.tcl \
	  > $(HANDOFF_FAULT)/timing.log 2>&1 || true
	for expected in "lef.log:layers_in_stack" "lef.log:signal_pins_on_edges" "lef.log:obstruction/M3" "lef.log:obstruction/M7" \
	    "gds.log:gds_vias" "model.log:model/SS" "timing.log:sdc/func/SS"; do \
	  grep -q "^FAIL  $${expected#*:}:" $(HANDOFF_FAULT)/$${expected%%:*} || \
	    { echo "the readback missed the planted fault in $${expected#*:}, see $(HANDOFF_FAULT)/$${expected%%:*}"; exit 1; }; \
	done
	for log in lef gds model timing; do grep -E '^FAIL  ' $(HANDOFF_FAULT)/$$log.log; done
	echo "the readback failed on the planted faults as it must"

# PIN ORDER
pin-order: $(STAMPS)/final.done
	PIN_ORDER_DB=$(PIN_ORDER_FROM) PIN_ORDER_PLATFORM=$(PLATFORM_DIR) PIN_ORDER_RST=doc/pin_order.rst \
	  $(OPENROAD) scripts/pin_order.tcl

# PINS AS THE TOP HAS THEM
# The top's abstract was written from doc/pin_order.rst and from release 1.2's hand-off LEF, so the final database must
# give the same pin table, and the hand-off LEF the same outline and pins as REFERENCE_LEF (release 1.2's, built by
# make handoff at its commit). The fault runs move s_axis_tvalid to the south edge, and clk_core by 48 nm.
PIN_CHECK ?= build/pin_check
PIN_ORDER_FROM ?= $(WORK)/final.odb
REFERENCE_LEF ?=

.PHONY: pin-order-check pin-order-check-fault abstract-check abstract-check-fault

pin-order-check: $(STAMPS)/final.done
	mkdir -p $(PIN_CHECK)
	PIN_ORDER_DB=$(PIN_ORDER_FROM) PIN_ORDER_PLATFORM=$(PLATFORM_DIR) PIN_ORDER_RST=$(PIN_CHECK)/pin_order.rst \
	  $(OPENROAD) scripts/pin_order.tcl > $(PIN_CHECK)/pin_order.log
	diff doc/pin_order.rst $(PIN_CHECK)/pin_order.rst
	echo "PASS  pin table of the final database equals doc/pin_order.rst"

pin-order-check-fault: $(STAMPS)/final.done
	mkdir -p $(PIN_CHECK)
	FAULT_DB_IN=$(PIN_ORDER_FROM) FAULT_DB_OUT=$(PIN_CHECK)/faulty.odb $(OPENROAD) scripts/plant_floorplan_faults.tcl \
	  > $(PIN_CHECK)/faulty.log
	PIN_ORDER_DB=$(PIN_CHECK)/faulty.odb PIN_ORDER_PLATFORM=$(PLATFORM_DIR) PIN_ORDER_RST=$(PIN_CHECK)/faulty.rst \
	  $(OPENROAD) scripts/pin_order.tcl >> $(PIN_CHECK)/faulty.log
	if diff doc/pin_order.rst $(PIN_CHECK)/faulty.rst > $(PIN_CHECK)/faulty.diff; then \
	  echo "the pin table did not change with s_axis_tvalid moved"; exit 1; fi
	grep -q 's_axis_tvalid' $(PIN_CHECK)/faulty.diff
	echo "PASS  with s_axis_tvalid moved the pin table differs, as it must"

abstract-check: $(HANDOFF)/mandola.lef
	test -n "$(REFERENCE_LEF)" || { echo "FAIL  REFERENCE_LEF names no abstract to compare with"; exit 1; }
	$(PYTHON) scripts/compare_abstract.py $(REFERENCE_LEF) $(HANDOFF)/mandola.lef

abstract-check-fault: $(HANDOFF)/mandola.lef
	mkdir -p $(PIN_CHECK)
	awk '/^  PIN clk_core$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; pin = 0 } { print }' \
	  $(HANDOFF)/mandola.lef > $(PIN_CHECK)/moved.lef
	if $(PYTHON) scripts/compare_abstract.py $(HANDOFF)/mandola.lef $(PIN_CHECK)/moved.lef > $(PIN_CHECK)/moved.log; then \
	  echo "the comparison passed an abstract with clk_core moved"; exit 1; fi
	grep -q '^FAIL  pin_shapes: 1 pins .*clk_core' $(PIN_CHECK)/moved.log
	echo "PASS  with clk_core moved the comparison fails, as it must"

FORCE:
