# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Liberty by corner, one Vt after the other
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
corner_libs = $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),$(1)))

LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

# Flops come from LVT only, so scan swap has one family to map
FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SRAMs (typical view only)
MACRO_NAMES := fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32
MACRO_LEF   := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)
MACRO_LIB   := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# CELL CHOICE
# DFFHQx4 has no scan twin, and the x1p/xp cells are the kit's congestion bar.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DHL* DLL* DFFASRHQN*
TIE_HI   := TIEHIx1_ASAP7_75t_L H
TIE_LO   := TIELOx1_ASAP7_75t_L L
TAP_CELL := TAPCELL_ASAP7_75t_L
SITE     := asap7sc7p5t
LOCKUP_CELL := DLLx1_ASAP7_75t_L

# RC
SET_RC   := $(PLATFORM_DIR)/setRC.tcl
TRACKS   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
