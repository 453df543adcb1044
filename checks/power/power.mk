# ============================================================================
# power.mk  Peak power of each tile with its activity
# ============================================================================

# Each tile's routed netlist runs inside the cluster RTL on the cluster
# bench's peak workload, and each tile's power is counted from its own
# activity in the window that the bench prints. The tile bench's workload
# run is counted the same way for comparison. POWER_TILE names the tile's
# layout folder.
POWER_TILE  ?= $(TILE)
POWER_OUT   ?= $(BUILD)/tile_power
POWER_FAULT ?= $(BUILD)/tile_power_fault
POWER_CELLS := $(OWN_CHECKS)/cells/models.f
POWER_TABLE := checks/power/tile_power_table.rst
ACTIVITY    := tools/activity.sh

POWER_CLUSTER_RUN := +test=workload +seed=2
POWER_TILE_RUN    := +test=workload +seed=1
POWER_CLUSTER_RTL := $(COMMON_RTL) $(filter-out $(TILE_RTL),$(CLUSTER_RTL)) \
                     macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv
POWER_INPUTS      := $(POWER_TILE)/final.v $(POWER_TILE)/final.odb $(POWER_TILE)/final.spef $(POWER_CELLS)

# tile_session ACTIVITY_STEM, OUT_STEM: one shell command
define tile_session
( env INPUT=$(POWER_TILE)/final.odb SPEF=$(POWER_TILE)/final.spef SDC=$(gemm_tile_SDC) \
    ACTIVITY=$1.activity.tsv OUT=$2 THREADS=$(THREADS) \
    $(call run_layout,checks/power/tile_power.tcl,$2.log) )
endef

.PHONY: tile-power tile-power-fault
tile-power: $(POWER_INPUTS)
	@mkdir -p $(POWER_OUT)
	{ cat $(POWER_CELLS); ls $(POWER_CLUSTER_RTL) $(POWER_TILE)/final.v model/gemm_model_pkg.sv \
	  tb/gemm_cluster_tb.sv; } > $(POWER_OUT)/cluster.f
	{ cat $(POWER_CELLS); ls $(POWER_TILE)/final.v model/gemm_model_pkg.sv tb/gemm_tile_tb.sv; } \
	  > $(POWER_OUT)/tile.f

	@# Peak window of the cluster run, then its activity in that window alone
	$(SIMULATE) $(POWER_OUT)/cluster.f gemm_cluster_tb $(POWER_CLUSTER_RUN) > $(POWER_OUT)/cluster_bench.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/cluster_bench.log; exit 2; }
	$(PYTHON) checks/power/tile_power.py window --log $(POWER_OUT)/cluster_bench.log \
	  --out $(POWER_OUT)/window.txt || exit 2
	read start end < $(POWER_OUT)/window.txt && \
	  $(ACTIVITY) $(POWER_OUT)/cluster.f gemm_cluster_tb $(POWER_OUT)/cluster.saif gemm_cluster_tb.dut \
	    $$start $$end $(POWER_CLUSTER_RUN) > $(POWER_OUT)/cluster_window.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/cluster_window.log; exit 2; }
	$(PYTHON) checks/power/tile_power.py split --saif $(POWER_OUT)/cluster.saif \
	  --scope 'gemm_cluster_tb/dut/g_tile[{index}]/u_tile' --count 8 --name tile \
	  --period-ps 680 --out $(POWER_OUT) || exit 2

	@# The tile bench's workload over its whole run, as its sign-off counts it
	$(ACTIVITY) $(POWER_OUT)/tile.f gemm_tile_tb $(POWER_OUT)/tile.saif gemm_tile_tb.dut 0 end \
	  $(POWER_TILE_RUN) > $(POWER_OUT)/tile_bench.log 2>&1 || { tail -20 $(POWER_OUT)/tile_bench.log; exit 2; }
	$(PYTHON) checks/power/tile_power.py split --saif $(POWER_OUT)/tile.saif --scope gemm_tile_tb/dut \
	  --name own --period-ps 680 --out $(POWER_OUT) || exit 2

	for name in tile_0 tile_1 tile_2 tile_3 tile_4 tile_5 tile_6 tile_7 own; do \
	  $(call tile_session,$(POWER_OUT)/$$name,$(POWER_OUT)/$$name) || exit 2; \
	done
	read start end < $(POWER_OUT)/window.txt && \
	  $(PYTHON) checks/power/tile_power.py table --dir $(POWER_OUT) \
	    --names tile_0 tile_1 tile_2 tile_3 tile_4 tile_5 tile_6 tile_7 own \
	    --runs $$(for i in 1 2 3 4 5 6 7 8; do echo cluster:workload; done) tile:workload \
	    --seeds 2 2 2 2 2 2 2 2 1 --start-ps $$start $$start $$start $$start $$start $$start $$start $$start 0 \
	    --layout $(POWER_TILE) --commit $$(git rev-parse --short HEAD) \
	    --command "make tile-power POWER_TILE=$(POWER_TILE)" \
	    --table $(POWER_OUT)/tile_power_table.rst --report $(POWER_OUT)/report.txt

# The generated table is copied into the source tree on request only.
.PHONY: tile-power-table
tile-power-table: tile-power
	cp $(POWER_OUT)/tile_power_table.rst $(POWER_TABLE)

# The check must miss on tile 0's activity with every net inside the tile
# left out, so that only its ports are annotated.
tile-power-fault: tile-power
	@mkdir -p $(POWER_FAULT)
	grep -P '^(clk|rst_n|op_\w+|pp_\w+|scan_\w+|test_mode)(\[\d+\])?\t' $(POWER_OUT)/tile_0.activity.tsv \
	  > $(POWER_FAULT)/tile_0.activity.tsv
	cp $(POWER_OUT)/tile_0.pins.json $(POWER_FAULT)/
	$(call tile_session,$(POWER_FAULT)/tile_0,$(POWER_FAULT)/tile_0) || exit 2
	$(call expect_fault,$(PYTHON) checks/power/tile_power.py table --dir $(POWER_FAULT) --names tile_0 \
	  --runs cluster:workload --seeds 2 --start-ps 0 --layout $(POWER_TILE) --commit none --command none \
	  --table $(POWER_FAULT)/table.rst --report $(POWER_FAULT)/report.txt,the ports of tile 0 alone annotated)

include checks/power/breakdown.mk
