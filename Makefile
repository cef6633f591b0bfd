# Column rasterizer: build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include scripts/checks.mk

.PHONY: help
help:
	@echo "targets: bench place signoff"
