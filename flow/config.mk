FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

export PLATFORM = asap7
export DESIGN_NAME = tarsier_tsi
export DESIGN_NICKNAME = tarsier_tsi

RTL_DIR ?= $(PROJECT_DIR)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func25.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis maps at the slow corner, since the platform's default is the fast one
export CORNER = WC

# LVT first gives the flops and clock buffers, and SLVT is left to the paths that need it
export ASAP7_USE_VT = LVT RVT SLVT

# the stock full adders and half adders are slow at this period, so adders map through ABC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 853

export SYNTH_HIERARCHICAL = 0
