# -----------------------------------------------------------------------------
# Makefile    Filter lane and top level from RTL to layout
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := bash
.SHELLFLAGS := -o pipefail -ec

# A stage that fails leaves no output behind, so the next call runs it again.
.DELETE_ON_ERROR:

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

THREADS      ?= 8
DESIGN       := pfb_lane
BUILD        ?= build/pfb_lane
RTL_ALL      := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
LANE_RTL     ?= $(filter %/pfb_pkg.sv,$(RTL_ALL)) $(filter-out %/pfb_pkg.sv,$(RTL_ALL))
MACROS       := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SDC_FUNC     := constraints/pfb_lane.func.sdc
SDC_SHIFT    := constraints/pfb_lane.shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_AREA    ?=
NETLIST      := $(BUILD)/synth.v

# Core clock period that synthesis and layout close to. One layout serves
# both speed grades, so it is built at the faster one.
CLK_PERIOD   ?= 7.692

export PDK_ROOT THREADS DESIGN BUILD MACROS SDC_FUNC SDC_SHIFT PLATFORM_DIR CELL_AREA NETLIST CLK_PERIOD

COMMON_FLOW := flow/common/libraries.tcl flow/common/scan.tcl flow/common/checks.tcl flow/lane/settings.tcl
TIMING_FLOW := $(COMMON_FLOW) flow/common/scenes.tcl flow/common/clock_trunk.tcl flow/common/hold.tcl \
               $(SDC_FUNC) $(SDC_SHIFT)
LAYOUT_KEY  := $(LAYOUT) $(PLATFORM_DIR) $(MACROS) CLK_PERIOD=$(CLK_PERIOD)

# GDS merge and the clock trunk check
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PDK_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_LEFS      = $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(PDK_REF)/sg13g2_sram/lef/$(macro).lef))
LAYOUT_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
CELL_GDS        = $(PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PDK_REF)/sg13g2_sram/gds/$(macro).gds)
VIEW_CORNERS   := slow typ fast

# -----------------------------------------------------------------------------
# Stage hashes
# -----------------------------------------------------------------------------
# A stage runs again when the content of its inputs or its command changes,
# whatever the file dates say: each stage keeps a hash of both, and the file
# is rewritten only when the hash differs.

define stage_hash
$(BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $(BUILD)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_hash,synth,$(LANE_RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(SYNTHESIZE) $(MACROS) CLK_PERIOD=$(CLK_PERIOD)))
$(eval $(call stage_hash,floorplan,$(NETLIST) $(SDC_FUNC) flow/lane/floorplan.tcl $(COMMON_FLOW),$(LAYOUT_KEY) $(CELL_AREA)))
$(eval $(call stage_hash,pdn,$(BUILD)/2_1_floorplan.odb flow/lane/pdn.tcl $(COMMON_FLOW),$(LAYOUT_KEY)))
$(eval $(call stage_hash,place,$(BUILD)/2_2_pdn.odb $(SDC_FUNC) flow/lane/place.tcl $(COMMON_FLOW),$(LAYOUT_KEY)))
$(eval $(call stage_hash,timing_func,$(BUILD)/3_place.odb $(SDC_FUNC) flow/lane/timing.tcl $(COMMON_FLOW),$(LAYOUT_KEY)))
$(eval $(call stage_hash,timing_shift,$(BUILD)/3_place.odb $(SDC_SHIFT) flow/lane/timing.tcl $(COMMON_FLOW),$(LAYOUT_KEY)))
$(eval $(call stage_hash,cts,$(BUILD)/3_place.odb flow/lane/cts.tcl $(TIMING_FLOW) $(LAYOUT_HOOKS),$(LAYOUT_KEY)))
$(eval $(call stage_hash,groute,$(BUILD)/4_cts.odb flow/lane/route_global.tcl $(TIMING_FLOW),$(LAYOUT_KEY)))
$(eval $(call stage_hash,route,$(BUILD)/5_1_groute.odb flow/lane/route_detail.tcl $(TIMING_FLOW),$(LAYOUT_KEY)))
$(eval $(call stage_hash,final,$(BUILD)/5_2_route.odb flow/lane/final.tcl $(TIMING_FLOW),$(LAYOUT_KEY)))
$(eval $(call stage_hash,merge,$(BUILD)/6_final.def flow/common/merge_gds.py $(LAYOUT_LEFS) $(CELL_GDS),$(KLAYOUT_PYTHON)))
$(eval $(call stage_hash,gds,$(BUILD)/6_merged.gds $(BUILD)/6_final.def flow/common/fill.py flow/lane/settings.tcl $(LAYOUT_LEFS),$(KLAYOUT_PYTHON) $(MACROS)))
$(eval $(call stage_hash,abstract,$(BUILD)/6_final.odb flow/lane/abstract.tcl $(COMMON_FLOW),$(LAYOUT_KEY)))
$(eval $(call stage_hash,extract,$(BUILD)/6_final.odb flow/lane/extract.tcl flow/common/handoff.tcl $(COMMON_FLOW),$(LAYOUT_KEY)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stage_hash,views_$(corner),$(BUILD)/6_final.odb $(BUILD)/6_final.spef \
    $(BUILD)/$(DESIGN)_slow.spef $(BUILD)/$(DESIGN)_fast.spef $(SDC_FUNC) flow/lane/views.tcl flow/common/handoff.tcl $(COMMON_FLOW),$(LAYOUT_KEY))))
$(eval $(call stage_hash,picture,$(BUILD)/3_place.def flow/common/picture.tcl,$(PICTURE) $(PLATFORM_DIR)))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: all synth-lane floorplan-lane place-lane cts-lane groute-lane route-lane final-lane \
        gds-lane views-lane picture-lane check-floorplan-lane test-check-floorplan \
        check-clock-trunk-lane test-check-clock-trunk signoff-early-lane signoff-lane \
        equivalence-lane test-equivalence-lane clean FORCE

all: place-lane check-floorplan-lane

synth-lane:     $(NETLIST)
floorplan-lane: $(BUILD)/2_2_pdn.odb
place-lane:     $(BUILD)/3_place.odb $(BUILD)/timing_func.rpt $(BUILD)/timing_shift.rpt
cts-lane:       $(BUILD)/4_cts.odb
groute-lane:    $(BUILD)/5_1_groute.odb
route-lane:     $(BUILD)/5_2_route.odb
final-lane:     $(BUILD)/6_final.odb
gds-lane:       $(BUILD)/6_final.gds
views-lane:     $(BUILD)/$(DESIGN).lef $(BUILD)/$(DESIGN).v $(BUILD)/$(DESIGN).spef \
                $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(DESIGN)_$(corner).lib)
picture-lane:   $(BUILD)/lane_place.png

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(NETLIST): $(BUILD)/synth.hash
	rm -rf $(BUILD)/stages
	SYNTH_TOP=$(DESIGN) SYNTH_RTL='$(LANE_RTL)' SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(BUILD) \
	SYNTH_MACROS='$(MACROS)' $(SYNTHESIZE) 2>&1 | tee $(BUILD)/synth.log

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# Each run's log is searched for constraints that matched nothing.

define layout_run
	$(LAYOUT) $(1) 2>&1 | tee $(BUILD)/$(2).log
	! grep -E $(LOG_FAULTS) $(BUILD)/$(2).log
endef

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.hash
	$(call layout_run,flow/lane/floorplan.tcl,2_1_floorplan)

$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.hash
	$(call layout_run,flow/lane/pdn.tcl,2_2_pdn)

$(BUILD)/3_place.odb: $(BUILD)/place.hash
	$(call layout_run,flow/lane/place.tcl,3_place)

$(BUILD)/3_place.def: $(BUILD)/3_place.odb ;

$(BUILD)/timing_func.rpt: $(BUILD)/timing_func.hash
	MODE=func SDC=$(SDC_FUNC) $(call layout_run,flow/lane/timing.tcl,timing_func)

$(BUILD)/timing_shift.rpt: $(BUILD)/timing_shift.hash
	MODE=shift SDC=$(SDC_SHIFT) $(call layout_run,flow/lane/timing.tcl,timing_shift)

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------
# Slacks of every stage, mode and corner are added to slack.txt.

$(BUILD)/4_cts.odb: $(BUILD)/cts.hash
	$(call layout_run,flow/lane/cts.tcl,4_cts)

$(BUILD)/5_1_groute.odb: $(BUILD)/groute.hash
	$(call layout_run,flow/lane/route_global.tcl,5_1_groute)

$(BUILD)/5_2_route.odb: $(BUILD)/route.hash
	$(call layout_run,flow/lane/route_detail.tcl,5_2_route)

$(BUILD)/6_final.odb: $(BUILD)/final.hash
	$(call layout_run,flow/lane/final.tcl,6_final)

$(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

$(BUILD)/6_merged.gds: $(BUILD)/merge.hash
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(BUILD)/6_final.def --top $(DESIGN) \
	    --lef $(LAYOUT_LEFS) --gds $(CELL_GDS) --map $(PLATFORM_DIR)/sg13g2.map --out $@ \
	    2>&1 | tee $(BUILD)/6_merged_gds.log

# Dummy fill for the kit's density rules goes into the GDS alone, since the
# extraction of sign-off reads no fill from the DEF. The SRAMs take none.
$(BUILD)/6_final.gds: $(BUILD)/gds.hash
	$(KLAYOUT_PYTHON) flow/common/fill.py --gds $(BUILD)/6_merged.gds --def $(BUILD)/6_final.def \
	    --lef $(LAYOUT_LEFS) --top $(DESIGN) --settings flow/lane/settings.tcl --avoid $(MACROS) --out $@ \
	    2>&1 | tee $(BUILD)/6_final_gds.log

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Each timing view comes from a session of its own, with one corner loaded,
# and from the functional SDC without its driving cells.

$(BUILD)/$(DESIGN).lef: $(BUILD)/abstract.hash
	$(call layout_run,flow/lane/abstract.tcl,abstract)

$(BUILD)/$(DESIGN).v: $(BUILD)/$(DESIGN).lef ;

$(BUILD)/$(DESIGN).spef: $(BUILD)/6_final.spef
	cp $< $@

$(BUILD)/views.sdc: $(SDC_FUNC)
	grep -v '^ *set_driving_cell' $< > $@

# The slow and fast views read the wires at their corner's capacitance, as
# sign-off extracts them, and the typical view the nominal wires.
$(BUILD)/$(DESIGN)_slow.spef: $(BUILD)/extract.hash
	SPEF_NOMINAL=$(BUILD)/extract_nominal.spef VIEWS_OUT=$(BUILD) $(call layout_run,flow/lane/extract.tcl,extract)

$(BUILD)/$(DESIGN)_fast.spef: $(BUILD)/$(DESIGN)_slow.spef ;

$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/views_%.hash $(BUILD)/views.sdc
	CORNER=$* SDC_VIEWS=$(BUILD)/views.sdc VIEWS_SPEF=$(if $(filter typ,$*),$(BUILD)/6_final.spef,$(BUILD)/$(DESIGN)_$*.spef) \
	    $(call layout_run,flow/lane/views.tcl,views_$*)

$(BUILD)/lane_place.png: $(BUILD)/picture.hash
	DEF=$(BUILD)/3_place.def IMAGE=$@ $(PICTURE) flow/common/picture.tcl 2>&1 | tee $(BUILD)/picture.log
	test -s $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan-lane: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/lane/settings.tcl

# The check must fail on a lane whose delay line is turned by 90 degrees, on
# one whose bank capture register for A_DOUT[10] lies 500 um from its pin, on
# a DEF cut short and on one that is missing.
test-check-floorplan: $(BUILD)/3_place.def
	sed -E '0,/RM_IHPSG13_2P_512x32_c2_bm_bist \+ (FIXED|FIRM|PLACED) \( ([0-9]+) ([0-9]+) \) N/s//RM_IHPSG13_2P_512x32_c2_bm_bist + \1 ( \2 \3 ) E/' \
	    $< > $(BUILD)/turned_macro.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/turned_macro.def --settings flow/lane/settings.tcl
	sed -E 's/^( *- u_bank\.captured\\\[10\\\]\S* \S+ \+ PLACED \( )[0-9]+ [0-9]+/\1400000 700000/' $< > $(BUILD)/far_capture.def
	! cmp -s $< $(BUILD)/far_capture.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/far_capture.def --settings flow/lane/settings.tcl > $(BUILD)/far_capture.log
	grep 'FAIL  capture registers .* from u_bank.u_sram/A_DOUT\[10\]' $(BUILD)/far_capture.log
	head -c 200000 $< > $(BUILD)/cut_short.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/cut_short.def --settings flow/lane/settings.tcl
	rm -f $(BUILD)/missing.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/missing.def --settings flow/lane/settings.tcl

# The trunk must run at twice the least width of every layer. The check must
# fail on the routed lane with the trunk's rule taken off, and on a DEF cut
# short.
CHECK_TRUNK = python3 scripts/check_clock_trunk.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
              --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --port clk --factor 2

check-clock-trunk-lane: $(BUILD)/6_final.def
	$(CHECK_TRUNK) --def $<

test-check-clock-trunk: $(BUILD)/6_final.def
	sed 's/ + NONDEFAULTRULE [A-Za-z_]*//' $< > $(BUILD)/trunk_without_rule.def
	! cmp -s $< $(BUILD)/trunk_without_rule.def
	! $(CHECK_TRUNK) --def $(BUILD)/trunk_without_rule.def
	head -c 2000000 $< > $(BUILD)/trunk_cut_short.def
	! $(CHECK_TRUNK) --def $(BUILD)/trunk_cut_short.def

signoff-early-lane: $(BUILD)/3_place.def
	$(SIGNOFF_EARLY) signoff/pfb_lane.toml --early $< --out build/signoff_early_lane
	$(SIGNOFF_EARLY) signoff/pfb_lane_130.toml --early $< --out build/signoff_early_lane_130

signoff-lane: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	$(SIGNOFF) run signoff/pfb_lane.toml --only timing,layout --out build/signoff_lane_layout

clean:
	rm -rf $(BUILD)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The netlists of synthesis and of placement are each proved equal to the RTL
# with scan shift and scan mode held low. The scan outputs are left out of both
# sides, because the RTL ties them low and the layout stitches the chains there.

EQUIV_LANE = $(EQUIV) --top $(DESIGN) --rtl '$(LANE_RTL)' --macros '$(MACROS)' \
             --stages $(BUILD)/stages --clock clk --hold scan_en=0 --hold scan_mode=0 \
             --drop-output scan_out

$(eval $(call stage_hash,place_netlist,$(BUILD)/3_place.odb flow/lane/write_netlist.tcl flow/common/libraries.tcl,$(LAYOUT_KEY)))

$(BUILD)/3_place.v: $(BUILD)/place_netlist.hash
	$(call layout_run,flow/lane/write_netlist.tcl,3_place_netlist)

equivalence-lane: $(NETLIST) $(BUILD)/3_place.v
	$(EQUIV_LANE) --run $(BUILD)/equivalence/synth $(NETLIST)
	$(EQUIV_LANE) --run $(BUILD)/equivalence/place $(BUILD)/3_place.v

# The check must find an AND gate of the placed netlist turned into an OR gate,
# and fail on a netlist that is missing.
test-equivalence-lane: $(BUILD)/3_place.v
	sed '0,/sg13g2_and2_1 /s//sg13g2_or2_1 /' $< > $(BUILD)/swapped_gate.v
	! cmp -s $< $(BUILD)/swapped_gate.v
	$(EQUIV_LANE) --expect-difference --run $(BUILD)/equivalence/swapped_gate $(BUILD)/swapped_gate.v
	rm -f $(BUILD)/missing.v
	! $(EQUIV_LANE) --run $(BUILD)/equivalence/missing $(BUILD)/missing.v

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------
# The top places the lane four times as one hardened block. It reads the
# lane's abstract and slow timing view where the lane's flow has written them,
# and otherwise a stand-in abstract cut from the lane's placement. The lane's
# views count in the top's stage hashes by content but are no prerequisites,
# so that the top never starts a run of the lane's flow.

TOP_DESIGN    := pfb_top
TOP_BUILD     ?= build/pfb_top
LANE_BUILD    ?= build/pfb_lane
TOP_RTL_ALL   := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
TOP_RTL       := $(filter %/pfb_pkg.sv,$(TOP_RTL_ALL)) $(filter-out %/pfb_pkg.sv,$(TOP_RTL_ALL))
TOP_MACROS    := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_SDC_FUNC  := constraints/pfb_top.func.sdc
TOP_SDC_SHIFT := constraints/pfb_top.shift.sdc
TOP_NETLIST   := $(TOP_BUILD)/synth.v
TOP_CELL_AREA ?=

LANE_LEF      := $(or $(wildcard $(LANE_BUILD)/pfb_lane.lef),$(TOP_BUILD)/pfb_lane_standin.lef)
LANE_LIB      := $(wildcard $(LANE_BUILD)/pfb_lane_slow.lib)
LANE_DEF      := $(or $(wildcard $(LANE_BUILD)/6_final.def),$(LANE_BUILD)/3_place.def)
STANDIN_LEF   := $(filter $(TOP_BUILD)/%,$(LANE_LEF))

TOP_ENV  = DESIGN=$(TOP_DESIGN) BUILD=$(TOP_BUILD) MACROS='$(TOP_MACROS)' NETLIST=$(TOP_NETLIST) \
           SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT) CELL_AREA=$(TOP_CELL_AREA) \
           LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)
