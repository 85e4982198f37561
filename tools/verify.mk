# =====================================================================
# verify.mk
# Scan shift and four-state reset simulations of the netlists
# =====================================================================

PYTHON             ?= python3
SIM                ?= poppy
VERIFY_DIR         ?= build/verify
CELL_MODEL_DIR     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS        := tb/sram/fakeram7_2048x39.sv tb/sram/fakeram_256x128.sv

TILE_SYNTH_NETLIST ?= build/tfo_tile/synth.v
TILE_FINAL_NETLIST ?= build/tfo_tile/final/tfo_tile.v
TOP_SYNTH_NETLIST  ?= build/tfo_top/synth.v
TOP_FINAL_NETLIST  ?= build/tfo_top/final/tfo_top.v

tile_netlist.synth  = $(TILE_SYNTH_NETLIST)
tile_netlist.final  = $(TILE_FINAL_NETLIST)
top_netlist.synth   = $(TOP_SYNTH_NETLIST)
top_netlist.final   = $(TOP_FINAL_NETLIST)

# Every run is four-state and zero-delay, since the routed netlists carry
# no delays. A run that hangs is stopped and counts as a failure. A
# grade's RTL defines (RTL_DEFINES, set by its block settings) reach
# every run, the benches included.
VERIFY_THREADS     ?= 4
VERIFY_TIMEOUT_S   ?= 1800
SIM_OPTIONS         = --seed 1 --timescale 1ns/1ps -nospecify --threads $(VERIFY_THREADS) \
                      $(addprefix -D ,$(RTL_DEFINES))
sim_run             = $(if $(CPUS),taskset -c $(CPUS)) timeout $(VERIFY_TIMEOUT_S) $(SIM) sim

.PHONY: scan-sim-tile scan-sim-top reset-sim-tile reset-sim-top \
        reset-sim-tile-synth reset-sim-tile-final reset-sim-top-synth reset-sim-top-final

# ---------------------------------------------------------------------
# Common steps
# ---------------------------------------------------------------------
# A missing input fails the check, as do the simulator's exit status and
# a log without a verdict line.
need_files = @for file in $(1); do \
	  test -s $$file || { echo "$(2): FAIL, $$file is missing"; exit 1; }; \
	done

define run_bench
	@echo "$(3): $(SIM) sim, bench $(2), in $(1)"
	@start=$$(date +%s); status=0; \
	$(sim_run) -f $(1)/sources.f --top $(2) $(SIM_OPTIONS) > $(1)/sim.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|scan:|reset:)' $(1)/sim.log | grep -v ' PASS, ' || true; \
	echo "$(3): $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "$(3): FAIL, simulator status $$status, see $(1)/sim.log"; exit 1; fi; \
	grep -E '^(scan|reset): PASS' $(1)/sim.log || { echo "$(3): FAIL, no verdict in $(1)/sim.log"; exit 1; }
endef

# ---------------------------------------------------------------------
# Scan shift through every chain, routed netlists
# ---------------------------------------------------------------------
scan-sim-tile:
	$(call need_files,$(TILE_FINAL_NETLIST),$@)
	$(PYTHON) -B tb/scan/scan_chains.py --netlist $(TILE_FINAL_NETLIST) --top tfo_tile \
	  --clock clk --models $(CELL_MODEL_DIR) --bench tb/scan/scan_tb.sv --out $(VERIFY_DIR)/scan_tile
	$(call run_bench,$(VERIFY_DIR)/scan_tile,scan_tb,$@)

# The tiles are hard macros at the top, so their routed netlist stands in
# for the tile module.
scan-sim-top:
	$(call need_files,$(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST),$@)
	$(PYTHON) -B tb/scan/scan_chains.py --netlist $(TOP_FINAL_NETLIST) --top tfo_top \
	  --block tfo_tile=$(TILE_FINAL_NETLIST) $(addprefix --macro ,$(SRAM_MODELS)) \
	  --clock clk --clock s_axis_aclk --models $(CELL_MODEL_DIR) --bench tb/scan/scan_tb.sv \
	  --out $(VERIFY_DIR)/scan_top
	$(call run_bench,$(VERIFY_DIR)/scan_top,scan_tb,$@)

