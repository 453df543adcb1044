# ============================================================================
# recovered.mk  Recovered tile of release 1.4
# ============================================================================

# The tile of the power recovery, built beside release 1.3's tile, which
# stays the one that the cluster's layout is made with. Its RTL takes the
# files of rtl/recovered in place of those of the same name, and its stages
# take the scripts of flow/tile-recovered where they differ. A trim stage
# between routing and the final stage holds its clock arrival at release
# 1.3's.
RECOVERED_RTL := $(foreach file,$(TILE_RTL),$(firstword $(wildcard rtl/recovered/$(notdir $(file))) $(file)))
RECOVERED_SYN := $(BUILD)/synth/gemm_tile-recovered

recovered_script = $(firstword $(wildcard flow/tile-recovered/$1.tcl) flow/tile/$1.tcl)

$(RECOVERED_SYN)/gemm_tile.key: FORCE
	$(call update_key,$@,$(RECOVERED_RTL) $(gemm_tile_SDC_FILES) $(SYNTH_INPUT),$(SYNTH_VERSION) $(SYNTH_EFFORT))

$(RECOVERED_SYN)/gemm_tile.v: $(RECOVERED_SYN)/gemm_tile.key
	$(call run_synth,gemm_tile,$(RECOVERED_SYN),$(RECOVERED_RTL),$(gemm_tile_SDC),,,)
	$(PYTHON) flow/common/count_cells.py $@ --max-slvt 28 > $(RECOVERED_SYN)/gemm_tile.share.txt \
	  || { cat $(RECOVERED_SYN)/gemm_tile.share.txt; exit 1; }

$(RECOVERED)/synth.v: $(RECOVERED_SYN)/gemm_tile.v
	@mkdir -p $(@D)
	cp $< $@

# The layout stages read the common constraints with per-port budgets
# (flow/tile-recovered/flow.sdc), taken from release 1.3's routed tile and
# the cluster's slack at each tile pin, so that the cluster's held layout
# stays closed. Both layouts are fixed, so the file is committed, and
# budgets-check writes it again from them and compares.
RECOVERED_SDC := flow/tile-recovered/flow.sdc

$(RECOVERED)/cluster_slack_%.tsv: $(REV)/final.odb $(REV)/final.spef $(TILE)/gemm_tile_%.lib \
                                  flow/tile-recovered/cluster_slack.tcl $(gemm_cluster_SDC_FILES)
	@mkdir -p $(@D)
	env INPUT=$(REV)/final.odb SPEF=$(REV)/final.spef SDC=$(gemm_cluster_SDC) CORNERS=$* \
	  MACRO_LIBS="$(gemm_cluster_MACRO_LIBS) $(TILE)/gemm_tile_$*.lib" THREADS=$(THREADS) OUTPUT=$@ \
	  $(call run_layout,flow/tile-recovered/cluster_slack.tcl,$(RECOVERED)/cluster_slack_$*.log)

$(RECOVERED)/budgets.sdc: $(TILE)/final.odb $(TILE)/final.spef flow/tile-recovered/budgets.tcl \
                          $(RECOVERED)/cluster_slack_slow.tsv $(RECOVERED)/cluster_slack_fast.tsv \
                          $(gemm_tile_SDC_FILES) flow/common/corners.tcl
	@mkdir -p $(@D)
	env INPUT=$(TILE)/final.odb SPEF=$(TILE)/final.spef SDC=$(gemm_tile_SDC) \
	  CLUSTER_SLACK_SLOW=$(RECOVERED)/cluster_slack_slow.tsv \
	  CLUSTER_SLACK_FAST=$(RECOVERED)/cluster_slack_fast.tsv \
	  OUTPUT=$@ $(call run_layout,flow/tile-recovered/budgets.tcl,$(RECOVERED)/budgets.log)

.PHONY: budgets-check
budgets-check: $(RECOVERED)/budgets.sdc
	cmp $(RECOVERED)/budgets.sdc $(RECOVERED_SDC)
	@echo "budgets-check: $(RECOVERED_SDC) equals the budgets written from the layouts"

# recovered_stage STAGE, INPUT, SCRIPTS
define recovered_stage
$(RECOVERED)/$1.key: $2 $3 FORCE
	$$(call update_key,$$@,$2 $(call recovered_script,$1) $3 $(RECOVERED_SDC) $$(gemm_tile_SDC_FILES) \
	  /opt/signoff/sdc.tcl,$(LAYOUT_VERSION))

$(RECOVERED)/$1.odb: $(RECOVERED)/$1.key
	env DESIGN=gemm_tile RESULTS=$(RECOVERED) INPUT=$2 SDC=$(RECOVERED_SDC) THREADS=$(THREADS) MACRO_LIBS="" \
	  PINS_FROM=$(TILE)/gemm_tile.lef \
	  $$(call run_layout,$(call recovered_script,$1),$(RECOVERED)/$1.log)

