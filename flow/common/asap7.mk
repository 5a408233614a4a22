PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_VTS := LVT RVT SLVT

# $(call asap7_libs,CORNER): the cell libraries of every threshold at SS, FF or TT
asap7_libs = $(foreach vt,$(CELL_VTS),$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_CELL_LIBS := $(call asap7_libs,SS)
FAST_CELL_LIBS := $(call asap7_libs,FF)
TYPICAL_CELL_LIBS := $(call asap7_libs,TT)

# the SRAM views are typical only and serve every corner
SRAM_LIBS := $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x28,$(ASAP7_LIB_DIR)/$(sram).lib)

# The platform bars the weakest cells, scan flops and clock gates from the tools' own choices. DFFHQx4 is
# barred as well because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(FLOW_DONT_USE)

# $(call layout_image,DEF,PNG)
layout_image = mkdir -p $(dir $(2)) && RBC_DEF=$(1) RBC_IMAGE=$(2) RBC_PLATFORM=$(PLATFORM_DIR) \
	RBC_LEFS="$(foreach sram,$(RBC_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(THREADS) -exit $(RBC_ROOT)/flow/common/image.tcl > $(2:.png=.log) 2>&1
