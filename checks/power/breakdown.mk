# ============================================================================
# breakdown.mk  Tile power by cell class and by unit
# ============================================================================

# The tile bench's workload run gives the activity of the routed tile in
# BREAKDOWN_TILE, and one session counts every instance's power with it.
# SIGNOFF_MW is the sign-off power of the same tile, for comparison.
BREAKDOWN_TILE   ?= $(TILE)
BREAKDOWN_OUT    ?= $(BUILD)/tile_power_breakdown
BREAKDOWN_FAULT  ?= $(BUILD)/tile_power_breakdown_fault
BREAKDOWN_CELLS  := $(OWN_CHECKS)/cells/models.f
BREAKDOWN_RUN    := +test=workload +seed=1
BREAKDOWN_INPUTS := $(BREAKDOWN_TILE)/final.v $(BREAKDOWN_TILE)/final.odb $(BREAKDOWN_TILE)/final.spef \
                    $(BREAKDOWN_CELLS)
SIGNOFF_MW       ?=

# breakdown_session ACTIVITY_STEM, OUT_STEM: one shell command
define breakdown_session
( env INPUT=$(BREAKDOWN_TILE)/final.odb SPEF=$(BREAKDOWN_TILE)/final.spef SDC=$(gemm_tile_SDC) \
    ACTIVITY=$1.activity.tsv OUT=$2 THREADS=$(THREADS) \
    $(call run_layout,checks/power/breakdown.tcl,$2.log) )
endef

# breakdown_table DIR, TABLE, REPORT: the grouping of a session's tables
define breakdown_table
$(PYTHON) checks/power/breakdown.py --dir $1 --name tile --signoff-mw $(SIGNOFF_MW) \
  --run "$(BREAKDOWN_RUN)" --layout $(BREAKDOWN_TILE) --commit $$(git rev-parse --short HEAD) \
  --command "make tile-power-breakdown BREAKDOWN_TILE=$(BREAKDOWN_TILE) SIGNOFF_MW=$(SIGNOFF_MW)" \
  --table $2 --report $3
endef

.PHONY: tile-power-breakdown tile-power-breakdown-fault
tile-power-breakdown: $(BREAKDOWN_INPUTS)
	@test -n "$(SIGNOFF_MW)" || { echo "SIGNOFF_MW, the tile's sign-off power in mW, is not set"; exit 2; }
	@mkdir -p $(BREAKDOWN_OUT)
	{ cat $(BREAKDOWN_CELLS); ls $(BREAKDOWN_TILE)/final.v model/gemm_model_pkg.sv tb/gemm_tile_tb.sv; } \
	  > $(BREAKDOWN_OUT)/tile.f

	@# Activity over the whole run, as sign-off counts it
	env THREADS=$(THREADS) $(ACTIVITY) $(BREAKDOWN_OUT)/tile.f gemm_tile_tb $(BREAKDOWN_OUT)/tile.saif \
	  gemm_tile_tb.dut 0 end $(BREAKDOWN_RUN) > $(BREAKDOWN_OUT)/tile_bench.log 2>&1 \
	  || { tail -20 $(BREAKDOWN_OUT)/tile_bench.log; exit 2; }
	$(PYTHON) checks/power/tile_power.py split --saif $(BREAKDOWN_OUT)/tile.saif --scope gemm_tile_tb/dut \
	  --name tile --period-ps 680 --out $(BREAKDOWN_OUT) || exit 2

	$(call breakdown_session,$(BREAKDOWN_OUT)/tile,$(BREAKDOWN_OUT)/tile) || exit 2
	$(call breakdown_table,$(BREAKDOWN_OUT),$(BREAKDOWN_OUT)/breakdown.rst,$(BREAKDOWN_OUT)/report.txt)

