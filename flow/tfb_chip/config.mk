export DESIGN_NAME = tfb_chip
export DESIGN_NICKNAME = tfb_chip
export PLATFORM = ihp-sg13g2

# the chip's RTL is the released RTL with the patches applied (flow/flow.mk);
# the partition is a hard macro here, so only its ports are read
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/build/src/rtl/tfb_*.sv))
export SYNTH_BLACKBOXES = tfb_channel
export SDC_FILE = $(PROJECT)/constraints/tfb_chip.sdc
export SYNTH_HDL_FRONTEND = slang

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef
export ADDITIONAL_LIBS = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                         $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                         $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8503

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1

# abc would take input pads for buffers
export DONT_USE_CELLS += sg13g2_IOPad*