TOP_FLOW := flow/common/libraries.tcl flow/common/scan.tcl flow/common/checks.tcl flow/top/settings.tcl
TOP_KEY  := $(LAYOUT) $(PLATFORM_DIR) $(TOP_MACROS) CLK_PERIOD=$(CLK_PERIOD)

# Prerequisites, files hashed alone, and the command
define top_stage_hash
$(TOP_BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $(TOP_BUILD)
	@{ sha256sum $(2) $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define top_run
	$(TOP_ENV) $(LAYOUT) $(1) 2>&1 | tee $(TOP_BUILD)/$(2).log
	! grep -E $(LOG_FAULTS) $(TOP_BUILD)/$(2).log
endef

$(eval $(call top_stage_hash,synth,$(TOP_RTL) $(TOP_SDC_FUNC) tools/synth.tcl tools/tools.mk,$(LANE_LIB),$(SYNTHESIZE) $(TOP_MACROS) CLK_PERIOD=$(CLK_PERIOD)))
$(eval $(call top_stage_hash,floorplan,$(TOP_NETLIST) $(TOP_SDC_FUNC) flow/top/floorplan.tcl $(TOP_FLOW) $(STANDIN_LEF),$(LANE_LEF) $(LANE_LIB),$(TOP_KEY) $(TOP_CELL_AREA)))
$(eval $(call top_stage_hash,pdn,$(TOP_BUILD)/2_1_floorplan.odb flow/top/pdn.tcl $(TOP_FLOW),$(LANE_LEF),$(TOP_KEY)))
$(eval $(call top_stage_hash,place,$(TOP_BUILD)/2_2_pdn.odb $(TOP_SDC_FUNC) flow/top/place.tcl $(TOP_FLOW),$(LANE_LEF) $(LANE_LIB),$(TOP_KEY)))
$(eval $(call top_stage_hash,timing_func,$(TOP_BUILD)/3_place.odb $(TOP_SDC_FUNC) flow/top/timing.tcl $(TOP_FLOW),$(LANE_LEF) $(LANE_LIB),$(TOP_KEY)))
$(eval $(call top_stage_hash,timing_shift,$(TOP_BUILD)/3_place.odb $(TOP_SDC_SHIFT) flow/top/timing.tcl $(TOP_FLOW),$(LANE_LEF) $(LANE_LIB),$(TOP_KEY)))
$(eval $(call top_stage_hash,picture,$(TOP_BUILD)/3_place.def flow/common/picture.tcl,$(LANE_LEF),$(PICTURE) $(PLATFORM_DIR)))

# From the clock tree on, every corner's timing view of the lane is read, and
# the GDS takes the lane's own.
LANE_VIEWS      := $(LANE_LEF) $(wildcard $(LANE_BUILD)/pfb_lane_slow.lib $(LANE_BUILD)/pfb_lane_fast.lib)
LANE_GDS        := $(LANE_BUILD)/6_final.gds
TOP_TIMING_FLOW := $(TOP_FLOW) flow/top/lane_views.tcl flow/top/clock.tcl flow/top/wire_corners.tcl \
                   flow/common/scenes.tcl flow/common/hold.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
TOP_MACRO_LEFS   = $(foreach macro,$(TOP_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(PDK_REF)/sg13g2_sram/lef/$(macro).lef))
TOP_LAYOUT_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TOP_MACRO_LEFS) $(LANE_LEF)
TOP_CELL_GDS     = $(PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(foreach macro,$(TOP_MACROS),$(PDK_REF)/sg13g2_sram/gds/$(macro).gds)

$(eval $(call top_stage_hash,cts,$(TOP_BUILD)/3_place.odb flow/top/cts.tcl $(TOP_TIMING_FLOW) $(LAYOUT_HOOKS),$(LANE_VIEWS),$(TOP_KEY)))
$(eval $(call top_stage_hash,groute,$(TOP_BUILD)/4_cts.odb flow/top/route_global.tcl $(TOP_TIMING_FLOW),$(LANE_VIEWS),$(TOP_KEY)))
$(eval $(call top_stage_hash,route,$(TOP_BUILD)/5_1_groute.odb flow/top/route_detail.tcl $(TOP_TIMING_FLOW),$(LANE_VIEWS),$(TOP_KEY)))
$(eval $(call top_stage_hash,eco,$(TOP_BUILD)/5_2_route.odb flow/top/eco.tcl flow/common/handoff.tcl $(TOP_TIMING_FLOW),$(LANE_VIEWS),$(TOP_KEY)))
$(eval $(call top_stage_hash,final,$(TOP_BUILD)/5_3_eco.odb flow/top/final.tcl $(TOP_TIMING_FLOW),$(LANE_VIEWS),$(TOP_KEY)))
$(eval $(call top_stage_hash,merge,$(TOP_BUILD)/6_final.def flow/common/merge_gds.py $(TOP_LAYOUT_LEFS) $(TOP_CELL_GDS),$(LANE_GDS),$(KLAYOUT_PYTHON)))
$(eval $(call top_stage_hash,gds,$(TOP_BUILD)/6_merged.gds $(TOP_BUILD)/6_final.def flow/common/fill.py flow/top/settings.tcl $(TOP_LAYOUT_LEFS),,$(KLAYOUT_PYTHON) $(TOP_MACROS) $(DESIGN)))

# Every top stage reads the lane's abstract or timing views, which only
# views-lane brings up to date with the lane's routed database. Once that
# database exists, each top stage first makes sure of it, so that a top is
# never built against the views of an earlier lane layout.
TOP_STAGES := synth floorplan pdn place cts groute route eco final merge gds

$(addprefix $(TOP_BUILD)/,$(addsuffix .hash,$(TOP_STAGES))): | lane-views-current

.PHONY: lane-views-current
lane-views-current:
	if [ -f $(LANE_BUILD)/6_final.odb ]; then $(MAKE) --no-print-directory views-lane; fi

.PHONY: synth-top floorplan-top place-top picture-top check-floorplan-top test-check-floorplan-top \
        signoff-early-top cts-top groute-top route-top final-top gds-top signoff-top-layout clean-top \
        check-clock-trunk-top test-check-clock-trunk-top

synth-top:     $(TOP_NETLIST)
floorplan-top: $(TOP_BUILD)/2_2_pdn.odb
place-top:     $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/timing_func.rpt $(TOP_BUILD)/timing_shift.rpt
picture-top:   $(TOP_BUILD)/top_place.png
cts-top:       $(TOP_BUILD)/4_cts.odb
groute-top:    $(TOP_BUILD)/5_1_groute.odb
route-top:     $(TOP_BUILD)/5_2_route.odb
final-top:     $(TOP_BUILD)/6_final.odb
gds-top:       $(TOP_BUILD)/6_final.gds

# The lane is a box here: its RTL gives only the ports, and its timing view,
# once written, the times at them.
$(TOP_NETLIST): $(TOP_BUILD)/synth.hash
	rm -rf $(TOP_BUILD)/stages
	SYNTH_TOP=$(TOP_DESIGN) SYNTH_RTL='$(TOP_RTL)' SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_OUT=$(TOP_BUILD) \
	SYNTH_MACROS='$(TOP_MACROS)' SYNTH_BLACKBOXES=pfb_lane SYNTH_BOX_LIBS='$(LANE_LIB)' \
	SYNTH_RESETS='rst_n ring_rst_n' $(SYNTHESIZE) 2>&1 | tee $(TOP_BUILD)/synth.log
	grep '^cell count' $(TOP_BUILD)/synth.log > $(TOP_BUILD)/synth_count.txt

$(TOP_BUILD)/pfb_lane_standin.lef: $(LANE_BUILD)/3_place.odb flow/top/lane_abstract.tcl
	@mkdir -p $(TOP_BUILD)
	LANE_DB=$< LANE_ABSTRACT=$@ $(LAYOUT) flow/top/lane_abstract.tcl 2>&1 | tee $(TOP_BUILD)/lane_abstract.log

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(call top_run,flow/top/floorplan.tcl,2_1_floorplan)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/pdn.hash
	$(call top_run,flow/top/pdn.tcl,2_2_pdn)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.hash
	$(call top_run,flow/top/place.tcl,3_place)

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/3_place.odb ;

$(TOP_BUILD)/timing_func.rpt: $(TOP_BUILD)/timing_func.hash
	MODE=func SDC=$(TOP_SDC_FUNC) $(call top_run,flow/top/timing.tcl,timing_func)

$(TOP_BUILD)/timing_shift.rpt: $(TOP_BUILD)/timing_shift.hash
	MODE=shift SDC=$(TOP_SDC_SHIFT) $(call top_run,flow/top/timing.tcl,timing_shift)

$(TOP_BUILD)/top_place.png: $(TOP_BUILD)/picture.hash
	MACROS='$(TOP_MACROS)' BLOCK_LEFS=$(LANE_LEF) DEF=$(TOP_BUILD)/3_place.def IMAGE=$@ \
	    $(PICTURE) flow/common/picture.tcl 2>&1 | tee $(TOP_BUILD)/picture.log
	test -s $@

# The picture in the plan's floorplan section, of the routed lane, is made by
# this rule.
doc/pfb_lane_layout.png: $(LANE_BUILD)/6_final.def flow/common/picture.tcl
	MACROS='$(MACROS)' DEF=$< IMAGE=$@ IMAGE_WIDTH=400 $(PICTURE) flow/common/picture.tcl 2>&1 | tee $(LANE_BUILD)/picture_final.log
	test -s $@

# The picture in the README, of the routed top, is made by this rule.
doc/pfb_top_layout.png: $(TOP_BUILD)/6_final.def flow/common/picture.tcl
	MACROS='$(TOP_MACROS)' BLOCK_LEFS=$(LANE_LEF) DEF=$< IMAGE=$@ \
	    $(PICTURE) flow/common/picture.tcl 2>&1 | tee $(TOP_BUILD)/picture_final.log
	test -s $@

# Slacks of every stage, mode and corner are added to slack.txt.
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.hash
	$(call top_run,flow/top/cts.tcl,4_cts)

$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/groute.hash
	$(call top_run,flow/top/route_global.tcl,5_1_groute)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/route.hash
	$(call top_run,flow/top/route_detail.tcl,5_2_route)

# The routed top is repaired on its own extracted wires, and only the nets
# that the repair touched are routed again.
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/eco.hash
	$(call top_run,flow/top/eco.tcl,5_3_eco)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.hash
	$(call top_run,flow/top/final.tcl,6_final)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb ;

# The reader takes a relative path from the DEF's folder, so the lane's files
# are given by full path.
$(TOP_BUILD)/6_merged.gds: $(TOP_BUILD)/merge.hash
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(TOP_BUILD)/6_final.def --top $(TOP_DESIGN) \
	    --lef $(abspath $(TOP_LAYOUT_LEFS)) --gds $(TOP_CELL_GDS) $(abspath $(LANE_GDS)) \
	    --map $(PLATFORM_DIR)/sg13g2.map --out $@ 2>&1 | tee $(TOP_BUILD)/6_merged_gds.log

# The lanes come filled, so the top's fill keeps off their footprints as well
# as off its SRAMs and the keep-out with its halo.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.hash
	$(KLAYOUT_PYTHON) flow/common/fill.py --gds $(TOP_BUILD)/6_merged.gds --def $(TOP_BUILD)/6_final.def \
	    --lef $(abspath $(TOP_LAYOUT_LEFS)) --top $(TOP_DESIGN) --settings flow/top/settings.tcl \
	    --avoid $(TOP_MACROS) $(DESIGN) --out $@ 2>&1 | tee $(TOP_BUILD)/6_final_gds.log

CHECK_TOP = $(KLAYOUT_PYTHON) scripts/check_floorplan.py --level top --settings flow/top/settings.tcl \
            --lane-lef $(LANE_LEF) --lane-def $(LANE_DEF) --lane-settings flow/lane/settings.tcl

# The keep-out must also be empty in the final GDS, fill included.
check-floorplan-top: $(TOP_BUILD)/3_place.def $(TOP_BUILD)/6_final.gds
	$(CHECK_TOP) --supply-taps 3 --def $< --gds $(TOP_BUILD)/6_final.gds

# The check must fail on a cell moved into the keep-out, on one Metal3 box
# added to the keep-out of the final GDS, on a DEF cut short and on one that
# is missing, and must exit with code 2 on a GDS that is missing.
test-check-floorplan-top: $(TOP_BUILD)/3_place.def $(TOP_BUILD)/6_final.gds
	awk '/^DIEAREA/ { x = $$7 - 100000; y = $$8 - 100000 } \
	     !moved && /\+ PLACED \(/ { sub(/\+ PLACED \( -?[0-9]+ -?[0-9]+ \)/, "+ PLACED ( " x " " y " )"); moved = 1 } \
	     { print }' $< > $(TOP_BUILD)/cell_in_keepout.def
	! cmp -s $< $(TOP_BUILD)/cell_in_keepout.def
	! $(CHECK_TOP) --def $(TOP_BUILD)/cell_in_keepout.def
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(TOP_BUILD)/cut_short.def
	! $(CHECK_TOP) --def $(TOP_BUILD)/cut_short.def
	rm -f $(TOP_BUILD)/missing.def
	! $(CHECK_TOP) --def $(TOP_BUILD)/missing.def
	$(KLAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    box = db.DBox(3232, 1553, 3233, 1554).to_itype(layout.dbu); \
	    layout.top_cell().shapes(layout.layer(30, 0)).insert(box); layout.write(sys.argv[2])' \
	    $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/shape_in_keepout.gds
	! $(CHECK_TOP) --def $< --gds $(TOP_BUILD)/shape_in_keepout.gds > $(TOP_BUILD)/shape_in_keepout.log
	grep -F 'FAIL  keep-out in GDS        250 x 250 um, shapes inside: 1 on 1 layers, such as one on 30/0 at (3232.50, 1553.50)' \
	    $(TOP_BUILD)/shape_in_keepout.log
	rm -f $(TOP_BUILD)/missing.gds
	status=0; $(CHECK_TOP) --def $< --gds $(TOP_BUILD)/missing.gds || status=$$?; test $$status -eq 2

# At the top the trunk ends at the lanes' clock pins, and the spine's own tree
# below it keeps the default rule. The check must fail with the rule taken off
# the net into the first lane, and exit with code 2 on a DEF that is missing.
CHECK_TRUNK_TOP = $(CHECK_TRUNK) --to-pins 'u_lane*/clk'

check-clock-trunk-top: $(TOP_BUILD)/6_final.def
	$(CHECK_TRUNK_TOP) --def $<

test-check-clock-trunk-top: $(TOP_BUILD)/6_final.def
	sed '/( u_lane0 clk )/s/ + NONDEFAULTRULE [A-Za-z_]*//' $< > $(TOP_BUILD)/trunk_net_without_rule.def
	! cmp -s $< $(TOP_BUILD)/trunk_net_without_rule.def
	! $(CHECK_TRUNK_TOP) --def $(TOP_BUILD)/trunk_net_without_rule.def | tee $(TOP_BUILD)/trunk_net_without_rule.log
	grep -q 'has no non-default rule' $(TOP_BUILD)/trunk_net_without_rule.log
	rm -f $(TOP_BUILD)/missing.def
	status=0; $(CHECK_TRUNK_TOP) --def $(TOP_BUILD)/missing.def || status=$$?; test $$status -eq 2

signoff-early-top: $(TOP_BUILD)/3_place.def
	$(SIGNOFF_EARLY) signoff/pfb_top.toml --early $< --out build/signoff_early_top

signoff-top-layout: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/pfb_top.toml --only timing,layout -j $(THREADS) --out build/signoff_top_layout

# Worst setup path of each path class at the slow corner, or hold path at the
# fast one (CLASSES_CORNER=fast), on the final database and its extracted
# wires (or the wires of CLASSES_SPEF, such as the sign-off run's), or on a
# given stage with wires estimated from its global route (STAGE=5_1_groute).
# CLASSES_MACROS=1 gives the reads and inputs of each SRAM type.
STAGE          ?= 6_final
CLASSES_CORNER ?= slow
CLASSES_MACROS ?=
CLASSES_OUT    := build/path_classes

.PHONY: path-classes-lane path-classes-top

path-classes-lane:
	@mkdir -p $(CLASSES_OUT)
	LEVEL=lane STAGE_DB=$(LANE_BUILD)/$(STAGE).odb $(if $(filter 6_final,$(STAGE)),STAGE_SPEF=$(or $(CLASSES_SPEF),$(LANE_BUILD)/6_final.spef)) \
	    CORNER=$(CLASSES_CORNER) $(if $(CLASSES_MACROS),MACROS_ONLY=1) \
	    REPORT=$(CLASSES_OUT)/lane_$(STAGE)_$(CLASSES_CORNER)$(if $(CLASSES_MACROS),_macros).txt $(LAYOUT) \
	    flow/common/path_classes.tcl 2>&1 | tee $(CLASSES_OUT)/lane_$(STAGE).log

path-classes-top:
	@mkdir -p $(CLASSES_OUT)
	$(TOP_ENV) LEVEL=top STAGE_DB=$(TOP_BUILD)/$(STAGE).odb $(if $(filter 6_final,$(STAGE)),STAGE_SPEF=$(or $(CLASSES_SPEF),$(TOP_BUILD)/6_final.spef)) \
	    CORNER=$(CLASSES_CORNER) $(if $(CLASSES_MACROS),MACROS_ONLY=1) \
	    REPORT=$(CLASSES_OUT)/top_$(STAGE)_$(CLASSES_CORNER)$(if $(CLASSES_MACROS),_macros).txt $(LAYOUT) \
	    flow/common/path_classes.tcl 2>&1 | tee $(CLASSES_OUT)/top_$(STAGE).log

clean-top:
	rm -rf $(TOP_BUILD)

# -----------------------------------------------------------------------------
# Supply taps of the top
# -----------------------------------------------------------------------------

.PHONY: check-top-sources test-check-taps

# The sources that sign-off's configuration names must be the ones that the
# grid script wrote.
check-top-sources: $(TOP_BUILD)/2_2_pdn.odb
	for config in signoff/pfb_top.toml signoff/pfb_top_130.toml; do \
	    python3 -c 'import sys, tomllib; \
	        built, named = (tomllib.load(open(f, "rb"))["power"]["sources"] for f in sys.argv[1:]); \
	        sys.exit(0 if built == named else sys.argv[2] + " does not name the sources of $(TOP_BUILD)/power_sources.toml")' \
	        $(TOP_BUILD)/power_sources.toml $$config; \
	done

# Each supply tap must reach its edge on TopMetal2 with no shape of the other
# rail between, three a rail on each edge and the north ones west of the
# keep-out. The rule must fail on a copy of the top whose first south VSS tap
# is moved back behind the VDD bar, and must exit with code 2 on a DEF cut
# short and on one that is missing.
TAPS_TEST := $(TOP_BUILD)/taps_test

test-check-taps: $(TOP_BUILD)/3_place.def
	@mkdir -p $(TAPS_TEST)
	cp $< $(TAPS_TEST)/behind_bar.def
	python3 tests/cases/faults/plant.py tap-behind-bar $(TAPS_TEST)/behind_bar.def
	status=0; $(CHECK_TOP) --supply-taps 3 --def $(TAPS_TEST)/behind_bar.def > $(TAPS_TEST)/behind_bar.log || status=$$?; \
	    cat $(TAPS_TEST)/behind_bar.log; test $$status -eq 1
	grep '^FAIL  supply taps' $(TAPS_TEST)/behind_bar.log \
	    | grep -F 'VSS tap at (559.68, 35.00) is 25.00 um from the south edge behind VDD'
	head -c $$(( $$(stat -L -c %s $<) / 2 )) $< > $(TAPS_TEST)/cut_short.def
	status=0; $(CHECK_TOP) --supply-taps 3 --def $(TAPS_TEST)/cut_short.def || status=$$?; \
	    test $$status -eq 2
	rm -f $(TAPS_TEST)/missing.def
	status=0; $(CHECK_TOP) --supply-taps 3 --def $(TAPS_TEST)/missing.def || status=$$?; \
	    test $$status -eq 2

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Model tests, the four-state reset check, the function checks of both levels
# (lock, design, bench, coverage since RTL freeze, mutants) and the bench at
# the 130 MHz grade, the lane through global placement with its equivalence
# and floorplan checks, and the early sign-off run of each level at both
# grades. Every step stops the run when it fails.

CI_OUT   := build/ci
CI_STEPS := ci-model ci-xcheck ci-function-lane ci-function-top ci-proofs ci-flow-lane ci-flow-top

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "$$passed passed, 1 failed"; exit 1; }; \
	    passed=$$((passed + 1)); \
	done; \
	echo "$$passed passed, 0 failed"

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/

ci-xcheck:
	$(MAKE) --no-print-directory xcheck test-xcheck

ci-function-lane: check-lane-window test-lane-window
	$(SIGNOFF) run signoff/pfb_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_lane
	$(SIGNOFF) run signoff/pfb_lane_130.toml --only design,bench --out $(CI_OUT)/function_lane_130

ci-function-top:
	$(SIGNOFF) run signoff/pfb_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_top
	$(SIGNOFF) run signoff/pfb_top_130.toml --only design,bench --out $(CI_OUT)/function_top_130

ci-flow-lane:
	$(MAKE) --no-print-directory place-lane check-floorplan-lane test-check-floorplan \
	    equivalence-lane test-equivalence-lane signoff-early-lane

# The top's placement needs the lane's timing views, which come from the
# lane's routed database, so CI holds the top's constraints to its limits on
# the synthesized netlist.
ci-flow-top: $(TOP_NETLIST)
	$(SIGNOFF_EARLY) signoff/pfb_top.toml --early $(TOP_NETLIST) --out $(CI_OUT)/early_top
	$(SIGNOFF_EARLY) signoff/pfb_top_130.toml --early $(TOP_NETLIST) --out $(CI_OUT)/early_top_130

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
# Scan shift through every chain of the lane's final netlist and of the top's
# latest netlist, and a four-state run of the top's RTL from reset on. The
# checks read the netlists where the flows left them and never start a layout
# run.

include tools/simulation.mk

OWN_OUT     := build/own_checks
SCAN_OUT    := $(OWN_OUT)/scan
XCHECK_OUT  := $(OWN_OUT)/xcheck
CELL_MODELS := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(foreach macro,$(MACROS) $(TOP_MACROS),$(PDK_REF)/sg13g2_sram/verilog/$(macro).v) \
               $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
MODELS      := $(CELL_MODELS) $(SRAM_MODELS)

.PHONY: scan-shift scan-shift-lane test-scan-shift scan-exit test-scan-exit scan-exit-core-only \
        reset-skew test-reset-skew xcheck test-xcheck

# The top's placed netlist is written afresh on every call, in a fraction of
# a second. The routed top netlist of the hand-off views takes its place once
# make views has written it.
SCAN_LANE_NETLIST ?= $(LANE_BUILD)/pfb_lane.v
SCAN_TOP_NETLIST  ?= $(or $(wildcard build/views/pfb_top/pfb_top.v),$(SCAN_OUT)/pfb_top_placed.v)
SCAN_BENCH        := tests/scan/scan_shift_tb.sv
TRACE_LANE         = python3 tests/scan/trace_chains.py --top pfb_lane --chains 4
TRACE_TOP          = python3 tests/scan/trace_chains.py --top pfb_top --chains 20 \
                     --block pfb_lane --block-chains 4

$(SCAN_OUT)/pfb_top_placed.v: FORCE
	@mkdir -p $(SCAN_OUT)
	$(TOP_ENV) NETLIST_OUT=$@ $(LAYOUT) flow/top/write_netlist.tcl 2>&1 | tee $(SCAN_OUT)/pfb_top_placed.log
	! grep -E $(LOG_FAULTS) $(SCAN_OUT)/pfb_top_placed.log

# Each chain's length is traced in the netlist first, and the simulation must
# find exactly that many flops between scan_in and scan_out.
scan-shift-lane:
	@mkdir -p $(SCAN_OUT)
	$(TRACE_LANE) --out $(SCAN_OUT)/lane_lengths.txt $(SCAN_LANE_NETLIST)
	$(call simulate_gates,scan_shift_tb,FUNCTIONAL SCAN_LANE,$(MODELS) $(SCAN_LANE_NETLIST) $(SCAN_BENCH)) \
	    +lengths=$(SCAN_OUT)/lane_lengths.txt 2>&1 | tee $(SCAN_OUT)/lane.log
	grep -q '^scan shift: all 4 chains passed' $(SCAN_OUT)/lane.log

scan_top = $(call simulate_gates,scan_shift_tb,FUNCTIONAL,$(MODELS) $(SCAN_LANE_NETLIST) $(1) $(SCAN_BENCH)) \
           +lengths=$(SCAN_OUT)/top_lengths.txt

scan-shift: $(filter $(SCAN_OUT)/%,$(SCAN_TOP_NETLIST))
	@mkdir -p $(SCAN_OUT)
	$(TRACE_TOP) --out $(SCAN_OUT)/top_lengths.txt $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	$(call scan_top,$(SCAN_TOP_NETLIST)) 2>&1 | tee $(SCAN_OUT)/top.log
	grep -q '^scan shift: all 20 chains passed' $(SCAN_OUT)/top.log

# Both the trace and the simulation must fail on a top netlist with one scan
# flop's scan input tied low, and on one whose buffer driving scan_out[19] is
# an inverter. The simulation keeps the lengths of the intact netlist.
SCAN_TIED     := $(SCAN_OUT)/tied_scan_input
SCAN_INVERTED := $(SCAN_OUT)/inverted_output

test-scan-shift: $(filter $(SCAN_OUT)/%,$(SCAN_TOP_NETLIST))
	@mkdir -p $(SCAN_OUT)
	$(TRACE_TOP) --out $(SCAN_OUT)/top_lengths.txt $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(SCAN_TOP_NETLIST) > $(SCAN_TIED).v
	! cmp -s $(SCAN_TOP_NETLIST) $(SCAN_TIED).v
	! $(TRACE_TOP) --out $(SCAN_TIED).txt $(SCAN_TIED).v $(SCAN_LANE_NETLIST) > $(SCAN_TIED).trace.log 2>&1
	grep 'trace_chains: chain .* leads from .* to nothing' $(SCAN_TIED).trace.log
	! $(call scan_top,$(SCAN_TIED).v) > $(SCAN_TIED).log 2>&1
	grep -m 3 'scan shift: chain .* does not reproduce' $(SCAN_TIED).log

	sed -E '$$!N;s/sg13g2_buf_[0-9]+ ([^ ]+) \(\.A\(([^)]*)\),\n( *)\.X\(scan_out\[19\]\)\);/sg13g2_inv_1 \1 (.A(\2),\n\3.Y(scan_out[19]));/;P;D' \
	    $(SCAN_TOP_NETLIST) > $(SCAN_INVERTED).v
	! cmp -s $(SCAN_TOP_NETLIST) $(SCAN_INVERTED).v
	! $(TRACE_TOP) --out $(SCAN_INVERTED).txt $(SCAN_INVERTED).v $(SCAN_LANE_NETLIST) > $(SCAN_INVERTED).trace.log 2>&1
	grep 'trace_chains: chain 19 is inverted' $(SCAN_INVERTED).trace.log
	! $(call scan_top,$(SCAN_INVERTED).v) > $(SCAN_INVERTED).log 2>&1
	grep 'scan shift: chain 19 is inverted' $(SCAN_INVERTED).log

# After random data is shifted into every scan flop, scan mode is left and a
# core reset and a ring reset of the minimum length are applied. The top must
# then behave as a copy of itself that saw only a normal reset, with the same
# inputs. Each seed shifts other data, and every seed runs even when an earlier
# one fails. Without the exit reset the outputs must differ.
SCAN_EXIT_OUT   := $(OWN_OUT)/scan_exit
SCAN_EXIT_BENCH := tests/scan/scan_exit_tb.sv
SCAN_EXIT_SEEDS ?= $(shell seq 1 16)
scan_exit        = $(call simulate_gates,scan_exit_tb,FUNCTIONAL,$(MODELS) $(SCAN_LANE_NETLIST) \
                   $(SCAN_TOP_NETLIST) rtl/common/pfb_pkg.sv $(SCAN_EXIT_BENCH))

# seeds, plusargs, log prefix
define scan_exit_seeds
	@mkdir -p $(SCAN_EXIT_OUT)
	rm -f $(SCAN_EXIT_OUT)/$(2)_*.log
	for seed in $(1); do \
	    $(scan_exit) +seed=$$seed $(3) > $(SCAN_EXIT_OUT)/$(2)_$$seed.log 2>&1 || true; \
	    grep 'scan exit: ' $(SCAN_EXIT_OUT)/$(2)_$$seed.log || true; \
	done
	! grep -L '^scan exit: outputs equal to a normal reset over' $(SCAN_EXIT_OUT)/$(2)_*.log | grep .
endef

scan-exit: $(filter $(SCAN_OUT)/%,$(SCAN_TOP_NETLIST))
	$(call scan_exit_seeds,$(SCAN_EXIT_SEEDS),seed,)

test-scan-exit: $(filter $(SCAN_OUT)/%,$(SCAN_TOP_NETLIST))
	@mkdir -p $(SCAN_EXIT_OUT)
	! $(scan_exit) +seed=1 +skip_exit_reset > $(SCAN_EXIT_OUT)/skip_exit_reset.log 2>&1
	grep -m 3 'scan exit: .* differs first at' $(SCAN_EXIT_OUT)/skip_exit_reset.log

# With the core reset alone, as the interface once allowed, the ring
# controller keeps its shifted state. This run fails on some seeds and is
# kept as a listed miss, outside make signoff.
scan-exit-core-only: $(filter $(SCAN_OUT)/%,$(SCAN_TOP_NETLIST))
	$(call scan_exit_seeds,$(SCAN_EXIT_SEEDS),core_only,+core_reset_only)

# The core reset reaches lanes 0 and 1 just before the bank write edge of a
# changed scrub row and lanes 2 and 3 just after it, so the row is left split.
# After the start-up of the interface the banks must agree and the top must
# match a copy without skew. Enabling the filter at once must fail.
RESET_SKEW_OUT   := $(OWN_OUT)/reset_skew
RESET_SKEW_BENCH := tests/scan/reset_skew_tb.sv
reset_skew        = $(call simulate_gates,reset_skew_tb,FUNCTIONAL,$(MODELS) $(SCAN_LANE_NETLIST) \
                    $(SCAN_TOP_NETLIST) rtl/common/pfb_pkg.sv $(RESET_SKEW_BENCH))

reset-skew: $(filter $(SCAN_OUT)/%,$(SCAN_TOP_NETLIST))
	@mkdir -p $(RESET_SKEW_OUT)
	$(reset_skew) 2>&1 | tee $(RESET_SKEW_OUT)/reset_skew.log
	grep -q '^reset skew: row split over lanes .*, rewritten before SCRUB_DONE, outputs equal over' \
	    $(RESET_SKEW_OUT)/reset_skew.log

test-reset-skew: $(filter $(SCAN_OUT)/%,$(SCAN_TOP_NETLIST))
	@mkdir -p $(RESET_SKEW_OUT)
	! $(reset_skew) +enable_early > $(RESET_SKEW_OUT)/enable_early.log 2>&1
	grep -m 3 'reset skew: .* differs first at' $(RESET_SKEW_OUT)/enable_early.log

# Every output that the reset defines must be known from the start of reset
# to the end of the run, and the data whenever its valid is high.
XCHECK_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_BENCH := tests/xcheck/reset_x_tb.sv

xcheck:
	@mkdir -p $(XCHECK_OUT)
	$(call simulate,reset_x_tb,FUNCTIONAL,$(MODELS) $(XCHECK_RTL) $(XCHECK_BENCH)) 2>&1 | tee $(XCHECK_OUT)/xcheck.log
	grep -q '^xcheck: no unknown output' $(XCHECK_OUT)/xcheck.log

# The check must fail on a copy of the RTL in which alarm_mismatch is left
# out of its register's reset.
XCHECK_BAD := $(XCHECK_OUT)/alarm_without_reset

test-xcheck:
	rm -rf $(XCHECK_BAD)
	for file in $(XCHECK_RTL); do mkdir -p $(XCHECK_BAD)/$$(dirname $$file); cp $$file $(XCHECK_BAD)/$$file; done
	sed -i '0,/alarm_mismatch <= 1.b0;/{/alarm_mismatch <= 1.b0;/d}' $(XCHECK_BAD)/rtl/top/pfb_register_file.sv
	! cmp -s rtl/top/pfb_register_file.sv $(XCHECK_BAD)/rtl/top/pfb_register_file.sv
	! $(call simulate,reset_x_tb,FUNCTIONAL,$(MODELS) $(addprefix $(XCHECK_BAD)/,$(XCHECK_RTL)) $(XCHECK_BENCH)) \
	    > $(XCHECK_BAD).log 2>&1
	grep -m 3 'xcheck: alarm_mismatch, alarm_energy, alarm_ecc, alarm_lane unknown' $(XCHECK_BAD).log

# The core reset falls at every 10 ps step from 3 ns ahead of each ring_clk
# edge of a ring access to 0.3 ns after it, and over two clk cycles ahead of
# the edge that loads the golden store's write enable, in the top's netlist
# timed at the slow corner. Each access must answer status 1 and stay undone,
# or answer status 0 and be done, and the ring must answer the accesses that
# follow. A run is an access (a GOLD_DATA write or an ID read), the core clock
# period of one grade and the seed that places each flop's sampling instant
# in its setup window. The timer gives each reset net a buffer tree of 8
# loads a buffer and leaves the clocks ideal, and the lanes are an idle stub.
RESET_RACE_OUT   := $(OWN_OUT)/reset_race
RESET_RACE_BENCH := tests/reset_race/lane_stub.v tests/reset_race/reset_race_tb.sv
RESET_RACE_RUNS  := write:7.692:1 read:7.692:1 write:8.695:2 read:8.695:2
RESET_RACE_SEEDS := $(sort $(foreach run,$(RESET_RACE_RUNS),$(word 3,$(subst :, ,$(run)))))
RESET_RACE_LOGS  := $(foreach run,$(RESET_RACE_RUNS),$(word 1,$(subst :, ,$(run)))_$(word 2,$(subst :, ,$(run))).log)
RESET_RACE_JOBS  := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
RESET_RACE_TIME  := sta -no_init -no_splash -exit tests/reset_race/write_sdf.tcl

.PHONY: reset-race test-reset-race

# netlist, output folder
define reset_race_runs
	rm -rf $(2)
	mkdir -p $(2)
	NETLIST=$(1) NETLIST_OUT=$(2)/timed.v SDF_OUT=$(2)/timed SDF_SEEDS='$(RESET_RACE_SEEDS)' \
	    $(RESET_RACE_TIME) > $(2)/timing.log 2>&1
	grep '^reset tree: ' $(2)/timing.log
	printf '%s\n' $(RESET_RACE_RUNS) | xargs -P $(RESET_RACE_JOBS) -I '{}' bash -c 'IFS=: read access period seed <<< {}; \
	    $(call simulate_timed,reset_race_tb,FUNCTIONAL,$(MODELS) $(2)/timed.v $(RESET_RACE_BENCH)) \
	    +sdf=$(2)/timed_$$seed.sdf +access=$$access +clk_period_ns=$$period +verbose \
	    > $(2)/$${access}_$$period.log 2>&1 || true'
	grep -h '^reset race: ' $(addprefix $(2)/,$(RESET_RACE_LOGS)) | grep -v '^reset race: trial '
	! grep -H '$(SDF_UNAPPLIED)' $(2)/*.log
endef

reset-race: $(TOP_NETLIST)
	$(call reset_race_runs,$(TOP_NETLIST),$(RESET_RACE_OUT)/design)
	for log in $(RESET_RACE_LOGS); do \
	    grep -q '^reset race: [0-9]* [a-z]* trials passed' $(RESET_RACE_OUT)/design/$$log \
	        || { echo "reset race: $$log failed"; exit 1; }; \
	done
	@echo 'reset race: every run passed'

# The check must fail on a copy of the RTL with release 2.1's lines for the
# core reset in the ring domain and for the GOLD_DATA commit flag put back:
# the ring hangs in an unused state, and a write's status disagrees with the
# golden store after a reset at its commit edge.
RESET_RACE_BAD   := $(RESET_RACE_OUT)/release_21_lines
RESET_RACE_PATCH := tests/cases/reset_race_release_21.patch

test-reset-race:
	rm -rf $(RESET_RACE_BAD)
	for file in $(TOP_RTL); do mkdir -p $(RESET_RACE_BAD)/$$(dirname $$file); cp $$file $(RESET_RACE_BAD)/$$file; done
	patch -d $(RESET_RACE_BAD) -p1 --forward --no-backup-if-mismatch < $(RESET_RACE_PATCH)
	mkdir -p $(RESET_RACE_BAD)/synth
	SYNTH_TOP=$(TOP_DESIGN) SYNTH_RTL='$(addprefix $(RESET_RACE_BAD)/,$(TOP_RTL))' SYNTH_SDC=$(TOP_SDC_FUNC) \
	SYNTH_OUT=$(RESET_RACE_BAD)/synth SYNTH_MACROS='$(TOP_MACROS)' SYNTH_BLACKBOXES=pfb_lane \
	SYNTH_BOX_LIBS='$(LANE_LIB)' SYNTH_RESETS='rst_n ring_rst_n' $(SYNTHESIZE) > $(RESET_RACE_BAD)/synth.log 2>&1
	$(call reset_race_runs,$(RESET_RACE_BAD)/synth/synth.v,$(RESET_RACE_BAD)/runs)
	! grep -H '^reset race: [0-9]* [a-z]* trials passed' $(RESET_RACE_BAD)/runs/*.log
	grep -h -m 3 '^reset race: trial write, ring edge .*access_state 11' $(RESET_RACE_BAD)/runs/write_*.log
	grep -h -m 3 '^reset race: trial write, commit edge, .*status [01] for a word' $(RESET_RACE_BAD)/runs/write_*.log

# -----------------------------------------------------------------------------
# Power and hierarchy checks
# -----------------------------------------------------------------------------
# What sign-off leaves to the project: supply current density against the
# technology LEF, the static drop of lane and top added per rail, and timing
# of the top and its lanes as one netlist. The checks read sign-off's output
# folders and never start a run. Current and drop are taken at 1.25 times the
# workload's power.

LANE_POWER_RUN  ?= build/signoff/pfb_lane
LANE_TIMING_RUN ?= build/signoff/pfb_lane
TOP_SIGNOFF_RUN ?= build/signoff/pfb_top

# The same at the 130 MHz grade, whose bench runs at its period
LANE_POWER_RUN_130  ?= build/signoff/pfb_lane_130
LANE_TIMING_RUN_130 ?= build/signoff/pfb_lane_130
TOP_SIGNOFF_RUN_130 ?= build/signoff/pfb_top_130
POWER_OUT       := build/power_checks
KIT_TECH_LEF    := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF    := $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
LANE_INSTANCES  := u_lane0 u_lane1 u_lane2 u_lane3

EM_CHECK = python3 scripts/em_check.py --tech-lef $(KIT_TECH_LEF) --scale 1.25 --share 0.5
IR_TOTAL = python3 scripts/ir_total.py --scale 1.25 --limit 2.0

.PHONY: em-lane em-top ir-total flat-timing flat-timing-lane test-power-checks \
        em-lane-130 em-top-130 ir-total-130 flat-timing-130 \
        check-lane-window test-lane-window

# The lane's power window is the part of its workload trace that matches the
# top's window, at each grade's period. A configuration with a window 200 ns
# early, a trace cut after frame 15 and the fast grade's window checked at the
# slow grade's period must each fail.
WINDOW_TEST := build/lane_window_test

check-lane-window:
	python3 scripts/lane_window.py --check signoff/pfb_lane.toml
	python3 scripts/lane_window.py --check signoff/pfb_lane_130.toml

test-lane-window:
	rm -rf $(WINDOW_TEST)
	mkdir -p $(WINDOW_TEST)/signoff
	cp signoff/pfb_lane.limits.toml signoff/pfb_lane.common.toml $(WINDOW_TEST)/signoff/
	awk '/^from_ns = / { $$3 = $$3 - 200 } { print }' signoff/pfb_lane.toml > $(WINDOW_TEST)/signoff/pfb_lane.toml
	! cmp -s signoff/pfb_lane.toml $(WINDOW_TEST)/signoff/pfb_lane.toml
	cd $(WINDOW_TEST) && ! python3 $(CURDIR)/scripts/lane_window.py --trace $(CURDIR)/tests/cases/lane_workload.hex \
	    --check signoff/pfb_lane.toml > early.log 2>&1
	grep 'FAIL  signoff/pfb_lane.toml: \[power\] window' $(WINDOW_TEST)/early.log
	cp tests/cases/lane_workload.hex $(WINDOW_TEST)/cut.hex
	python3 tests/cases/faults/plant.py cut-trace $(WINDOW_TEST)/cut.hex 2300
	! python3 scripts/lane_window.py --trace $(WINDOW_TEST)/cut.hex --check signoff/pfb_lane.toml > $(WINDOW_TEST)/cut.log 2>&1
	grep 'FAIL  .*cut.hex' $(WINDOW_TEST)/cut.log
	sed 's/CLK_PERIOD = "7.692"/CLK_PERIOD = "8.695"/' signoff/pfb_lane_130.toml > $(WINDOW_TEST)/signoff/pfb_lane_130.toml
	! cmp -s signoff/pfb_lane_130.toml $(WINDOW_TEST)/signoff/pfb_lane_130.toml
	cd $(WINDOW_TEST) && ! python3 $(CURDIR)/scripts/lane_window.py --trace $(CURDIR)/tests/cases/lane_workload.hex \
	    --check signoff/pfb_lane_130.toml > slow_grade.log 2>&1
	grep 'FAIL  signoff/pfb_lane_130.toml: \[power\] window' $(WINDOW_TEST)/slow_grade.log

# Supply pins of the placed cells and macros take their width from these
LANE_EM_LEFS = $(KIT_CELL_LEF) $(foreach macro,$(MACROS),$(PDK_REF)/sg13g2_sram/lef/$(macro).lef)
TOP_EM_LEFS  = $(KIT_CELL_LEF) $(foreach macro,$(TOP_MACROS),$(PDK_REF)/sg13g2_sram/lef/$(macro).lef) $(LANE_LEF)

# Supply currents for the current check. Sign-off's IR solver joins every
# shape of a cell's supply pin to one node of its own through 1 mOhm links, so
# that the short Metal1 stub inside a cell and the rail under it form a loop
# that carries grid current the metal does not. The check's solve reads the
# same layout, powers and sources, with each cell's supply pins cut to the
# shapes that span the cell. With the pins as drawn, check-em-model proves the
# same solve equal to sign-off's currents.
EM_OUT      := build/em
EM_SOLVE     = python3 scripts/em_solve.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
               --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LANE_BLOCKS  = --block $(foreach lane,$(LANE_INSTANCES),$(lane)=$(1)/report.json)

# Sign-off run, configuration, lane run for the top (else empty), output
define em_solve
	$(EM_SOLVE) --run $(1) --config $(2) \
	    $(if $(3),--lef $(TOP_MACRO_LEFS) $(LANE_LEF) $(call LANE_BLOCKS,$(3)),--lef $(MACRO_LEFS)) --out $(4)
endef

.PHONY: em-solve-lane em-solve-top em-solve-lane-130 em-solve-top-130 check-em-model-lane check-em-model-top \
        test-em-solve

em-solve-lane:
	$(call em_solve,$(LANE_POWER_RUN),signoff/pfb_lane.toml,,$(EM_OUT)/pfb_lane)

em-solve-top:
	$(call em_solve,$(TOP_SIGNOFF_RUN),signoff/pfb_top.toml,$(LANE_POWER_RUN),$(EM_OUT)/pfb_top)

em-solve-lane-130:
	$(call em_solve,$(LANE_POWER_RUN_130),signoff/pfb_lane_130.toml,,$(EM_OUT)/pfb_lane_130)

em-solve-top-130:
	$(call em_solve,$(TOP_SIGNOFF_RUN_130),signoff/pfb_top_130.toml,$(LANE_POWER_RUN_130),$(EM_OUT)/pfb_top_130)

check-em-model-lane:
	$(call em_solve,$(LANE_POWER_RUN),signoff/pfb_lane.toml,,$(EM_OUT)/pfb_lane_drawn) --drawn --compare

check-em-model-top:
	$(call em_solve,$(TOP_SIGNOFF_RUN),signoff/pfb_top.toml,$(LANE_POWER_RUN),$(EM_OUT)/pfb_top_drawn) --drawn --compare

# The solve must fail where its pins differ from sign-off's, and where the
# instances' powers do not add up to the run's (a lane run without its first
# SRAM's row).
BAD_SOLVE := $(EM_OUT)/bad

test-em-solve:
	rm -rf $(BAD_SOLVE)
	mkdir -p $(BAD_SOLVE)/run/power
	! $(call em_solve,$(LANE_POWER_RUN),signoff/pfb_lane.toml,,$(BAD_SOLVE)/rails) --compare > $(BAD_SOLVE)/rails.log 2>&1
	grep 'em_solve: VDD: .* segments only here' $(BAD_SOLVE)/rails.log
	for item in ir layout report.json; do ln -s $(abspath $(LANE_POWER_RUN))/$$item $(BAD_SOLVE)/run/$$item; done
	awk -F'\t' '!done && $$2 ~ /^RM_IHPSG13_/ { done = 1; next } { print }' \
	    $(LANE_POWER_RUN)/power/instances.tsv > $(BAD_SOLVE)/run/power/instances.tsv
	! cmp -s $(LANE_POWER_RUN)/power/instances.tsv $(BAD_SOLVE)/run/power/instances.tsv
	! $(call em_solve,$(BAD_SOLVE)/run,signoff/pfb_lane.toml,,$(BAD_SOLVE)/lost) > $(BAD_SOLVE)/lost.log 2>&1
	grep 'em_solve: instances add up to' $(BAD_SOLVE)/lost.log

em-lane: em-solve-lane
	$(EM_CHECK) --run $(EM_OUT)/pfb_lane --def $(LANE_POWER_RUN)/layout/final.def --cell-lef $(LANE_EM_LEFS)

em-top: em-solve-top
	$(EM_CHECK) --run $(EM_OUT)/pfb_top --def $(TOP_SIGNOFF_RUN)/layout/final.def --cell-lef $(TOP_EM_LEFS)

ir-total:
	$(IR_TOTAL) --level pfb_lane=$(LANE_POWER_RUN)/report.json --level pfb_top=$(TOP_SIGNOFF_RUN)/report.json

em-lane-130: em-solve-lane-130
	$(EM_CHECK) --run $(EM_OUT)/pfb_lane_130 --def $(LANE_POWER_RUN_130)/layout/final.def --cell-lef $(LANE_EM_LEFS)

em-top-130: em-solve-top-130
	$(EM_CHECK) --run $(EM_OUT)/pfb_top_130 --def $(TOP_SIGNOFF_RUN_130)/layout/final.def --cell-lef $(TOP_EM_LEFS)

ir-total-130:
	$(IR_TOTAL) --level pfb_lane=$(LANE_POWER_RUN_130)/report.json --level pfb_top=$(TOP_SIGNOFF_RUN_130)/report.json

# One timer session for each mode and corner, as in sign-off. Every session
# runs, and the target fails after them if any failed.
FLAT_TIMING = sta -threads $(THREADS) -no_init -no_splash -exit flow/common/flat_timing.tcl

# Level, its sign-off folder, its SRAMs, the lane's instances in it, the
# lane's sign-off folder, the grade's period and its report folder
define flat_timing
	@mkdir -p $(7)
	@failed=0; \
	for mode in func shift capture; do \
	    for corner in slow fast; do \
	        log=$(7)/$${mode}_$${corner}.log; \
	        CLK_PERIOD=$(6) LEVEL=$(1) LEVEL_OUT=$(2) SDC=constraints/$(1).$$mode.sdc MODE=$$mode CORNER=$$corner \
	        MACROS='$(3)' BLOCK_OUT=$(5) BLOCK_INSTANCES='$(4)' REPORT_DIR=$(7) \
	            $(FLAT_TIMING) > $$log 2>&1 || failed=1; \
	        grep -E '^(flat timing|Error|no parasitics)' $$log || { echo "$$log: no result"; failed=1; }; \
	    done; \
	done; \
	exit $$failed
endef

flat-timing:
	$(call flat_timing,pfb_top,$(TOP_SIGNOFF_RUN),$(MACROS) $(TOP_MACROS),$(LANE_INSTANCES),$(LANE_TIMING_RUN),$(PERIOD_115),$(POWER_OUT)/pfb_top)

flat-timing-130:
	$(call flat_timing,pfb_top,$(TOP_SIGNOFF_RUN_130),$(MACROS) $(TOP_MACROS),$(LANE_INSTANCES),$(LANE_TIMING_RUN_130),$(PERIOD_130),$(POWER_OUT)/pfb_top_130)

# The lane alone, against sign-off's own slack of the lane
flat-timing-lane:
	$(call flat_timing,pfb_lane,$(LANE_TIMING_RUN),$(MACROS),,$(LANE_TIMING_RUN),$(PERIOD_115),$(POWER_OUT)/pfb_lane)

# Each check must fail on a bad input and on one that is missing or cut short.
# The current check gets one Metal5 strap at 10 mA, and a wire at 1 mA on a
# 2.81 um supply pin of a flipped macro, which passes only at the pin's width.
# The drop check gets a top that drops 1.7%, and the timer a lane clocked at
# 4 ns and a lane whose clock root net has lost its parasitics.
BAD_EM     := $(POWER_OUT)/bad_em
BAD_IR     := $(POWER_OUT)/bad_ir
BAD_TIMING := $(POWER_OUT)/bad_timing
LANE_FLAT   = LEVEL=pfb_lane MODE=func CORNER=slow MACROS='$(MACROS)' REPORT_DIR=$(BAD_TIMING) CLK_PERIOD=$(PERIOD_115)

test-power-checks:
	rm -rf $(BAD_EM) $(BAD_IR) $(BAD_TIMING)
	mkdir -p $(BAD_EM)/ir $(BAD_EM)/layout $(BAD_IR) $(BAD_TIMING)/lost_net/parasitics
	ln -s $(abspath $(LANE_POWER_RUN)/layout/final.def) $(BAD_EM)/layout/final.def

	cp $(LANE_POWER_RUN)/ir/VSS.current.csv $(BAD_EM)/ir/
	awk -F, -v OFS=, '!done && $$1 == "Metal5" && $$4 == "Metal5" { $$7 = "1.0e-02"; done = 1 } { print }' \
	    $(LANE_POWER_RUN)/ir/VDD.current.csv > $(BAD_EM)/ir/VDD.current.csv
	! cmp -s $(LANE_POWER_RUN)/ir/VDD.current.csv $(BAD_EM)/ir/VDD.current.csv
	! $(EM_CHECK) --run $(BAD_EM) > $(BAD_EM)/strap.log 2>&1
	grep 'em_check: FAIL, 1 items over' $(BAD_EM)/strap.log
	head -c 1000001 $(LANE_POWER_RUN)/ir/VDD.current.csv > $(BAD_EM)/ir/VDD.current.csv
	! $(EM_CHECK) --run $(BAD_EM) 2>&1 | tee $(BAD_EM)/cut_short.log
	grep -E 'em_check: .*(fields|not a number)' $(BAD_EM)/cut_short.log
	rm $(BAD_EM)/ir/VSS.current.csv
	cp $(LANE_POWER_RUN)/ir/VDD.current.csv $(BAD_EM)/ir/
	! $(EM_CHECK) --run $(BAD_EM) 2>&1 | tee $(BAD_EM)/missing.log
	grep 'em_check: no currents for VSS' $(BAD_EM)/missing.log

	mkdir -p $(BAD_EM)/pin/ir $(BAD_EM)/pin/layout
	printf '%s\n' 'VERSION 5.8 ;' 'DESIGN probe ;' 'UNITS DISTANCE MICRONS 1000 ;' 'DIEAREA ( 0 0 ) ( 100000 100000 ) ;' \
	    'COMPONENTS 1 ;' '    - u_ram probe_ram + FIXED ( 10000 20000 ) FS ;' 'END COMPONENTS' 'SPECIALNETS 1 ;' \
	    '    - VDD ( * VDD! ) + USE POWER' '      + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 90000 ) ( 100000 90000 ) ;' \
	    'END SPECIALNETS' 'END DESIGN' > $(BAD_EM)/pin/layout/final.def
	printf '%s\n' 'VERSION 5.8 ;' 'MACRO probe_ram' '  CLASS BLOCK ;' '  SIZE 40 BY 30 ;' '  PIN VDD!' '    USE POWER ;' \
	    '    PORT' '      LAYER Metal4 ;' '        RECT 5 0 7.81 12 ;' '    END' '  END VDD!' 'END probe_ram' \
	    'END LIBRARY' > $(BAD_EM)/pin/probe_ram.lef
	printf '%s\n' 'Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current' \
	    'Metal4,16.4000,40.0000,Metal4,16.4000,48.0000,1.0e-03' > $(BAD_EM)/pin/ir/VDD.current.csv
	$(EM_CHECK) --run $(BAD_EM)/pin --cell-lef $(BAD_EM)/pin/probe_ram.lef > $(BAD_EM)/pin.log 2>&1
	grep -E 'VDD +Metal4 +16\.40 +44\.00 .* 2\.81\+ ' $(BAD_EM)/pin.log
	! $(EM_CHECK) --run $(BAD_EM)/pin > $(BAD_EM)/no_pin.log 2>&1
	grep -E 'VDD +Metal4 +16\.40 +44\.00 .* 0\.20\* ' $(BAD_EM)/no_pin.log
	head -c 100 $(BAD_EM)/pin/probe_ram.lef > $(BAD_EM)/pin/cut_short.lef
	! $(EM_CHECK) --run $(BAD_EM)/pin --cell-lef $(BAD_EM)/pin/cut_short.lef 2>&1 | tee $(BAD_EM)/pin_cut_short.log
	grep 'em_check: cell LEF .* could not be read' $(BAD_EM)/pin_cut_short.log

	sed -e 's/"top": "pfb_lane"/"top": "pfb_top"/' -e 's/"ir_drop_pct": [0-9][0-9.e-]*/"ir_drop_pct": 1.7/' \
	    -e 's/"text": "[0-9.]* % (at most/"text": "1.7 % (at most/' $(LANE_POWER_RUN)/report.json > $(BAD_IR)/top_drop.json
	! $(IR_TOTAL) --level pfb_lane=$(LANE_POWER_RUN)/report.json --level pfb_top=$(BAD_IR)/top_drop.json \
	    > $(BAD_IR)/top_drop.log 2>&1
	grep 'ir_total: FAIL' $(BAD_IR)/top_drop.log
	head -c 2000 $(BAD_IR)/top_drop.json > $(BAD_IR)/cut_short.json
	! $(IR_TOTAL) --level pfb_lane=$(LANE_POWER_RUN)/report.json --level pfb_top=$(BAD_IR)/cut_short.json \
	    2>&1 | tee $(BAD_IR)/cut_short.log
	grep 'is no JSON' $(BAD_IR)/cut_short.log
	! $(IR_TOTAL) --level pfb_lane=$(LANE_POWER_RUN)/report.json --level pfb_top=$(BAD_IR)/missing.json \
	    2>&1 | tee $(BAD_IR)/missing.log
	grep 'No such file' $(BAD_IR)/missing.log

	! $(LANE_FLAT) CLK_PERIOD=4.0 LEVEL_OUT=$(LANE_TIMING_RUN) SDC=constraints/pfb_lane.func.sdc $(FLAT_TIMING) \
	    > $(BAD_TIMING)/short_clock.log 2>&1
	grep 'flat timing: pfb_lane func slow_1p08V_125C setup .* VIOLATED' $(BAD_TIMING)/short_clock.log
	ln -s $(abspath $(LANE_TIMING_RUN)/layout) $(BAD_TIMING)/lost_net/layout
	! $(LANE_FLAT) LEVEL_OUT=$(BAD_TIMING)/lost_net SDC=constraints/pfb_lane.func.sdc $(FLAT_TIMING) \
	    > $(BAD_TIMING)/missing.log 2>&1
	grep 'no parasitics at' $(BAD_TIMING)/missing.log
	awk '$$2 == "clknet_0_clk" { id = $$1 } /^\*D_NET/ && $$2 == id { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	    $(LANE_TIMING_RUN)/parasitics/slow_1p08V_125C.spef > $(BAD_TIMING)/lost_net/parasitics/slow_1p08V_125C.spef
	! cmp -s $(LANE_TIMING_RUN)/parasitics/slow_1p08V_125C.spef $(BAD_TIMING)/lost_net/parasitics/slow_1p08V_125C.spef
	! $(LANE_FLAT) LEVEL_OUT=$(BAD_TIMING)/lost_net SDC=constraints/pfb_lane.func.sdc $(FLAT_TIMING) \
	    > $(BAD_TIMING)/lost_net.log 2>&1
	grep 'loaded nets have no parasitics' $(BAD_TIMING)/lost_net.log

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Both levels from the RTL to GDS and their hand-off views, the sign-off
# command on each, the project's own checks and the power reports, first of
# both levels. Every step
# runs even when an earlier one fails, and the target fails at the end if any
# did; the failures are the next work.

SIGNOFF_STEPS := signoff-build check-lane-window signoff-run-lane signoff-run-top check-floorplan-lane \
                 check-floorplan-top check-clock-trunk-lane check-clock-trunk-top \
                 scan-shift-lane scan-shift scan-exit reset-skew xcheck reset-race test-reset-race em-lane em-top \
                 check-em-model-lane check-em-model-top test-em-solve \
                 ir-total flat-timing power-reports signoff-run-lane-130 signoff-run-top-130 em-lane-130 \
                 em-top-130 ir-total-130 flat-timing-130 power-reports-130 check-views test-check-views check-antenna-lane check-antenna-top \
                 proof-mutants test-proof-mutants mutant-evidence test-mutant-evidence

.PHONY: signoff $(SIGNOFF_STEPS) drc-extra-top check-pin-grid-top test-check-pin-grid

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The top's make run starts once the lane's views exist, since the top reads
# them when its rules are made. The hand-off views follow, since sign-off
# proves the committed ones equal to them.
signoff-build:
	$(MAKE) --no-print-directory gds-lane views-lane
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory views

signoff-run-lane:
	$(SIGNOFF) run signoff/pfb_lane.toml -j $(THREADS)

signoff-run-top: check-top-sources
	$(SIGNOFF) run signoff/pfb_top.toml -j $(THREADS)

signoff-run-lane-130:
	$(SIGNOFF) run signoff/pfb_lane_130.toml -j $(THREADS)

signoff-run-top-130: check-top-sources
	$(SIGNOFF) run signoff/pfb_top_130.toml -j $(THREADS)

# The kit's extra DRC rules on the top's final GDS, which the top's own
# configuration leaves out to keep whole runs short
drc-extra-top:
	$(SIGNOFF) run signoff/pfb_top_drc.toml --only drc --out build/signoff/pfb_top_drc -j $(THREADS)

# The kit's rule for pin shapes on the drawing grid, on the top's GDS with
# the kit's SRAMs left out. It stood in for that rule on release 1.2's top,
# where the extra rules checked the lanes inside and flagged the kit's own
# SRAM layouts (run 36). A lane GDS with one pin box 1 nm off the grid must
# fail it.
CHECK_PIN_GRID := $(KLAYOUT_PYTHON) scripts/check_pin_grid.py
PIN_GRID_TEST  := build/pin_grid_test

check-pin-grid-top: $(TOP_BUILD)/6_final.gds
	$(CHECK_PIN_GRID) --gds $< --top pfb_top

test-check-pin-grid: $(LANE_BUILD)/6_final.gds
	rm -rf $(PIN_GRID_TEST)
	mkdir -p $(PIN_GRID_TEST)
	cp $< $(PIN_GRID_TEST)/offgrid.gds
	$(KLAYOUT_PYTHON) tests/cases/faults/plant.py offgrid-pin $(PIN_GRID_TEST)/offgrid.gds
	! $(CHECK_PIN_GRID) --gds $(PIN_GRID_TEST)/offgrid.gds --top pfb_lane > $(PIN_GRID_TEST)/offgrid.log 2>&1
	grep 'check_pin_grid: FAIL  1 pin shapes off the grid, first on Metal1 at (1.001, 1.001)' $(PIN_GRID_TEST)/offgrid.log

# -----------------------------------------------------------------------------
# Antenna check
# -----------------------------------------------------------------------------
# The router and sign-off judge a net that crosses a lane's edge only by the
# lane's abstract, and the kit's deck takes any diffusion on a net for its
# diode, even one that joins on a higher metal. A strict copy of the kit's
# deck, built at run time, judges every net by the limit without a diode up
# to the layer at which a diode joins it. Any ratio over the limit fails. The
# top takes about 20 minutes.

ANTENNA_OUT     := $(OWN_OUT)/antenna
ANTENNA_TEST    := build/antenna_test/test
ANTENNA_THREADS ?= 4
CHECK_ANTENNA    = python3 scripts/check_antenna.py --threads $(ANTENNA_THREADS)

.PHONY: check-antenna-top check-antenna-lane test-check-antenna

check-antenna-top:
	@mkdir -p $(ANTENNA_OUT)
	$(CHECK_ANTENNA) --gds $(TOP_BUILD)/6_final.gds --top $(TOP_DESIGN) --out $(ANTENNA_OUT)/$(TOP_DESIGN) \
	    2>&1 | tee $(ANTENNA_OUT)/$(TOP_DESIGN).log

check-antenna-lane:
	@mkdir -p $(ANTENNA_OUT)
	$(CHECK_ANTENNA) --gds $(LANE_GDS) --top $(DESIGN) --out $(ANTENNA_OUT)/$(DESIGN) \
	    2>&1 | tee $(ANTENNA_OUT)/$(DESIGN).log

# The generated case holds a gate with no diode, which the kit's deck finds
# too, and one whose diode joins on Metal3, which only the strict copy finds.
# The check must also fail on a missing GDS, a top cell that the GDS lacks,
# a time-out, a report cut short and one with no categories.
ANTENNA_CASE := $(ANTENNA_TEST)/antenna_case
CASE_CHECK    = $(CHECK_ANTENNA) --top antenna_case

test-check-antenna:
	rm -rf $(ANTENNA_TEST)
	mkdir -p $(ANTENNA_TEST)
	$(KLAYOUT_PYTHON) tests/cases/make_antenna_case.py --out $(ANTENNA_CASE).gds

	! $(CASE_CHECK) --gds $(ANTENNA_CASE).gds --out $(ANTENNA_TEST)/strict > $(ANTENNA_TEST)/strict.log 2>&1
	grep -E '^Ant\.b_Metal2 +200 +2 +313\.8 +\(20\.00, 10\.25\)' $(ANTENNA_TEST)/strict.log
	grep 'check_antenna: FAIL, 2 gate shapes over the limit (12 items in 6 categories)' $(ANTENNA_TEST)/strict.log
	! $(CASE_CHECK) --kit-deck --gds $(ANTENNA_CASE).gds --out $(ANTENNA_TEST)/kit > $(ANTENNA_TEST)/kit.log 2>&1
	grep -E '^Ant\.b_Metal2 +200 +1 +312\.0 +\(0\.00, 10\.25\)' $(ANTENNA_TEST)/kit.log
	grep 'check_antenna: FAIL, 1 gate shape over the limit (6 items in 6 categories)' $(ANTENNA_TEST)/kit.log

	! $(CASE_CHECK) --gds $(ANTENNA_TEST)/missing.gds --out $(ANTENNA_TEST)/missing 2>&1 | tee $(ANTENNA_TEST)/missing.log
	grep 'check_antenna: FAIL, GDS .*/missing.gds is missing' $(ANTENNA_TEST)/missing.log
	! $(CHECK_ANTENNA) --top no_such_cell --gds $(ANTENNA_CASE).gds --out $(ANTENNA_TEST)/no_cell \
	    2>&1 | tee $(ANTENNA_TEST)/no_cell.log
	grep -E 'check_antenna: FAIL, (KLayout|report)' $(ANTENNA_TEST)/no_cell.log
	! $(CASE_CHECK) --timeout 1 --gds $(ANTENNA_CASE).gds --out $(ANTENNA_TEST)/timeout 2>&1 | tee $(ANTENNA_TEST)/timeout.log
	grep 'check_antenna: FAIL, KLayout did not finish within 1 s' $(ANTENNA_TEST)/timeout.log

	head -c 3000 $(ANTENNA_TEST)/strict/antenna_case.lyrdb > $(ANTENNA_TEST)/cut_short.lyrdb
	! $(CASE_CHECK) --from-report $(ANTENNA_TEST)/cut_short.lyrdb 2>&1 | tee $(ANTENNA_TEST)/cut_short.log
	grep 'check_antenna: FAIL, report .* is no XML' $(ANTENNA_TEST)/cut_short.log
	printf '%s\n' '<?xml version="1.0" encoding="utf-8"?>' '<report-database>' ' <top-cell>antenna_case</top-cell>' \
	    ' <categories>' ' </categories>' ' <items>' ' </items>' '</report-database>' > $(ANTENNA_TEST)/no_categories.lyrdb
	! $(CASE_CHECK) --from-report $(ANTENNA_TEST)/no_categories.lyrdb 2>&1 | tee $(ANTENNA_TEST)/no_categories.log
	grep 'check_antenna: FAIL, report .* holds no categories' $(ANTENNA_TEST)/no_categories.log

# -----------------------------------------------------------------------------
# Hand-off views and power reports
# -----------------------------------------------------------------------------
# Views of both levels for the chip's integration, from the final databases,
# and reports of supply drop, tap current and current density from the
# sign-off runs. The rules read the flows' build folders and write only under
# build/views. The databases count in the stage hashes by content but are no
# prerequisites, so that these rules never start a run of either flow.

VIEWS_OUT       := build/views
VIEWS_WORK      := $(VIEWS_OUT)/work
LANE_VIEWS_OUT  := $(VIEWS_OUT)/pfb_lane
TOP_VIEWS_OUT   := $(VIEWS_OUT)/pfb_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_GRADES  := 115 130
HANDOFF_MODES   := func shift capture
PERIOD_115      := 8.695
PERIOD_130      := 7.692
HANDOFF_FLOW    := flow/common/handoff.tcl
VIEW_HEADER     := Generated by make views from the routed database; do not edit

# Name, prerequisites, files hashed alone, command
define views_hash
$(VIEWS_WORK)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo '$(4) $(VIEW_HEADER)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Script and log. The views go to the target's folder.
define views_run
	VIEWS_OUT=$(@D) VIEW_HEADER='$(VIEW_HEADER)' $(LAYOUT) $(1) 2>&1 | tee $(VIEWS_WORK)/$(2).log
	! grep -E $(LOG_FAULTS) $(VIEWS_WORK)/$(2).log
endef

# Hand-off parasitics from the final DEF, read with the technology LEF as
# sign-off reads it: settings, LEFs, DEF, log
EXTRACT_VIEWS = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/extract_views.tcl
define extract_run
	VIEWS_OUT=$(@D) LEVEL_SETTINGS=$(1) VIEWS_LEFS='$(2)' VIEWS_DEF=$(3) $(EXTRACT_VIEWS) 2>&1 | tee $(VIEWS_WORK)/$(4).log
	! grep -E $(LOG_FAULTS) $(VIEWS_WORK)/$(4).log
endef

# The merged GDS must be the one that its stage made from the final DEF.
define copy_gds
	@mkdir -p $(@D)
	@grep -q "^$$(sha256sum < $(1)/6_final.def | cut -d' ' -f1) " $(1)/gds.hash || \
	    { echo "views: $(1)/6_final.gds was not merged from the present 6_final.def"; exit 1; }
	cp $(1)/6_final.gds $@
endef

# One layout serves both speed grades, so only the timing views and the SDC
# come once a grade.
handoff_views = $(addprefix $(VIEWS_OUT)/$(1)/$(1),.gds .lef .v .pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
                $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),_$(grade)_$(corner).lib \
                    $(foreach mode,$(HANDOFF_MODES),_$(grade)_$(corner).$(mode).sdc))))

# A hand-off SDC sources no file. The grade's period and the clock arrivals
# that the port budgets count from take the place of the environment variable
# and of the sign-off command's sdc.tcl, which the flow and sign-off use. Each
# clock's arrivals are those of the register nearest its mean arrival, late
# and early, measured on the hand-off netlist and parasitics of the corner.
ARRIVAL_SESSION = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/common/clock_arrival.tcl
HANDOFF_SDC     = python3 scripts/handoff_sdc.py
SDC_FLOW        = flow/common/clock_arrival.tcl flow/common/libraries.tcl scripts/handoff_sdc.py

# Level, grade, mode, corner, and the session's environment
define handoff_sdc
$(VIEWS_OUT)/$(1)/$(1)_$(2)_$(4).$(3).sdc: $(VIEWS_WORK)/$(1)/sdc_$(2)_$(4)_$(3).hash
	$(5) LEVEL=$(1) CORNER=$(4) CLK_PERIOD=$(PERIOD_$(2)) SDC=constraints/$(1).$(3).sdc \
	    NETLIST=$(VIEWS_OUT)/$(1)/$(1).v SPEF=$(VIEWS_OUT)/$(1)/$(1)_$(4).spef \
	    ARRIVALS=$(VIEWS_WORK)/$(1)/arrival_$(2)_$(4)_$(3).txt $(ARRIVAL_SESSION) \
	    2>&1 | tee $(VIEWS_WORK)/$(1)/arrival_$(2)_$(4)_$(3).log
	! grep -E $(LOG_FAULTS) $(VIEWS_WORK)/$(1)/arrival_$(2)_$(4)_$(3).log
	$(HANDOFF_SDC) --sdc constraints/$(1).$(3).sdc --period $(PERIOD_$(2)) \
	    --arrivals $(VIEWS_WORK)/$(1)/arrival_$(2)_$(4)_$(3).txt --note '$(VIEW_HEADER)' \
	    --note '$(2) MHz grade, $(4) corner' --out $$@
endef

# The lane's flow already has a target views-lane, for its own views in its
# build folder, so the hand-off targets of each level are named apart.
.PHONY: views handoff-lane handoff-top views-commit power-reports power-reports-130 test-handoff

views:        handoff-lane handoff-top
handoff-lane: $(call handoff_views,pfb_lane)
handoff-top:  $(call handoff_views,pfb_top)

# -----------------------------------------------------------------------------
# Lane views
# -----------------------------------------------------------------------------

LANE_HANDOFF_FLOW := $(COMMON_FLOW) $(HANDOFF_FLOW)

$(eval $(call views_hash,pfb_lane/gds,,$(BUILD)/6_final.gds $(BUILD)/6_final.def,))
$(eval $(call views_hash,pfb_lane/abstract,flow/lane/abstract.tcl $(LANE_HANDOFF_FLOW),$(BUILD)/6_final.odb,$(LAYOUT_KEY)))
$(eval $(call views_hash,pfb_lane/extract,flow/common/extract_views.tcl flow/lane/settings.tcl $(HANDOFF_FLOW),$(BUILD)/6_final.def $(LAYOUT_LEFS),$(OPENROAD)))
$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call views_hash,pfb_lane/views_$(grade)_$(corner),\
    $(LANE_VIEWS_OUT)/pfb_lane_$(corner).spef $(SDC_FUNC) flow/lane/views.tcl $(LANE_HANDOFF_FLOW),$(BUILD)/6_final.odb,\
    $(LAYOUT_KEY) $(PERIOD_$(grade))))))

