# hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF and
# the constraints of each mode, gathered under build/handoff
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
corner_libs = $(if $(filter SS,$(1)),$(LIB_FILES),$(if $(filter TT,$(1)),$(TYPICAL_LIB_FILES),$(FAST_LIB_FILES)))

# $(call handoff_level,name,results folder,flow SDC,mode SDC prefix,function giving its blocks' Liberty for a corner)
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/$(1).lef
$(HANDOFF)/$(1)/$(1).lef: $(2)/6_final.gds $(2)/6_final.odb flow/lcu/abstract.tcl flow/write_sdc.tcl
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	$$(foreach corner,$(HANDOFF_CORNERS),VIEW_DB=$(2)/6_final.odb VIEW_SDC=$(3) VIEW_DIR=$(HANDOFF)/$(1) \
	  VIEW_CELL=$(1) CORNER=$$(corner) LIB_FILES="$$(call corner_libs,$$(corner)) $$(call $(5),$$(corner))" \
	  $$(call layout,flow/lcu/abstract.tcl,$(HANDOFF)/$(1)/views_$$(corner).log) &&) true
	$$(foreach mode,func shift,IN_DB=$(2)/6_final.odb MODE_SDC=$(4)_$$(mode).sdc \
	  OUT_SDC=$(HANDOFF)/$(1)/$(1)_$$(mode).sdc LIB_FILES="$(LIB_FILES) $$(call $(5),SS)" \
	  $$(call layout,flow/write_sdc.tcl,$(HANDOFF)/$(1)/sdc_$$(mode).log) &&) true
endef

# the SRAM macros have one typical view for every corner
slice_block_libs = $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib
top_block_libs = $(PLATFORM_DIR)/lib/NLDM/$(STAGE_MACRO).lib \
  $(SLICE_VIEWS)/lcu_slice_$(if $(filter SS,$(1)),ss,$(if $(filter TT,$(1)),tt,ff)).lib

$(eval $(call handoff_level,lcu_slice,$(SLICE_RESULTS),$(SLICE_SDC),flow/constraints/lcu_slice,slice_block_libs))
$(eval $(call handoff_level,lcu,$(LCU_RESULTS),$(LCU_SDC),flow/constraints/lcu,top_block_libs))
$(eval $(call handoff_level,lcu_eco,$(ECO_RESULTS),$(ECO_SDC),eco/lcu_eco,top_block_libs))

.PHONY: handoff
handoff: handoff-lcu_slice handoff-lcu handoff-lcu_eco
