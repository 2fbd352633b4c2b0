# CRQ block build

BUILD   ?= build
THREADS ?= 8
PYTHON  ?= python3

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
MACRO_MODELS := macros/fakeregfile_128x64.sv

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all synth floorplan place early check-floorplan equiv bench ci clean

all: place

include tools/tools.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