$(LANE_VIEWS_OUT)/pfb_lane.gds: $(VIEWS_WORK)/pfb_lane/gds.hash
	$(call copy_gds,$(BUILD))

$(LANE_VIEWS_OUT)/pfb_lane.lef: $(VIEWS_WORK)/pfb_lane/abstract.hash
	$(call views_run,flow/lane/abstract.tcl,pfb_lane/abstract)

$(LANE_VIEWS_OUT)/pfb_lane.v $(LANE_VIEWS_OUT)/pfb_lane.pg.v: $(LANE_VIEWS_OUT)/pfb_lane.lef ;

$(LANE_VIEWS_OUT)/pfb_lane_slow.spef: $(VIEWS_WORK)/pfb_lane/extract.hash
	SPEF_NOMINAL=$(VIEWS_WORK)/pfb_lane/nominal.spef \
	    $(call extract_run,flow/lane/settings.tcl,$(LAYOUT_LEFS),$(BUILD)/6_final.def,pfb_lane/extract)

$(LANE_VIEWS_OUT)/pfb_lane_typ.spef $(LANE_VIEWS_OUT)/pfb_lane_fast.spef: $(LANE_VIEWS_OUT)/pfb_lane_slow.spef ;

$(VIEWS_WORK)/pfb_lane/views.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define lane_grade_views
$(LANE_VIEWS_OUT)/pfb_lane_$(1)_%.lib: $(VIEWS_WORK)/pfb_lane/views_$(1)_%.hash $(VIEWS_WORK)/pfb_lane/views.sdc
	CLK_PERIOD=$(PERIOD_$(1)) VIEW_NAME=pfb_lane_$(1)_$$* CORNER=$$* SDC_VIEWS=$(VIEWS_WORK)/pfb_lane/views.sdc \
	    VIEWS_SPEF=$(LANE_VIEWS_OUT)/pfb_lane_$$*.spef $$(call views_run,flow/lane/views.tcl,pfb_lane/views_$(1)_$$*)
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call lane_grade_views,$(grade))))

