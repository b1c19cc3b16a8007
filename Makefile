#------------------------------------------------------------------------------
# Makefile: Bixbyite-DAS build
#------------------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all clean ci
all: fiber

CLEAN_TARGETS :=

include tools/flow.mk
-include tools/top.mk

clean: $(CLEAN_TARGETS)

# The checks of every landing
ci:
	bash scripts/ci.sh
