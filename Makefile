.DEFAULT_GOAL := help

include $(sort $(wildcard tools/*.mk))

.PHONY: help
help:
	@echo "Targets are listed in tools/README.rst"
