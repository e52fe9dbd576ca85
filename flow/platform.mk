PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours, RVT first
VT_TAGS := R L SL
VT_NAMES := RVT LVT SLVT

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# slow corner, SS 0.63 V 100 C
define corner_libs
$(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
endef
SLOW_LIBS := $(strip $(call corner_libs,SS))
TYPICAL_LIBS := $(strip $(call corner_libs,TT))
FAST_LIBS := $(strip $(call corner_libs,FF))

SRAM_LEF := $(LEF_DIR)/fakeram7_128x64.lef
SRAM_LIB := $(LIB_DIR)/fakeram7_128x64.lib

# cells
# Flops without a scan twin are barred, so that every register maps to DFFHQN, which the scan swap turns
# into SDFH. DFFASRHQNx1 stays free for the reset synchronizers. Scan flops come only from the swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*
TAP_CELL := TAPCELL_ASAP7_75t_R
TIE_CELLS := TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R

# corners of the clock tree and routing stages
CORNERS := slow fast

# clock tree, in LVT for a shorter insertion delay
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L

# fill in each threshold flavour, decap first
FILL_CELLS := DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# layout pictures for the README
IMAGE_WIDTH ?= 480