# ---------------------------------------------------------------------
# Four-state reset, synthesized and routed netlists
# ---------------------------------------------------------------------
reset-sim-tile: reset-sim-tile-synth reset-sim-tile-final
reset-sim-top:  reset-sim-top-synth reset-sim-top-final

reset-sim-tile-synth reset-sim-tile-final: reset-sim-tile-%:
	$(call need_files,$(tile_netlist.$*),$@)
	$(PYTHON) -B tb/netlist_sim.py --netlist $(tile_netlist.$*) --models $(CELL_MODEL_DIR) \
	  --source tb/reset4/reset_tile_tb.sv --out $(VERIFY_DIR)/reset_tile_$*
	$(call run_bench,$(VERIFY_DIR)/reset_tile_$*,reset_tile_tb,$@)

# Each top netlist runs with the tile netlist of the same stage
reset-sim-top-synth reset-sim-top-final: reset-sim-top-%:
	$(call need_files,$(tile_netlist.$*) $(top_netlist.$*),$@)
	$(PYTHON) -B tb/netlist_sim.py --netlist $(tile_netlist.$*) --netlist $(top_netlist.$*) \
	  --models $(CELL_MODEL_DIR) $(addprefix --source ,$(SRAM_MODELS)) \
	  --source tb/reset4/reset_top_tb.sv --out $(VERIFY_DIR)/reset_top_$*
	$(call run_bench,$(VERIFY_DIR)/reset_top_$*,reset_top_tb,$@)

# ---------------------------------------------------------------------
# Clock-gate rules in RTL simulation
# ---------------------------------------------------------------------
# Every run of the bench, with the gate checkers bound into the RTL
# (tb/tfo_gate_check.sv in tb/bench.f). The simulator exits 0 on a
# failed run, so each log must end in the bench's pass line with no
# failure line. A run's extra plusargs follow its name after a comma.
GATE_SOURCES   ?= tb/bench.f
GATE_CELLS     ?= $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATE_PERIOD_NS ?= 0.9434
GATE_RUNS      ?= estimate sustained corners backpressure reset_core reset_ingress reset_both \
                  mbist mbist_fault,+sram_fault=u_reference mbist_traffic workload