# The grouping must miss on an activity table that holds the tile's ports
# alone, and on a register that no unit pattern names.
tile-power-breakdown-fault: tile-power-breakdown
	@mkdir -p $(BREAKDOWN_FAULT)/ports $(BREAKDOWN_FAULT)/register
	grep -P '^(clk|rst_n|op_\w+|pp_\w+|scan_\w+|test_mode)(\[\d+\])?\t' $(BREAKDOWN_OUT)/tile.activity.tsv \
	  > $(BREAKDOWN_FAULT)/ports/tile.activity.tsv
	$(call breakdown_session,$(BREAKDOWN_FAULT)/ports/tile,$(BREAKDOWN_FAULT)/ports/tile) || exit 2
	$(call expect_fault,$(call breakdown_table,$(BREAKDOWN_FAULT)/ports,$(BREAKDOWN_FAULT)/ports/breakdown.rst,$(BREAKDOWN_FAULT)/ports/report.txt),an activity table of the ports alone)

	cp $(BREAKDOWN_OUT)/tile.annotation.json $(BREAKDOWN_OUT)/tile.power.json $(BREAKDOWN_FAULT)/register/
	for table in instances pins flops; do \
	  sed 's/^g_row\[0\]\.g_column\[0\]\.u_cell\.bank_high\[0\]/g_row[0].g_column[0].u_cell.spare_high[0]/' \
	    $(BREAKDOWN_OUT)/tile.$$table.tsv > $(BREAKDOWN_FAULT)/register/tile.$$table.tsv; \
	done
	$(call expect_fault,$(call breakdown_table,$(BREAKDOWN_FAULT)/register,$(BREAKDOWN_FAULT)/register/breakdown.rst,$(BREAKDOWN_FAULT)/register/report.txt),a register renamed out of every unit)

# ============================================================================
# Glitch estimate
# ============================================================================

# The logic between the registers of one array cell runs twice beside the
# tile on the same run, without delays and with the typical corner's arc
# delays. The extra toggles are scaled to the 16 cells of the array.
GLITCH_OUT  ?= $(BUILD)/tile_glitch
GLITCH_CELL := g_row[1].g_column[1].u_cell

.PHONY: tile-glitch-estimate
tile-glitch-estimate: tile-power-breakdown
	@mkdir -p $(GLITCH_OUT)
	$(PYTHON) checks/power/glitch.py cone --dir $(BREAKDOWN_OUT) --name tile --cell '$(GLITCH_CELL)' \
	  --out $(GLITCH_OUT) || exit 2
	( env INPUT=$(BREAKDOWN_TILE)/final.odb SPEF=$(BREAKDOWN_TILE)/final.spef SDC=$(gemm_tile_SDC) \
	    CELLS=$(GLITCH_OUT)/cells.txt SOURCES=$(GLITCH_OUT)/sources.txt NETS=$(GLITCH_OUT)/nets.txt \
	    OUT=$(GLITCH_OUT)/cone THREADS=$(THREADS) \
	    $(call run_layout,checks/power/glitch.tcl,$(GLITCH_OUT)/cone.log) ) || exit 2
	$(PYTHON) checks/power/glitch.py netlist --netlist $(BREAKDOWN_TILE)/final.v --out $(GLITCH_OUT) || exit 2
	{ cat $(BREAKDOWN_OUT)/tile.f; echo $(GLITCH_OUT)/glitch_top.sv; } > $(GLITCH_OUT)/glitch.f

	env THREADS=$(THREADS) $(ACTIVITY) $(GLITCH_OUT)/glitch.f glitch_top $(GLITCH_OUT)/glitch.saif glitch_top \
	  0 end $(BREAKDOWN_RUN) > $(GLITCH_OUT)/glitch_bench.log 2>&1 \
	  || { tail -20 $(GLITCH_OUT)/glitch_bench.log; exit 2; }
	$(PYTHON) checks/power/glitch.py compare --dir $(BREAKDOWN_OUT) --name tile --out $(GLITCH_OUT) \
	  --saif $(GLITCH_OUT)/glitch.saif --cell-name '$(GLITCH_CELL)' --cells 16 --period-ps 680 \
	  --layout $(BREAKDOWN_TILE) --commit $$(git rev-parse --short HEAD) \
	  --command "make tile-glitch-estimate BREAKDOWN_TILE=$(BREAKDOWN_TILE) SIGNOFF_MW=$(SIGNOFF_MW)" \
	  --table $(GLITCH_OUT)/glitch.rst --report $(GLITCH_OUT)/report.txt
