# kit: asap7 or ihp
KIT ?= asap7
THREADS ?= 8
export KIT

BUILD := build
KIT_BUILD := $(BUILD)/$(KIT)

.PHONY: all
all: place

.DELETE_ON_ERROR:

include $(sort $(wildcard tools/*.mk))
