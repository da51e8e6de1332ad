# ASAP7 views and cells shared by both levels

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# The router reads a copy of the kit's technology LEF whose M3 line-end rule
# keeps the design rule manual's 25 nm from every edge of 36 nm or less
# (flow/scripts/router_tech_lef.py gives the reason). The copy is written
# while make reads this file, so that every stage and every stamp finds it;
# this file is among the stamped layout inputs, so a change of the edit
# lays every level out again.
BUILD ?= build
KIT_TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export TECH_LEF := $(abspath $(BUILD))/platform/asap7_tech_1x_201209.lef
ROUTER_TECH_LEF_STATUS := $(shell python3 flow/scripts/router_tech_lef.py --in $(KIT_TECH_LEF) --out $(TECH_LEF) 2>&1 || echo failed)
$(if $(ROUTER_TECH_LEF_STATUS),$(error the router's technology LEF: $(ROUTER_TECH_LEF_STATUS)))
export SC_LEF := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_128x64.lef

# Liberty by corner: LVT first, since the first file sets the units, then
# SLVT, then the RVT sequential cells for the clock gate, SRAMs last.
corner_libs = $(foreach vt,LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
export SLOW_LIB_FILES := $(call corner_libs,SS) $(MACRO_LIBS)
export TYPICAL_LIB_FILES := $(call corner_libs,TT) $(MACRO_LIBS)
export FAST_LIB_FILES := $(call corner_libs,FF) $(MACRO_LIBS)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl

# Cells kept out of synthesis and repair. Flops without a scan twin go, and so
# do the scan flops and clock gates, which the flow and the RTL place.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* \
                         DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

export PLACE_SITE := asap7sc7p5t
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Rows are filled after routing with plain fillers only, since decap cells
# that come after the wires can break spacing to them. Each gap takes the
# fillers of the Vt beside it, so all three are listed.
export FILL_CELLS := $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Layouts of the kit's cells, and the layer map for streaming out. The kit
# ships no layout of either SRAM, so those cells stay empty in the GDS.
export SC_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export GDS_ALLOW_EMPTY := fakeram.*
export LAYER_MAP_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
