# LAYOUT MEASUREMENTS
FINAL_DB ?= build/mandola/final.odb
FINAL_GDS ?= build/mandola/final.gds
PYTHON_EXE ?= python3

MEASURE := build/measure
MEASURE_OPENROAD := timeout 3600 openroad -no_init -no_splash -exit -threads 2
MEASURE_ENV = MEASURE_PLATFORM=$(PLATFORM_DIR) MEASURE_WORK=$(MEASURE)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: measure-clocks measure-vt gds-layers measure-clocks-fault measure-vt-fault gds-layers-fault

$(MEASURE):
	mkdir -p $@

# Both corners run, each in a session of its own, before the result is given.
measure-clocks: | $(MEASURE)
	status=0; \
	for corner in slow fast; do \
	  $(MEASURE_ENV) MEASURE_DB=$(FINAL_DB) MEASURE_CORNER=$$corner $(MEASURE_OPENROAD) scripts/measure_clocks.tcl \
	    > $(MEASURE)/clocks_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|CLOCKS) ' $(MEASURE)/clocks_$$corner.log || true; \
	done; \
	exit $$status

measure-vt: | $(MEASURE)
	MEASURE_DB=$(FINAL_DB) $(MEASURE_OPENROAD) scripts/measure_vt.tcl 2>&1 | tee $(MEASURE)/vt.log

gds-layers: | $(MEASURE)
	$(PYTHON_EXE) scripts/gds_layers.py --tech $(LAYER_MAP) $(FINAL_GDS) 2>&1 | tee $(MEASURE)/gds_layers.log

# FAULT VARIANTS
# Each check must fail on a copy with a planted fault, and for that fault, or it proves nothing.

# One register's clock pin is moved behind a chain of twelve buffers.
define PLANT_DETOUR
read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set register ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { set register $inst; break }
}
if {$register eq "" || $buffer eq "NULL"} { error "no scan flop or no BUFx2 in the database" }

set pin [$register findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$register getLocation] x y
for {set stage 0} {$stage < 12} {incr stage} {
    set inst [odb::dbInst_create $block $buffer measure_detour_$stage]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block measure_detour_net_$stage]
    [$inst findITerm Y] connect $net
}
$pin connect $net
puts "[$register getName]/CLK behind 12 buffers"
write_db $::env(FAULT_DB_OUT)
endef

measure-clocks-fault: | $(MEASURE)
	$(file >$(MEASURE)/plant_detour.tcl,$(value PLANT_DETOUR))
	FAULT_DB_IN=$(FINAL_DB) FAULT_DB_OUT=$(MEASURE)/clocks_fault.odb $(MEASURE_OPENROAD) $(MEASURE)/plant_detour.tcl \
	  | tee $(MEASURE)/plant_detour.log
	if $(MEASURE_ENV) MEASURE_DB=$(MEASURE)/clocks_fault.odb MEASURE_CORNER=slow $(MEASURE_OPENROAD) scripts/measure_clocks.tcl \
	    > $(MEASURE)/clocks_fault.log 2>&1; then \
	  echo "measure_clocks passed a database with a clock detour"; exit 1; fi
	grep -E '^(PASS|FAIL|CLOCKS) ' $(MEASURE)/clocks_fault.log
	grep -Eq '^FAIL clk_(core|noc)_skew_ps' $(MEASURE)/clocks_fault.log || { echo "measure_clocks missed the clock detour"; exit 1; }
	grep -q '^PASS unclocked_sinks' $(MEASURE)/clocks_fault.log || { echo "measure_clocks lost sinks on the detour"; exit 1; }
	pin=$$(sed -n 's/ behind 12 buffers$$//p' $(MEASURE)/plant_detour.log); \
	grep -qF "  latest   $$pin" $(MEASURE)/clocks_fault.log || { echo "$$pin is not the latest sink"; exit 1; }
	echo "measure_clocks failed on the clock detour as it must"

# Every other standard cell of the LVT flavour is swapped to its SLVT twin.
define PLANT_SLVT
read_db $::env(FAULT_DB_IN)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    # Spare gates and ties are dont_touch, and swapMaster refuses them (ODB-0368)
    if {[$inst isDoNotTouch]} continue
    if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin] || [incr index] % 2} continue
    set faster [$db findMaster $twin]
    if {$faster ne "NULL" && [$inst swapMaster $faster]} { incr swapped }
}
if {!$swapped} { error "no cell could be swapped to SLVT" }
puts "$swapped cells swapped to SLVT"
write_db $::env(FAULT_DB_OUT)
endef

measure-vt-fault: | $(MEASURE)
	$(file >$(MEASURE)/plant_slvt.tcl,$(value PLANT_SLVT))
	FAULT_DB_IN=$(FINAL_DB) FAULT_DB_OUT=$(MEASURE)/vt_fault.odb $(MEASURE_OPENROAD) $(MEASURE)/plant_slvt.tcl
	if MEASURE_DB=$(MEASURE)/vt_fault.odb $(MEASURE_OPENROAD) scripts/measure_vt.tcl > $(MEASURE)/vt_fault.log 2>&1; then \
	  echo "measure_vt passed a database with half its cells on SLVT"; exit 1; fi
	grep -E '^(PASS|FAIL|VT) ' $(MEASURE)/vt_fault.log
	grep -q '^FAIL slvt_share_percent' $(MEASURE)/vt_fault.log || { echo "measure_vt missed the SLVT cells"; exit 1; }
	grep -q '^PASS unknown_flavour' $(MEASURE)/vt_fault.log || { echo "measure_vt could not tell the swapped cells"; exit 1; }
	echo "measure_vt failed on the SLVT cells as it must"

# One M8 rectangle goes into the top cell, on the layer the kit's map gives M8.
define PLANT_M8
import sys

import klayout.db as db

import gds_layers

tech_file, source, target = sys.argv[1:4]
names, above = gds_layers.layer_map(tech_file)
layer, datatype = next(key for key in sorted(names) if "M8" in names[key])
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
top.shapes(layout.layer(layer, datatype)).insert(db.DBox(0.0, 0.0, 2.0, 0.5))
layout.write(target)
print(f"one M8 rectangle on {layer}/{datatype} in {top.name}")
endef

gds-layers-fault: | $(MEASURE)
	$(file >$(MEASURE)/plant_m8.py,$(value PLANT_M8))
	PYTHONPATH=scripts $(PYTHON_EXE) $(MEASURE)/plant_m8.py $(LAYER_MAP) $(FINAL_GDS) $(MEASURE)/gds_fault.gds
	if $(PYTHON_EXE) scripts/gds_layers.py --tech $(LAYER_MAP) $(MEASURE)/gds_fault.gds > $(MEASURE)/gds_fault.log 2>&1; then \
	  echo "gds_layers passed a GDS with an M8 shape"; exit 1; fi
	grep -E '^(PASS|FAIL|GDS) ' $(MEASURE)/gds_fault.log
	grep -q '^FAIL shapes_above_m7 ' $(MEASURE)/gds_fault.log || { echo "gds_layers missed the M8 shape"; exit 1; }
	grep -q '^PASS shapes_unnamed' $(MEASURE)/gds_fault.log || { echo "gds_layers failed on another layer"; exit 1; }
	echo "gds_layers failed on the M8 shape as it must"

# SPARE REACH
# The wire that each spare cell drives at SS within the repair target, from which the plan derives the spacing of the
# spare groups.
.PHONY: spare-reach
spare-reach: | $(MEASURE)
	REACH_PLATFORM=$(PLATFORM_DIR) REACH_WORK=$(MEASURE)/reach timeout 600 sta -no_init -exit scripts/spare_reach.tcl 2>&1 | \
	  tee $(MEASURE)/reach.log | grep '^REACH'
