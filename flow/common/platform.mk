# Platform and corner settings

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Every stage's command, and so its stamp, holds the thread count, since a
# placement or route at another count comes out different
THREADS ?= 8
export THREADS

OPENROAD ?= openroad
YOSYS    ?= yosys
STAMP    := flow/common/stamp.sh
PYTHON_EXE ?= python3

# Libraries in flavour order: the first gives flops, ties and taps
VT_TAGS := L R SL

export TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS   := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib

# Corners: SS (0.63 V, 100 C) for setup, FF (0.77 V, 25 C) for hold, TT for power
export SS_LIBS := $(foreach vt,$(VT_TAGS),$(call vt_libs,$(vt),SS))
export FF_LIBS := $(foreach vt,$(VT_TAGS),$(call vt_libs,$(vt),FF))
export TT_LIBS := $(foreach vt,$(VT_TAGS),$(call vt_libs,$(vt),TT))
export SEQ_SS_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SRAM macros, typical view only
SRAMS := fakeram_256x64 fakeram7_64x256 fakeram_256x128
export MACRO_LEFS := $(foreach m,$(SRAMS),$(LEF_DIR)/$(m).lef)
export MACRO_LIBS := $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)

# Cells kept out of mapping and repair. Flops without a scan twin are barred,
# so that every register maps to DFFHQN and can later become SDFH.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

export TIE_LO := TIELOx1_ASAP7_75t_L L
export TIE_HI := TIEHIx1_ASAP7_75t_L H
export BUFFER := BUFx2_ASAP7_75t_L A Y
export TAP_CELL := TAPCELL_ASAP7_75t_L
export PLATFORM_DIR

# Fill, decap first so that the rows take as much as they can
FILL_CELLS := $(foreach vt,$(VT_TAGS),DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export FILL_CELLS

# Layouts of the cells, for the GDS
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_SCRIPT := flow/common/gds.sh