$(RECOVERED)/$1.def: $(RECOVERED)/$1.odb ;
endef

$(eval $(call recovered_stage,floorplan,$(RECOVERED)/synth.v, \
  flow/tile-recovered/pins.tcl flow/tile-recovered/power.tcl $(TILE)/gemm_tile.lef $(TILE_COMMON)))
$(eval $(call recovered_stage,place,$(RECOVERED)/floorplan.odb,$(TILE_COMMON)))
$(eval $(call recovered_stage,cts,$(RECOVERED)/place.odb,flow/common/clock_tree.tcl $(TILE_TIMING)))
$(eval $(call recovered_stage,route,$(RECOVERED)/cts.odb,tools/hooks/wiring.tcl $(TILE_TIMING)))
$(eval $(call recovered_stage,trim,$(RECOVERED)/route.odb,flow/common/corners.tcl))
$(eval $(call recovered_stage,final,$(RECOVERED)/trim.odb,tools/hooks/wiring.tcl $(TILE_TIMING)))

$(RECOVERED)/final.v $(RECOVERED)/final.spef: $(RECOVERED)/final.odb ;

$(RECOVERED)/final.png: $(RECOVERED)/final.def flow/common/picture.tcl
	$(call picture,gemm_tile-recovered,final)

$(RECOVERED)/final.share.txt: $(RECOVERED)/final.odb
	$(PYTHON) flow/common/count_cells.py $(RECOVERED)/final.v --max-slvt 28 > $@ || { cat $@; exit 1; }

$(RECOVERED)/final.gds: $(RECOVERED)/final.def flow/common/gds.py
	$(PYTHON) flow/common/gds.py $< $@ --top gemm_tile > $(RECOVERED)/gds.log 2>&1 \
	  || { cat $(RECOVERED)/gds.log; exit 1; }

$(RECOVERED)/gemm_tile_%.lib: $(RECOVERED)/final.odb flow/tile/views.tcl flow/common/corners.tcl \
                              constraints/gemm_tile_views.sdc constraints/gemm_tile.sdc
	env DESIGN=gemm_tile RESULTS=$(RECOVERED) INPUT=$(RECOVERED)/final.odb SPEF=$(RECOVERED)/final.spef \
	  SDC=constraints/gemm_tile_views.sdc CORNERS=$* THREADS=$(THREADS) \
	  $(call run_layout,flow/tile/views.tcl,$(RECOVERED)/views_$*.log)

$(RECOVERED)/gemm_tile.lef $(RECOVERED)/gemm_tile.sdc: $(RECOVERED)/gemm_tile_slow.lib ;

# The recovered tile's abstract must be release 1.3's, byte for byte.
$(RECOVERED)/lef.txt: $(RECOVERED)/gemm_tile.lef $(TILE)/gemm_tile.lef
	cmp $(TILE)/gemm_tile.lef $(RECOVERED)/gemm_tile.lef > $@ && echo "abstract equal to release 1.3's" >> $@

$(RECOVERED)/clock_%.txt: $(RECOVERED)/final.odb flow/common/clock_report.tcl flow/common/corners.tcl signoff/pending
	env INPUT=$(RECOVERED)/final.odb SPEF=$(RECOVERED)/final.spef SDC=$(gemm_tile_SDC) CORNERS=$* \
	  REPORT=$@ SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) LEVEL=gemm_tile \
	  $(call run_layout,flow/common/clock_report.tcl,$(RECOVERED)/clock_$*.log)

$(RECOVERED)/clock.txt: $(foreach corner,$(TILE_CORNERS),$(RECOVERED)/clock_$(corner).txt)
	{ printf '%-8s %6s %9s %9s %9s %7s %7s %8s %8s  %s\n' corner sinks \
	    first_ps mean_ps last_ps skew_ps ports port_off max_slew pin; cat $^; } > $@

.PHONY: recovered clean-recovered
recovered: $(RECOVERED)/final.png $(RECOVERED)/final.share.txt $(RECOVERED)/final.gds \
           $(foreach corner,$(TILE_CORNERS),$(RECOVERED)/gemm_tile_$(corner).lib) \
           $(RECOVERED)/lef.txt $(RECOVERED)/clock.txt
	@cat $(RECOVERED)/clock.txt $(RECOVERED)/lef.txt

clean-recovered:
	rm -rf $(RECOVERED) $(RECOVERED_SYN)


# The README's tile picture is the recovered tile's
doc/images/gemm_tile.png: $(RELEASE_TILE)/final.png
	@mkdir -p $(@D)
	convert $< -resize 800x400 -colors 64 PNG8:$@
