# RTL SOURCES
RTL_PKG    := rtl/common/zfp_pkg.sv
RTL_COMMON := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/common/*.sv)))
RTL_LANE   := $(sort $(wildcard rtl/lane/*.sv))
RTL_COORD  := $(sort $(wildcard rtl/coord/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))
RTL_FILES  := $(RTL_COMMON) $(RTL_LANE) $(RTL_COORD) $(RTL_TOP)

# Behavioural macro models, for simulation only
RTL_MODELS := $(sort $(wildcard rtl/macro_models/*.sv))
