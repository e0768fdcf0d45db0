SCAN_SCRIPT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scan_shift.py
PYTHON       ?= python3
SCAN_ODB     ?= $(PLACED_ODB)
SCAN_THREADS ?= 4

.PHONY: scan-shift

# chains traced in the netlist of the database, then flushed in simulation
scan-shift:
	$(PYTHON) $(SCAN_SCRIPT) $(if $(SCAN_ODB),--odb $(SCAN_ODB)) --threads $(SCAN_THREADS)
