export DESIGN_NAME = tfb_channel
export DESIGN_NICKNAME = tfb_channel
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/tfb_channel*.sv)) \
                       $(PROJECT)/rtl/tfb_sram_512x64.sv
export SDC_FILE = $(PROJECT)/constraints/tfb_channel.sdc
export SYNTH_HDL_FRONTEND = slang

# taps per bunch come from the RTL; TAPS=n on make's command line sizes a
# trial synthesis only, since the chip instantiates the partition as written
ifneq ($(TAPS),)
export VERILOG_TOP_PARAMS = TAPS $(TAPS)
endif

# kit views; the platform's copy of the sram liberty gives its outputs no
# usable capacitance limit
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_LIBS = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8503

# abc's area script maps for delay on this kit; hierarchy keeps module names
# in the netlist for path reports and for scan ordering
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export DONT_USE_CELLS += sg13g2_IOPad*
