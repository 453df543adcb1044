# ============================================================================
# spares.mk  Spare cell tables and reach of the spare groups
# ============================================================================

SPARES       = $(OWN2)/spares
SPARE_RADIUS = 50
SPARE_LEFS   = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
               $(SRAM_LEFS) $(TILE)/gemm_tile.lef

# spare_tables FOLDER: writes both tables into FOLDER
define spare_tables
	$(PYTHON) checks/spares/spares.py table $(CLUSTER)/final.def --level gemm_cluster \
	  --lef $(SPARE_LEFS) --out $1/spare_cells_cluster.rst
	$(PYTHON) checks/spares/spares.py table $(TILE)/final.def --level gemm_tile \
	  --out $1/spare_cells_tile.rst
endef

# spare_check DEF, REPORT: one shell command
spare_check = $(PYTHON) checks/spares/spares.py check $1 --level gemm_cluster \
  --radius $(SPARE_RADIUS) --lef $(SPARE_LEFS) --out $2

# ============================================================================
# Tables
# ============================================================================

# The committed tables are written on request only, from the final layouts.
.PHONY: spare-table
spare-table: $(CLUSTER)/final.def $(TILE)/final.def $(TILE)/gemm_tile.lef
	$(call spare_tables,doc)

# ============================================================================
# Check
# ============================================================================

# The tables written again must equal the committed ones, and every
# register of the register file, sequencer and both ports must lie within
# the radius of a complete spare group.
.PHONY: spares-check
spares-check: $(CLUSTER)/final.def $(TILE)/final.def $(TILE)/gemm_tile.lef
	@mkdir -p $(SPARES)
	$(call spare_tables,$(SPARES))
	@for table in spare_cells_cluster spare_cells_tile; do \
	  test -f doc/$$table.rst || { echo "doc/$$table.rst missing"; exit 2; }; \
	  cmp -s $(SPARES)/$$table.rst doc/$$table.rst || \
	    { echo "doc/$$table.rst differs from the table of the final layout (make spare-table)"; exit 1; }; \
	done
	$(call spare_check,$(CLUSTER)/final.def,$(SPARES)/gemm_cluster.txt)

# The check must miss on a copy of the cluster layout without the spare
# groups around the register file, and the register file must be among
# the misses.
SPARES_FAULT = $(OWN2)/faults/spares

.PHONY: spares-check-fault
spares-check-fault: $(CLUSTER)/final.def $(TILE)/gemm_tile.lef
	@mkdir -p $(SPARES_FAULT)
	$(PYTHON) tests/faults/remove_spares.py $(CLUSTER)/final.def $(SPARES_FAULT)/final.def --unit u_registers.
	$(call expect_fault,$(call spare_check,$(SPARES_FAULT)/final.def,$(SPARES_FAULT)/gemm_cluster.txt),a layout without the spare groups around the register file)
	@grep -q '^MISS  register file ' $(SPARES_FAULT)/gemm_cluster.txt || \
	  { echo "FAULT RUN FAILED: the register file was not among the misses"; exit 1; }