$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call views_hash,pfb_lane/sdc_$(grade)_$(corner)_$(mode),$(LANE_VIEWS_OUT)/pfb_lane.v \
        $(LANE_VIEWS_OUT)/pfb_lane_$(corner).spef constraints/pfb_lane.$(mode).sdc $(SDC_FLOW),,$(OPENROAD) $(PERIOD_$(grade)))) \
    $(eval $(call handoff_sdc,pfb_lane,$(grade),$(mode),$(corner),)))))

# -----------------------------------------------------------------------------
# Top views
# -----------------------------------------------------------------------------
# The top's timing views time the lanes by the lane's views of this section,
# so that both levels hand off the same wires at each corner.

TOP_HANDOFF_FLOW := $(TOP_FLOW) flow/top/lane_views.tcl $(HANDOFF_FLOW)
TOP_DATABASE     := $(TOP_BUILD)/6_final.odb $(LANE_LEF)

$(eval $(call views_hash,pfb_top/gds,,$(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.def,))
$(eval $(call views_hash,pfb_top/abstract,flow/top/abstract.tcl $(TOP_HANDOFF_FLOW),$(TOP_DATABASE),$(TOP_KEY)))
$(eval $(call views_hash,pfb_top/extract,flow/common/extract_views.tcl flow/top/settings.tcl $(HANDOFF_FLOW),$(TOP_BUILD)/6_final.def $(TOP_LAYOUT_LEFS),$(OPENROAD)))
$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call views_hash,pfb_top/views_$(grade)_$(corner),\
    $(TOP_VIEWS_OUT)/pfb_top_$(corner).spef $(LANE_VIEWS_OUT)/pfb_lane_$(grade)_$(corner).lib $(TOP_SDC_FUNC) flow/top/views.tcl \
    $(TOP_HANDOFF_FLOW),$(TOP_DATABASE),$(TOP_KEY) $(PERIOD_$(grade))))))

$(TOP_VIEWS_OUT)/pfb_top.gds: $(VIEWS_WORK)/pfb_top/gds.hash
	$(call copy_gds,$(TOP_BUILD))

$(TOP_VIEWS_OUT)/pfb_top.lef: $(VIEWS_WORK)/pfb_top/abstract.hash
	$(TOP_ENV) $(call views_run,flow/top/abstract.tcl,pfb_top/abstract)

$(TOP_VIEWS_OUT)/pfb_top.v $(TOP_VIEWS_OUT)/pfb_top.pg.v: $(TOP_VIEWS_OUT)/pfb_top.lef ;

$(TOP_VIEWS_OUT)/pfb_top_slow.spef: $(VIEWS_WORK)/pfb_top/extract.hash
	$(TOP_ENV) SPEF_NOMINAL=$(VIEWS_WORK)/pfb_top/nominal.spef \
	    $(call extract_run,flow/top/settings.tcl,$(TOP_LAYOUT_LEFS),$(TOP_BUILD)/6_final.def,pfb_top/extract)

$(TOP_VIEWS_OUT)/pfb_top_typ.spef $(TOP_VIEWS_OUT)/pfb_top_fast.spef: $(TOP_VIEWS_OUT)/pfb_top_slow.spef ;

$(VIEWS_WORK)/pfb_top/views.sdc: $(TOP_SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define top_grade_views
$(TOP_VIEWS_OUT)/pfb_top_$(1)_%.lib: $(VIEWS_WORK)/pfb_top/views_$(1)_%.hash $(VIEWS_WORK)/pfb_top/views.sdc
	$(TOP_ENV) CLK_PERIOD=$(PERIOD_$(1)) LANE_LIB=$(LANE_VIEWS_OUT)/pfb_lane_$(1)_slow.lib VIEW_NAME=pfb_top_$(1)_$$* \
	    CORNER=$$* SDC_VIEWS=$(VIEWS_WORK)/pfb_top/views.sdc VIEWS_SPEF=$(TOP_VIEWS_OUT)/pfb_top_$$*.spef \
	    $$(call views_run,flow/top/views.tcl,pfb_top/views_$(1)_$$*)
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call top_grade_views,$(grade))))

# The top's arrivals are measured with the lanes' hand-off views in place.
$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call views_hash,pfb_top/sdc_$(grade)_$(corner)_$(mode),$(TOP_VIEWS_OUT)/pfb_top.v \
        $(TOP_VIEWS_OUT)/pfb_top_$(corner).spef $(LANE_VIEWS_OUT)/pfb_lane.lef $(LANE_VIEWS_OUT)/pfb_lane_$(grade)_$(corner).lib \
        constraints/pfb_top.$(mode).sdc flow/top/lane_views.tcl $(SDC_FLOW),,$(OPENROAD) $(PERIOD_$(grade)))) \
    $(eval $(call handoff_sdc,pfb_top,$(grade),$(mode),$(corner),$(TOP_ENV) LANE_LEF=$(LANE_VIEWS_OUT)/pfb_lane.lef \
        LANE_LIB=$(LANE_VIEWS_OUT)/pfb_lane_$(grade)_slow.lib)))))

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------
# The abstracts and timing views are committed under views/. Each must open
# with the header that the view scripts write, because sign-off compares a
# committed LEF with the one just built line by line, comments included.

COMMITTED_VIEWS := $(foreach level,pfb_lane pfb_top,$(addprefix $(level)/$(level),.lef \
                   $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),_$(grade)_$(corner).lib))))

check_header = head -n 1 $(1) | grep -qF '$(VIEW_HEADER)' || { echo "views: $(1) lacks the header"; exit 1; }

views-commit: views
	for view in $(COMMITTED_VIEWS); do $(call check_header,$(VIEWS_OUT)/$$view); done
	for view in $(COMMITTED_VIEWS); do mkdir -p views/$$(dirname $$view); cp $(VIEWS_OUT)/$$view views/$$view; done

# -----------------------------------------------------------------------------
# Power reports
# -----------------------------------------------------------------------------
# Drop, tap current and current density at the workload and at 1.25 times
# its power, from the sign-off runs of both levels. Every report is written,
# and the target fails after them if a figure is over its limit or an input
# could not be read. A run whose layout has changed since is refused.

REPORTS_OUT  := $(VIEWS_OUT)/reports
POWER_REPORT := python3 scripts/power_report.py --scale 1.25

IR_REPORT   = $(POWER_REPORT) ir --lane-share 0.5 --top-share 1.5 --limit 2.0 --macros $(MACROS) $(TOP_MACROS) pfb_lane
TAPS_CONFIG ?= signoff/pfb_top.toml
TAPS_REPORT  = $(POWER_REPORT) taps --config $(TAPS_CONFIG)
EM_REPORT   = $(POWER_REPORT) em --tech-lef $(KIT_TECH_LEF) --share 0.5

# Lane run, top run, output folder, and the current check's solves of both
define power_reports
	@mkdir -p $(3)
	@failed=0; \
	$(IR_REPORT) --lane $(1) --top $(2) --out $(3)/ir_drop.txt || failed=1; \
	$(TAPS_REPORT) --run $(2) --out $(3)/supply_taps.txt || failed=1; \
	$(EM_REPORT) --run $(1) --currents $(4) --name pfb_lane --cell-lef $(LANE_EM_LEFS) --macros $(MACROS) \
	    --out $(3)/em_pfb_lane.txt || failed=1; \
	$(EM_REPORT) --run $(2) --currents $(5) --name pfb_top --cell-lef $(TOP_EM_LEFS) --macros $(TOP_MACROS) pfb_lane \
	    --settings flow/top/settings.tcl --out $(3)/em_pfb_top.txt || failed=1; \
	exit $$failed
endef

power-reports:
	$(call power_reports,$(LANE_POWER_RUN),$(TOP_SIGNOFF_RUN),$(REPORTS_OUT),$(EM_OUT)/pfb_lane,$(EM_OUT)/pfb_top)

power-reports-130:
	$(call power_reports,$(LANE_POWER_RUN_130),$(TOP_SIGNOFF_RUN_130),$(REPORTS_OUT)/130,$(EM_OUT)/pfb_lane_130,$(EM_OUT)/pfb_top_130)

# Each report must fail on a bad input and on one that is missing or cut
# short at a line's end. The drop report gets a top whose worst VDD instance
# drops 1.7%, the tap report a tap whose edge segments carry nothing, and the
# current report a Metal5 strap at 10 mA. The GDS copy must refuse a GDS that
# was merged from another DEF, and the commit a view without its header.
BAD_REPORTS := $(REPORTS_OUT)/bad

# Run folder and its copy, with the solver's files copied and the layout and
# power linked
define copy_run
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/ir $(1)/report.json $(2)/
	ln -s $(abspath $(1)/layout) $(2)/layout
	ln -s $(abspath $(1)/power) $(2)/power
endef

