# ============================================================================
# spares.mk  Spare cell tables and reach of the spare groups
# ============================================================================

SPARES             = $(OWN2)/spares
SPARE_RADIUS       = 50
SPARES_CLUSTER_DEF ?= $(CLUSTER)/final.def
SPARE_LEFS         = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                     $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                     $(SRAM_LEFS) $(TILE)/gemm_tile.lef

# spare_tables FOLDER: writes both tables into FOLDER
define spare_tables
	$(PYTHON) checks/spares/spares.py table $(SPARES_CLUSTER_DEF) --level gemm_cluster \
	  --lef $(SPARE_LEFS) --out $1/spare_cells_cluster.rst
	$(PYTHON) checks/spares/spares.py table $(TILE)/final.def --level gemm_tile \
	  --out $1/spare_cells_tile.rst
endef

# spare_check DEF, REPORT: one shell command
spare_check = $(PYTHON) checks/spares/spares.py check $1 --level gemm_cluster \
  --radius $(SPARE_RADIUS) --lef $(SPARE_LEFS) --out $2 $(if $(SPARES_LISTED),--listed $(SPARES_LISTED))

# ============================================================================
# Tables
# ============================================================================

# The committed tables are written on request only, from the final layouts.
.PHONY: spare-table
spare-table: $(SPARES_CLUSTER_DEF) $(TILE)/final.def $(TILE)/gemm_tile.lef
	$(call spare_tables,doc)

# ============================================================================
# Check
# ============================================================================

# The tables written again must equal the committed ones, and every
# register of the register file, sequencer and both ports must lie within
# the radius of a complete spare group that is still free. The reach is
# checked ahead of the tables and reported in full, so that a table that
# differs does not hide the registers left without a free group.
.PHONY: spares-check
spares-check: $(SPARES_CLUSTER_DEF) $(TILE)/final.def $(TILE)/gemm_tile.lef
	@mkdir -p $(SPARES)
	$(call spare_tables,$(SPARES))
	@status=0; \
	$(call spare_check,$(SPARES_CLUSTER_DEF),$(SPARES)/gemm_cluster.txt) || status=$$?; \
	for table in spare_cells_cluster spare_cells_tile; do \
	  if [ ! -f doc/$$table.rst ]; then echo "doc/$$table.rst missing"; status=2; \
	  elif ! cmp -s $(SPARES)/$$table.rst doc/$$table.rst; then \
	    echo "doc/$$table.rst differs from the table of the final layout (make spare-table)"; \
	    [ $$status -eq 2 ] || status=1; \
	  fi; \
	done; \
	exit $$status

# The check must miss on a copy of the cluster layout without the spare
# groups around the register file, and the register file must be among
# the misses.
SPARES_FAULT = $(OWN2)/faults/spares

.PHONY: spares-check-fault
spares-check-fault: $(SPARES_CLUSTER_DEF) $(TILE)/gemm_tile.lef
	@mkdir -p $(SPARES_FAULT)
	$(PYTHON) tests/faults/remove_spares.py $(SPARES_CLUSTER_DEF) $(SPARES_FAULT)/final.def --unit u_registers.
	$(call expect_fault,$(call spare_check,$(SPARES_FAULT)/final.def,$(SPARES_FAULT)/gemm_cluster.txt),a layout without the spare groups around the register file)
	@grep -q '^MISS  register file ' $(SPARES_FAULT)/gemm_cluster.txt || \
	  { echo "FAULT RUN FAILED: the register file was not among the misses"; exit 1; }
