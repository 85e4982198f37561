# =====================================================================
# equiv.mk
# Equivalence of the placed netlist against the RTL
# =====================================================================

# eqcheck refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below.
# Registers are free, since scan flops have only QN and hold complements.
# An X of the RTL may take any value: the only one is the ranker's read of
# its two unused result slots at seven lanes, which no unload reaches.
ifdef BLOCK

EQUIV_DIR    = $(realpath $(BLOCK_DIR))/equiv
EQUIV_WALL_S ?= 1200
EQUIV_CLOCKS ?= clk
comma       := ,
quoted_list  = $(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))
empty       :=
space       := $(empty) $(empty)

.PHONY: equiv
equiv: $(BLOCK_DIR)/placed.odb
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(LIB_FILES)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON) flow/lib/drop_ports.py $(BLOCK_DIR)/placed.v $(EQUIV_DIR)/in/net.v --port scan_out
	cp -r $(BLOCK_DIR)/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	   echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	   echo "liberty_files: [$(call quoted_list,$(LIB_FILES))]"; \
	   echo "mode: replace"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: 8"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call quoted_list,$(EQUIV_CLOCKS))]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -n 8 run.log; echo "equiv: $(DESIGN_NAME) placed netlist not proved equal to the RTL"; exit 1; }
	@grep -m1 'Verdict' $(EQUIV_DIR)/run.log

endif