test-handoff:
	rm -rf $(BAD_REPORTS)
	mkdir -p $(BAD_REPORTS)

	$(call copy_run,$(TOP_SIGNOFF_RUN),$(BAD_REPORTS)/top_drop)
	sed -i -e 's/"ir_drop_pct": [0-9][0-9.e-]*/"ir_drop_pct": 1.7/' \
	    -e '/"name": "drop\/VDD"/,/"text"/s/"text": "[0-9.]* % (at most \([0-9.]*\)), [0-9.]* mV/"text": "1.7 % (at most \1), 20.4 mV/' \
	    $(BAD_REPORTS)/top_drop/report.json
	worst=$$(sed -n '/"name": "drop\/VDD"/,/"text"/s/.* mV at \([^ ]*\) (.*/\1/p' $(BAD_REPORTS)/top_drop/report.json); \
	test -n "$$worst"; \
	awk -F, -v OFS=, -v worst="$$worst" '$$1 == worst && $$2 ~ /^VDD/ { $$6 = "1.179600" } { print }' \
	    $(TOP_SIGNOFF_RUN)/ir/VDD.voltage.csv > $(BAD_REPORTS)/top_drop/ir/VDD.voltage.csv
	! cmp -s $(TOP_SIGNOFF_RUN)/ir/VDD.voltage.csv $(BAD_REPORTS)/top_drop/ir/VDD.voltage.csv
	! $(IR_REPORT) --lane $(LANE_POWER_RUN) --top $(BAD_REPORTS)/top_drop --out $(BAD_REPORTS)/top_drop.txt \
	    > $(BAD_REPORTS)/top_drop.log 2>&1
	grep 'power_report: ir: FAIL' $(BAD_REPORTS)/top_drop.log
	grep -E '^  pfb_top +VDD .* 1\.7000 +2\.1250 +1\.50 +OVER' $(BAD_REPORTS)/top_drop.txt

	$(call copy_run,$(LANE_POWER_RUN),$(BAD_REPORTS)/lane_voltage)
	head -n 20000 $(LANE_POWER_RUN)/ir/VSS.voltage.csv > $(BAD_REPORTS)/lane_voltage/ir/VSS.voltage.csv
	! $(IR_REPORT) --lane $(BAD_REPORTS)/lane_voltage --top $(TOP_SIGNOFF_RUN) --out $(BAD_REPORTS)/cut_short.txt \
	    2>&1 | tee $(BAD_REPORTS)/voltage_cut_short.log
	grep 'power_report: ir: .*VSS.voltage.csv: 19999 instances of the .* the file is incomplete' \
	    $(BAD_REPORTS)/voltage_cut_short.log
	rm $(BAD_REPORTS)/lane_voltage/ir/VSS.voltage.csv
	! $(IR_REPORT) --lane $(BAD_REPORTS)/lane_voltage --top $(TOP_SIGNOFF_RUN) --out $(BAD_REPORTS)/missing.txt \
	    2>&1 | tee $(BAD_REPORTS)/voltage_missing.log
	grep 'power_report: ir: .*No such file .*VSS.voltage.csv' $(BAD_REPORTS)/voltage_missing.log

	$(call copy_run,$(TOP_SIGNOFF_RUN),$(BAD_REPORTS)/dead_tap)
	box=$$(sed -n 's/^set ::so::sources \[list \[list "\([A-Za-z0-9]*\)" \[list "\([0-9-]*\)" "\([0-9-]*\)" "\([0-9-]*\)" "\([0-9-]*\)".*/\1 \2 \3 \4 \5/p' \
	    $(TOP_SIGNOFF_RUN)/ir/VDD.tcl); \
	test -n "$$box"; \
	awk -F, -v OFS=, -v box="$$box" 'BEGIN { split(box, b, " ") } \
	    function on(layer, x, y) { return layer == b[1] && x * 1000 >= b[2] && x * 1000 <= b[4] && y * 1000 >= b[3] && y * 1000 <= b[5] } \
	    NR > 1 && on($$1, $$2, $$3) != on($$4, $$5, $$6) { $$7 = "0.0" } { print }' \
	    $(TOP_SIGNOFF_RUN)/ir/VDD.current.csv > $(BAD_REPORTS)/dead_tap/ir/VDD.current.csv
	! cmp -s $(TOP_SIGNOFF_RUN)/ir/VDD.current.csv $(BAD_REPORTS)/dead_tap/ir/VDD.current.csv
	! $(TAPS_REPORT) --run $(BAD_REPORTS)/dead_tap --out $(BAD_REPORTS)/dead_tap.txt 2>&1 | tee $(BAD_REPORTS)/dead_tap.log
	grep 'power_report: taps: VDD: the taps carry .* the current file is incomplete or of another run' \
	    $(BAD_REPORTS)/dead_tap.log
	head -n 100000 $(TOP_SIGNOFF_RUN)/ir/VDD.current.csv > $(BAD_REPORTS)/dead_tap/ir/VDD.current.csv
	! $(TAPS_REPORT) --run $(BAD_REPORTS)/dead_tap --out $(BAD_REPORTS)/cut_short.txt 2>&1 | tee $(BAD_REPORTS)/tap_cut_short.log
	grep 'power_report: taps: .*VDD.current.csv: 99999 segments of the .* resistors' $(BAD_REPORTS)/tap_cut_short.log
	cp $(TOP_SIGNOFF_RUN)/ir/VDD.current.csv $(BAD_REPORTS)/dead_tap/ir/
	rm $(BAD_REPORTS)/dead_tap/ir/VDD.tcl
	! $(TAPS_REPORT) --run $(BAD_REPORTS)/dead_tap --out $(BAD_REPORTS)/missing.txt 2>&1 | tee $(BAD_REPORTS)/tap_missing.log
	grep 'power_report: taps: solver script of VDD: .*No such file' $(BAD_REPORTS)/tap_missing.log

	$(call copy_run,$(LANE_POWER_RUN),$(BAD_REPORTS)/strap)
	awk -F, -v OFS=, '!done && $$1 == "Metal5" && $$4 == "Metal5" { $$7 = "1.0e-02"; done = 1 } { print }' \
	    $(LANE_POWER_RUN)/ir/VDD.current.csv > $(BAD_REPORTS)/strap/ir/VDD.current.csv
	! cmp -s $(LANE_POWER_RUN)/ir/VDD.current.csv $(BAD_REPORTS)/strap/ir/VDD.current.csv
	! $(EM_REPORT) --run $(BAD_REPORTS)/strap --name pfb_lane --cell-lef $(LANE_EM_LEFS) --out $(BAD_REPORTS)/strap.txt \
	    > $(BAD_REPORTS)/strap.log 2>&1
	grep 'power_report: em: FAIL' $(BAD_REPORTS)/strap.log
	grep -E '^  Metal5 .* OVER' $(BAD_REPORTS)/strap.txt
	head -n 40000 $(LANE_POWER_RUN)/ir/VSS.current.csv > $(BAD_REPORTS)/strap/ir/VSS.current.csv
	! $(EM_REPORT) --run $(BAD_REPORTS)/strap --name pfb_lane --cell-lef $(LANE_EM_LEFS) --out $(BAD_REPORTS)/cut_short.txt \
	    2>&1 | tee $(BAD_REPORTS)/current_cut_short.log
	grep 'power_report: em: .*VSS.current.csv: 39999 segments of the .* resistors' $(BAD_REPORTS)/current_cut_short.log
	rm $(BAD_REPORTS)/strap/ir/VSS.log
	! $(EM_REPORT) --run $(BAD_REPORTS)/strap --name pfb_lane --cell-lef $(LANE_EM_LEFS) --out $(BAD_REPORTS)/missing.txt \
	    2>&1 | tee $(BAD_REPORTS)/current_missing.log
	grep 'power_report: em: solver log of VSS: .*No such file' $(BAD_REPORTS)/current_missing.log

	mkdir -p $(BAD_REPORTS)/stale_gds/build
	printf '%s\n' 'DESIGN stale ;' > $(BAD_REPORTS)/stale_gds/build/6_final.def
	printf '%s\n' 'stale' > $(BAD_REPORTS)/stale_gds/build/6_final.gds
	sha256sum /dev/null | sed 's| .*|  6_final.def|' > $(BAD_REPORTS)/stale_gds/build/gds.hash
	! $(MAKE) --no-print-directory BUILD=$(BAD_REPORTS)/stale_gds/build VIEWS_OUT=$(BAD_REPORTS)/stale_gds \
	    $(BAD_REPORTS)/stale_gds/pfb_lane/pfb_lane.gds 2>&1 | tee $(BAD_REPORTS)/stale_gds.log
	grep 'views: .*6_final.gds was not merged from the present 6_final.def' $(BAD_REPORTS)/stale_gds.log
	sha256sum $(BAD_REPORTS)/stale_gds/build/6_final.def > $(BAD_REPORTS)/stale_gds/build/gds.hash
	$(MAKE) --no-print-directory BUILD=$(BAD_REPORTS)/stale_gds/build VIEWS_OUT=$(BAD_REPORTS)/stale_gds \
	    $(BAD_REPORTS)/stale_gds/pfb_lane/pfb_lane.gds
	cmp $(BAD_REPORTS)/stale_gds/build/6_final.gds $(BAD_REPORTS)/stale_gds/pfb_lane/pfb_lane.gds

	printf '%s\n' 'VERSION 5.8 ;' 'END LIBRARY' > $(BAD_REPORTS)/no_header.lef
	! ( $(call check_header,$(BAD_REPORTS)/no_header.lef) ) | tee $(BAD_REPORTS)/no_header.log
	grep 'lacks the header' $(BAD_REPORTS)/no_header.log
	printf '%s\n' '# $(VIEW_HEADER)' 'VERSION 5.8 ;' 'END LIBRARY' > $(BAD_REPORTS)/header.lef
	$(call check_header,$(BAD_REPORTS)/header.lef)

# -----------------------------------------------------------------------------
# View check
# -----------------------------------------------------------------------------
# Each level, grade, mode and corner is timed in a plain timer session that
# reads the hand-off views alone: netlist, parasitics, SDC, the lane's timing
# view at the top, and the platform's and kit's Liberty. Its worst setup and
# hold slack must lie within 5 ps of sign-off's run of the same grade. Every
# session runs, and the comparison fails where one gave no figure.

VIEWS_CHECK_OUT := build/views_check
VIEWS_CHECK      = sta -no_init -no_splash -threads $(THREADS) -exit flow/common/views_check.tcl
VIEWS_COMPARE    = python3 scripts/views_compare.py --tolerance-ps 5 --corners $(HANDOFF_CORNERS)
VIEWS_CHECKED   := $(foreach level,pfb_lane pfb_top,$(foreach grade,$(HANDOFF_GRADES),$(level)_$(grade)))

SIGNOFF_RUN_pfb_lane_115 ?= build/signoff/pfb_lane
SIGNOFF_RUN_pfb_lane_130 ?= build/signoff/pfb_lane_130
SIGNOFF_RUN_pfb_top_115  ?= build/signoff/pfb_top
SIGNOFF_RUN_pfb_top_130  ?= build/signoff/pfb_top_130

# Level, grade, mode, corner, and the environment of a session
view_check_env = LEVEL=$(1) MODE=$(3) CORNER=$(4) NETLIST=$(VIEWS_OUT)/$(1)/$(1).v \
                 SPEF=$(VIEWS_OUT)/$(1)/$(1)_$(4).spef SDC=$(VIEWS_OUT)/$(1)/$(1)_$(2)_$(4).$(3).sdc \
                 $(if $(filter pfb_top,$(1)),MACROS='$(TOP_MACROS)' BLOCK_LIBS=$(LANE_VIEWS_OUT)/pfb_lane_$(2)_$(4).lib,MACROS='$(MACROS)')

define view_check
$(VIEWS_CHECK_OUT)/$(1)_$(2)/$(3)_$(4).txt: $(VIEWS_OUT)/$(1)/$(1).v $(VIEWS_OUT)/$(1)/$(1)_$(4).spef \
        $(VIEWS_OUT)/$(1)/$(1)_$(2)_$(4).$(3).sdc $(if $(filter pfb_top,$(1)),$(LANE_VIEWS_OUT)/pfb_lane_$(2)_$(4).lib) FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	$(call view_check_env,$(1),$(2),$(3),$(4)) RESULT=$$@ $(VIEWS_CHECK) > $$(basename $$@).log 2>&1 || \
	    echo "views check: session failed, see $$(basename $$@).log"
	@grep -E '^(views check|Error)' $$(basename $$@).log || true
endef

$(foreach level,pfb_lane pfb_top,$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_check,$(level),$(grade),$(mode),$(corner)))))))

.PHONY: check-views test-check-views

check-views: $(foreach checked,$(VIEWS_CHECKED),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                 $(VIEWS_CHECK_OUT)/$(checked)/$(mode)_$(corner).txt)))
	@failed=0; \
	for checked in $(VIEWS_CHECKED); do \
	    case $$checked in \
	        pfb_lane_115) run=$(SIGNOFF_RUN_pfb_lane_115) ;; pfb_lane_130) run=$(SIGNOFF_RUN_pfb_lane_130) ;; \
	        pfb_top_115)  run=$(SIGNOFF_RUN_pfb_top_115)  ;; pfb_top_130)  run=$(SIGNOFF_RUN_pfb_top_130)  ;; \
	    esac; \
	    $(VIEWS_COMPARE) --modes $(HANDOFF_MODES) --run $$run --results $(VIEWS_CHECK_OUT)/$$checked \
	        --label $$checked --out $(VIEWS_CHECK_OUT)/$$checked/compare.txt || failed=1; \
	done; \
	exit $$failed

# The check must fail on a hand-off SDC that sources a file, here one that is
# missing, and the comparison on a result that lacks a figure. The SDC writer
# must refuse constraints that source any other file than sign-off's sdc.tcl.
VIEWS_CHECK_TEST := $(VIEWS_CHECK_OUT)/test
BAD_SDC          := $(VIEWS_CHECK_TEST)/pfb_lane_115_slow.func.sdc

test-check-views: $(LANE_VIEWS_OUT)/pfb_lane.v $(LANE_VIEWS_OUT)/pfb_lane_slow.spef $(LANE_VIEWS_OUT)/pfb_lane_115_slow.func.sdc
	rm -rf $(VIEWS_CHECK_TEST)
	mkdir -p $(VIEWS_CHECK_TEST)/pfb_lane_115
	sed '0,/^set clk_arrival_late /s|^set clk_arrival_late |source $(VIEWS_CHECK_TEST)/missing/arrival.tcl\n&|' \
	    $(LANE_VIEWS_OUT)/pfb_lane_115_slow.func.sdc > $(BAD_SDC)
	grep -n '^source ' $(BAD_SDC)
	! $(call view_check_env,pfb_lane,115,func,slow) SDC=$(BAD_SDC) RESULT=$(VIEWS_CHECK_TEST)/pfb_lane_115/func_slow.txt \
	    $(VIEWS_CHECK) > $(VIEWS_CHECK_TEST)/pfb_lane_115/func_slow.log 2>&1
	grep 'pfb_lane_115_slow.func.sdc:[0-9]* sources a file: source .*/missing/arrival.tcl' \
	    $(VIEWS_CHECK_TEST)/pfb_lane_115/func_slow.log
	! $(VIEWS_COMPARE) --modes func --run $(SIGNOFF_RUN_pfb_lane_115) --results $(VIEWS_CHECK_TEST)/pfb_lane_115 \
	    --label pfb_lane_115 > $(VIEWS_CHECK_TEST)/compare.log
	grep 'func slow setup: no hand-off figure' $(VIEWS_CHECK_TEST)/compare.log
	grep 'views_compare: FAIL' $(VIEWS_CHECK_TEST)/compare.log
	sed 's|^source /opt/signoff/sdc.tcl$$|&\nsource constraints/pfb_lane.shift.sdc|' constraints/pfb_lane.func.sdc \
	    > $(VIEWS_CHECK_TEST)/sources_other.sdc
	! $(HANDOFF_SDC) --sdc $(VIEWS_CHECK_TEST)/sources_other.sdc --period $(PERIOD_115) \
	    --arrivals $(VIEWS_WORK)/pfb_lane/arrival_115_slow_func.txt --out $(VIEWS_CHECK_TEST)/pfb_lane_115_slow.other.sdc \
	    2> $(VIEWS_CHECK_TEST)/sources_other.log
	grep "output still holds 'source'" $(VIEWS_CHECK_TEST)/sources_other.log
	! test -e $(VIEWS_CHECK_TEST)/pfb_lane_115_slow.other.sdc

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
# Miters of a unit, or of the whole lane, against a copy that holds one
# change, for changes that no test at the ports can show. Every sby task
# UNIT-TASK writes its log to build/formal/UNIT-TASK.log, and the aggregate
# targets judge the logs: a proof must end in DONE (PASS) and its failing
# check, on a real difference or without an assumption that the proof needs,
# in DONE (FAIL). The sby runs are independent and run side by side, at most
# MUTANT_JOBS at a time, whatever -j the caller gives. Evidence targets run
# the testbenches and bounded checks, which are not proofs.

