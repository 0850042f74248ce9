LEVELS := gse_tile vallenar_gse
STAGES := synth floorplan place cts grt route final views
LEVEL_STAGES := $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) synth_counts))
TOP_STEPS := vallenar_gse-flat_timing vallenar_gse-flat_timing_negative

.PHONY: all tile top clean $(LEVEL_STAGES) $(TOP_STEPS) $(addsuffix -clean,$(LEVELS))

all: gse_tile-views vallenar_gse-final

tile: gse_tile-views
top: vallenar_gse-final

# The top instantiates the hardened tile through its LEF and Liberty, and each top stage's
# own make runs the stages before it.
$(addprefix vallenar_gse-,$(STAGES) synth_counts): gse_tile-views

# Flat timing reads both levels' final netlists and parasitics.
vallenar_gse-flat_timing vallenar_gse-flat_timing_negative: gse_tile-final vallenar_gse-final

$(LEVEL_STAGES) $(TOP_STEPS):
	$(MAKE) -f tools/flow.mk LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

$(addsuffix -clean,$(LEVELS)):
	$(MAKE) -f tools/flow.mk LEVEL=$(firstword $(subst -, ,$@)) clean_level

clean: $(addsuffix -clean,$(LEVELS))

include tools/equiv.mk
include tests/checks.mk

# CONTINUOUS INTEGRATION
# Function checks on the sources, the flow at full size through detailed
# routing at both levels, the sign-off command's layout and constraint checks
# on what the flow built, its early run on each placed design, equivalence of
# each level's last netlist with its RTL, and the project's own floorplan, scan
# and reset checks with their negative cases.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
LAYOUT_CHECKS := sdc,constrained,exceptions,macros,grid,placement,routing,slack

.PHONY: ci ci-function ci-layout ci-early ci-equiv ci-checks \
        $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-layout-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))

ci: ci-function ci-layout ci-early ci-equiv ci-checks

ci-function: $(addprefix ci-function-,$(LEVELS))
ci-layout: $(addprefix ci-layout-,$(LEVELS))
ci-early: $(addprefix ci-early-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)):
	$(SIGNOFF) run signoff/$(patsubst ci-function-%,%,$@).toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$@

ci-layout-gse_tile: gse_tile-views
ci-layout-vallenar_gse: vallenar_gse-final
$(addprefix ci-layout-,$(LEVELS)):
	$(SIGNOFF) run signoff/$(patsubst ci-layout-%,%,$@).toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$@

ci-early-gse_tile: gse_tile-views
ci-early-vallenar_gse: vallenar_gse-final
$(addprefix ci-early-,$(LEVELS)):
	$(SIGNOFF) run signoff/$(patsubst ci-early-%,%,$@).toml \
	  --early build/$(patsubst ci-early-%,%,$@)/place/$(patsubst ci-early-%,%,$@).def

ci-equiv: gse_tile-views vallenar_gse-final
	$(MAKE) equiv equiv-negative

ci-checks: gse_tile-views vallenar_gse-final
	$(MAKE) check-floorplan check-vt check-reset check-lanes1 check-negative

# SUPPLY FEED
# The node chip's bump plan over the routed top, as the feed points of the sign-off drop analysis.
# The file is committed with its generator, and the sign-off run reads the committed copy.
BUMP_PITCH := 25
BUMP_PAD := 16

.PHONY: bump_sources

bump_sources: vallenar_gse-final
	python3 scripts/bump_sources.py build/vallenar_gse/final/vallenar_gse.def signoff/vallenar_gse.sources.toml \
	  --pitch $(BUMP_PITCH) --pad $(BUMP_PAD)

# HAND-OFF
# GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels, with the
# reference model and a manifest, gathered from the flow's results into one
# folder. Each mode's SDC is written again with its port budgets resolved, so
# that it reads without the sign-off command. The steps are in tools/handoff.mk.
HANDOFF := build/handoff

.PHONY: handoff signoff

handoff: gse_tile-views vallenar_gse-views
	$(MAKE) --no-print-directory -j1 handoff-files handoff-sdc handoff-sdc-check handoff-manifest

include tools/handoff.mk
include tools/hold_classes.mk

# SIGN-OFF
# Every level from its committed sources to GDS, a whole run of the sign-off command at each
# level, and the project's own checks. Under make -j2 the tile's run goes beside the top's flow,
# which needs only the tile's views. The top's run comes after the tile's, whose verdict on the
# tile's GDS its DRC and LVS read. A whole run takes the machine's cores, most of them for the
# top's DRC windows. The tile's run shares the machine with the top's flow (8 threads), so it
# takes the cores left over; the top's run comes alone and takes all but three of them, which
# leaves memory for its largest checks (48 GB held it at 12 jobs).
NPROC := $(shell nproc)
# These job counts are no flow setting: keep them out of the sub-makes' command-line
# variables, which every stage hashes, so that a count given on the command line rebuilds
# nothing.
MAKEOVERRIDES := $(filter-out SIGNOFF_%,$(MAKEOVERRIDES))
SIGNOFF_TILE_JOBS ?= $(shell n=$(NPROC); echo $$(( n > 9 ? n - 8 : 1 )))
SIGNOFF_TOP_JOBS ?= $(shell n=$(NPROC); echo $$(( n > 4 ? n - 3 : 1 )))

.PHONY: signoff-gse_tile signoff-vallenar_gse

signoff-gse_tile: gse_tile-views
	@date +'%T sign-off run of gse_tile starts'
	$(SIGNOFF) run signoff/gse_tile.toml -j $(SIGNOFF_TILE_JOBS) --out build/signoff/gse_tile
	@date +'%T sign-off run of gse_tile ends'

# SIGNOFF_TOP_RECORD=--record renews the top's figures in runs/signoff.csv, after a change that
# moves them on purpose; the file is then committed with the run's record.
SIGNOFF_TOP_RECORD ?=

signoff-vallenar_gse: signoff-gse_tile vallenar_gse-views
	@date +'%T sign-off run of vallenar_gse starts'
	$(SIGNOFF) run signoff/vallenar_gse.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_TOP_RECORD) --out build/signoff/vallenar_gse
	@date +'%T sign-off run of vallenar_gse ends'

signoff: signoff-vallenar_gse
	$(MAKE) handoff equiv checks vallenar_gse-flat_timing
	@date +'%T own checks end'

# RELEASE
# The sign-off command's release bars at each level, in folders of their own beside the whole
# runs', on the layouts that make signoff built: nothing may be open, not even a listed row.
# The top's run finds the tile's verdict under build/signoff by the tile's GDS.
.PHONY: release release-gse_tile release-vallenar_gse

release-gse_tile: gse_tile-views
	@date +'%T release run of gse_tile starts'
	$(SIGNOFF) run signoff/gse_tile.toml --release -j $(SIGNOFF_TILE_JOBS) --out build/signoff/release/gse_tile
	@date +'%T release run of gse_tile ends'

release-vallenar_gse: vallenar_gse-views
	@date +'%T release run of vallenar_gse starts'
	$(SIGNOFF) run signoff/vallenar_gse.toml --release -j $(SIGNOFF_TOP_JOBS) --out build/signoff/release/vallenar_gse
	@date +'%T release run of vallenar_gse ends'

release: release-gse_tile release-vallenar_gse
