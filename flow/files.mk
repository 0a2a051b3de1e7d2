# RTL of each level, taken from its design file so that the list is kept in
# one place, with the package first

PYTHON ?= python3
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LEG_RTL := $(call design_files,designs/pec_leg.json)
TOP_RTL := $(call design_files,designs/pec_top.json)

ifneq ($(firstword $(LEG_RTL)) $(firstword $(TOP_RTL)),rtl/pec_pkg.sv rtl/pec_pkg.sv)
  $(error the design files must list rtl/pec_pkg.sv first)
endif

# Synthesis takes the clock gate mapped onto the kit's cell
CLOCK_GATE_CELL := flow/cells/pec_clock_gate_asap7.v
LEG_SYNTH_FILES := $(patsubst rtl/pec_clock_gate.sv,$(CLOCK_GATE_CELL),$(LEG_RTL))
TOP_SYNTH_FILES := $(patsubst rtl/pec_clock_gate.sv,$(CLOCK_GATE_CELL),$(TOP_RTL))
