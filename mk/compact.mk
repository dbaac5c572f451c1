# COMPACT DERIVATIVE
# Release 1.1's function, the ECO configuration's sources at 8.695 ns
# synthesized anew, laid out in a 1.4:1 outline of at most 80% of release
# 1.1's die area. Its settings folder is read last, as a grade's is, and its
# files enter only its own stamps. The pins keep the order of release 1.1's
# slot, which its stamp therefore lists.

COMPACT_NAME := $(DESIGN)_compact
COMPACT_OUT := $(BUILD)/$(COMPACT_NAME)
COMPACT_SETTINGS := flow/compact
COMPACT_VARS = OUT=$(COMPACT_OUT) GRADE_DIR=$(COMPACT_SETTINGS) \
  GRADE_STAMP="$(COMPACT_SETTINGS) flow/slot/dpc_slot.txt" RTL_FILES="$(ECO_RTL_FILES)" \
  MARGINS=$(COMPACT_SETTINGS)/margins.tcl

.PHONY: compact compact-sim compact-checks compact-floorplan-check compact-picture

# LAYOUT, SYNTHESIS TO GDS
compact: $(ECO_SRC)/design.json
	$(MAKE) final $(COMPACT_VARS)

# Any stage alone, e.g. make compact-stage STAGE=gplace.
compact-stage: $(ECO_SRC)/design.json
	$(MAKE) $(STAGE) $(COMPACT_VARS)

# Floorplan check with the derivative's settings: outline, utilization band,
# pin sides and pass-through pins.
compact-floorplan-check: $(ECO_SRC)/design.json
	$(MAKE) checks $(COMPACT_VARS) CHECK_SETTINGS=flow/settings.tcl

# PROJECT CHECKS OF THE DERIVATIVE
compact-checks: $(ECO_SRC)/design.json
	status=0; \
	$(MAKE) -k project-checks $(COMPACT_VARS) IR_DIR=$(BUILD)/signoff/$(COMPACT_NAME)/ir || status=1; \
	$(MAKE) -k scan-shift reset-check $(COMPACT_VARS) SHIFT_STAGE=final RESET_STAGES=final || status=1; \
	exit $$status

compact-picture: $(COMPACT_OUT)/final.odb
	PICTURE_DEF=$(COMPACT_OUT)/final.def PICTURE_PNG=doc/images/layout_compact.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl

# Any project check alone, e.g. make compact-check CHECK=guard-bands.
compact-check: $(ECO_SRC)/design.json
	$(MAKE) $(CHECK) $(COMPACT_VARS)

# FEED POINTS AND SLOT
# Written by hand from the derivative's final layout into files of its own,
# and committed; the released feed points and slot reference are not touched.
COMPACT_POWER := signoff/$(COMPACT_NAME)_power.toml
.PHONY: compact-power-sources compact-views compact-views-check compact-drc-extra-rules
compact-power-sources: $(ECO_SRC)/design.json
	$(MAKE) power-sources $(COMPACT_VARS) POWER_SOURCES=$(COMPACT_POWER)

# VIEWS OF THE DERIVATIVE
# From its own database into a folder of their own, with the 115 MHz
# constraints and its own feed points.
COMPACT_VIEWS := $(BUILD)/views_compact
COMPACT_VIEW_VARS = VIEW_FROM=$(COMPACT_OUT) VIEWS=$(COMPACT_VIEWS) POWER_SOURCES=$(COMPACT_POWER)

compact-views: $(ECO_SRC)/design.json
	$(MAKE) views $(COMPACT_VARS) $(COMPACT_VIEW_VARS)

compact-views-check: $(ECO_SRC)/design.json
	$(MAKE) views-check $(COMPACT_VARS) $(COMPACT_VIEW_VARS)

# The kit's DRC with its extra rules, once, in a folder of its own.
compact-drc-extra-rules:
	$(MAKE) drc-extra-rules DRC_EXTRA_NAME=$(COMPACT_NAME) DRC_EXTRA_LAYOUT=compact

# OWN WIRE VALUES
# Fitted by hand on a routed layout of the derivative and committed as
# flow/compact/rc.tcl, which its synthesis and layout then read in place of
# flow/rc.tcl; the next layout built with them judges them.
COMPACT_RC := $(COMPACT_SETTINGS)/rc.tcl
.PHONY: compact-rc-fit
compact-rc-fit: $(ECO_SRC)/design.json
	$(MAKE) rc-fit $(COMPACT_VARS) RC_VALUES=$(if $(wildcard $(COMPACT_RC)),$(COMPACT_RC),flow/rc.tcl) \
	  RC_FIT_SOURCE="$(COMPACT_FIT_LAYOUT)"
	cp $(COMPACT_OUT)/checks/rc/rc_fit.tcl $(COMPACT_RC)

# The RC check of a derivative layout with release 1.1's values, beside the
# check with its own, on the same extraction.
.PHONY: compact-rc-check-base
compact-rc-check-base: $(ECO_SRC)/design.json
	$(MAKE) compact-check CHECK=$(COMPACT_OUT)/checks/rc/openrcx.spef
	mkdir -p $(COMPACT_OUT)/checks/rc_base
	cp $(COMPACT_OUT)/checks/rc/openrcx.spef $(COMPACT_OUT)/checks/rc_base/
	for script in rc_compare rc_probe; do \
	  BUILD_DIR=$(COMPACT_OUT) GRADE_DIR=$(COMPACT_SETTINGS) CHECK_DB=$(COMPACT_OUT)/final.odb RC_SCRIPT=flow/rc.tcl \
	    RC_DIR=$(COMPACT_OUT)/checks/rc_base RC_SPEF=$(COMPACT_OUT)/checks/rc/openrcx.spef \
	    $(PNR_CMD) scripts/$$script.tcl 2>&1 | tee $(COMPACT_OUT)/logs/$${script}_base.log || exit 1; \
	done
	python3 scripts/rc_check.py --dir $(COMPACT_OUT)/checks/rc_base 2>&1 | tee $(COMPACT_OUT)/logs/rc_check_base.log

# Standard-cell density by region and its map, of the derivative and of
# 1.1-base, both placed.
REGION_LEFS = $(addprefix --lef ,$(shell sed -n 's/^set kit_cell_lef //p' $(KIT_DIR)/kit.tcl) \
  $(shell sed -n 's/^set kit_macro_lefs {\(.*\)}/\1/p' $(KIT_DIR)/kit.tcl))
.PHONY: compact-density
compact-density: $(COMPACT_OUT)/place.odb
	python3 scripts/region_density.py --def $(COMPACT_OUT)/place.def $(REGION_LEFS) --corridor 1200,80 \
	  --name "compact derivative, placed" --map doc/images/density_compact.png
	python3 scripts/region_density.py --def $(OUT)/place.def $(REGION_LEFS) --corridor 1200,80 \
	  --name "1.1-base, placed" --map doc/images/density_base.png
