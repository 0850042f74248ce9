# EQUIVALENCE
# Each level's last netlist against its RTL. The targets read the flow's
# results as they stand and never start the flow.
EQUIV_LEVELS := gse_tile vallenar_gse
EQUIV_MAKEFILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv/level.mk

.PHONY: equiv $(addprefix equiv-,$(EQUIV_LEVELS)) equiv-negative

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

$(addprefix equiv-,$(EQUIV_LEVELS)):
	$(MAKE) --no-print-directory -f $(EQUIV_MAKEFILE) LEVEL=$(patsubst equiv-%,%,$@) equiv

equiv-negative:
	$(MAKE) --no-print-directory -f $(EQUIV_MAKEFILE) LEVEL=gse_tile equiv_negative
