SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow

# GRADE
# GRADE=1250 builds the 1.25 GHz grade in a work folder of its own, from the
# source set that make g1250-src assembles, with its own constraints and
# synthesis period, and the views and checks take its database. Without it
# every target builds the release.
GRADE ?=
ifeq ($(GRADE),)
SDC       ?= constraints/rtu_func.sdc
WORK    := $(CURDIR)/build/flow
FINAL     ?= 8_swap
VIEWS     := $(CURDIR)/build/views
STAGE_FLOOR_PS    := 533
STAGE_PLANNING_PS := 775
else ifeq ($(GRADE),1250)
SDC       ?= constraints/rtu_1250_func.sdc
WORK    := $(CURDIR)/build/flow_1250
FINAL     ?= 8_swap
VIEWS     := $(CURDIR)/build/views_1250
STAGE_FLOOR_PS    := 480
STAGE_PLANNING_PS := 685
else
$(error GRADE must be empty or 1250)
endif
RESULTS := $(WORK)/results/asap7/rtu/base
REPORTS := $(WORK)/reports/asap7/rtu/base
STAMPS  := $(WORK)/stamps

# ORFS SETTINGS
# DONT_USE_CELLS must be given here because the platform overwrites it. It
# drops the platform's bar on SDF* (the scan swap needs them) and ICG* (the
# RTL instantiates them), and adds DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
CORES    := 8
ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(CORES) DONT_USE_CELLS='$(DONT_USE)' \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) SDC_FILE=$(CURDIR)/$(SDC) $(GRADE_ORFS)

# Tool versions and the installed flow scripts count as inputs of every stage.
TOOLS := $(shell { openroad -version; yosys -V; \
	cat $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.mk \
	    $(FLOW_HOME)/platforms/asap7/config.mk; } 2>&1 | sha256sum | cut -c1-64)

# STAGE INPUTS
# Synthesis takes its clock period from flow/synth.mk, so the constraints
# enter at the floorplan. Every stage from there on reads them as committed,
# not as ORFS writes them back, because the patterns must also match the
# scan flops, clones and lockup latch that the flow creates.
RTL            := $(sort $(wildcard rtl/*.sv))
G1250_SRC      := build/g1250/src
ifeq ($(GRADE),1250)
RTL            := $(addprefix $(G1250_SRC)/,$(RTL))
GRADE_ORFS      = VERILOG_FILES="$(addprefix $(CURDIR)/,$(RTL))" ABC_CLOCK_PERIOD_IN_PS=800 \
	POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/place_post_1250.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/pre_grt_1250.tcl
# SYNTH_SOURCES= on the command line takes build/g1250/src as it stands. A
# caller that reads the assembled sources while the flow runs (CI) needs it,
# because g1250-src removes and writes them again.
SYNTH_SOURCES  := g1250-src
endif
SYNTH_IN       := flow/config.mk flow/synth.mk flow/scan_swap.tcl $(RTL)
COMMON         := flow/config.mk flow/rc.tcl flow/netlist.tcl $(SDC)
FLOORPLAN_IN   := $(COMMON) flow/floorplan.mk flow/pins.tcl \
	flow/macros.tcl flow/fences.tcl flow/pdn.tcl
PLACE_IN       := $(COMMON) flow/place.mk flow/place_post.tcl flow/clone.tcl flow/scan_stitch.tcl flow/spares.tcl \
	flow/place_repair.tcl flow/clone_report.tcl flow/place_done.tcl flow/supplies.tcl
ifeq ($(GRADE),1250)
PLACE_IN       += flow/place_post_1250.tcl flow/clone_mend.tcl
endif
CTS_IN         := $(COMMON) flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/corner_report.tcl flow/hold_mend.tcl
GRT_IN         := $(COMMON) flow/route.mk flow/pre_grt.tcl flow/post_grt.tcl flow/corner_report.tcl
ifeq ($(GRADE),1250)
GRT_IN         += flow/pre_grt_1250.tcl
endif
ROUTE_IN       := $(COMMON) flow/route.mk
FINISH_IN      := $(COMMON) flow/finish.mk flow/final_corners.tcl flow/corner_report.tcl
ECO_IN         := $(COMMON) flow/cts.mk flow/finish.mk flow/eco.tcl flow/eco_neighbours.tcl flow/eco_extract.tcl flow/supplies.tcl flow/hold_mend.tcl \
	flow/corner_report.tcl
SWAP_IN        := $(COMMON) flow/cts.mk flow/finish.mk flow/swap.tcl flow/eco_extract.tcl
ECO1_IN        := $(COMMON) constraints/rtu_shift.sdc flow/cts.mk flow/finish.mk flow/eco_extract.tcl $(sort $(wildcard flow/eco1*.tcl))
SYNTH_OUT      := 1_2_yosys.v 1_synth.odb
FLOORPLAN_OUT  := 2_floorplan.odb 2_floorplan.sdc
PLACE_OUT      := 3_place.odb 3_place.sdc
CTS_OUT        := 4_cts.odb 4_cts.sdc
GRT_OUT        := 5_1_grt.odb 5_1_grt.sdc
ROUTE_OUT      := 5_route.odb 5_route.sdc
FINISH_OUT     := 6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds
ECO_OUT        := 7_eco.odb 7_eco.def 7_eco.v 7_eco.spef 7_eco.gds
SWAP_OUT       := 8_swap.odb 8_swap.def 8_swap.v 8_swap.spef 8_swap.gds
ECO1_OUT       := 9_eco1.odb 9_eco1.def 9_eco1.v 9_eco1.spef 9_eco1.gds

# From the tree on, ORFS writes the constraints back with every reference pin
# that at_mean_arrival chose. Each stage instead gets the committed file with
# the tree marked as built, so the port budgets follow the tree as it is then.
built_sdc = { echo 'set ::clock_tree_built 1'; cat $(SDC); } > $(RESULTS)/$(1)

# The stage check runs its shell without -e, so that a stage whose previous
# results are missing is reported as one that would run and does not stop
# make.
ifneq ($(STAGE_CHECK),)
.SHELLFLAGS := -o pipefail -c
endif

# A stage runs only when the hash of its inputs (files, settings, tools and
# the previous stage's result) differs from its stamp, because build/ is a
# cache shared between checkouts and file dates mean nothing there.
# STAGE_CHECK=1 only prints whether each stage would be kept, and runs
# none. A stage after one that would run is judged on that stage's present
# results, which the run would replace.
# $(1) stage, $(2) project inputs, $(3) previous results, $(4) own results,
# $(5) ORFS targets, $(6) and $(7) commands to run before and after them
define stage
	@mkdir -p $(STAMPS) $(RESULTS)
	@key=$$( { echo "$(CORES) $(DONT_USE) $(SDC) $(TOOLS)"; sha256sum $(2); \
	          cd $(RESULTS) && sha256sum /dev/null $(3); } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$key" ] && \
	   (cd $(RESULTS) && ls $(4) >/dev/null 2>&1); then \
	  echo "$(1): inputs unchanged, stage kept"; \
	elif [ -n "$(STAGE_CHECK)" ]; then \
	  echo "$(1): inputs changed, stage would run"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(if $(6),$(6);) \
	  $(ORFS) $(5); \
	  $(if $(7),$(7);) \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$key > $(STAMPS)/$(1); \
	fi
endef

# STAGES
.PHONY: synth floorplan place
# ORFS writes ABC's target into clock_period.txt only when the file is
# missing, so a rerun removes it first and a changed target takes effect.
synth: $(SYNTH_SOURCES)
	$(call stage,synth,$(SYNTH_IN),,$(SYNTH_OUT),do-yosys-canonicalize do-yosys do-1_synth,rm -f $(RESULTS)/clock_period.txt)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_IN),$(SYNTH_OUT),$(FLOORPLAN_OUT),do-floorplan,\
	  cp $(SDC) $(RESULTS)/1_synth.sdc,cp $(SDC) $(RESULTS)/2_floorplan.sdc)

place: floorplan
	$(call stage,place,$(PLACE_IN),$(FLOORPLAN_OUT),$(PLACE_OUT),do-place)

# The stages after placement run on a fixed thread count whatever the
# machine, and the count enters their keys, so that a run repeats exactly.
# The tree and global route take ten. Detailed routing, the finish and the
# ECO (whose incremental route walks the whole die again) take fourteen: the
# router's parallel passes are most of a run, and its memory grows with the
# routed design rather than with the threads. The grade's take twelve, which
# leaves three cores for work beside its route. Placement keeps the count
# that CI uses.
cts grt: private CORES := 10
route finish eco swap: private CORES := $(if $(GRADE),12,14)
eco1: private CORES := 8

.PHONY: cts grt route finish eco swap
cts: place
	$(call stage,cts,$(CTS_IN),$(PLACE_OUT),$(CTS_OUT),do-cts,,$(call built_sdc,4_cts.sdc))

grt: cts
	$(call stage,grt,$(GRT_IN),$(CTS_OUT),$(GRT_OUT),do-5_1_grt,,$(call built_sdc,5_1_grt.sdc))

route: grt
	$(call stage,route,$(ROUTE_IN),$(GRT_OUT),$(ROUTE_OUT),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

finish: route
	$(call stage,finish,$(FINISH_IN),$(ROUTE_OUT),$(FINISH_OUT),do-finish do-gds)

# ECO
# The 7_eco views are removed first, and the ECO writes them only when no
# judged figure ends worse than in 6_final, so that a failed ECO leaves none
# behind. With nothing to repair, they are copies of the 6_final views. The
# router's count of violations in 6_final is read from 5_route_drc.rpt.
ECO_RUN := do-klayout_tech do-klayout run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
# The grade's ECO stage buffers its far clock pins, repairs, and routes every
# net again in the one detailed route of its session (flow/eco_1250.tcl),
# since the release's incremental route stopped on DRT-1231 there.
ifeq ($(GRADE),1250)
ECO_IN  := $(COMMON) flow/cts.mk flow/finish.mk flow/eco_1250.tcl flow/eco_extract.tcl flow/supplies.tcl \
	flow/views_sdc.tcl flow/hold_swap.tcl
ECO_RUN := do-klayout_tech do-klayout run RUN_SCRIPT=$(CURDIR)/flow/eco_1250.tcl RUN_LOG_NAME_STEM=7_eco
endif
eco: finish
	$(call stage,eco,$(ECO_IN),$(FINISH_OUT),$(ECO_OUT),$(ECO_RUN),rm -f $(addprefix $(RESULTS)/,$(ECO_OUT)))

# THRESHOLD SWAP
# The routed ECO database's last setup misses are mended by swapping cells
# between threshold voltages, which keeps every footprint and so every wire
# (flow/swap.tcl). Like the ECO, the stage removes its views first and
# writes them only when no judged figure ends worse than in 7_eco.
SWAP_RUN := do-klayout_tech do-klayout run RUN_SCRIPT=$(CURDIR)/flow/swap.tcl RUN_LOG_NAME_STEM=8_swap
# The grade's swap times its setup at SS with the port budgets' reference
# registers picked at SS alone, as sign-off picks them (flow/swap_1250.tcl).
ifeq ($(GRADE),1250)
SWAP_IN  += flow/swap_1250.tcl flow/views_sdc.tcl
SWAP_RUN := do-klayout_tech do-klayout run RUN_SCRIPT=$(CURDIR)/flow/swap_1250.tcl RUN_LOG_NAME_STEM=8_swap
endif
swap: eco
	$(call stage,swap,$(SWAP_IN),$(ECO_OUT),$(SWAP_OUT),$(SWAP_RUN),rm -f $(addprefix $(RESULTS)/,$(SWAP_OUT)))

# ECO 1 SOURCES
# The patched RTL and testbench are copies of rtl/ and tb/ with the patches
# in eco/ applied, so the released sources stay as they are. The copy's
# design.json names the copied files from the project's root, as the
# sign-off command reads them. eco1-release-src applies the test patch
# alone, so that the new testbench run can be judged on the released RTL.
ECO1_DIR          := build/eco1
ECO1_SRC          := $(ECO1_DIR)/src
ECO1_RELEASE_SRC  := $(ECO1_DIR)/release_src
ECO1_RTL_PATCH    := eco/eco1_rtl.patch
ECO1_TEST_PATCH   := eco/eco1_test.patch

# $(1) folder, $(2) patches
define eco_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch; done
	sed -e 's#"\(rtl\|tb\)/#"$(1)/\1/#' design.json > $(1)/design.json
	grep -q '"$(1)/rtl/rtu_apb.sv"' $(1)/design.json
endef

.PHONY: eco1-src eco1-release-src
eco1-src:
	$(call eco_sources,$(ECO1_SRC),$(ECO1_RTL_PATCH) $(ECO1_TEST_PATCH))

eco1-release-src:
	$(call eco_sources,$(ECO1_RELEASE_SRC),$(ECO1_TEST_PATCH))

# 1.25 GHZ GRADE SOURCES
# The grade's RTL is release 1.1's with ECO 1 applied, and with the modules
# in rtl_1250/ in place of the released ones of the same name. The grade's
# design file (design_1250.json) names the assembled folder, and its bench is
# the released testbench.
.PHONY: g1250-src
g1250-src: eco1-src
	rm -rf $(G1250_SRC)
	mkdir -p $(G1250_SRC)
	cp -r $(ECO1_SRC)/rtl $(G1250_SRC)/
	for file in $(wildcard rtl_1250/*.sv); do \
	  test -f $(G1250_SRC)/rtl/$$(basename $$file) || { echo "$$file replaces no released module"; exit 1; }; \
	  cp $$file $(G1250_SRC)/rtl/; \
	done

# ECO 1 SYNTHESIS
# The patched RTL is synthesized by the flow's own synthesis step, in a work
# folder of its own. Its netlist is what the equivalence check compares the
# ECO database with.
ECO1_WORK    := $(CURDIR)/$(ECO1_DIR)/flow
ECO1_SYNTH_IN := $(SYNTH_IN) $(ECO1_RTL_PATCH)
eco1-synth: private WORK := $(ECO1_WORK)
eco1-synth: private RESULTS := $(ECO1_WORK)/results/asap7/rtu/base
eco1-synth: private STAMPS := $(ECO1_WORK)/stamps
eco1-synth: private ORFS_VERILOG := VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO1_SRC)/,$(RTL))"

.PHONY: eco1-synth
eco1-synth: eco1-src
	$(call stage,eco1_synth,$(ECO1_SYNTH_IN),,1_2_yosys.v,$(ORFS_VERILOG) do-yosys-canonicalize do-yosys)

# FUNCTIONAL ECO 1
# Release 1.1 (8_swap) takes the patch in eco/ in its metal layers only: the
# changed logic is mapped onto spare cells, and only the nets of the patch
# are routed (flow/eco1.tcl). Like the other late stages, it removes its
# views first and writes them only when its own checks pass.
ECO1_RUN := do-klayout_tech do-klayout run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=9_eco1
.PHONY: eco1
eco1: swap
	$(call stage,eco1,$(ECO1_IN),$(SWAP_OUT),$(ECO1_OUT),$(ECO1_RUN),rm -f $(addprefix $(RESULTS)/,$(ECO1_OUT)))

# HAND-OFF VIEWS
# Every view is taken afresh from the final database whenever it is asked
# for, because file dates in build/ mean nothing. The release's views go to
# build/views and the grade's to build/views_1250.
# FINAL names the database that the views, the picture and the clock tree
# check read, and FINAL_STAGES the stage that writes each one. The release's
# is the threshold swap's (8_swap). 7_eco takes the ECO's, 6_final the
# routed design as it stood before the ECO, and 9_eco1 functional ECO 1 (see
# eco1-views). The grade's is 8_swap too, from its own ECO and swap.
FINAL_STAGES := 6_final:finish 7_eco:eco 8_swap:swap 9_eco1:eco1
FINAL_STAGE  := $(or $(patsubst $(FINAL):%,%,$(filter $(FINAL):%,$(FINAL_STAGES))),unknown-final)
# VIEWS_ONLY=1 takes the final database from RESULTS and the clone list from
# REPORTS as they stand and runs no stage of the flow, so that a copied
# database can be judged (make views VIEWS_ONLY=1 RESULTS=... REPORTS=...).
FINAL_DEPS  := $(if $(VIEWS_ONLY),,$(FINAL_STAGE))
OPENROAD := openroad -no_init -no_splash -exit -threads 2

.PHONY: unknown-final final
unknown-final:
	@echo "FINAL=$(FINAL) is not written by any stage ($(FINAL_STAGES))"; exit 1

# The stage that writes FINAL, for the sign-off script.
final: $(FINAL_STAGE)

# A setting as the installed flow computes it for this design.
flow_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: views gds lef lib netlist spef sdc clones stage-table
views: gds lef lib netlist spef sdc clones stage-table

# The kit ships no layout for fakeram7_64x256, so each SRAM stands in the GDS
# as the empty cell of that name that the flow let through (GDS_ALLOW_EMPTY in
# flow/finish.mk). The memory's own layout replaces it at the top.
gds: $(FINAL_DEPS)
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/$(FINAL).gds $(VIEWS)/rtu.gds

netlist: $(FINAL_DEPS)
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/$(FINAL).v $(VIEWS)/rtu.v

spef: $(FINAL_DEPS)
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/$(FINAL).spef $(VIEWS)/rtu.spef

# The committed constraints take the port budgets from the built tree through
# /opt/signoff/sdc.tcl, which an integrator does not have. Each mode is
# therefore written out from the final database with every reference pin and
# figure, read back in a fresh session that may source nothing, and timed at
# SS against the committed file. Any difference in WNS, TNS, the failing
# endpoints or hold fails the target. The grade and the release share the
# shift constraints.
MODE_SDC_func  := $(SDC)
MODE_SDC_shift := constraints/rtu_shift.sdc

# $(1) mode
define sdc_view
	VIEWS_SLOW_LIBS="$(call flow_setting,SLOW_LIB_FILES)" \
	  VIEWS_ODB=$(RESULTS)/$(FINAL).odb VIEWS_SPEF=$(RESULTS)/$(FINAL).spef \
	  VIEWS_SDC=$(CURDIR)/$(MODE_SDC_$(1)) VIEWS_OUT=$(VIEWS)/rtu_$(1).sdc \
	  $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS)/logs/sdc_$(1).log
	VIEWS_STANDALONE=1 VIEWS_SDC=$(VIEWS)/rtu_$(1).sdc VIEWS_LIBS="$(call flow_setting,SLOW_LIB_FILES)" \
	  VIEWS_ODB=$(RESULTS)/$(FINAL).odb VIEWS_SPEF=$(RESULTS)/$(FINAL).spef \
	  $(OPENROAD) flow/views_sdc_check.tcl 2>&1 | tee $(VIEWS)/logs/sdc_$(1)_written.log
	VIEWS_SDC=$(CURDIR)/$(MODE_SDC_$(1)) VIEWS_LIBS="$(call flow_setting,SLOW_LIB_FILES)" \
	  VIEWS_ODB=$(RESULTS)/$(FINAL).odb VIEWS_SPEF=$(RESULTS)/$(FINAL).spef \
	  $(OPENROAD) flow/views_sdc_check.tcl 2>&1 | tee $(VIEWS)/logs/sdc_$(1)_committed.log
	@written=$$(sed -n 's/^timing [^:]*: //p' $(VIEWS)/logs/sdc_$(1)_written.log); \
	committed=$$(sed -n 's/^timing [^:]*: //p' $(VIEWS)/logs/sdc_$(1)_committed.log); \
	{ echo "$(1) written:   $$written"; echo "$(1) committed: $$committed"; } | tee -a $(VIEWS)/sdc_readback.txt; \
	if [ -z "$$written" ] || [ "$$written" != "$$committed" ]; then \
	  echo "FAIL the written $(1) constraints time differently from the committed ones"; exit 1; \
	fi
endef

sdc: $(FINAL_DEPS)
	@mkdir -p $(VIEWS)/logs
	@echo "SS timing of $(FINAL) with $(FINAL).spef" > $(VIEWS)/sdc_readback.txt
	$(call sdc_view,func)
	$(call sdc_view,shift)

# The abstract is checked against the floorplan's pin sides and the netlist's
# ports as soon as it is written.
lef: $(FINAL_DEPS)
	@mkdir -p $(VIEWS)/logs
	VIEWS_ODB=$(RESULTS)/$(FINAL).odb VIEWS_LEF=$(VIEWS)/rtu.lef \
	  $(OPENROAD) flow/views_lef.tcl 2>&1 | tee $(VIEWS)/logs/lef.log
	python3 scripts/check_lef.py $(VIEWS)/rtu.lef --netlist $(RESULTS)/$(FINAL).v 2>&1 | tee -a $(VIEWS)/logs/lef.log

# Each corner's model is written in an OpenROAD session of its own.
# $(1) corner in the file name, $(2) the flow's Liberty list for it
define timing_model
	VIEWS_CORNER=$(1) VIEWS_LIBS="$(call flow_setting,$(2))" \
	  VIEWS_ODB=$(RESULTS)/$(FINAL).odb VIEWS_SPEF=$(RESULTS)/$(FINAL).spef \
	  VIEWS_SDC=$(CURDIR)/$(SDC) VIEWS_LIB=$(VIEWS)/rtu_$(1).lib \
	  $(OPENROAD) flow/views_lib.tcl 2>&1 | tee $(VIEWS)/logs/lib_$(1).log
endef

lib: $(FINAL_DEPS)
	@mkdir -p $(VIEWS)/logs
	$(call timing_model,ss,SLOW_LIB_FILES)
	$(call timing_model,ff,FAST_LIB_FILES)

# STAGE TABLE AND CLONE REPORT
# Both are taken whole from the final database at SS with its parasitics.
# The stage table fails only on a stage under the floor.
STAGE_TABLE_ENV := STAGE_SDC=$(CURDIR)/$(SDC) STAGE_FLOOR_PS=$(STAGE_FLOOR_PS) STAGE_PLANNING_PS=$(STAGE_PLANNING_PS)
stage-table: $(FINAL_DEPS)
	@mkdir -p $(VIEWS)/logs
	RESULTS_DIR=$(RESULTS) STAGE_ODB=$(RESULTS)/$(FINAL).odb STAGE_SPEF=$(RESULTS)/$(FINAL).spef \
	  STAGE_OUT=$(VIEWS)/stage_table.txt $(STAGE_TABLE_ENV) \
	  $(OPENROAD) scripts/stage_table.tcl 2>&1 | tee $(VIEWS)/logs/stage_table.log

clones: $(FINAL_DEPS)
	@mkdir -p $(VIEWS)/logs
	VIEWS_LIBS="$(call flow_setting,SLOW_LIB_FILES)" VIEWS_ODB=$(RESULTS)/$(FINAL).odb \
	  VIEWS_SPEF=$(RESULTS)/$(FINAL).spef VIEWS_SDC=$(CURDIR)/$(SDC) \
	  VIEWS_CLONES=$(REPORTS)/clones.tsv VIEWS_OUT=$(VIEWS)/clones.txt \
	  $(OPENROAD) flow/views_clones.tcl 2>&1 | tee $(VIEWS)/logs/clones.log

# ECO 1 VIEWS
# The ECO's views are written beside release 1.1's, and the two sets are
# compared: which files differ, and whether the LEF's pins or the Liberty
# models' arcs do, which must not.
.PHONY: eco1-views
eco1-views: eco1 swap
	$(MAKE) --no-print-directory views VIEWS_ONLY=1
	$(MAKE) --no-print-directory views FINAL=9_eco1 VIEWS_ONLY=1 VIEWS=$(CURDIR)/build/views_eco1
	python3 scripts/compare_views.py build/views build/views_eco1 | tee build/views_eco1/differences.txt

# SIGN-OFF
# The build, the views, the sign-off command and the project's own checks
# each run to the end whatever the others gave, and the summary lists them.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	bash flow/signoff.sh --results $(RESULTS) --final $(FINAL) --summary build/signoff_summary.txt \
	  $(if $(SIGNOFF_ARGS),--signoff-args "$(SIGNOFF_ARGS)")

# ECO 1 builds its sources, the synthesis of the patched RTL and its
# database, writes its views beside the release's and judges them with its
# own configuration and the same project checks.
.PHONY: signoff-eco1
signoff-eco1: eco1-src
	bash flow/signoff.sh --config signoff/rtu_eco1.toml --results $(RESULTS) --final 9_eco1 \
	  --summary build/signoff_eco1_summary.txt --checks build/signoff_eco1_checks --views build/views_eco1 \
	  --base-views build/views \
	  --design $(ECO1_SRC)/design.json --rtl $(ECO1_SRC)/rtl \
	  --synth $(ECO1_WORK)/results/asap7/rtu/base/1_2_yosys.v \
	  $(if $(SIGNOFF_ARGS),--signoff-args "$(SIGNOFF_ARGS)")

# The grade's sign-off runs make again with GRADE=1250, so that the build,
# the views and every check take the grade's folders, constraints and
# limits. Its views are compared with release 1.2's, which are written from
# 9_eco1 without running a stage. The LEF must not differ. The timing
# models differ in delay at the grade's period, so their arcs and delays
# are reported and not judged.
.PHONY: signoff-1250
ifeq ($(GRADE),1250)
signoff-1250: g1250-src
	bash flow/signoff.sh --grade 1250 --config signoff/rtu_1250.toml --results $(RESULTS) --final $(FINAL) \
	  --summary build/signoff_1250_summary.txt --checks build/signoff_1250_checks --views build/views_1250 \
	  --base-views build/views_eco1 --base-results $(CURDIR)/build/flow/results/asap7/rtu/base --base-final 9_eco1 \
	  --liberty report --design design_1250.json --rtl $(G1250_SRC)/rtl --floorplan-range "$(FLOORPLAN_START_RANGE)" \
	  $(if $(SIGNOFF_ARGS),--signoff-args "$(SIGNOFF_ARGS)")
else
signoff-1250:
	$(MAKE) --no-print-directory signoff-1250 GRADE=1250
endif

# CHECKS
.PHONY: check-floorplan stage-table-placed fanout clock-tree
# The grade keeps the release's die, so its larger netlist starts at a higher
# utilization than the release's 54%. Its bound leaves the placed figure
# under the 64% that the check holds for both.
FLOORPLAN_START_RANGE := $(if $(GRADE),52 58,52 56)
check-floorplan: place
	RESULTS_DIR=$(RESULTS) FLOORPLAN_START_RANGE="$(FLOORPLAN_START_RANGE)" openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl

# The placed database, timed on estimated wires and ideal clocks.
stage-table-placed: place
	RESULTS_DIR=$(RESULTS) $(STAGE_TABLE_ENV) openroad -no_init -no_splash -exit -threads 2 scripts/stage_table.tcl

fanout: place
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) openroad -no_init -no_splash -exit -threads 2 scripts/check_fanout.tcl

# Each corner is timed in a session of its own, and both run before the
# target fails.
clock-tree: $(FINAL_DEPS)
	@status=0; for corner in slow typical fast; do \
	  CLOCK_CORNER=$$corner CLOCK_TREE_ODB=$(RESULTS)/$(FINAL).odb CLOCK_SDC=$(CURDIR)/$(SDC) RESULTS_DIR=$(RESULTS) \
	    openroad -no_init -no_splash -exit -threads 2 scripts/check_clock_tree.tcl || status=1; \
	done; exit $$status

.PHONY: clean
clean:
	rm -rf $(WORK)

# PICTURE
.PHONY: picture picture-final
picture: place
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_PNG=$(WORK)/rtu_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

picture-final: $(FINAL_DEPS)
	PICTURE_ODB=$(RESULTS)/$(FINAL).odb PICTURE_PNG=$(WORK)/rtu_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# FORMAL
# The surviving mutant of the CU load's ready path is proved by k-induction
# to change no output. LOAD_MUTANT_TASK=visible runs the same check on a
# sibling mutant that does change the outputs, and must fail.
FORMAL_DIR       ?= build/formal
LOAD_MUTANT_TASK ?= prove

# With GRADE=1250 the same proof reads the grade's assembled sources, whose
# load unit and queue differ from the release's.
.PHONY: prove-load-mutant
ifeq ($(GRADE),1250)
prove-load-mutant: $(SYNTH_SOURCES)
	@mkdir -p $(FORMAL_DIR)
	sed 's#^rtl/#$(G1250_SRC)/rtl/#' tests/formal/load_mutant.sby > $(FORMAL_DIR)/load_mutant_1250.sby
	grep -q '^$(G1250_SRC)/rtl/rtu_load.sv' $(FORMAL_DIR)/load_mutant_1250.sby
	sby -f -d $(FORMAL_DIR)/load_mutant_1250_$(LOAD_MUTANT_TASK) $(FORMAL_DIR)/load_mutant_1250.sby $(LOAD_MUTANT_TASK)
else
prove-load-mutant:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/load_mutant_$(LOAD_MUTANT_TASK) tests/formal/load_mutant.sby $(LOAD_MUTANT_TASK)
endif

# SCAN SHIFT
.PHONY: scan-shift
scan-shift: place
	bash scripts/check_scan_shift.sh $(RESULTS)/3_place.odb
