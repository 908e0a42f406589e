# ASAP7 views shared by synthesis, layout and the checks

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT_DIR)/lib/NLDM
KIT_LEF := $(KIT_DIR)/lef

# Flops and clock buffers come from the first flavour.
VT_FLAVOURS := LVT RVT SLVT

cell_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_CELL_LIBS := $(call cell_libs,SS)
FAST_CELL_LIBS := $(call cell_libs,FF)
TYPICAL_CELL_LIBS := $(call cell_libs,TT)

# Memories
MEMORIES := fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
MEMORY_LIBS := $(foreach memory,$(MEMORIES),$(KIT_LIB)/$(memory).lib)
MEMORY_LEFS := $(foreach memory,$(MEMORIES),$(KIT_LEF)/$(memory).lef)

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the scan swap takes every flop to SDFH.
# Flops of the other flavours are barred so that all flops share the first.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
TIE_CELLS := TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L
