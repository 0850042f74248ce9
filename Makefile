LEVELS := gse_tile vallenar_gse
STAGES := synth floorplan place cts grt route final views
LEVEL_STAGES := $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) synth_counts))
TOP_STEPS := vallenar_gse-flat_timing

.PHONY: all tile top clean $(LEVEL_STAGES) $(TOP_STEPS) $(addsuffix -clean,$(LEVELS))

all: gse_tile-views vallenar_gse-final

tile: gse_tile-views
top: vallenar_gse-final

# The top instantiates the hardened tile through its LEF and Liberty.
vallenar_gse-synth: gse_tile-views

# Flat timing reads both levels' final netlists and parasitics.
vallenar_gse-flat_timing: gse_tile-final vallenar_gse-final

$(LEVEL_STAGES) $(TOP_STEPS):
	$(MAKE) -f tools/flow.mk LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

$(addsuffix -clean,$(LEVELS)):
	$(MAKE) -f tools/flow.mk LEVEL=$(firstword $(subst -, ,$@)) clean_level

clean: $(addsuffix -clean,$(LEVELS))
