NETLIST ?= $(or $(BUILD),build/flow)/6_final.v
CHAINS ?= $(or $(BUILD),build/flow)/reports/scan_chains.txt
PYTHON ?= python3

.PHONY: scan_shift reset_x

scan_shift:
	$(PYTHON) checks/scan_shift.py $(NETLIST) $(CHAINS)

reset_x:
	$(PYTHON) checks/reset_x.py $(NETLIST)