.PHONY: gate-check
gate-check:
	$(call need_files,$(GATE_SOURCES) $(GATE_CELLS),$@)
	@mkdir -p $(VERIFY_DIR)/gates; status=0; \
	for entry in $(GATE_RUNS); do \
	  name=$${entry%%,*}; extra=""; [ "$$entry" = "$$name" ] || extra=$${entry#*,}; \
	  log=$(VERIFY_DIR)/gates/$$name.log; \
	  $(sim_run) -f $(GATE_SOURCES) -v $(GATE_CELLS) --top tfo_tb $(SIM_OPTIONS) \
	    +test=$$name $$extra +period_ns=$(GATE_PERIOD_NS) > $$log 2>&1 \
	    || { echo "gates: FAIL, $$name ended with simulator status $$?, see $$log"; status=1; continue; }; \
	  if grep -q 'BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	    echo "gates: FAIL, $$name, see $$log"; grep -m 2 'BENCH FAIL' $$log || true; status=1; \
	  else \
	    echo "gates: $$name passes $$(grep -h '^GATES' $$log | head -n 2 | tr '\n' ' ')"; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "gates: PASS, every run"; fi; \
	exit $$status

# ---------------------------------------------------------------------
# Ingress reset cases in RTL simulation
# ---------------------------------------------------------------------
# The cases' bench takes the top-level bench's sources without that bench
# and the gate checks bound to it, and the kit's clock gate model. Each
# case runs alone and passes only with simulator status 0, its own pass
# line, the bench's pass line and no ERROR line.
INGRESS_BENCH     ?= tb/tfo_ingress_reset_tb.sv
INGRESS_DIR        = $(VERIFY_DIR)/ingress_reset
INGRESS_PERIOD_NS ?= $(GATE_PERIOD_NS)
INGRESS_CASES     ?= held_header last_word last_two_words reference_word header_at_fall queued_header \
                     queued_two_headers two_starts_at_fall

.PHONY: ingress-reset
ingress-reset:
	$(call need_files,$(GATE_SOURCES) $(GATE_CELLS) $(INGRESS_BENCH),$@)
	@mkdir -p $(INGRESS_DIR)
	@grep -v -e '^tb/tfo_tb\.sv$$' -e '^tb/tfo_gate_check\.sv$$' $(GATE_SOURCES) > $(INGRESS_DIR)/sources.f
	@echo $(INGRESS_BENCH) >> $(INGRESS_DIR)/sources.f
	@start=$$(date +%s); status=0; \
	for name in $(INGRESS_CASES); do \
	  log=$(INGRESS_DIR)/$$name.log; \
	  $(sim_run) -f $(INGRESS_DIR)/sources.f -v $(GATE_CELLS) --top tfo_ingress_reset_tb $(SIM_OPTIONS) \
	    +test=$$name +period_ns=$(INGRESS_PERIOD_NS) > $$log 2>&1 \
	    || { echo "ingress-reset: FAIL, $$name ended with simulator status $$?, see $$log"; status=1; continue; }; \
	  grep -m 4 '^ERROR ' $$log || true; \
	  grep '^CASE ' $$log || true; \
	  if grep -q '^ERROR ' $$log || ! grep -q "^CASE $$name PASS" $$log || ! grep -q '^INGRESS RESET PASS' $$log; then \
	    echo "ingress-reset: FAIL, $$name, see $$log"; status=1; \
	  fi; \
	done; \
	echo "ingress-reset: $$(( $$(date +%s) - start )) s at clk $(INGRESS_PERIOD_NS) ns"; \
	if [ $$status -eq 0 ]; then echo "ingress-reset: PASS, every case"; fi; \
	exit $$status

# ---------------------------------------------------------------------
# 1.2 GHz grade
# ---------------------------------------------------------------------
# Each check runs in the make of a grade level, whose settings give the
# RTL defines, on the grade's own netlists and in a folder of its own.
# The routed netlists default to the frozen grade's; the grade's sign-off
# names those of its final layouts.
FAST_TILE_FINAL_NETLIST ?= build/tfo_tile_fast/final/tfo_tile.v
FAST_TOP_FINAL_NETLIST  ?= build/tfo_top_fast/final/tfo_top.v
FAST_VERIFY_VARS = VERIFY_DIR=build/verify_fast \
                   TILE_SYNTH_NETLIST=build/tfo_tile_fast/synth.v \
                   TILE_FINAL_NETLIST=$(FAST_TILE_FINAL_NETLIST) \
                   TOP_SYNTH_NETLIST=build/tfo_top_fast/synth.v \
                   TOP_FINAL_NETLIST=$(FAST_TOP_FINAL_NETLIST)
FAST_GATE_PERIOD_NS ?= 0.8333
# The grade's virus case, as its design files give it
FAST_GATE_RUNS      ?= $(filter-out workload,$(GATE_RUNS)) workload,+cases=tests/cases_fast

.PHONY: scan-sim-tile-fast scan-sim-top-fast reset-sim-tile-fast reset-sim-top-fast gate-check-fast \
        ingress-reset-fast
scan-sim-tile-fast reset-sim-tile-fast:
	@$(MAKE) --no-print-directory $(FAST_VERIFY_VARS) BLOCK=tfo_tile_fast $(@:-fast=)

scan-sim-top-fast reset-sim-top-fast:
	@$(MAKE) --no-print-directory $(FAST_VERIFY_VARS) BLOCK=tfo_top_fast $(@:-fast=)

gate-check-fast:
	@$(MAKE) --no-print-directory $(FAST_VERIFY_VARS) BLOCK=tfo_top_fast GATE_PERIOD_NS=$(FAST_GATE_PERIOD_NS) \
	  GATE_RUNS="$(FAST_GATE_RUNS)" gate-check

ingress-reset-fast:
	@$(MAKE) --no-print-directory $(FAST_VERIFY_VARS) BLOCK=tfo_top_fast INGRESS_PERIOD_NS=$(FAST_GATE_PERIOD_NS) \
	  ingress-reset
