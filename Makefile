# Arundel-VLSU build: RTL checks, both levels through the flow, hand-off views
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 4
export THREADS

.PHONY: all model lint tile top signoff views clean

all: tile top

include flow/tile/tile.mk
include flow/top/top.mk

model:
	bash model/run.sh

clean:
	rm -rf $(BUILD)/*
