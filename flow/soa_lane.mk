export DESIGN_NAME = soa_lane
export DESIGN_NICKNAME = soa_lane
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/soa_lane.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
