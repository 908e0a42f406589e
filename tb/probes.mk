# The testbenches' probes on good RTL and on the bad inputs in tb/bad
# make -f tb/probes.mk probes-bad

include tools/tools.mk

.PHONY: probes-bad

PROBES_WORK ?= build/probes

probes-bad:
	python3 tb/check_probes.py --simulator '$(SIMULATE)' --work $(PROBES_WORK)
