# ----------------------------------------------------------------------------
# Makefile    Implementation flow of the precoder
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.PHONY: all ci FORCE
all: place-slice

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh

include flow/common/common.mk
include flow/slice/slice.mk
-include flow/top/top.mk
-include flow/handoff/handoff.mk
include flow/signoff.mk

FORCE:
