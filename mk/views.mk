# HAND-OFF VIEWS
# Every view comes from the signed-off database of the released layout
# (VIEW_FROM), and each corner is written in
# a session of its own. The parasitics are sign-off's nominal extraction, and
# the slow and fast files differ from it in *C_UNIT alone, as sign-off's do.

VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEWS_WORK ?= $(VIEW_FROM)/views
VIEW_CHECKS ?= $(VIEW_FROM)/checks/views
VIEW_RC_CORNERS := max nominal min
rc_slow := max
rc_typ := nominal
rc_fast := min
capacitance_max := 1.12
capacitance_min := 0.88

# The project's constraints of each mode, and the files they read. A grade
# names its own.
VIEW_SDC_func ?= constraints/$(DESIGN)_func.sdc
VIEW_SDC_shift ?= constraints/$(DESIGN)_shift.sdc
VIEW_SDC_DEPS ?= $(SIGNOFF_SDC) $(FLOW_SDC_FILES)

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
  $(foreach rc,$(VIEW_RC_CORNERS),$(VIEWS)/$(DESIGN)_$(rc).spef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))

.PHONY: views views-check views-bad-inputs

views: $(VIEW_FILES)

# GDS
# The file that sign-off read, cells and SRAMs merged in.
$(VIEWS)/$(DESIGN).gds: $(VIEW_FROM)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# ABSTRACT AND NETLIST
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(VIEW_FROM)/final.odb flow/views.tcl $(KIT_DIR)/kit.tcl
	mkdir -p $(VIEWS) $(VIEW_FROM)/logs
	BUILD_DIR=$(VIEW_FROM) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) $(PNR_CMD) flow/views.tcl 2>&1 | tee $(VIEW_FROM)/logs/views_abstract.log
	test -s $(VIEWS)/$(DESIGN).lef
	test -s $(VIEWS)/$(DESIGN).v

# PARASITICS
$(VIEWS)/$(DESIGN)_nominal.spef: $(VIEW_FROM)/final.odb scripts/rc_openrcx.tcl $(KIT_DIR)/kit.tcl
	mkdir -p $(VIEWS) $(VIEW_FROM)/logs
	CHECK_DEF=$(VIEW_FROM)/final.def RC_SPEF=$@ $(OPENROAD_CMD) scripts/rc_openrcx.tcl 2>&1 | tee $(VIEW_FROM)/logs/views_spef.log
	test -s $@

$(VIEWS)/$(DESIGN)_max.spef $(VIEWS)/$(DESIGN)_min.spef: $(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/$(DESIGN)_nominal.spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(capacitance_$*) PF/' $< >$@
	grep -qx '\*C_UNIT $(capacitance_$*) PF' $@

# CONSTRAINTS AND TIMING MODELS
# The hand-off SDC names the register nearest each clock's mean arrival, and
# that register differs by corner, so every mode has one file a corner.
define view_corner
$(VIEWS)/$(DESIGN)_$(2)_$(1).sdc: $(VIEW_FROM)/final.odb $(VIEWS)/$(DESIGN)_$(rc_$(1)).spef scripts/handoff_sdc.tcl \
  $(VIEW_SDC_$(2)) $(VIEW_SDC_DEPS) $(KIT_DIR)/kit.tcl
	mkdir -p $(VIEW_FROM)/logs
	BUILD_DIR=$(VIEW_FROM) VIEW_MODE=$(2) VIEW_CORNER=$(1) VIEW_PROJECT_SDC=$(VIEW_SDC_$(2)) VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(rc_$(1)).spef VIEW_SDC=$$@ \
	  $$(PNR_CMD) scripts/handoff_sdc.tcl 2>&1 | tee $(VIEW_FROM)/logs/views_sdc_$(2)_$(1).log
	test -s $$@
endef

define view_model
$(VIEWS)/$(DESIGN)_$(1).lib: $(VIEW_FROM)/final.odb $(VIEWS)/$(DESIGN)_$(rc_$(1)).spef $(VIEWS)/$(DESIGN)_func_$(1).sdc \
  flow/views.tcl $(KIT_DIR)/kit.tcl
	mkdir -p $(VIEW_FROM)/logs
	BUILD_DIR=$(VIEW_FROM) VIEW_CORNER=$(1) VIEW_SPEF=$(VIEWS)/$(DESIGN)_$(rc_$(1)).spef VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) \
	  $$(PNR_CMD) flow/views.tcl 2>&1 | tee $(VIEW_FROM)/logs/views_$(1).log
	test -s $$@
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner))) \
  $(foreach mode,$(VIEW_MODES),$(eval $(call view_corner,$(corner),$(mode)))))

# CHECKS
# The timing model is held to the flat block within 10 ps at every port of
# the listed interfaces, and the hand-off SDC to the project's within 1 ps.
VIEW_INTERFACES := --interface pixels='pix_*' --interface records='rec_valid,rec_data*' \
  --interface pass_in='pt_in_*' --interface stream_ready=m_axis_tready \
  --interface ring_in='ring_din,ring_shift,ring_capture,ring_update' \
  --interface record_out='rec_ready,rec_line0' --interface pass_out='pt_out_*' \
  --interface stream_out='m_axis_tdata*,m_axis_tvalid,m_axis_tlast' --interface ring_out=ring_dout

views-check: views
	mkdir -p $(VIEW_FROM)/logs $(VIEW_CHECKS)
	export BUILD_DIR=$(VIEW_FROM); \
	status=0; \
	python3 scripts/check_view_gds.py --gds $(VIEWS)/$(DESIGN).gds --reference $(VIEW_FROM)/final.gds \
	  --def $(VIEW_FROM)/final.def --kit $(KIT_DIR)/kit.tcl 2>&1 | tee $(VIEW_FROM)/logs/check_view_gds.log || status=1; \
	python3 scripts/check_view_lef.py --lef $(VIEWS)/$(DESIGN).lef --def $(VIEW_FROM)/final.def \
	  --power $(POWER_SOURCES) --tech-lef $(KIT_TECH_LEF) 2>&1 | tee $(VIEW_FROM)/logs/check_view_lef.log || status=1; \
	python3 scripts/check_view_netlist.py --netlist $(VIEWS)/$(DESIGN).v --def $(VIEW_FROM)/final.def \
	  --kit $(KIT_DIR)/kit.tcl 2>&1 | tee $(VIEW_FROM)/logs/check_view_netlist.log || status=1; \
	python3 scripts/check_view_spef.py --def $(VIEW_FROM)/final.def --nominal $(VIEWS)/$(DESIGN)_nominal.spef \
	  $(foreach rc,max min,--corner $(VIEWS)/$(DESIGN)_$(rc).spef=$(capacitance_$(rc))) \
	  2>&1 | tee $(VIEW_FROM)/logs/check_view_spef.log || status=1; \
	for corner in $(VIEW_CORNERS); do \
	  rc=$$(case $$corner in slow) echo max;; fast) echo min;; *) echo nominal;; esac); \
	  python3 scripts/check_view_lib.py --model $(VIEWS)/$(DESIGN)_$$corner.lib \
	    --constraints $(VIEWS)/$(DESIGN)_func_$$corner.sdc --corner $$corner --netlist $(VIEWS)/$(DESIGN).v \
	    --spef $(VIEWS)/$(DESIGN)_$$rc.spef $(VIEW_INTERFACES) --pnr "$(PNR_CMD)" \
	    --work $(VIEW_CHECKS)/lib_$$corner 2>&1 | tee $(VIEW_FROM)/logs/check_view_lib_$$corner.log || status=1; \
	  for mode in $(VIEW_MODES); do \
	    python3 scripts/check_view_sdc.py --handoff $(VIEWS)/$(DESIGN)_$${mode}_$$corner.sdc \
	      --project $$(case $$mode in func) echo $(VIEW_SDC_func);; *) echo $(VIEW_SDC_shift);; esac) --corner $$corner --spef $(VIEWS)/$(DESIGN)_$$rc.spef \
	      --pnr "$(PNR_CMD)" --work $(VIEW_CHECKS)/sdc_$${mode}_$$corner \
	      2>&1 | tee $(VIEW_FROM)/logs/check_view_sdc_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# BAD INPUTS
# Each check also runs on a block of six cells (tests/cases/views_block.*),
# once with its views as the flow writes them and once with each spoilt.
VIEW_CASES_OUT ?= $(VIEW_CHECKS)/cases
VIEW_BLOCK := tests/cases/views_block

views-bad-inputs: $(KIT_DIR)/kit.tcl
	mkdir -p $(VIEW_CASES_OUT)
	wrong=0; \
	for case in tests/cases/views_gds_*; do \
	  scripts/expect_case.sh $$case python3 scripts/check_view_gds.py --gds $$case/layout.gds \
	    --reference $$case/reference.gds --def $$case/layout.def --kit $(KIT_DIR)/kit.tcl || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/views_lef_*.lef; do \
	  scripts/expect_case.sh $$case python3 scripts/check_view_lef.py --lef $$case --def $(VIEW_BLOCK).def \
	    --power $(VIEW_BLOCK)_power.toml --tech-lef $(KIT_TECH_LEF) || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/views_netlist_*.v; do \
	  scripts/expect_case.sh $$case python3 scripts/check_view_netlist.py --netlist $$case --def $(VIEW_BLOCK).def \
	    --kit $(KIT_DIR)/kit.tcl || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/views_spef_*; do \
	  scripts/expect_case.sh $$case python3 scripts/check_view_spef.py --def $(VIEW_BLOCK).def --nominal $$case/nominal.spef \
	    --corner $$case/max.spef=$(capacitance_max) --corner $$case/min.spef=$(capacitance_min) || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/views_lib_*; do \
	  scripts/expect_case.sh $$case python3 scripts/check_view_lib.py --model $$case/model.lib \
	    --constraints tests/cases/views_sdc_good.sdc --corner slow --netlist tests/cases/views_netlist_good.v \
	    --def $(VIEW_BLOCK).def --spef tests/cases/views_spef_good/max.spef --interface inputs=data_in \
	    --interface outputs=data_out --pnr "$(PNR_CMD)" --work $(VIEW_CASES_OUT)/$$(basename $$case) || wrong=$$((wrong + 1)); \
	done; \
	for case in tests/cases/views_sdc_*.sdc; do \
	  scripts/expect_case.sh $$case python3 scripts/check_view_sdc.py --handoff $$case --project $(VIEW_BLOCK).sdc \
	    --corner slow --def $(VIEW_BLOCK).def --spef tests/cases/views_spef_good/max.spef --pnr "$(PNR_CMD)" \
	    --work $(VIEW_CASES_OUT)/$$(basename $$case .sdc) || wrong=$$((wrong + 1)); \
	done; \
	echo "$$wrong cases not as expected"; \
	[ $$wrong -eq 0 ]
