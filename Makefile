# Implementation flow of par

TOP := par
BUILD := build/par
RESULTS := $(BUILD)/results
THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACE_DENSITY := 0.60

include tools/tools.mk

RTL_FILES := rtl/par_pkg.sv $(filter-out rtl/par_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
FUNC_SDC := constraints/par_func.sdc
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

export TOP PLATFORM_DIR RESULTS THREADS PLACE_DENSITY
export MACROS RTL_FILES
export SDC_FILE := $(FUNC_SDC)
export SIGNOFF_DIR := /opt/signoff
export SYNTH_DIR := $(BUILD)/synth
export NETLIST := $(SYNTH_DIR)/synth.v
export FLOORPLAN_PLAN := $(BUILD)/floorplan_plan.tcl

.PHONY: all synth floorplan place picture ci-flow check-floorplan equiv clean FORCE
all: place picture

# Content hashes
# A stage reruns when the hash of its inputs changes, never because a file was only touched.
# $(call hashed,NAME,FILES,SETTINGS,EARLIER STAGE)
define hashed
$(BUILD)/$(1).hash: FORCE | $(4)
	@mkdir -p $(BUILD)
	@{ for file in $(2); do sha256sum $$$$file; done; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call hashed,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(THREADS) $(MACROS)))
$(eval $(call hashed,floorplan,$(NETLIST) $(FUNC_SDC) scripts/floorplan.py flow/setup.tcl flow/floorplan.tcl \
  flow/scan_replace.tcl flow/pdn.tcl tools/tools.mk,$(THREADS),$(NETLIST)))
$(eval $(call hashed,place,$(RESULTS)/2_floorplan.odb $(FUNC_SDC) flow/setup.tcl flow/place.tcl \
  flow/scan_stitch.tcl tools/tools.mk,$(THREADS) $(PLACE_DENSITY),$(RESULTS)/2_floorplan.odb))
$(eval $(call hashed,picture,$(RESULTS)/3_place.def flow/picture.tcl tools/tools.mk,,$(RESULTS)/3_place.odb))

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(BUILD)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) files"
	/usr/bin/time -v -o $(SYNTH_DIR)/time.txt $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^area|^wns|^tns" $(SYNTH_DIR)/synth.log

# Floorplan, scan flops and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.hash
	@mkdir -p $(RESULTS)
	python3 scripts/floorplan.py --netlist $(NETLIST) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --output $(FLOORPLAN_PLAN)
	/usr/bin/time -v -o $(BUILD)/floorplan.time $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep -E "^scan:|Design area" $(BUILD)/floorplan.log

# Global placement, scan chains, detailed placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(BUILD)/place.hash
	/usr/bin/time -v -o $(BUILD)/place.time $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@grep -E "^scan: chain|Design area|^wns|^tns" $(BUILD)/place.log

# Picture of the placed layout
picture: doc/par_placed.png
doc/par_placed.png: $(BUILD)/picture.hash
	PICTURE=$@ $(VIEW) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

# Flow checks for CI
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply, and holds the layout to the floorplan and scan targets.
ci-flow: place
	for mode in func shift; do \
	  SDC_FILE=constraints/par_$$mode.sdc $(LAYOUT) flow/checks.tcl > $(BUILD)/checks_$$mode.log 2>&1 \
	    || { grep "^check:" $(BUILD)/checks_$$mode.log; tail -5 $(BUILD)/checks_$$mode.log; exit 1; }; \
	  grep "^check:" $(BUILD)/checks_$$mode.log | sed "s/^/$$mode /"; \
	done
	$(MAKE) check-floorplan

check-floorplan:
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --plan $(FLOORPLAN_PLAN) --flow flow

# Equivalence of the placed netlist with the RTL
equiv: $(RESULTS)/3_place.odb
	$(MAKE) equiv-run

clean:
	rm -rf $(BUILD)

FORCE:
