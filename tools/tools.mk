# Tool commands

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
VIEW_TOOL := openroad
EQUIV_TOOL := eqcheck

# Synthesis runs the Tcl script with the design's settings in the environment.
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Synthesis like an earlier run, whose record of choices SYNTH_LIKE names, for the changed design
SYNTH_LIKE_RUN = $(SYNTH_TOOL) tools/synth_like.tcl

# Layout steps are OpenROAD scripts, which the layout tool runs as they are.
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Pictures come from the open tool, which draws without a display.
VIEW = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Equivalence job
# The checker refuses paths through a link and inputs in its working folder, so it runs in the
# real build folder with its inputs one level below. The scan outputs leave both designs, and
# scan_en is held at 0 so that the scan multiplexers pass the functional data.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_DIR = $(abspath $(BUILD))/equiv
EQUIV_NETLIST = $(RESULTS)/3_place.v
EQUIV_WALL = 1800
comma := ,

.PHONY: equiv-run
equiv-run:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, fabric_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml

# Changed points between the closed and the changed netlist
# Registers are paired by name. Each round leaves the points found so far free in both netlists
# and proves the rest again, and a point that the checker leaves undecided counts as changed.
ECO_COMPARE = python3 tools/eco_compare.py --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --clock core_clk --clock fabric_clk \
  --threads $(THREADS) --wall $(EQUIV_WALL)