MUTANT_JOBS   := 4
OPEN_LIMIT    ?= 1200
FORMAL_OUT    := build/formal
FORMAL_COPIES := $(FORMAL_OUT)/mutants
MUTATE        := python3 tests/formal/mutate.py
MUTANT_RTL    := tests/formal/mutate.py $(sort $(wildcard rtl/*/*.sv))
LANE_MITER    := tests/formal/lane_miter.sh tests/formal/clock_gate_cell.v tests/formal/lane_boxes.v \
                 tests/formal/lane_view.sv tests/formal/lane_check_unit.sv designs/pfb_lane.json

# Closed proofs and their failing checks
TOP_PROOFS  := register_commit-proof commit_reset-proof read_done-proof pairing-proof reorder-proof \
               slot_cut-proof fanout_valid-prove fanout_report-proof energy_words-proof
TOP_TESTS   := register_commit-slack_short commit_reset-ring_early commit_reset-clock_stopped \
               read_done-scan_bypass pairing-gate_shut reorder-words_swapped slot_cut-gate_off fanout_valid-test \
               fanout_report-reset_one_edge fanout_report-gate_shut energy_words-words_always

# Row writes that the ports cannot reach: the 32-cycle bound with the
# filter disabled, rewrites at the completion edge (review rows ER-2, ER-3),
# an uncorrectable golden word and a core reset. The failing checks take
# release 1.3's lines, a shorter bound or a removed mask or reset.
ROW_PROOFS := row_write-bound row_write-rewrite row_write-uncorrectable row_write-reset
ROW_TESTS  := row_write-bound_short row_write-bound_release row_write-rewrite_release \
              row_write-flag_release row_write-bad_written row_write-go_unreset
TOP_PROOFS += $(ROW_PROOFS)
TOP_TESTS  += $(ROW_TESTS)
LANE_PROOFS := lane_equiv-read_issued lane_equiv-read_issued_any_release lane_equiv-check_active \
               lane_unit-read_issued lane_unit-check_active
LANE_TESTS  := lane_equiv-read_issued_scan lane_unit-check_stopped lane_unit-free_read lane_unit-free_release

# Proofs that do not close, each stopped after OPEN_LIMIT seconds
ENERGY_WINDOWS := $(addprefix energy_taint_property-window,0 1 2 3 4 5 6 7)
OPEN_PROOFS    := lane_helped-product_valid lane_helped-pipe_gate energy_taint_property-prove \
                  $(ENERGY_WINDOWS) energy_taint-prove

# Earlier attempts on the open lane changes, run one at a time under the same
# limit: scorr and PDR, BMC, and k-induction with the register invariants
OPEN_ATTEMPTS := lane_equiv-product_valid lane_equiv-pipe_gate lane_equiv-check_stopped \
                 lane_equiv-product_valid_bmc lane_equiv-pipe_gate_bmc lane_helped-product_valid_kind \
                 lane_helped-pipe_gate_kind lane_helped-product_valid_short lane_helped-pipe_gate_short

# The lane-level proofs take six to eight minutes each, the rest fit in CI
CI_PROOFS := $(TOP_PROOFS) lane_unit-read_issued lane_unit-check_active
CI_TESTS  := $(TOP_TESTS) lane_unit-check_stopped lane_unit-free_read lane_unit-free_release

formal_logs = $(addprefix $(FORMAL_OUT)/,$(addsuffix .log,$(1)))

# runs, status that each log must end in, word for one that does
define judge_logs
	failed=0; for run in $(1); do \
	    if grep -q '$(2)' $(FORMAL_OUT)/$$run.log; then echo "$@: $$run $(3)"; \
	    else echo "$@: $$run did not end in $(2):" \
	        "$$(grep -o 'DONE (.*' $(FORMAL_OUT)/$$run.log || echo 'stopped without a status')"; \
	        failed=1; fi; done; exit $$failed
endef

.PHONY: proof-row-write proof-mutants test-proof-mutants proof-mutants-open ci-proofs mutant-evidence test-mutant-evidence \
        check-fanout-cone test-check-fanout-cone formal-energy-taint-windows bound-checks test-bound-checks

proof-row-write:
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(call formal_logs,$(ROW_PROOFS) $(ROW_TESTS))
	$(call judge_logs,$(ROW_PROOFS),DONE (PASS, rc=0),closed)
	$(call judge_logs,$(ROW_TESTS),DONE (FAIL, rc=2),failed)

proof-mutants: check-fanout-cone
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(call formal_logs,$(LANE_PROOFS) $(TOP_PROOFS))
	$(call judge_logs,$(LANE_PROOFS) $(TOP_PROOFS),DONE (PASS, rc=0),closed)

test-proof-mutants: test-check-fanout-cone
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(call formal_logs,$(LANE_TESTS) $(TOP_TESTS))
	$(call judge_logs,$(LANE_TESTS) $(TOP_TESTS),DONE (FAIL, rc=2),failed)

proof-mutants-open:
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(call formal_logs,$(OPEN_PROOFS))
	$(call judge_logs,$(OPEN_PROOFS),DONE (PASS, rc=0),closed)

ci-proofs: check-fanout-cone test-check-fanout-cone
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(call formal_logs,$(CI_PROOFS) $(CI_TESTS))
	$(call judge_logs,$(CI_PROOFS),DONE (PASS, rc=0),closed)
	$(call judge_logs,$(CI_TESTS),DONE (FAIL, rc=2),failed)

formal-energy-taint-windows:
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(call formal_logs,$(ENERGY_WINDOWS))
	$(call judge_logs,$(ENERGY_WINDOWS),DONE (PASS, rc=0),closed)

# One task on its own, judged as above: make formal-UNIT-TASK
FAILING_TASKS := $(TOP_TESTS) $(LANE_TESTS) energy_taint_property-test

formal-%: $(FORMAL_OUT)/%.log
	$(call judge_logs,$*,$(if $(filter $*,$(FAILING_TASKS)),DONE (FAIL, rc=2),DONE (PASS, rc=0)),ended as it must)

# One sby task. A log is written only when sby has finished or was stopped,
# and the aggregate targets judge its last status.
$(FORMAL_OUT)/%.log: FORCE
	@mkdir -p $(FORMAL_OUT)
	cd tests/formal && $(if $(filter $*,$(OPEN_PROOFS) $(OPEN_ATTEMPTS)),timeout -s INT -k 60 $(OPEN_LIMIT)) \
	    sby -f -d $(CURDIR)/$(FORMAL_OUT)/$* $(word 1,$(subst -, ,$*)).sby $(word 2,$(subst -, ,$*)) \
	    > $(CURDIR)/$@.new 2>&1 || true
	mv $@.new $@

# Changed copies
# Renamed units for the top proofs, and copies of rtl/ for the others
UNIT_CHANGES := commit_first_high read_done_unreset primary_gate_open primary_gate_shut slot_active_late \
                slot_active_off line_cut mac_cut report_middle_open report_middle_shut
COPY_fanout_valid       := fanout_lane0_valid
COPY_fanout_test        := fanout_abort_falling
COPY_energy_probe       := energy_taint_probe
COPY_energy_probe_test  := energy_taint_probe,energy_snapshot_untainted
COPY_energy_taint       := energy_output_taint
COPY_evidence/design    := none

$(FORMAL_COPIES)/done: $(MUTANT_RTL)
	rm -rf $(FORMAL_COPIES)
	for change in $(UNIT_CHANGES); do $(MUTATE) $$change --out $(FORMAL_COPIES); done
	touch $@

$(FORMAL_OUT)/%/copy.done: $(MUTANT_RTL)
	$(MUTATE) $(or $(COPY_$*),$*) --copy --out $(FORMAL_OUT)/$*
	touch $@

$(call formal_logs,register_commit-proof register_commit-slack_short commit_reset-proof commit_reset-ring_early \
    commit_reset-clock_stopped read_done-proof read_done-scan_bypass pairing-proof pairing-gate_shut \
    reorder-proof reorder-words_swapped slot_cut-proof slot_cut-gate_off fanout_report-proof \
    fanout_report-reset_one_edge fanout_report-gate_shut): $(FORMAL_COPIES)/done
$(FORMAL_OUT)/fanout_valid-prove.log: $(FORMAL_OUT)/fanout_valid/copy.done
$(FORMAL_OUT)/fanout_valid-test.log: $(FORMAL_OUT)/fanout_test/copy.done
$(FORMAL_OUT)/energy_taint_property-test.log: $(FORMAL_OUT)/energy_probe_test/copy.done
$(call formal_logs,energy_taint_property-prove energy_taint_property-fast $(ENERGY_WINDOWS)): \
    $(FORMAL_OUT)/energy_probe/copy.done
$(FORMAL_OUT)/energy_taint-prove.log: $(FORMAL_OUT)/energy_taint/copy.done

LANE_COPIES := read_issued check_active check_stopped product_valid pipe_gate
COPY_DIRS   := $(LANE_COPIES) fanout_valid fanout_test energy_probe energy_probe_test energy_taint evidence/design

# Copies and miters stay once built, as several runs read each
.SECONDARY: $(foreach copy,$(COPY_DIRS),$(FORMAL_OUT)/$(copy)/copy.done) \
            $(foreach copy,$(LANE_COPIES),$(FORMAL_OUT)/$(copy)/miter.il $(FORMAL_OUT)/$(copy)/unit.il \
                $(FORMAL_OUT)/$(copy)/registers.il $(FORMAL_OUT)/$(copy)/lane_helped_proof.sv)

# Lane miters
# Design and copy flattened, with the SRAMs shared as ports: miter.il for
# the lane, unit.il for one unit, registers.il with every register exposed
lane_top = $(if $(filter read_issued pipe_gate,$(1)),pfb_lane,pfb_lane_view)

$(FORMAL_OUT)/%/miter.il: $(FORMAL_OUT)/%/copy.done $(LANE_MITER) $(LANE_RTL)
	tests/formal/lane_miter.sh $(FORMAL_OUT)/$* $(call lane_top,$*) $@

$(FORMAL_OUT)/read_issued/unit.il: $(FORMAL_OUT)/read_issued/copy.done $(LANE_MITER) $(LANE_RTL)
	tests/formal/lane_miter.sh $(FORMAL_OUT)/read_issued pfb_delay_line $@ -GMUTANT=1

$(FORMAL_OUT)/%/unit.il: $(FORMAL_OUT)/%/copy.done $(LANE_MITER) $(LANE_RTL)
	tests/formal/lane_miter.sh $(FORMAL_OUT)/$* pfb_check_unit $@

$(FORMAL_OUT)/%/registers.il: $(FORMAL_OUT)/%/copy.done $(LANE_MITER) $(LANE_RTL)
	tests/formal/lane_miter.sh $(FORMAL_OUT)/$* $(call lane_top,$*) $@ "" registers

# Every register of both copies asserted equal, and those that the change may
# leave different only while the lane reads them
$(FORMAL_OUT)/%/lane_helped_proof.sv: $(FORMAL_OUT)/%/registers.il tests/formal/make_lane_helpers.py
	python3 tests/formal/make_lane_helpers.py $< $* $@

$(call formal_logs,lane_equiv-read_issued lane_equiv-read_issued_any_release lane_equiv-read_issued_scan): \
    $(FORMAL_OUT)/read_issued/miter.il
$(FORMAL_OUT)/lane_equiv-check_active.log: $(FORMAL_OUT)/check_active/miter.il
$(FORMAL_OUT)/lane_equiv-check_stopped.log: $(FORMAL_OUT)/check_stopped/miter.il
$(call formal_logs,lane_equiv-product_valid lane_equiv-product_valid_bmc): $(FORMAL_OUT)/product_valid/miter.il
$(call formal_logs,lane_equiv-pipe_gate lane_equiv-pipe_gate_bmc): $(FORMAL_OUT)/pipe_gate/miter.il
$(call formal_logs,lane_unit-read_issued lane_unit-free_read lane_unit-free_release): $(FORMAL_OUT)/read_issued/unit.il
$(FORMAL_OUT)/lane_unit-check_active.log: $(FORMAL_OUT)/check_active/unit.il
$(FORMAL_OUT)/lane_unit-check_stopped.log: $(FORMAL_OUT)/check_stopped/unit.il
$(call formal_logs,lane_helped-product_valid lane_helped-product_valid_kind lane_helped-product_valid_short): \
    $(FORMAL_OUT)/product_valid/lane_helped_proof.sv
$(call formal_logs,lane_helped-pipe_gate lane_helped-pipe_gate_kind lane_helped-pipe_gate_short): \
    $(FORMAL_OUT)/pipe_gate/lane_helped_proof.sv

# Fan-out cone
# The changed register of fanout_valid reaches only these outputs, so the
# miter leaves the others, such as the energy report words, to this check.
# The register stage0_valid reaches more, which the check must see.
FANOUT_CONE = yosys -p 'script $(1)' | grep '^pfb_sample_fanout/' | sort

check-fanout-cone:
	@mkdir -p $(FORMAL_OUT)
	$(call FANOUT_CONE,tests/formal/fanout_cone.ys) > $(FORMAL_OUT)/fanout_cone.txt
	cat $(FORMAL_OUT)/fanout_cone.txt
	printf '%s\n' pfb_sample_fanout/wr_addr pfb_sample_fanout/wr_data pfb_sample_fanout/wr_valid \
	    | cmp - $(FORMAL_OUT)/fanout_cone.txt

test-check-fanout-cone:
	@mkdir -p $(FORMAL_OUT)
	sed 's/w:lane0_delay2_valid/w:stage0_valid/' tests/formal/fanout_cone.ys > $(FORMAL_OUT)/fanout_cone_stage0.ys
	$(call FANOUT_CONE,$(FORMAL_OUT)/fanout_cone_stage0.ys) > $(FORMAL_OUT)/fanout_cone_stage0.txt
	grep -q 'pfb_sample_fanout/group_count' $(FORMAL_OUT)/fanout_cone_stage0.txt

# Evidence
# Side-by-side runs of every testbench run, with every output compared in
# every cycle. The lane's chk_data is compared only beside chk_valid for the
# changes that touch it in the cycles where it is undefined.
EVIDENCE_OUT  := $(FORMAL_OUT)/evidence
SHADOW_LANE   := pipe_gate read_issued product_valid check_active
SHADOW_MASKED := product_valid check_active
SHADOW_TOP    := primary_gate_open slot_active_late
BOUND_CHECKS  := $(abspath tests/formal/delay_line_reads.sv tests/formal/energy_taint_check.sv)
BENCH_COPY     = MODELS='$(MODELS)' tests/formal/bench_copy.sh

EVIDENCE      := $(addprefix $(EVIDENCE_OUT)/lane_,$(addsuffix .txt,$(SHADOW_LANE))) \
                 $(addprefix $(EVIDENCE_OUT)/top_,$(addsuffix .txt,$(SHADOW_TOP))) \
                 $(EVIDENCE_OUT)/bound.txt $(FORMAL_OUT)/energy_taint_property-fast.log
TEST_EVIDENCE := $(EVIDENCE_OUT)/lane_check_stopped.fail $(EVIDENCE_OUT)/top_primary_gate_shut.fail \
                 $(EVIDENCE_OUT)/bound_forget.fail $(FORMAL_OUT)/energy_taint_property-test.log

mutant-evidence:
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(EVIDENCE)
	$(call judge_logs,energy_taint_property-fast,DONE (PASS, rc=0),holds to its bound)

test-mutant-evidence:
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(TEST_EVIDENCE)
	$(call judge_logs,energy_taint_property-test,DONE (FAIL, rc=2),failed)

$(EVIDENCE_OUT)/lane_%.txt: FORCE
	@mkdir -p $(EVIDENCE_OUT)
	MASK=$(if $(filter $*,$(SHADOW_MASKED)),mask_checksums) MODELS='$(MODELS)' \
	    tests/formal/side_by_side.sh lane $* $(EVIDENCE_OUT)/lane_$* > $@.new
	mv $@.new $@

$(EVIDENCE_OUT)/top_%.txt: FORCE
	@mkdir -p $(EVIDENCE_OUT)
	MODELS='$(MODELS)' tests/formal/side_by_side.sh top $* $(EVIDENCE_OUT)/top_$* > $@.new
	mv $@.new $@

$(EVIDENCE_OUT)/lane_check_stopped.fail: FORCE
	@mkdir -p $(EVIDENCE_OUT)
	! MODELS='$(MODELS)' tests/formal/side_by_side.sh lane check_stopped $(EVIDENCE_OUT)/lane_check_stopped > $@
	grep -q 'FAIL SHADOW ERROR' $@

$(EVIDENCE_OUT)/top_primary_gate_shut.fail: FORCE
	@mkdir -p $(EVIDENCE_OUT)
	! MODELS='$(MODELS)' tests/formal/side_by_side.sh top primary_gate_shut $(EVIDENCE_OUT)/top_primary_gate_shut \
	    "+test=workload" > $@
	grep -q 'FAIL SHADOW ERROR' $@

# Checkers bound into the design over every top testbench run: no delay line
# reads address 0 before its write since the lane reset, and no energy
# judgement starts while output_taint is set. The failing check ignores the
# writes.
$(EVIDENCE_OUT)/bound.txt: $(EVIDENCE_OUT)/design/copy.done FORCE
	EXTRA="$(BOUND_CHECKS)" $(BENCH_COPY) top $(EVIDENCE_OUT)/design $(EVIDENCE_OUT)/bound > $@.new
	mv $@.new $@

$(EVIDENCE_OUT)/bound_forget.fail: $(EVIDENCE_OUT)/design/copy.done FORCE
	! EXTRA="$(BOUND_CHECKS)" DEFINES=+define+DELAY_LINE_READS_FORGET $(BENCH_COPY) top $(EVIDENCE_OUT)/design \
	    $(EVIDENCE_OUT)/bound_forget "+test=workload" > $@
	grep -q 'FAIL .*address 0 read before it was written' $@

bound-checks: $(EVIDENCE_OUT)/bound.txt
test-bound-checks: $(EVIDENCE_OUT)/bound_forget.fail

# -----------------------------------------------------------------------------
# Top testbench over clock ratios
# -----------------------------------------------------------------------------
# Every run of the top's bench at core periods from 7.0 to 9.0 ns and at those
# of run 53 with ring_clk at 50 ns, and at both grades' periods with ring_clk
# at 45 and 55 ns. This is not part of make signoff or CI.

SWEEP_OUT     := build/bench_sweep
SWEEP_JOBS    := 6
SWEEP_CORE    := 7.0 7.1 7.2 7.3 7.4 7.5 7.6 7.7 7.8 7.9 8.0 8.1 8.2 8.3 8.4 8.5 8.6 8.7 8.8 8.9 9.0 \
                 8.695 7.692 7.55 7.519 7.45 7.407 7.143
SWEEP_POINTS  := $(addsuffix :50,$(SWEEP_CORE)) 8.695:45 8.695:55 7.692:45 7.692:55

.PHONY: bench-sweep-top

bench-sweep-top:
	JOBS=$(SWEEP_JOBS) MODELS='$(MODELS)' tests/bench_sweep.sh $(SWEEP_OUT) $(SWEEP_POINTS)
