# Tool commands for the Makefile's neutral names.

SYNTHESIS_RUN = gatesyn tools/synth.tcl
LAYOUT_RUN = laypnr -exit -no_init -threads $(THREADS)
LAYOUT_VERSION = $(shell laypnr -version 2>/dev/null | head -1)
SYNTHESIS_VERSION = $(shell gatesyn --version 2>/dev/null | head -1)

export LEAK_PRICE ?= 0.04
export DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# OWN CHECKS
CHECK_LAYOUT_RUN = laypnr -exit -no_init -threads $(CHECK_THREADS)
CHECK_SIM_RUN = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
