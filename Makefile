# Rodna-MXU build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

include tools/tools.mk
include model/model.mk
include flow/mxu_tile/mxu_tile.mk
include flow/rodna_mxu/rodna_mxu.mk
include scripts/checks.mk

.PHONY: help
help:
	@echo "targets: model cases test tile-place top-place ci signoff"
