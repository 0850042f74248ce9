# HAND-OFF
# The steps read the flow's results as they stand and never start the flow.
HANDOFF ?= build/handoff
HANDOFF_LEVELS := gse_tile vallenar_gse
HANDOFF_MODES := func shift
HANDOFF_VIEW_CORNERS := SS TT FF
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_CHECK_CORNERS := SS FF
HANDOFF_WORK := build/handoff_work
HANDOFF_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_LAYPNR := laypnr -no_splash -threads 4 -exit

# Macro views, with CORNER for the corner
HANDOFF_MACRO_LIBS_gse_tile := $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib
HANDOFF_MACRO_LIBS_vallenar_gse := build/gse_tile/views/gse_tile_CORNER.lib

handoff_env = PLATFORM_DIR=$(HANDOFF_PLATFORM) HANDOFF_LEVEL=$(1) \
  HANDOFF_NETLIST=build/$(1)/final/$(1).v HANDOFF_SPEF=build/$(1)/final/$(1).spef \
  HANDOFF_MACRO_LIBS='$(HANDOFF_MACRO_LIBS_$(1))'

.PHONY: handoff-files handoff-sdc handoff-sdc-check handoff-manifest

# FILES
# The tile's LEF, Liberty and GDS must be the files that the top's sign-off
# configuration names for the tile, which are also those that the top's flow read.
HANDOFF_TILE_VIEWS_PY := import sys, tomllib; \
  tile = [macro for macro in tomllib.load(open(sys.argv[1], "rb"))["macro"] if macro["name"] == "gse_tile"][0]; \
  print(tile["lef"], tile["gds"], *tile["lib"].values())

handoff-files:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	for level in $(HANDOFF_LEVELS); do \
	  cp build/$$level/final/$$level.gds build/$$level/final/$$level.v build/$$level/final/$$level.spef $(HANDOFF)/ && \
	  cp build/$$level/views/$$level.lef $(foreach corner,$(HANDOFF_VIEW_CORNERS),build/$$level/views/$${level}_$(corner).lib) \
	    $(HANDOFF)/ || exit 1; \
	done
	cp -r model $(HANDOFF)/model
	@views=$$(python3 -c '$(HANDOFF_TILE_VIEWS_PY)' signoff/vallenar_gse.toml) && [ $$(echo $$views | wc -w) -eq 5 ] \
	  || { echo "hand-off: the tile's views are not found in signoff/vallenar_gse.toml"; exit 1; }; \
	for view in $$views; do \
	  cmp $$view $(HANDOFF)/$$(basename $$view) || { echo "hand-off: $$view differs from its copy"; exit 1; }; \
	done; \
	echo "hand-off: the tile's LEF, Liberty and GDS are those that the top's sign-off reads"

# SDC
# One file per level and mode, written by laypnr from the mode's SDC with the
# sign-off command's at_mean_arrival loaded, so that the port budgets stand as
# plain commands.
handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@set -e; $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  echo "hand-off SDC: $(level) $(mode)"; \
	  $(call handoff_env,$(level)) HANDOFF_CORNERS='$(HANDOFF_SDC_CORNERS)' \
	    HANDOFF_MODE_SDC=constraints/$(level)/$(mode).sdc HANDOFF_OUT=$(HANDOFF)/$(level).$(mode).sdc \
	    $(HANDOFF_LAYPNR) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(level).$(mode).sdc.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/$(level).$(mode).sdc.log; exit 1; };))

# SDC CHECK
# Worst setup and hold slack of each level and mode at SS and FF, one corner a
# session, from the original SDC with at_mean_arrival and from the written SDC
# without it. The table goes to $(HANDOFF_WORK)/sdc_check.txt.
# $(1) level, $(2) mode, $(3) corner, $(4) label, $(5) SDC
define handoff_slack
$(call handoff_env,$(1)) HANDOFF_CORNER=$(3) HANDOFF_MODE_SDC=$(5) \
  $(HANDOFF_LAYPNR) scripts/handoff_slack.tcl > $(HANDOFF_WORK)/$(1).$(2).$(3).$(4).log 2>&1 \
  || { tail -5 $(HANDOFF_WORK)/$(1).$(2).$(3).$(4).log; exit 1; }
endef

# $(1) level, $(2) mode, $(3) corner
define handoff_row
log=$(HANDOFF_WORK)/$(1).$(2).$(3); \
grep -q '^FIGURE at_mean_arrival_loaded 1' $$log.original.log && grep -q '^FIGURE at_mean_arrival_loaded 0' $$log.written.log \
  || { echo "hand-off SDC check: $(1) $(2) $(3) was not timed with at_mean_arrival and without it"; exit 1; }; \
set -- $$(sed -n 's/^FIGURE [a-z]*_slack_ps //p' $$log.original.log $$log.written.log); \
[ $$# -eq 4 ] || { echo "hand-off SDC check: $(1) $(2) $(3) gave no slack"; exit 1; }; \
printf '%-13s %-6s %-7s %10s %10s %10s %10s\n' $(1) $(2) $(3) $$1 $$3 $$2 $$4 >> $(HANDOFF_WORK)/sdc_check.txt
endef

handoff-sdc-check:
	@mkdir -p $(HANDOFF_WORK)
	@printf '%-13s %-6s %-7s %10s %10s %10s %10s\n' level mode corner setup setup hold hold > $(HANDOFF_WORK)/sdc_check.txt
	@printf '%-13s %-6s %-7s %10s %10s %10s %10s\n' "" "" "" original written original written >> $(HANDOFF_WORK)/sdc_check.txt
	@set -e; $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	  echo "hand-off SDC check: $(level) $(mode) $(corner)"; \
	  $(call handoff_slack,$(level),$(mode),$(corner),original,constraints/$(level)/$(mode).sdc); \
	  $(call handoff_slack,$(level),$(mode),$(corner),written,$(HANDOFF)/$(level).$(mode).sdc); \
	  $(call handoff_row,$(level),$(mode),$(corner));)))
	@cat $(HANDOFF_WORK)/sdc_check.txt

# MANIFEST
handoff-manifest:
	@set -e; commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit, with local changes"; fi; \
	{ \
	  echo "Hand-off views of vallenar_gse and gse_tile"; \
	  echo; \
	  echo "Built from commit $$commit."; \
	  echo "Each level has one SPEF, which serves SS, TT and FF. The kit has a single set of extraction"; \
	  echo "rules, so the flow extracts once and the parasitics do not depend on the corner."; \
	  echo "Each SDC holds its port budgets as plain commands, against a register near the mean clock"; \
	  echo "arrival at each of the corners $(HANDOFF_SDC_CORNERS)."; \
	  echo; \
	  printf '%-28s %-13s %s\n' file level sha256; \
	  cd $(HANDOFF) && find . -type f ! -name manifest.txt | sed 's|^\./||' | sort | while read file; do \
	    case $$file in gse_tile*) level=gse_tile ;; vallenar_gse*) level=vallenar_gse ;; *) level=both ;; esac; \
	    printf '%-28s %-13s %s\n' $$file $$level $$(sha256sum $$file | cut -d' ' -f1); \
	  done; \
	} > $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt
