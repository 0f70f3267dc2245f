# ==============================================================================
# tools.mk  Commands of the implementation tools
# ==============================================================================
#
#   SYNTH               synthesis, run as $(SYNTH) $(SYNTH_SCRIPT) SETTINGS
#   SYNTH_VERSION       version line of the synthesis tool, for stamps
#   SYNTH_SCRIPT        synthesis script, reads a settings file
#   SYNTH_FAIL          extended regex for synthesis log lines that fail the stage
#   PNR                 place and route, takes OpenROAD's command line and Tcl
#   PNR_VERSION         version line of the place and route tool
#   PNR_FAIL            the same for place and route logs
#   SIM                 simulator, compiles and runs in one call
#   SIM_VERSION         version line of the simulator
#   SIM_OPTIONS         simulator options for the RTL bench with kit models
#   SIM_FAIL            the same for simulation logs
#   SIM_SRAM_MODEL      option that selects the SRAMs' functional model
#   SIM_SRAM_START      SRAM arrays start at random values, as at power-up,
#                       while every other register starts unknown
#   EQUIV               equivalence of a netlist to the RTL,
#                       run as $(EQUIV) SETTINGS NETLIST WORK_DIR HINTS_DIR
#   EQUIV_VERSION       version line of the equivalence checker

SYNTH          := gatesyn
SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_FAIL     := ^ERROR|\[SDC-00[23]\]

PNR            := laypnr
PNR_VERSION    := $(shell laypnr --version 2>/dev/null)
PNR_FAIL       := ^\[ERROR

SIM            := poppy sim
SIM_VERSION    := $(shell poppy --version 2>/dev/null)
SIM_OPTIONS    := -nospecify --timescale 1ns/1ps --threads $(THREADS)
SIM_FAIL       := ^(ERROR|FATAL)
SIM_SRAM_MODEL := -DFUNCTIONAL
SIM_SRAM_START := --two-state=random:1 --two-state-module SRAM_1P_behavioral_bm_bist

EQUIV          := tclsh tools/equiv.tcl
EQUIV_VERSION  := $(shell eqcheck --version 2>/dev/null)

# Lines of an equivalence log that report a difference, and the diagnosis
# that names the cell or register where a change would mend it
EQUIV_DIFF_LINES := Verdict|points that differ|suspect
EQUIV_SUSPECT    := suspect:
