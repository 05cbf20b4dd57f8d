# DESIGN
export DESIGN      = peel_cfo
export LANES      ?= 4
export RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
export THREADS    ?= 8
export BUILD      ?= build/flow

# KIT
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS    = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                      $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export MACRO_LIBS   = $(LIB_DIR)/fakeram_256x64.lib \
                      $(LIB_DIR)/fakeram7_128x64.lib

# Liberty by corner and Vt; LVT is the main flavour and carries every flop
# until the ECO stage, which moves the flops with setup margin to RVT
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
# RVT is read for the flops alone. Its fast views of the simple cells lack
# timing groups that the slow views have, and no stage uses those cells.
rvt_flops = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
export LIBS_SS = $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(call rvt_flops,SS)
export LIBS_TT = $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(call rvt_flops,TT)
export LIBS_FF = $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(call rvt_flops,FF)

# SYNTHESIS
# Mapping uses the slow LVT views only. DFFHQx4 has no scan twin, so every
# flop maps to DFFHQN and the scan pass swaps it for SDFH of the same drive.
export SYNTH_LIBS    = $(call cell_libs,LVT,SS)
export DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
export ABC_SCRIPT   ?= $(FLOW_HOME)/scripts/abc_area.script
export TIE_HIGH      = TIEHIx1_ASAP7_75t_L H
export TIE_LOW       = TIELOx1_ASAP7_75t_L L
export SYNTH_BUFFER  = BUFx2_ASAP7_75t_L A Y

# SIGN-OFF MODES
export SDC_FUNC  = constraints/func.sdc
export SDC_SHIFT = constraints/shift.sdc

# GRADES
# Two speed grades of one layout: 1v0 runs core_clk at 1,105.92 MHz and 1v1
# at 1,228.80 MHz. The flow builds the layout at the faster grade's period,
# whatever GRADE says, so a stage never depends on the grade; GRADE selects
# the period of the sign-off run, the hand-off SDC and the checks on the
# final layout. CORE_PERIOD_PS is the period that the SDC reads.
export GRADE ?= 1v0
GRADE_PERIOD_1v0 = 904.2
GRADE_PERIOD_1v1 = 813.8
GRADE_PERIOD_PS = $(GRADE_PERIOD_$(GRADE))
ifeq ($(GRADE_PERIOD_PS),)
  $(error GRADE must be 1v0 or 1v1, not $(GRADE))
endif
export SIGNOFF_NAME = $(DESIGN)-$(GRADE)

# CLOCK
# The layout's period: that of grade 1v1.
export CLOCK_PERIOD_PS = $(GRADE_PERIOD_1v1)
export CORE_PERIOD_PS = $(CLOCK_PERIOD_PS)
