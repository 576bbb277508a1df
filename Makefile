# kit: asap7 or ihp
KIT ?= asap7
THREADS ?= 8

BUILD := build
KIT_BUILD := $(BUILD)/$(KIT)

.PHONY: all
all: place

include $(sort $(wildcard tools/*.mk))
