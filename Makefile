# Chinaberry-ACQ build

TOP := chinaberry_acq
BUILD ?= build

.PHONY: all
all: synth

include tools/tools.mk
-include model/murphi/murphi.mk
-include flow/flow.mk
-include tb/tb.mk
-include tb/checks.mk
-include model/model.mk
