# Implementation flow of par

TOP := par
LAYOUT_NAME := par
BUILD := build/par
RESULTS := $(BUILD)/results
THREADS := 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACE_DENSITY := 0.60

include tools/tools.mk
include tools/layout.mk

FROZEN_RTL_FILES := rtl/par_pkg.sv $(filter-out rtl/par_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES := $(FROZEN_RTL_FILES)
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

.PHONY: all synth floorplan place cts grt route eco final gds views views-one check-views check-lp-pins compare-timing signoff picture picture-routed clock-tree power-split ci-flow check-floorplan equiv equiv-final eco-equiv clean FORCE
all: place picture

# Content hashes
# A stage reruns when the hash of its inputs changes, never because a file was only touched.
# $(call hashed,NAME,FILES,SETTINGS,EARLIER STAGE[,FOLDER]), where FOLDER defaults to $(BUILD)
# Each make writes its hash to a file of its own before comparing and renaming it, so that two makes
# that check the same stage side by side (as CI's background steps do) do not remove each other's file.
define hashed
$(or $(5),$(BUILD))/$(1).hash: FORCE | $(4)
	@mkdir -p $(or $(5),$(BUILD))
	@new=$$@.new.$$$$$$$$; { for file in $(2); do sha256sum < $$$$file; done; echo '$(3)'; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(BUILD)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) files"
	/usr/bin/time -v -o $(SYNTH_DIR)/time.txt $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^area|^wns|^tns" $(SYNTH_DIR)/synth.log

# Floorplan, scan flops and power grid
# With FLOORPLAN_COUNTER_BACKS set, each pair of counter macros stands back to back with its pins
# outward; the closed layout leaves it empty, with the pins of a pair facing each other.
FLOORPLAN_COUNTER_BACKS :=
# With GLUE_PORT_SIDE set, a gate at a port joins a west column unit's region only where the pin
# stands at that region (flow/group_glue.tcl); par_lp sets it, the closed layout leaves it empty.
GLUE_PORT_SIDE :=
export GLUE_PORT_SIDE
# The switches below were tried on par_lp's global routing overflow (runs/r54_overflow.rst) and no
# layout sets them. FLOORPLAN_TOP_STREET, in um, leaves rows free between the window banks and the
# core's north edge, under a soft blockage (r55, r60).
FLOORPLAN_TOP_STREET :=
# With FLOORPLAN_WEST_GAP set, the first pair of window banks stands off the west column by a gap
# (r58).
FLOORPLAN_WEST_GAP :=
# FLOORPLAN_DESCRIPTOR_WIDTH, in um, narrows the descriptor skid's region to that width at the
# west edge (r62).
FLOORPLAN_DESCRIPTOR_WIDTH :=
# FLOORPLAN_MIDDLE_GAP, in um, sets the gap between the second and third pairs of window banks,
# and the outer two gaps share the rest.
FLOORPLAN_MIDDLE_GAP :=
# FLOORPLAN_BUS_GROUP names the region whose group takes the drivers of the window banks' write
# data bus (r56, r57).
FLOORPLAN_BUS_GROUP :=
export FLOORPLAN_BUS_GROUP
# The next three were tried on the same overflow in r69 to r76 (runs/r68_overflow.rst), and no
# layout sets them either. FLOORPLAN_CHANNEL_GLUE names the bank channels whose groups take the
# gates that serve them alone, such as the multiplexer before each stage 5 window register.
FLOORPLAN_CHANNEL_GLUE :=
# FLOORPLAN_BUS_SPLIT names a buffer cell: each window bank write data net gets one in every channel
# whose banks it reaches, driving that channel's pins alone; a second word, keep, keeps the repairs
# from removing or sizing them.
FLOORPLAN_BUS_SPLIT :=
# FLOORPLAN_CHANNEL_MACROS names the bank channels whose macros count as members of the channel's
# group where a cell that drives them joins a region, and makes placement join such cells after
# each of its repairs.
FLOORPLAN_CHANNEL_MACROS :=
# FLOORPLAN_CHANNEL_FENCE changes the window bank channels' regions: 'suggested' makes them soft,
# 'none' leaves them out, and 'pairs' widens each over its pair of banks and half of each gap beside
# it. It was tried on the same overflow in r81 to r83 (runs/r81_overflow.rst), and no layout sets it.
FLOORPLAN_CHANNEL_FENCE :=
export FLOORPLAN_CHANNEL_GLUE FLOORPLAN_BUS_SPLIT FLOORPLAN_CHANNEL_MACROS FLOORPLAN_CHANNEL_FENCE
# PDN_M6_STRAPS gives the M6 supply straps' width, spacing, pitch and offset in um (flow/pdn.tcl).
# It was tried on the same overflow in r78 to r80 (runs/r78_overflow.rst), and no layout sets it.
PDN_M6_STRAPS :=
export PDN_M6_STRAPS

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.hash
	@mkdir -p $(RESULTS)
	python3 scripts/floorplan.py --netlist $(NETLIST) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --output $(FLOORPLAN_PLAN) \
	  $(if $(FLOORPLAN_COUNTER_BACKS),--counter-backs) $(if $(FLOORPLAN_TOP_STREET),--top-street $(FLOORPLAN_TOP_STREET)) \
	  $(if $(FLOORPLAN_WEST_GAP),--west-gap) $(if $(FLOORPLAN_DESCRIPTOR_WIDTH),--descriptor-width $(FLOORPLAN_DESCRIPTOR_WIDTH)) \
	  $(if $(FLOORPLAN_MIDDLE_GAP),--middle-gap $(FLOORPLAN_MIDDLE_GAP)) $(if $(filter pairs,$(FLOORPLAN_CHANNEL_FENCE)),--pair-fences)
	/usr/bin/time -v -o $(BUILD)/floorplan.time $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep -E "^scan:|Design area" $(BUILD)/floorplan.log

# Global placement, scan chains, spare cells, detailed placement
# With SPARE_PITCH set, a cluster of spare cells stands at each point of a grid of that pitch in um
# over the core. The closed layout has none.
SPARE_PITCH :=
# With PLACE_ROUTABILITY set, global placement is routability driven as well (r54); no layout sets
# it.
PLACE_ROUTABILITY :=
# PLACE_CHANNEL_RELEASE drops the window channels' regions after the first global placement: with
# 'hold' their registers stay fixed through the incremental placement, with 'free' they move too.
# PLACE_CHANNEL_DENSITY, in percent, then caps the density in the channels' boxes during that
# placement. PLACE_BANK_STREET, in percent, caps the density along the bank row's south edge, from
# the channel mouths' bottom to the banks. No layout sets them (r84 to r88).
PLACE_CHANNEL_RELEASE :=
PLACE_CHANNEL_DENSITY :=
PLACE_BANK_STREET :=
export SPARE_PITCH PLACE_ROUTABILITY PLACE_CHANNEL_RELEASE PLACE_CHANNEL_DENSITY PLACE_BANK_STREET

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(BUILD)/place.hash
	/usr/bin/time -v -o $(BUILD)/place.time $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@grep -E "^scan: chain|^spare:|Design area|^wns|^tns" $(BUILD)/place.log

# Clock tree, timing repair and detailed placement
# The tree is built with low-Vt buffers, whose insertion delay is shorter. The skew bound keeps the
# port registers near the mean clock arrival, and the hold margin covers the fast corner's spread
# between the layout's estimate and the extracted wires. The slew and capacitance margins cover
# the routed wires, which extraction reads slower than the estimates.
CTS_ROOT_BUF := BUFx12_ASAP7_75t_L
CTS_BUF_LIST := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_MACRO_BUF := BUFx4_ASAP7_75t_L
CTS_MAX_SKEW := 30
CTS_CLUSTER_DIAMETER := 30
SETUP_SLACK_MARGIN := 0
HOLD_SLACK_MARGIN := 15
SLEW_MARGIN := 20
CAP_MARGIN := 20
PORT_BUF := BUFx2_ASAP7_75t_R
PORT_BUF_SKIP := scan_en test_mode
PORT_BUF_REACH := 15
export CTS_ROOT_BUF CTS_BUF_LIST CTS_MACRO_BUF CTS_MAX_SKEW CTS_CLUSTER_DIAMETER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
export SLEW_MARGIN CAP_MARGIN PORT_BUF PORT_BUF_SKIP PORT_BUF_REACH

# Clock gates that drive their registers
# With GATE_MAX_SINKS set, a clock gate with up to that many clock pins behind it drives them
# without the tree builder's buffers once the tree is built, unless its registers span more than
# GATE_MAX_SPAN um (width and height of their box). Each gate then moves to the centre of its
# registers and takes the smallest size whose output slew at SS is within GATE_SLEW ps. The closed
# layout leaves it empty and keeps a buffer after each gate.
GATE_MAX_SINKS :=
GATE_MAX_SPAN := 40
GATE_SIZES := $(foreach size,1 2 3 4 5 8DC,ICGx$(size)_ASAP7_75t_R)
GATE_SLEW := 45
export GATE_MAX_SINKS GATE_MAX_SPAN GATE_SIZES GATE_SLEW
export REPORTS := $(BUILD)/reports

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(BUILD)/cts.hash
	/usr/bin/time -v -o $(BUILD)/cts.time $(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@sed -n '/^Design area/,$$p' $(BUILD)/cts.log | grep -E "^Design area|^wns|^tns|^clock:.*registers"

# Global route with timing repair
# Capacity kept back by layer, from the congestion of the first global routes: M6 is the only
# horizontal layer over the window banks and takes the bank row's crossing wires, so it keeps
# least back. M2 keeps most for pin access beside the rails.
GRT_LAYER_ADJUSTMENTS := M2 0.30 M3 0.20 M4 0.15 M5 0.15 M6 0.05 M7 0.10
GRT_MACRO_EXTENSION := 0
# With GRT_EDIT_SESSION set, the router's edit session of each repair round opens before the
# repairs, not after them; the closed layout leaves it empty.
GRT_EDIT_SESSION :=
# GRT_BUS_LAYERS, a range of routing layers, keeps the window banks' write data bus to it in the
# global routes (r61); no layout sets it.
GRT_BUS_LAYERS :=
# With GRT_FINAL_ROUTE set, the stage ends with a full global route of every net after the repair
# rounds (r87, r88); no layout sets it.
GRT_FINAL_ROUTE :=
export GRT_LAYER_ADJUSTMENTS GRT_MACRO_EXTENSION GRT_EDIT_SESSION GRT_BUS_LAYERS GRT_FINAL_ROUTE

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(BUILD)/grt.hash
	@mkdir -p $(REPORTS)
	/usr/bin/time -v -o $(BUILD)/grt.time $(LAYOUT) flow/global_route.tcl > $(BUILD)/grt.log 2>&1 || { tail -20 $(BUILD)/grt.log; exit 1; }
	@grep -E "GRT-9038|GRT-9011" $(BUILD)/grt.log | tail -2
	@sed -n '/^Design area/,$$p' $(BUILD)/grt.log | grep -E "^Design area|^wns|^tns|^clock:.*registers"

# Detailed route
# With PIN_REFERENCE set, the signal pins first take their places in that DEF.
PIN_REFERENCE :=
export PIN_REFERENCE

route: $(RESULTS)/5_2_route.odb
$(RESULTS)/5_2_route.odb: $(BUILD)/route.hash
	@mkdir -p $(REPORTS)
	/usr/bin/time -v -o $(BUILD)/route.time $(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@grep -E "DRT-0199" $(BUILD)/route.log | tail -1

# Timing repair on the routed layout
# Repair aims a little above zero, because the sign-off extraction and the layout's own differ by
# a few picoseconds on long nets.
ECO_ROUNDS := 5
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 5
ECO_SLEW_MARGIN := 10
export ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN

# Threshold recovery after the routed repair (flow/vt_recovery.tcl), off unless ECO_VT_MARGIN is set:
# the setup slack in ps that a swapped cell keeps, one round for each guard in ps above it, and the
# slew in ps that no net of a swapped cell may exceed (the constraints' 227 ps less the slew margin).
ECO_VT_MARGIN :=
ECO_VT_GUARDS := 40 20 10
ECO_VT_MAX_SLEW := 204
export ECO_VT_MARGIN ECO_VT_GUARDS ECO_VT_MAX_SLEW

# Drive-strength recovery after the routed repair and ahead of the threshold recovery
# (flow/size_recovery.tcl), off unless ECO_SIZE_MARGIN is set: the setup slack in ps that a sized
# cell keeps, and one round for each guard in ps above it. The nets of the sized cells are routed
# again. Unset, the stage's inputs and settings are those of the layouts without it.
ECO_SIZE_MARGIN :=
ECO_SIZE_GUARDS := 60 30
ECO_SIZE := $(if $(ECO_SIZE_MARGIN),flow/size_recovery.tcl)
ECO_SIZE_SETTINGS := $(if $(ECO_SIZE_MARGIN),size $(ECO_SIZE_MARGIN) $(ECO_SIZE_GUARDS))
export ECO_SIZE_MARGIN ECO_SIZE_GUARDS

eco: $(RESULTS)/5_3_eco.odb
$(RESULTS)/5_3_eco.odb: $(BUILD)/eco.hash
	/usr/bin/time -v -o $(BUILD)/eco.time $(LAYOUT) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	@sed -n '/^Design area/,$$p' $(BUILD)/eco.log | grep -E "^Design area|^wns|^tns"

# Fill, final database, DEF, netlist and parasitics
FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export FILL_CELLS

final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(BUILD)/final.hash
	/usr/bin/time -v -o $(BUILD)/final.time $(LAYOUT) flow/final.tcl > $(BUILD)/final.log 2>&1 || { tail -20 $(BUILD)/final.log; exit 1; }
	@sed -n '/^Design area/,$$p' $(BUILD)/final.log | grep -E "^Design area|^wns|^tns|^clock:.*registers"

# GDS merge
# The window, table and counter macros have no layout in the kit, so they stay empty cells.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

gds: $(RESULTS)/final.gds
$(RESULTS)/final.gds: $(BUILD)/gds.hash
	klayout -zz -r scripts/stream_gds.py -rd def_file=$(RESULTS)/final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep "^stream:" $(BUILD)/gds.log

# Hand-off views
# `make views` builds and checks the views of the closed layout, then those of the changed one and
# those of the power-recovered one, each in its own build folder. Each set is built from a results
# folder as it stands, so build the layouts first (make gds eco-layout lp-gds);
# `make views-one VIEWS_SOURCE=DIR VIEWS=OUT` builds one set.
VIEWS_SOURCE := $(RESULTS)
VIEWS := $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_DB := $(VIEWS_SOURCE)/6_final.odb
VIEWS_GDS := $(VIEWS_SOURCE)/final.gds
VIEWS_SPEF := $(VIEWS_SOURCE)/final_slow.spef
VIEWS_SCRIPTS := flow/views_abstract.tcl flow/views_corner.tcl flow/views_timing.tcl flow/views_sdc.tcl \
  $(sort $(FUNC_SDC) $(foreach mode,$(VIEWS_MODES),constraints/$(TOP)_$(mode).sdc)) tools/tools.mk tools/layout_hooks.tcl
VIEWS_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

views:
	$(MAKE) --no-print-directory views-one check-views
	$(MAKE) --no-print-directory views-one check-views VIEWS_SOURCE=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)
	$(MAKE) --no-print-directory lp-views-one lp-check-views
	$(MAKE) --no-print-directory check-lp-pins

# Pins of the power-recovered layout's abstract against the changed layout's
# The NIC places either from the same abstract, so the size and every pin shape must be the same.
check-lp-pins:
	python3 scripts/compare_lef_pins.py --top $(TOP) --lef $(LP_BUILD)/views/$(TOP).lef --reference $(ECO_VIEWS)/$(TOP).lef

views-one: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

# Rebuild the views when the content of the layout, the scripts or the settings changes
$(VIEWS_WORK)/views.hash: FORCE
	@mkdir -p $(VIEWS_WORK)
	@for file in $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_SPEF); do \
	  test -f $$file || { echo "views: no $$file"; exit 1; }; \
	done
	@{ for file in $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_SPEF) $(VIEWS_SCRIPTS); do sha256sum < $$file; done; \
	  echo '$(VIEWS_CORNERS) $(VIEWS_MODES) $(MACROS) $(FILL_CELLS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

# Copy the GDS
$(VIEWS)/$(TOP).gds: $(VIEWS_WORK)/views.hash
	cp $(VIEWS_GDS) $@

# LEF abstract and netlist
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v &: $(VIEWS_WORK)/views.hash
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS)/$(TOP).lef VIEWS_NETLIST=$(VIEWS)/$(TOP).v \
	  /usr/bin/time -v -o $(VIEWS_WORK)/abstract.time $(LAYOUT) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# Parasitics of each corner
# The kit has one set of extraction rules, so the SS, TT and FF files hold the same extraction.
$(VIEWS)/$(TOP)_%.spef: $(VIEWS_WORK)/views.hash
	cp $(VIEWS_SPEF) $@

# Constraints of the timing models
# The timer counts a port's driving cell into every arc of the model, so the models are written
# from a copy of the functional constraints without the driving cells. The top level adds its own.
$(VIEWS_WORK)/$(TOP)_model.sdc: $(VIEWS_WORK)/views.hash
	grep -v -E '^\s*set_driving_cell\b' $(FUNC_SDC) > $@
	@! grep -q set_driving_cell $@ || { echo "views: a driving cell is left in $@"; exit 1; }

# Timing model of each corner, one session a corner
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEWS_WORK)/$(TOP)_model.sdc
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/$(TOP)_$*.spef VIEWS_MODEL_SDC=$(VIEWS_WORK)/$(TOP)_model.sdc \
	  VIEWS_LIB=$@ /usr/bin/time -v -o $(VIEWS_WORK)/timing_$*.time $(LAYOUT) flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	@grep -E "^worst slack|^tns" $(VIEWS_WORK)/timing_$*.log | sed "s/^/$*: /"

# Constraints of each mode, written at the slow corner
$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP)_ss.spef
	VIEWS_CORNER=ss VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/$(TOP)_ss.spef VIEWS_MODE_SDC=constraints/$(TOP)_$*.sdc VIEWS_SDC=$@ \
	  /usr/bin/time -v -o $(VIEWS_WORK)/sdc_$*.time $(LAYOUT) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# Pins of the views
# Compares the pins of the LEF, each Liberty model and the netlist. It reads what `make views` left
# and builds nothing.
check-views:
	python3 scripts/check_views.py --top $(TOP) --lef $(VIEWS)/$(TOP).lef \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(VIEWS)/$(TOP)_$(corner).lib) --netlist $(VIEWS)/$(TOP).v \
	  --supply-layer M7 --top-metal 7 $(addprefix --removed-cell ,$(FILL_CELLS))

# Sign-off of each layout from a clean checkout
# signoff-par builds the closed layout to GDS with its views, runs its whole sign-off run and the
# project's checks on its placed and final netlists with the full equivalence. signoff-eco builds
# the changed layout on it (eco-layout, whose own checks run on the changed netlist) with its views
# and runs its whole sign-off run. signoff-lp builds both, because the power-recovered layout takes
# the changed layout's pins and is compared with its LEF, then the power-recovered layout with its
# views, the pin comparison, its whole sign-off run and its own checks with the full equivalence.
# Each sign-off run writes into its own folder under build/signoff. Every step runs, and a target
# fails if any of its steps failed. `make signoff` covers the layouts of the current release, 1.1:
# the power-recovered layout. `make signoff-1.0` covers those of release 1.0.
SIGNOFF_JOBS := 10
.PHONY: signoff-par signoff-eco signoff-lp signoff-1.0
signoff: signoff-lp

signoff-1.0:
	status=0; \
	  $(MAKE) --no-print-directory signoff-par || status=1; \
	  $(MAKE) --no-print-directory signoff-eco || status=1; \
	  exit $$status

signoff-par:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory views-one check-views
	status=0; \
	  signoff run signoff/par.toml -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) checks || status=1; \
	  $(MAKE) check-scan check-xprop-netlist check-targets CHECK_NETLIST=$(RESULTS)/final.v CHECK_DEF=$(RESULTS)/final.def \
	    CHECKS=$(BUILD)/checks_final || status=1; \
	  $(MAKE) equiv-final || status=1; \
	  exit $$status

signoff-eco:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory views-one check-views VIEWS_SOURCE=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)
	signoff run signoff/par_eco.toml -j $(SIGNOFF_JOBS)

signoff-lp:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory views-one check-views VIEWS_SOURCE=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)
	$(MAKE) --no-print-directory lp-gds
	$(MAKE) --no-print-directory lp-views-one lp-check-views
	status=0; \
	  $(MAKE) --no-print-directory check-lp-pins || status=1; \
	  signoff run signoff/par_lp.toml -j $(SIGNOFF_JOBS) || status=1; \
	  $(MAKE) --no-print-directory lp-checks-final || status=1; \
	  exit $$status

# Window generation check on copies of the frozen RTL, model and testbench
# The frozen sources stay as they are, so the closed layout can still be rebuilt from them. A patch
# that does not apply cleanly stops the build. The bench patch changes the case generator, so the
# cases are written again from the patched model. Everything of the changed design is built
# under its own folder, beside the closed layout's.
ECO_BUILD := build/par_eco
ECO_COPY := $(ECO_BUILD)/eco
ECO_PATCHES := eco/generation.patch eco/model.patch eco/bench.patch
ECO_BENCH := $(wildcard tb/*.sv) tb/README.rst $(wildcard tests/cases/*)

.PHONY: eco-rtl
eco-rtl: $(ECO_COPY)/patched
$(ECO_COPY)/patched: $(ECO_BUILD)/eco_rtl.hash
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY)/rtl $(ECO_COPY)/model $(ECO_COPY)/tb $(ECO_COPY)/tests
	cp rtl/*.sv $(ECO_COPY)/rtl/
	cp model/*.py $(ECO_COPY)/model/
	cp tb/*.sv tb/README.rst $(ECO_COPY)/tb/
	cp -r tests/cases $(ECO_COPY)/tests/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_COPY) -i $(abspath eco/generation.patch)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_COPY) -i $(abspath eco/model.patch)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_COPY) -i $(abspath eco/bench.patch)
	python3 $(ECO_COPY)/model/gen_cases.py --out $(ECO_COPY)/tests/cases
	@touch $@

# Changed layout
# The window generation check lands on a copy of the closed layout. Synthesis of the patched RTL
# with the closed block's settings gives the netlist that sign-off proves the changed layout
# against. Only the fan-in cones of the registers, macro pins and ports whose next state differs
# between the two netlists are patched into the layout, and the rest stays where it is.
ECO_RESULTS := $(ECO_BUILD)/results
ECO_VIEWS := $(ECO_BUILD)/views
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/synth.v
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_COPY)/rtl/%,$(FROZEN_RTL_FILES))

# Synthesis of the frozen RTL again, with a record of its choices
# The record guides the synthesis of the patched RTL, so that the logic that did not change keeps
# the structure that the closed layout holds. It can only do so if this run gives the closed
# netlist exactly.
ECO_CLOSED_DIR := $(ECO_BUILD)/closed_synth

.PHONY: eco-synth
$(ECO_CLOSED_DIR)/matched: $(ECO_BUILD)/eco_closed_synth.hash
	@rm -f $@
	@mkdir -p $(ECO_CLOSED_DIR)
	SYNTH_DIR=$(ECO_CLOSED_DIR) SYNTH_LIKE= /usr/bin/time -v -o $(ECO_CLOSED_DIR)/time.txt $(SYNTH_LIKE_RUN) \
	  > $(ECO_CLOSED_DIR)/synth.log 2>&1 || { tail -20 $(ECO_CLOSED_DIR)/synth.log; exit 1; }
	@cmp -s $(ECO_CLOSED_DIR)/synth.v $(NETLIST) || { echo "eco-synth: the frozen RTL no longer gives $(NETLIST)"; exit 1; }
	@echo "eco-synth: the frozen RTL gives the closed netlist again"
	@touch $@

eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_BUILD)/eco_synth.hash
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "eco-synth: $(TOP) from the patched copy"
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)' SYNTH_LIKE=$(ECO_CLOSED_DIR)/choices.txt \
	  /usr/bin/time -v -o $(ECO_SYNTH_DIR)/time.txt $(SYNTH_LIKE_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-063|^area|^wns|^tns" $(ECO_SYNTH_DIR)/synth.log

# Registers, macro pins and ports whose next state changed
# Each is proved equal or found to differ, and one that stays undecided counts as changed.
ECO_CHANGES := $(ECO_BUILD)/changes
ECO_POINTS := $(ECO_CHANGES)/points.txt

.PHONY: eco-compare
eco-compare: $(ECO_POINTS)
$(ECO_POINTS): $(ECO_BUILD)/eco_compare.hash
	@mkdir -p $(ECO_CHANGES)
	/usr/bin/time -v -o $(ECO_CHANGES)/compare.time $(ECO_COMPARE) --golden $(NETLIST) --candidate $(ECO_NETLIST) \
	  --work $(ECO_BUILD)/compare --points $@.new > $(ECO_CHANGES)/compare.log 2>&1 || { tail -20 $(ECO_CHANGES)/compare.log; exit 1; }
	@mv $@.new $@
	@grep -E "^compare: (round|[0-9]+ changed)" $(ECO_CHANGES)/compare.log

# Cones of the changed points
# Cells are cut at registers, clock gates, macros and ports, which keep their names in the layout.
# A cone net whose function a net of the closed layout already computes is taken from there, so
# only the new logic is copied. The functions come from the slow corner's Liberty. A layout net
# that lies more than ECO_EXTRA_LEVELS cells deeper than the new netlist's own is not taken,
# because it is mostly a late, buffered copy of the signal.
ECO_PREFIX := eco_
ECO_KEPT_MASTERS := ^(DFF|SDF|DHL|DLL|ICG)
ECO_EXTRA_LEVELS := 2
ECO_PATCH := $(ECO_CHANGES)/patch.tcl
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach kind,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
  AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind).lib.gz))
export ECO_PREFIX ECO_KEPT_MASTERS ECO_PATCH

$(ECO_PATCH): $(ECO_BUILD)/eco_cones.hash
	python3 scripts/eco_cones.py cones --netlist $(ECO_NETLIST) --points $(ECO_POINTS) --layout $(RESULTS)/final.v \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --register-masters '$(ECO_KEPT_MASTERS)' --extra-levels $(ECO_EXTRA_LEVELS) --prefix $(ECO_PREFIX) --out $@

# Patch, placement and global route of the changed nets
# The closed layout's cells are locked while the new ones are legalized.
ECO_START := $(RESULTS)/6_final.odb
ECO_REPORTS := $(ECO_BUILD)/reports
export ECO_START ECO_RESULTS ECO_REPORTS

.PHONY: eco-patch eco-route eco-repair eco-final eco-gds eco-diff eco-checks eco-layout lp-checks-final
eco-patch: $(ECO_RESULTS)/5_2_patch.odb
$(ECO_RESULTS)/5_2_patch.odb: $(ECO_BUILD)/eco_patch.hash
	@mkdir -p $(ECO_RESULTS)
	/usr/bin/time -v -o $(ECO_BUILD)/patch.time $(LAYOUT) flow/eco_patch.tcl > $(ECO_BUILD)/patch.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/patch.log; exit 1; }
	@grep -E "^patch:|GRT-9038|DPL-" $(ECO_BUILD)/patch.log

# Detailed route
eco-route: $(ECO_RESULTS)/5_2_route.odb
$(ECO_RESULTS)/5_2_route.odb: $(ECO_BUILD)/eco_route.hash
	@mkdir -p $(ECO_REPORTS)
	/usr/bin/time -v -o $(ECO_BUILD)/route.time $(LAYOUT) flow/eco_route.tcl > $(ECO_BUILD)/route.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/route.log; exit 1; }
	@grep -E "DRT-0199" $(ECO_BUILD)/route.log | tail -1

# Timing repair on the routed layout, fill and final views
# These are the closed flow's own stages, run on the changed layout's results.
eco-repair: $(ECO_RESULTS)/5_3_eco.odb
$(ECO_RESULTS)/5_3_eco.odb: $(ECO_BUILD)/eco_repair.hash
	RESULTS=$(ECO_RESULTS) /usr/bin/time -v -o $(ECO_BUILD)/repair.time $(LAYOUT) flow/eco.tcl > $(ECO_BUILD)/repair.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/repair.log; exit 1; }
	@sed -n '/^Design area/,$$p' $(ECO_BUILD)/repair.log | grep -E "^Design area|^wns|^tns"

eco-final: $(ECO_RESULTS)/6_final.odb
$(ECO_RESULTS)/6_final.odb: $(ECO_BUILD)/eco_final.hash
	RESULTS=$(ECO_RESULTS) /usr/bin/time -v -o $(ECO_BUILD)/final.time $(LAYOUT) flow/final.tcl > $(ECO_BUILD)/final.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/final.log; exit 1; }
	@sed -n '/^Design area/,$$p' $(ECO_BUILD)/final.log | grep -E "^Design area|^wns|^tns|^clock:.*registers"

eco-gds: $(ECO_RESULTS)/final.gds
$(ECO_RESULTS)/final.gds: $(ECO_BUILD)/eco_gds.hash
	klayout -zz -r scripts/stream_gds.py -rd def_file=$(ECO_RESULTS)/final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep "^stream:" $(ECO_BUILD)/gds.log

# Cells added, removed, resized and moved against the closed layout
# Fails if more than the share of the closed layout's standard cells moved, or a macro or pin moved.
ECO_MOVED_SHARE := 0.05
TAP_CELL := TAPCELL_ASAP7_75t_R
eco-diff: $(ECO_RESULTS)/final.gds
	python3 scripts/eco_diff.py --closed $(RESULTS)/final.def --changed $(ECO_RESULTS)/final.def \
	  --max-moved-share $(ECO_MOVED_SHARE) $(addprefix --macro ,$(MACROS)) $(addprefix --physical ,$(FILL_CELLS) $(TAP_CELL)) \
	  > $(ECO_BUILD)/eco_diff.txt; status=$$?; cat $(ECO_BUILD)/eco_diff.txt; exit $$status

# Floorplan, scan and project checks on the changed layout
# The floorplan check reads the layout before fill, whose cells it would count into the placed
# utilization. The four-state runs compare with the patched RTL and its package.
eco-checks: $(ECO_RESULTS)/final.gds
	python3 scripts/check_floorplan.py --def $(ECO_RESULTS)/5_3_eco.def --plan $(FLOORPLAN_PLAN) --flow flow
	$(MAKE) --no-print-directory check-scan check-xprop check-xprop-netlist check-targets CHECK_NETLIST=$(ECO_RESULTS)/final.v \
	  CHECK_DEF=$(ECO_RESULTS)/final.def CHECKS=$(ECO_BUILD)/checks CHECK_RTL='$(ECO_RTL_FILES)' CHECK_PACKAGE=$(ECO_COPY)/rtl/par_pkg.sv

eco-layout: eco-diff eco-checks
	$(MAKE) --no-print-directory eco-equiv

# Admit bound on copies of the changed design's RTL, model and testbench
# The admit compares a flow's count with LIMIT, at most 0xFBFFFF, so that no admit takes a count past
# 2^24 - 1. The patches in eco/ that follow the window generation check's are applied to a copy of
# the changed design's patched sources, and the cases are written again from the patched model. The
# power-recovered layout is built from this copy, and design_lp.json describes it. The changed
# layout keeps the copy without the bound, from which it was laid out.
LP_COPY := build/par_lp_rtl
LP_PATCHES := eco/admit_bound.patch eco/admit_bound_model.patch eco/admit_bound_bench.patch
LP_RTL_FILES := $(patsubst rtl/%,$(LP_COPY)/rtl/%,$(FROZEN_RTL_FILES))

.PHONY: lp-rtl
lp-rtl: $(LP_COPY)/patched
$(LP_COPY)/patched: $(LP_COPY).hash | $(ECO_COPY)/patched
	@rm -rf $(LP_COPY)
	@mkdir -p $(LP_COPY)
	cp -r $(ECO_COPY)/rtl $(ECO_COPY)/model $(ECO_COPY)/tb $(ECO_COPY)/tests $(LP_COPY)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_COPY) -i $(abspath eco/admit_bound.patch)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_COPY) -i $(abspath eco/admit_bound_model.patch)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_COPY) -i $(abspath eco/admit_bound_bench.patch)
	python3 $(LP_COPY)/model/gen_cases.py --out $(LP_COPY)/tests/cases
	@touch $@

# Power-recovered layout
# The changed design laid out afresh from the patched RTL, with the closed block's outline and the
# changed layout's pins, which the route stage takes from its final DEF.
# Every target of the flow runs on it as lp-TARGET (make lp-place, lp-gds, lp-views-one and so on),
# in its own build folder, with the settings below on top of the closed layout's. Its routed repair
# aims 15 ps above zero, because on a completion input path the repair's quick extraction read 10 ps
# more slack than the final extraction (r33). After it, cells with setup slack to spare go one drive
# strength down where timing allows, their nets routed again (r36), keeping 15 ps of setup slack,
# and then back to a higher threshold voltage (r35), keeping 30 ps: on port queue paths of weak
# cells over long wires the layout's extraction read up to 23 ps more slack than sign-off's (r66).
LP_BUILD := build/par_lp
LP_SETTINGS := BUILD=$(LP_BUILD) LAYOUT_NAME=par_lp RTL_FILES='$(LP_RTL_FILES)' CHECK_PACKAGE=$(LP_COPY)/rtl/par_pkg.sv \
  FLOORPLAN_COUNTER_BACKS=1 GLUE_PORT_SIDE=1 SPARE_PITCH=32 GATE_MAX_SINKS=16 GRT_MACRO_EXTENSION=2 GRT_EDIT_SESSION=repairs \
  PIN_REFERENCE=$(ECO_RESULTS)/final.def ECO_SETUP_MARGIN=15 ECO_SIZE_MARGIN=15 ECO_VT_MARGIN=30

lp-%: $(LP_COPY)/patched
	$(MAKE) --no-print-directory $* $(LP_SETTINGS)

# Project checks of the power-recovered layout's final netlist
# Scan shift, the four-state runs, the SLVT and chain targets, the bench's admit bound run on the
# RTL and on the final netlist, and the full equivalence with the patched RTL. They read the layout
# as it stands and build nothing.
LP_RESULTS := $(LP_BUILD)/results
lp-checks-final:
	$(MAKE) --no-print-directory lp-checks CHECK_NETLIST=$(LP_RESULTS)/final.v CHECK_DEF=$(LP_RESULTS)/final.def \
	  CHECKS=$(LP_BUILD)/checks_final
	$(MAKE) --no-print-directory lp-check-admit-bound lp-check-admit-bound-netlist CHECK_NETLIST=$(LP_RESULTS)/final.v \
	  CHECKS=$(LP_BUILD)/checks_final
	$(MAKE) --no-print-directory lp-equiv-final

# Pictures of the placed and the routed layout
picture: doc/$(LAYOUT_NAME)_placed.png
doc/$(LAYOUT_NAME)_placed.png: $(BUILD)/picture.hash
	PICTURE=$@ PICTURE_DEF=$(RESULTS)/3_place.def $(VIEW) flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }

picture-routed: doc/$(LAYOUT_NAME)_routed.png
doc/$(LAYOUT_NAME)_routed.png: $(BUILD)/picture_routed.hash
	PICTURE=$@ PICTURE_DEF=$(RESULTS)/final.def $(VIEW) flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1 \
	  || { tail -20 $(BUILD)/picture_routed.log; exit 1; }

# Clock tree structure
# Levels, cells by size at each level, clock gates and leaf wire lengths of a final layout as it
# stands (make clock-tree BUILD=build/par_eco for the changed layout). It builds nothing.
TREE_DB = $(RESULTS)/6_final.odb
clock-tree:
	@test -f $(TREE_DB) || { echo "clock-tree: no $(TREE_DB)"; exit 1; }
	@mkdir -p $(REPORTS)
	TREE_DB=$(TREE_DB) $(LAYOUT) flow/clock_tree_report.tcl > $(REPORTS)/clock_tree.log 2>&1 || { tail -20 $(REPORTS)/clock_tree.log; exit 1; }
	@grep "^tree:" $(REPORTS)/clock_tree.log > $(REPORTS)/clock_tree.txt
	@test -s $(REPORTS)/clock_tree.txt || { echo "clock-tree: no tree in $(TREE_DB)"; exit 1; }
	@cat $(REPORTS)/clock_tree.txt

# Power split of a final layout from its sign-off run
# The power check's instance list of SPLIT_RUN, split into clock tree parts, registers, repair cells,
# other logic and macros, with each sum held to the run's report (make power-split
# SPLIT_RUN=build/signoff/NAME BUILD=...). It builds nothing.
SPLIT_RUN := build/signoff/whole
POWER_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach kind,INVBUF_$(vt)_TT_nldm_220122.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)))
power-split:
	@mkdir -p $(REPORTS)
	python3 scripts/power_split.py --instances $(SPLIT_RUN)/power/instances.tsv --report $(SPLIT_RUN)/report.json \
	  --netlist $(RESULTS)/final.v --spef $(RESULTS)/final_slow.spef --def $(RESULTS)/final.def \
	  $(addprefix --liberty ,$(POWER_LIBERTY) $(sort $(wildcard $(SPLIT_RUN)/power/macro*.lib))) \
	  --limits signoff/par.limits.toml --label $(LAYOUT_NAME) > $(REPORTS)/power_split.rst
	@cat $(REPORTS)/power_split.rst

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

# Equivalence of the final netlists with their RTL
# The closed layout's final netlist against the frozen RTL, and the changed layout's against the
# patched copy. Sign-off proves each final netlist against its synthesis netlist, and the synthesis
# netlist against the RTL only in part, so these close the chain from RTL to the final netlist.
equiv-final: $(RESULTS)/final.v
	$(MAKE) --no-print-directory equiv-run EQUIV_NETLIST=$(RESULTS)/final.v EQUIV_DIR=$(abspath $(BUILD))/equiv_final

eco-equiv: $(ECO_RESULTS)/final.v
	$(MAKE) --no-print-directory equiv-run EQUIV_NETLIST=$(ECO_RESULTS)/final.v EQUIV_DIR=$(abspath $(ECO_BUILD))/equiv_final \
	  RTL_FILES='$(ECO_RTL_FILES)' SYNTH_DIR=$(ECO_SYNTH_DIR)

# Layout tool's endpoint slack against a whole sign-off run's
# The worst 50 setup, register setup and hold endpoints of each mode at SS and FF are read in the
# final layout with the layout's own extraction, and the differences are tabled by endpoint.
COMPARE_SIGNOFF := build/signoff/whole
COMPARE := $(BUILD)/compare
compare-timing:
	@mkdir -p $(COMPARE)
	for mode in func shift; do \
	  python3 scripts/compare_timing.py --signoff $(COMPARE_SIGNOFF) --mode $$mode --endpoints $(COMPARE)/$$mode.list || exit 1; \
	  COMPARE_DB=$(RESULTS)/6_final.odb COMPARE_SDC=constraints/par_$$mode.sdc COMPARE_SPEF=$(RESULTS)/final_slow.spef \
	    COMPARE_ENDPOINTS=$(COMPARE)/$$mode.list COMPARE_OUT=$(COMPARE)/$$mode.layout.tsv RESULTS=$(COMPARE) \
	    $(LAYOUT) flow/compare_timing.tcl > $(COMPARE)/$$mode.log 2>&1 || { tail -20 $(COMPARE)/$$mode.log; exit 1; }; \
	  python3 scripts/compare_timing.py --signoff $(COMPARE_SIGNOFF) --mode $$mode --layout $(COMPARE)/$$mode.layout.tsv \
	    --table $(COMPARE)/$$mode.table.tsv || exit 1; \
	done

clean:
	rm -rf $(BUILD)

FORCE:

# Project checks
# A scan shift through every chain of the placed netlist, a four-state run in which no control
# output may be unknown after reset, and the SLVT and scan chain targets. They read what
# `make place` left and build nothing.
CHECKS := $(BUILD)/checks
CHECK_NETLIST := $(RESULTS)/3_place.v
CHECK_DEF := $(RESULTS)/3_place.def
CHECK_RTL := $(RTL_FILES)
CHECK_PACKAGE := rtl/par_pkg.sv
CHECK_SEED := 1
SCAN_PLUSARGS := $(CHECKS)/scan/par_chains.f
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(CELL_MODEL_DIR)/*.v))
CELL_COPIES := $(CHECKS)/cells
MACRO_MODELS := $(foreach macro,$(MACROS),sram/$(macro).sv)

include tools/checks.mk

.PHONY: checks check-scan check-xprop check-xprop-netlist check-targets
checks: check-scan check-xprop check-xprop-netlist check-targets

# Cell models for the netlist
# The kit models only the regular-Vt cells, so the low and super-low Vt names get renamed copies
# at run time. The models guard their primitives, so the copies can be read together.
$(CELL_COPIES)/models.done: $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "checks: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@rm -rf $(CELL_COPIES)
	@mkdir -p $(CELL_COPIES)
	@for model in $(CELL_MODELS); do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CELL_COPIES)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@touch $@

# Scan shift through every chain
check-scan: $(CELL_COPIES)/models.done
	@test -f $(CHECK_NETLIST) || { echo "check-scan: no netlist $(CHECK_NETLIST)"; exit 1; }
	@rm -rf $(CHECKS)/scan
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --plusargs $(SCAN_PLUSARGS)
	$(SCAN_SIM) $(CELL_COPIES)/*.v $(MACRO_MODELS) $(CHECK_NETLIST) tb/checks/par_scan_tb.sv \
	  > $(CHECKS)/scan/sim.log 2>&1 || { grep -v "^scan: [0-9]* cycles" $(CHECKS)/scan/sim.log | tail -25; exit 1; }
	@grep -E "^scan: chain" $(CHECKS)/scan/sim.log
	@tail -1 $(CHECKS)/scan/sim.log | grep -x "SCAN PASS"

# Control outputs after reset, on the RTL and on the placed netlist
check-xprop:
	@rm -rf $(CHECKS)/xprop
	@mkdir -p $(CHECKS)/xprop
	$(XPROP_SIM) $(CHECK_RTL) sram/*.sv tb/checks/par_xprop_tb.sv > $(CHECKS)/xprop/sim.log 2>&1 \
	  || { tail -25 $(CHECKS)/xprop/sim.log; exit 1; }
	@grep -E "^xprop:" $(CHECKS)/xprop/sim.log
	@tail -1 $(CHECKS)/xprop/sim.log | grep -x "XPROP PASS"

check-xprop-netlist: $(CELL_COPIES)/models.done
	@test -f $(CHECK_NETLIST) || { echo "check-xprop-netlist: no netlist $(CHECK_NETLIST)"; exit 1; }
	@rm -rf $(CHECKS)/xprop_netlist
	@mkdir -p $(CHECKS)/xprop_netlist
	$(XPROP_NETLIST_SIM) $(CELL_COPIES)/*.v $(MACRO_MODELS) $(CHECK_NETLIST) $(CHECK_PACKAGE) tb/checks/par_xprop_tb.sv \
	  > $(CHECKS)/xprop_netlist/sim.log 2>&1 || { tail -25 $(CHECKS)/xprop_netlist/sim.log; exit 1; }
	@grep -E "^xprop:" $(CHECKS)/xprop_netlist/sim.log
	@tail -1 $(CHECKS)/xprop_netlist/sim.log | grep -x "XPROP PASS"

# The bench's admit bound run, on the power-recovered layout's RTL and on its netlist
# It takes about 4.2 million core cycles, because a flow's count reaches the bound only through
# segments issued at F a cycle. The sign-off's gate-level check runs every run of the bench on two
# netlists from four starts, so the run is not among design_lp.json's runs and is checked here
# (the bench's README in build/par_lp_rtl/tb). Run them as lp-check-admit-bound and
# lp-check-admit-bound-netlist; the netlist run takes about 8 minutes.
BOUND_BENCH := $(addprefix $(LP_COPY)/tb/,par_tb_pkg.sv par_tb_scoreboard.sv par_tb_transport.sv par_tb_engine.sv \
  par_tb_ahb_master.sv par_tb.sv)
BOUND_PLUSARGS := +test=admit_bound +period_ns=0.943
.PHONY: check-admit-bound check-admit-bound-netlist
check-admit-bound: $(LP_COPY)/patched
	@rm -rf $(CHECKS)/admit_bound
	@mkdir -p $(CHECKS)/admit_bound
	$(BENCH_SIM) $(LP_RTL_FILES) sram/*.sv $(BOUND_BENCH) $(BOUND_PLUSARGS) > $(CHECKS)/admit_bound/sim.log 2>&1 \
	  || { tail -25 $(CHECKS)/admit_bound/sim.log; exit 1; }
	@grep -E "ns: (64 chunks|[0-9]+ segments|the held|last)" $(CHECKS)/admit_bound/sim.log
	@! grep -q "BENCH FAIL" $(CHECKS)/admit_bound/sim.log
	@tail -1 $(CHECKS)/admit_bound/sim.log | grep -x "BENCH PASS"

check-admit-bound-netlist: $(LP_COPY)/patched $(CELL_COPIES)/models.done
	@test -f $(CHECK_NETLIST) || { echo "check-admit-bound-netlist: no netlist $(CHECK_NETLIST)"; exit 1; }
	@rm -rf $(CHECKS)/admit_bound_netlist
	@mkdir -p $(CHECKS)/admit_bound_netlist
	$(BENCH_NETLIST_SIM) $(CELL_COPIES)/*.v $(MACRO_MODELS) $(CHECK_NETLIST) $(LP_COPY)/rtl/par_pkg.sv $(BOUND_BENCH) \
	  $(BOUND_PLUSARGS) > $(CHECKS)/admit_bound_netlist/sim.log 2>&1 || { tail -25 $(CHECKS)/admit_bound_netlist/sim.log; exit 1; }
	@grep -E "ns: (64 chunks|[0-9]+ segments|the held|last)" $(CHECKS)/admit_bound_netlist/sim.log
	@! grep -q "BENCH FAIL" $(CHECKS)/admit_bound_netlist/sim.log
	@tail -1 $(CHECKS)/admit_bound_netlist/sim.log | grep -x "BENCH PASS"

# SLVT share, longest chain and utilization
check-targets:
	python3 scripts/check_targets.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST)

# Stage hashes
# Defined last, so that the settings of every stage are known when they are expanded.
$(eval $(call hashed,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(THREADS) $(MACROS)))
$(eval $(call hashed,floorplan,$(NETLIST) $(FUNC_SDC) scripts/floorplan.py flow/setup.tcl flow/floorplan.tcl \
  flow/scan_replace.tcl flow/join_regions.tcl flow/group_glue.tcl flow/pdn.tcl tools/tools.mk tools/layout.mk tools/layout_hooks.tcl,$(THREADS)$(if $(FLOORPLAN_COUNTER_BACKS), counter backs)$(if $(GLUE_PORT_SIDE), glue port side)$(if $(FLOORPLAN_TOP_STREET), top street $(FLOORPLAN_TOP_STREET))$(if $(FLOORPLAN_BUS_GROUP), bus group $(FLOORPLAN_BUS_GROUP))$(if $(FLOORPLAN_WEST_GAP), west gap)$(if $(FLOORPLAN_DESCRIPTOR_WIDTH), descriptor $(FLOORPLAN_DESCRIPTOR_WIDTH))$(if $(FLOORPLAN_MIDDLE_GAP), middle gap $(FLOORPLAN_MIDDLE_GAP))$(if $(FLOORPLAN_CHANNEL_GLUE), channel glue $(FLOORPLAN_CHANNEL_GLUE))$(if $(FLOORPLAN_BUS_SPLIT), bus split $(FLOORPLAN_BUS_SPLIT))$(if $(FLOORPLAN_CHANNEL_MACROS), channel macros $(FLOORPLAN_CHANNEL_MACROS))$(if $(PDN_M6_STRAPS), m6 straps $(PDN_M6_STRAPS))$(if $(FLOORPLAN_CHANNEL_FENCE), channel fence $(FLOORPLAN_CHANNEL_FENCE)),$(NETLIST)))
$(eval $(call hashed,place,$(RESULTS)/2_floorplan.odb $(FUNC_SDC) flow/setup.tcl flow/place.tcl flow/free_test_controls.tcl \
  flow/scan_stitch.tcl flow/spare_cells.tcl flow/join_regions.tcl tools/tools.mk tools/layout.mk tools/layout_hooks.tcl,$(THREADS) $(PLACE_DENSITY) $(SPARE_PITCH)$(if $(PLACE_ROUTABILITY), routability $(GRT_LAYER_ADJUSTMENTS) $(GRT_MACRO_EXTENSION))$(if $(FLOORPLAN_CHANNEL_MACROS), channel macros)$(if $(PLACE_CHANNEL_RELEASE), channel release $(PLACE_CHANNEL_RELEASE) $(PLACE_CHANNEL_DENSITY))$(if $(PLACE_BANK_STREET), bank street $(PLACE_BANK_STREET)),$(RESULTS)/2_floorplan.odb))
$(eval $(call hashed,picture,$(RESULTS)/3_place.def flow/picture.tcl tools/tools.mk,,$(RESULTS)/3_place.odb))
$(eval $(call hashed,picture_routed,$(RESULTS)/final.def flow/picture.tcl tools/tools.mk,,$(RESULTS)/6_final.odb))
$(eval $(call hashed,cts,$(RESULTS)/3_place.odb $(FUNC_SDC) flow/corners.tcl flow/cts.tcl flow/free_test_controls.tcl flow/join_regions.tcl flow/port_buffers.tcl flow/port_reference.tcl flow/clock_report.tcl \
  flow/clock_gates.tcl tools/tools.mk tools/layout.mk tools/layout_hooks.tcl,$(THREADS) $(CTS_ROOT_BUF) $(CTS_BUF_LIST) $(CTS_MACRO_BUF) $(CTS_MAX_SKEW) $(CTS_CLUSTER_DIAMETER) \
  $(GATE_MAX_SINKS) $(GATE_MAX_SPAN) $(GATE_SIZES) $(GATE_SLEW) $(SETUP_SLACK_MARGIN) \
  $(HOLD_SLACK_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(PORT_BUF) $(PORT_BUF_SKIP) $(PORT_BUF_REACH),$(RESULTS)/3_place.odb))
$(eval $(call hashed,grt,$(RESULTS)/4_cts.odb $(FUNC_SDC) flow/corners.tcl flow/global_route.tcl flow/bus_nets.tcl flow/free_test_controls.tcl flow/join_regions.tcl flow/port_buffers.tcl flow/port_reference.tcl flow/clock_report.tcl \
  tools/tools.mk tools/layout.mk tools/layout_hooks.tcl,$(THREADS) $(GRT_LAYER_ADJUSTMENTS) $(GRT_MACRO_EXTENSION) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) \
  $(SLEW_MARGIN) $(CAP_MARGIN) $(PORT_BUF) $(PORT_BUF_SKIP) $(PORT_BUF_REACH)$(if $(GRT_EDIT_SESSION), $(GRT_EDIT_SESSION))$(if $(GRT_BUS_LAYERS), bus $(GRT_BUS_LAYERS))$(if $(GRT_FINAL_ROUTE), final route),$(RESULTS)/4_cts.odb))
$(eval $(call hashed,route,$(RESULTS)/5_1_grt.odb $(FUNC_SDC) flow/corners.tcl flow/route.tcl flow/bus_nets.tcl flow/reference_pins.tcl $(PIN_REFERENCE) \
  flow/free_test_controls.tcl tools/tools.mk tools/layout.mk tools/layout_hooks.tcl,$(THREADS) $(PIN_REFERENCE) $(GRT_LAYER_ADJUSTMENTS) $(GRT_MACRO_EXTENSION)$(if $(GRT_BUS_LAYERS), bus $(GRT_BUS_LAYERS)),\
  $(RESULTS)/5_1_grt.odb))
$(eval $(call hashed,eco,$(RESULTS)/5_2_route.odb $(FUNC_SDC) flow/corners.tcl flow/eco.tcl flow/vt_recovery.tcl $(ECO_SIZE) flow/free_test_controls.tcl flow/port_reference.tcl tools/tools.mk tools/layout.mk \
  tools/layout_hooks.tcl,$(THREADS) $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_VT_MARGIN) $(ECO_VT_GUARDS) $(ECO_VT_MAX_SLEW)$(ECO_SIZE_SETTINGS),\
  $(RESULTS)/5_2_route.odb))
$(eval $(call hashed,final,$(RESULTS)/5_3_eco.odb $(FUNC_SDC) flow/corners.tcl flow/final.tcl flow/free_test_controls.tcl flow/port_reference.tcl flow/clock_report.tcl tools/layout.mk \
  tools/layout_hooks.tcl tools/tools.mk,$(THREADS) $(FILL_CELLS),$(RESULTS)/5_3_eco.odb))
$(eval $(call hashed,eco_rtl,$(FROZEN_RTL_FILES) $(wildcard model/*.py) $(ECO_PATCHES) $(ECO_BENCH),,,$(ECO_BUILD)))
$(eval $(call hashed,par_lp_rtl,$(FROZEN_RTL_FILES) $(wildcard model/*.py) $(ECO_PATCHES) $(LP_PATCHES) $(ECO_BENCH),,,build))
$(eval $(call hashed,eco_closed_synth,$(NETLIST) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/synth_like.tcl tools/tools.mk,\
  $(THREADS) $(MACROS),,$(ECO_BUILD)))
$(eval $(call hashed,eco_synth,$(ECO_RTL_FILES) $(ECO_CLOSED_DIR)/choices.txt $(FUNC_SDC) tools/synth.tcl tools/synth_like.tcl \
  tools/tools.mk,$(THREADS) $(MACROS),$(ECO_COPY)/patched $(ECO_CLOSED_DIR)/matched,$(ECO_BUILD)))
$(eval $(call hashed,eco_compare,$(NETLIST) $(ECO_NETLIST) tools/eco_compare.py scripts/eco_cones.py tools/tools.mk,$(THREADS),$(ECO_NETLIST),\
  $(ECO_BUILD)))
$(eval $(call hashed,eco_cones,$(ECO_POINTS) $(ECO_NETLIST) $(RESULTS)/final.v scripts/eco_cones.py,$(ECO_PREFIX) $(ECO_KEPT_MASTERS) \
  $(ECO_EXTRA_LEVELS) $(ECO_LIBERTY) $(CELL_LEFS) $(MACRO_LEFS),$(ECO_POINTS),$(ECO_BUILD)))
$(eval $(call hashed,eco_patch,$(ECO_START) $(ECO_PATCH) $(FUNC_SDC) flow/corners.tcl flow/eco_patch.tcl flow/free_test_controls.tcl \
  tools/tools.mk tools/layout.mk tools/layout_hooks.tcl,$(THREADS) $(GRT_LAYER_ADJUSTMENTS) $(ECO_PREFIX) $(ECO_KEPT_MASTERS),$(ECO_PATCH),$(ECO_BUILD)))
$(eval $(call hashed,eco_route,$(ECO_RESULTS)/5_2_patch.odb $(FUNC_SDC) flow/corners.tcl flow/eco_route.tcl flow/free_test_controls.tcl \
  tools/tools.mk tools/layout.mk tools/layout_hooks.tcl,$(THREADS),$(ECO_RESULTS)/5_2_patch.odb,$(ECO_BUILD)))
$(eval $(call hashed,eco_repair,$(ECO_RESULTS)/5_2_route.odb $(FUNC_SDC) flow/corners.tcl flow/eco.tcl flow/vt_recovery.tcl $(ECO_SIZE) flow/free_test_controls.tcl \
  flow/port_reference.tcl tools/tools.mk tools/layout.mk tools/layout_hooks.tcl,$(THREADS) $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) \
  $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_VT_MARGIN) $(ECO_VT_GUARDS) $(ECO_VT_MAX_SLEW)$(ECO_SIZE_SETTINGS),$(ECO_RESULTS)/5_2_route.odb,$(ECO_BUILD)))
$(eval $(call hashed,eco_final,$(ECO_RESULTS)/5_3_eco.odb $(FUNC_SDC) flow/corners.tcl flow/final.tcl flow/free_test_controls.tcl \
  flow/port_reference.tcl flow/clock_report.tcl tools/layout.mk tools/layout_hooks.tcl tools/tools.mk,$(THREADS) $(FILL_CELLS),\
  $(ECO_RESULTS)/5_3_eco.odb,$(ECO_BUILD)))
$(eval $(call hashed,eco_gds,$(ECO_RESULTS)/final.def scripts/stream_gds.py,$(STREAM_LEFS) $(STREAM_GDS) $(GDS_ALLOW_EMPTY),\
  $(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)))
$(eval $(call hashed,gds,$(RESULTS)/final.def scripts/stream_gds.py,$(STREAM_LEFS) $(STREAM_GDS) $(GDS_ALLOW_EMPTY),\
  $(RESULTS)/6_final.odb))
