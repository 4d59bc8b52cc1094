# SIMULATION CHECKS
PYTHON ?= python3
NETLIST ?= build/mandola/final.v
RESET_RTL ?= rtl
SIM_WORK := build/scan_sim

.PHONY: scan-sim scan-sim-fault reset-sim reset-sim-fault

# SCAN SHIFT
scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(NETLIST) --work $(SIM_WORK)/shift

# The middle flop of chain 2 loses its scan enable and the middle flop of chain 5 its scan input. The first must show
# as wrong data on scan_out[2] and the second as a chain whose length cannot be traced.
scan-sim-fault:
	rm -rf $(SIM_WORK)/fault
	mkdir -p $(SIM_WORK)/fault
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(NETLIST) --work $(SIM_WORK)/fault --trace-only \
	  > $(SIM_WORK)/fault/trace.log
	enable_flop=$$(awk '$$1 == "chain" { chain = $$2; middle = int($$4 / 2); count = 0; next } \
	  chain == 2 && ++count == middle { print $$1 }' $(SIM_WORK)/fault/chains.txt); \
	shift_flop=$$(awk '$$1 == "chain" { chain = $$2; middle = int($$4 / 2); count = 0; next } \
	  chain == 5 && ++count == middle { print $$1 }' $(SIM_WORK)/fault/chains.txt); \
	if [ -z "$$enable_flop" ] || [ -z "$$shift_flop" ]; then echo "no flop to plant a fault in"; exit 1; fi; \
	enable="$$enable_flop" shift="$$shift_flop" awk \
	  '$$2 == ENVIRON["enable"] { pin = "SE" } $$2 == ENVIRON["shift"] { pin = "SI" } \
	  pin != "" && index($$0, "." pin "(") { sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b0)"); pin = "" } \
	  { print }' $(NETLIST) > $(SIM_WORK)/fault/netlist.v; \
	echo "scan enable cut at $$enable_flop, scan input cut at $$shift_flop"
	if [ "$$(diff $(NETLIST) $(SIM_WORK)/fault/netlist.v | grep -c '^>')" != 2 ]; then \
	  echo "the faults were not planted"; exit 1; fi
	if $(PYTHON) scripts/scan_shift_sim.py --netlist $(SIM_WORK)/fault/netlist.v --work $(SIM_WORK)/fault \
	  > $(SIM_WORK)/fault/shift.log 2>&1; then \
	  echo "scan_shift_sim passed a netlist with planted faults"; exit 1; fi
	grep -Eq '^ +2 .*FAIL  (scan_out\[2\] mismatch|X on scan_out\[2\])' $(SIM_WORK)/fault/shift.log || \
	  { echo "scan_shift_sim did not report the cut scan enable on chain 2"; exit 1; }
	grep -Eq '^ +5 .*FAIL  length not determined' $(SIM_WORK)/fault/shift.log || \
	  { echo "scan_shift_sim did not report the cut scan input on chain 5"; exit 1; }
	echo "scan_shift_sim failed on the planted faults as it must"

# RESET
reset-sim:
	$(PYTHON) scripts/reset_sim.py --rtl-dir $(RESET_RTL) --work $(SIM_WORK)/reset

# The output register behind m_axis_tvalid loses its reset value in a copy of the RTL.
reset-sim-fault:
	rm -rf $(SIM_WORK)/reset_fault
	mkdir -p $(SIM_WORK)/reset_fault/rtl
	cp $(RESET_RTL)/*.sv $(SIM_WORK)/reset_fault/rtl/
	sed -i '0,/out_valid <= 1.b0;/{/out_valid <= 1.b0;/d}' $(SIM_WORK)/reset_fault/rtl/mandola_egress.sv
	if cmp -s $(RESET_RTL)/mandola_egress.sv $(SIM_WORK)/reset_fault/rtl/mandola_egress.sv; then \
	  echo "the fault was not planted"; exit 1; fi
	if $(PYTHON) scripts/reset_sim.py --rtl-dir $(SIM_WORK)/reset_fault/rtl --work $(SIM_WORK)/reset_fault \
	  > $(SIM_WORK)/reset_fault/reset.log 2>&1; then \
	  echo "reset_sim passed an RTL copy with a planted fault"; exit 1; fi
	grep -q 'FAIL  m_axis_tvalid  X or Z' $(SIM_WORK)/reset_fault/reset.log || \
	  { echo "reset_sim did not report the unreset output register, see $(SIM_WORK)/reset_fault/reset.log"; exit 1; }
	echo "reset_sim failed on the planted fault as it must"
