SHELL := /bin/bash
# A stage that fails leaves no output behind that a later run would take as
# up to date.
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BUILD := build
LEVELS := lire_port lire_top
# Each level reads the RTL that its design description lists.
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
# A level's own modes and the electrical limits that both read
level_constraints = $(filter constraints/$(1).% constraints/lire_electrical.sdc,$(sort $(wildcard constraints/*)))
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_init -no_splash -exit
# Python with the klayout module
PYTHON_EXE ?= python3

.PHONY: xcheck xcheck-lire_port xcheck-lire_top xcheck-fails scan-shift scan-shift-lire_port scan-shift-lire_top scan-shift-fails
.PHONY: signoff signoff-lire_port signoff-lire_top flat-timing targets flat-timing-fails targets-fails
.PHONY: port-margins port-margins-fails chip-pins floorplan-images slew-drivers
.PHONY: all ci ci-place ci-floorplan ci-signoff model replay-budget replay-sweep reset-skew bench-long check-floorplan check-floorplan-fails FORCE \
	$(foreach level,$(LEVELS),synth-$(level) place-$(level) check-floorplan-$(level))

all: place-lire_top

# STAGES
# A stage runs again only when the digest of its inputs changes. Each digest
# takes in the one before it, so a change restarts the flow from its stage.
# $(call run,LEVEL,STAGE,COMMAND) logs the command and its run time.
define run
@mkdir -p $(BUILD)/$(1)
@echo "$(1): $(2)"
@start=$$(date +%s); \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=constraints/$(1).sdc RTL_FILES="$(call rtl_files,$(1))" \
  $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtimes.txt
endef

# The tools' versions and the sign-off command's SDC procedures count as
# inputs of synthesis, so that a build on other tools starts from the top.
$(BUILD)/tools.txt: FORCE
	@mkdir -p $(BUILD)
	@{ $(YOSYS) -V; openroad -version; sha256sum /opt/signoff/sdc.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define level_rules
$(BUILD)/$(1)/synth.sha: $(BUILD)/tools.txt FORCE
	@flow/stamp.sh $$@ $(BUILD)/tools.txt $(call rtl_files,$(1)) flow/synth.tcl flow/asap7.tcl flow/asap7_wrappers.v \
	  SYNTHESIS@flow/$(1)/settings.tcl
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	$$(call run,$(1),synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/$(1)/floorplan.sha: $(BUILD)/$(1)/synth.sha $(2) FORCE
	@flow/stamp.sh $$@ $(BUILD)/$(1)/synth.sha $(2) $(call level_constraints,$(1)) flow/load.tcl flow/floorplan.tcl \
	  flow/scan_swap.tcl flow/pins.tcl $(filter-out %/settings.tcl,$(wildcard flow/$(1)/*.tcl)) flow/asap7.tcl \
	  FLOORPLAN@flow/$(1)/settings.tcl PINS@flow/$(1)/settings.tcl MACROS@flow/$(1)/settings.tcl \
	  REGIONS@flow/$(1)/settings.tcl "POWER GRID@flow/$(1)/settings.tcl"
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sha | $(BUILD)/$(1)/synth.v $(3)
	$$(call run,$(1),floorplan,$(EARLY_$(1)) $(OPENROAD) flow/floorplan.tcl)

$(BUILD)/$(1)/global_place.sha: $(BUILD)/$(1)/floorplan.sha FORCE
	@flow/stamp.sh $$@ $$< flow/place.tcl PLACEMENT@flow/$(1)/settings.tcl
$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.sha | $(BUILD)/$(1)/floorplan.odb
	$$(call run,$(1),global_place,$(EARLY_$(1)) $(OPENROAD) flow/place.tcl)

$(BUILD)/$(1)/placed.sha: $(BUILD)/$(1)/global_place.sha FORCE
	@flow/stamp.sh $$@ $$< flow/repair.tcl flow/spares.tcl SPARES@flow/$(1)/settings.tcl REPAIR@flow/$(1)/settings.tcl
$(BUILD)/$(1)/placed.odb: $(BUILD)/$(1)/placed.sha | $(BUILD)/$(1)/global_place.odb
	$$(call run,$(1),repair,$(EARLY_$(1)) $(OPENROAD) flow/repair.tcl)

$(BUILD)/$(1)/global_route.sha: $(BUILD)/$(1)/placed.sha FORCE
	@flow/stamp.sh $$@ $$< flow/route.tcl ROUTING@flow/$(1)/settings.tcl
$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.sha | $(BUILD)/$(1)/placed.odb
	$$(call run,$(1),global_route,$(EARLY_$(1)) $(OPENROAD) flow/route.tcl)

$(BUILD)/$(1)/cts.sha: $(BUILD)/$(1)/placed.sha FORCE
	@flow/stamp.sh $$@ $$< flow/cts.tcl $(wildcard flow/$(1)/cts/*.tcl) "CLOCK TREE@flow/$(1)/settings.tcl"
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sha | $(BUILD)/$(1)/placed.odb
	$$(call run,$(1),cts,$(EARLY_$(1)) $(OPENROAD) flow/cts.tcl)

$(BUILD)/$(1)/stitched.sha: $(BUILD)/$(1)/cts.sha FORCE
	@flow/stamp.sh $$@ $$< flow/stitch.tcl SCAN@flow/$(1)/settings.tcl
$(BUILD)/$(1)/stitched.odb: $(BUILD)/$(1)/stitched.sha | $(BUILD)/$(1)/cts.odb
	$$(call run,$(1),stitch,$(EARLY_$(1)) $(OPENROAD) flow/stitch.tcl)

$(BUILD)/$(1)/post_cts.sha: $(BUILD)/$(1)/stitched.sha FORCE
	@flow/stamp.sh $$@ $$< flow/post_cts.tcl flow/shift_hold.tcl $(if $(SHIFT_HOLD_CORNERS_$(1)),flow/shift_hold_corner.tcl "value:SHIFT_HOLD_CORNERS=$(SHIFT_HOLD_CORNERS_$(1))") \
	  "CLOCK TREE@flow/$(1)/settings.tcl"
$(BUILD)/$(1)/post_cts.odb: $(BUILD)/$(1)/post_cts.sha | $(BUILD)/$(1)/stitched.odb
	$$(call run,$(1),post_cts,$(EARLY_$(1)) $(OPENROAD) flow/post_cts.tcl)
	$$(call run,$(1),shift_hold,$(EARLY_$(1)) $(OPENROAD) flow/shift_hold.tcl)
	$(foreach corner,$(SHIFT_HOLD_CORNERS_$(1)),$$(call run,$(1),shift_hold_$(corner),CORNER=$(corner) $(EARLY_$(1)) $(OPENROAD) flow/shift_hold_corner.tcl)
	)

# Global routing and its repairs, then detailed routing in a stage of its
# own, so that a build stopped during detailed routing keeps the repairs.
$(BUILD)/$(1)/route_placed.sha: $(BUILD)/$(1)/post_cts.sha FORCE
	@flow/stamp.sh $$@ $$< flow/route_repair.tcl ROUTING@flow/$(1)/settings.tcl
$(BUILD)/$(1)/route_placed.odb: $(BUILD)/$(1)/route_placed.sha | $(BUILD)/$(1)/post_cts.odb
	$$(call run,$(1),route_repair,$(EARLY_$(1)) $(OPENROAD) flow/route_repair.tcl)

$(BUILD)/$(1)/route.sha: $(BUILD)/$(1)/route_placed.sha $(5) FORCE
	@flow/stamp.sh $$@ $(BUILD)/$(1)/route_placed.sha $(5) flow/detail_route.tcl
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sha | $(BUILD)/$(1)/route_placed.odb $(6)
	$(if $(6),@cmp -s <(flow/lef_pins.sh $(BUILD)/lire_port/early/lire_port.lef) <(flow/lef_pins.sh $(6)) || { echo "$(1): the partition's pins in its early abstract differ from its routed one's: the top must be built again from its floorplan"; exit 1; })
	$$(call run,$(1),route,$(OPENROAD) flow/detail_route.tcl)

$(BUILD)/$(1)/eco.sha: $(BUILD)/$(1)/route.sha FORCE
	@flow/stamp.sh $$@ $$< flow/eco_extract.tcl flow/eco.tcl flow/eco_hold.tcl flow/eco_route.tcl $(if $(ECO_CLOCK_$(1)),flow/eco_clock.tcl) \
	  $(if $(ECO_FUNC_$(1)),flow/eco_func.tcl) \
	  $(if $(ECO_SHIFT_INPUTS_$(1)),flow/eco_shift_inputs.tcl "value:ECO_SHIFT_INPUTS=$(ECO_SHIFT_INPUTS_$(1))") \
	  $(if $(ECO_PATCH_$(1)),flow/eco_patch.py flow/$(1)/wire_patches.json) \
	  ECO@flow/$(1)/settings.tcl
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sha | $(BUILD)/$(1)/route.odb
	$$(call run,$(1),eco_extract,$(OPENROAD) flow/eco_extract.tcl)
	$$(call run,$(1),eco,$(OPENROAD) flow/eco.tcl)
	$$(call run,$(1),eco_hold_extract,ECO_INPUT=eco_setup.odb ECO_SPEF=eco_hold.spef $(OPENROAD) flow/eco_extract.tcl)
	$$(call run,$(1),eco_hold,$(OPENROAD) flow/eco_hold.tcl)
	$(if $(ECO_CLOCK_$(1)),$$(call run,$(1),eco_clock,$(OPENROAD) flow/eco_clock.tcl))
	$(if $(ECO_SHIFT_INPUTS_$(1)),$$(call run,$(1),eco_shift_inputs,$(OPENROAD) flow/eco_shift_inputs.tcl))
	$(if $(ECO_FUNC_$(1)),$$(call run,$(1),eco_func,ECO_SHIFT_INPUTS=$(if $(ECO_SHIFT_INPUTS_$(1)),1,0) $(OPENROAD) flow/eco_func.tcl))
	$(if $(ECO_PATCH_$(1)),$$(call run,$(1),eco_patch,$(OPENROAD_PYTHON) flow/eco_patch.py))

$(BUILD)/$(1)/final.sha: $(BUILD)/$(1)/eco.sha FORCE
	@flow/stamp.sh $$@ $$< flow/final.tcl
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sha | $(BUILD)/$(1)/eco.odb
	$$(call run,$(1),final,$(OPENROAD) flow/final.tcl)

$(BUILD)/$(1)/gds.sha: $(BUILD)/$(1)/final.sha $(2) FORCE
	@flow/stamp.sh $$@ $(BUILD)/$(1)/final.sha $(2) flow/gds.sh
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sha | $(BUILD)/$(1)/final.odb $(4)
	$$(call run,$(1),gds,flow/gds.sh)

layout-$(1): $(BUILD)/$(1)/final.gds

synth-$(1): $(BUILD)/$(1)/synth.v
	@cat $(BUILD)/$(1)/synth_vt.txt
place-$(1): $(BUILD)/$(1)/global_route.odb check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/placed.odb
	LEVEL=$(1) SETTINGS=flow/$(1)/settings.tcl DATABASE=$$< SYNCHRONIZERS=$(BUILD)/$(1)/synchronizers.txt \
	  $(EARLY_$(1)) $(OPENROAD) scripts/check_floorplan.tcl
endef

# The top is placed with the partition's abstract and its timing views, each
# written from the routed partition in a session of one corner. TOP_VIEWS=early
# builds a trial of the top up to its route stage's repairs on the early
# views, written from the partition's tree into build/lire_port/early, so
# that it need not wait for the partition's route; its detailed routing and
# later stages read the routed partition's views, and detailed routing stops
# if the two abstracts' pins differ. Such a top is no layout for sign-off:
# its database keeps the early abstract's obstructions, which stop short of
# the routed partition's (0.54 against 0.427 um from the west edge), and
# sign-off's macro check fails on them (top-route-19).
TOP_VIEWS ?= final
ifeq ($(TOP_VIEWS),early)
EARLY_lire_top := PORT_VIEWS=early
TOP_EARLY := 1
else ifeq ($(TOP_VIEWS),final)
EARLY_lire_top :=
TOP_EARLY :=
else
$(error TOP_VIEWS is $(TOP_VIEWS), neither early nor final)
endif
EARLY_lire_port :=

# Corners whose shift hold gets a repair session of its own after the tree
# stage's two-corner one (flow/shift_hold_corner.tcl). The partition's
# port-route-8 was built without them.
SHIFT_HOLD_CORNERS_lire_top ?= slow fast
SHIFT_HOLD_CORNERS_lire_port ?=
# Levels whose ECO ends with the port registers' clock balance and then
# functional slew and hold repair, both by flavour swaps (flow/eco_clock.tcl,
# flow/eco_func.tcl). The partition's port-route-9 was built without.
ECO_CLOCK_lire_top ?= 1
ECO_CLOCK_lire_port ?=
ECO_FUNC_lire_top ?= 1
ECO_FUNC_lire_port ?=
# Levels whose ECO slows the buffers in front of data pins behind input
# ports for shift hold, before the functional step checks setup through them
# (flow/eco_shift_inputs.tcl). It needs the functional step after it.
ECO_SHIFT_INPUTS_lire_top ?= 1
ECO_SHIFT_INPUTS_lire_port ?=
# Levels whose ECO ends with wire patches from flow/LEVEL/wire_patches.json,
# for router markers that the route stage left (flow/eco_patch.py). The list
# is tied to one route: a patch that no longer applies stops the stage. The
# top's list fits the route of top-route-14 and runs at 032a627; the present
# route leaves no marker, so no level takes the step.
ECO_PATCH_lire_top ?=
ECO_PATCH_lire_port ?=
define abstract_rules
$(BUILD)/lire_port/$(2)abstract.sha: $(BUILD)/lire_port/$(1).sha FORCE
	@flow/stamp.sh $$@ $$< flow/abstract.tcl
$(BUILD)/lire_port/$(2)lire_port.lef: $(BUILD)/lire_port/$(2)abstract.sha | $(BUILD)/lire_port/$(1).odb
	$(foreach corner,slow typical fast,$(foreach part,model forward,$$(call run,lire_port,$(2:/=_)abstract_$(corner)_$(part),VIEW_STAGE=$(1) VIEW_DIR=$(BUILD)/lire_port/$(2:/=) CORNER=$(corner) VIEW_PART=$(part) $(OPENROAD) flow/abstract.tcl)
	))
endef
$(eval $(call abstract_rules,post_cts,early/))
$(eval $(call abstract_rules,final,))

$(eval $(call level_rules,lire_port,,,))
$(if $(TOP_EARLY),$(eval $(call level_rules,lire_top,$(BUILD)/lire_port/early/abstract.sha,$(BUILD)/lire_port/early/lire_port.lef,$(BUILD)/lire_port/final.gds,$(BUILD)/lire_port/abstract.sha,$(BUILD)/lire_port/lire_port.lef)),$(eval $(call level_rules,lire_top,$(BUILD)/lire_port/abstract.sha,$(BUILD)/lire_port/lire_port.lef,$(BUILD)/lire_port/final.gds,,)))

# CONTINUOUS INTEGRATION
# The partition through global placement, held to its constraints, macros and
# supplies, and to its floorplan targets.
ci-place: $(BUILD)/lire_port/global_place.odb
	$(call run,lire_port,check_place,$(OPENROAD) flow/check_place.tcl)

ci-floorplan: $(BUILD)/lire_port/global_place.odb
	LEVEL=lire_port SETTINGS=flow/lire_port/settings.tcl DATABASE=$< \
	  SYNCHRONIZERS=$(BUILD)/lire_port/synchronizers.txt $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# The floorplan check must fail on a settings file that allows M6, and for
# that reason.
check-floorplan-fails: $(BUILD)/lire_port/global_place.odb
	@if LEVEL=lire_port SETTINGS=tests/cases/lire_port_layer_m6.tcl DATABASE=$< \
	    SYNCHRONIZERS=$(BUILD)/lire_port/synchronizers.txt $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/lire_port/check_floorplan_fails.log 2>&1; then \
	  echo "check_floorplan passed a bad input"; exit 1; \
	fi
	grep "^MISS routing layer setting: M6 against M5" $(BUILD)/lire_port/check_floorplan_fails.log

# The sign-off command on the sources, the top's bench and its mutants, then early on the
# partition's CI placement and on the top's netlist.
ci-signoff: $(BUILD)/lire_port/global_place.odb $(BUILD)/lire_top/synth.v
	signoff run signoff/lire_top.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/lire_port.toml --only coverage --out $(BUILD)/signoff/lire_port.coverage
	signoff run signoff/lire_port.toml --early $(BUILD)/lire_port/global_place.odb
	signoff run signoff/lire_top.toml --early $(BUILD)/lire_top/synth.v

# FLAT TIMING AND TARGETS
# The four placed partitions timed flat in the top, one sta session a corner,
# the margins of their source-synchronous ports, and the targets that the
# sign-off command does not measure. The inputs are build/lire_port and
# build/lire_top, or PORT_DIR and TOP_DIR.
STA := sta -no_init -no_splash -threads 4 -exit
FLAT_CORNERS := slow typical fast
# The runs that made the databases in the build folder, named in the documents.
RUN_lire_port ?= port-route-10
RUN_lire_top ?= top-route-15b
export FLAT_RUNS = $(RUN_lire_top) with $(RUN_lire_port)
FLAT_CASES := flat_spef_wrong_instance flat_spef_missing flat_partition_missing flat_rx_budget_late flat_north_budget_short
MARGIN_CASES := margins_rx_window_early
TARGETS_CASES := targets_slvt_swap targets_no_utilisation

flat-timing: $(BUILD)/lire_top/final.odb $(BUILD)/lire_port/final.odb
	@mkdir -p $(BUILD)/flat
	@status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner FLAT_OUT=$(BUILD)/flat $(STA) scripts/flat_timing.tcl > $(BUILD)/flat/flat_timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(ERROR|MISS|FLAT TIMING)' $(BUILD)/flat/flat_timing_$$corner.log; \
	done; exit $$status

port-margins: $(BUILD)/lire_top/final.odb $(BUILD)/lire_port/final.odb
	@mkdir -p $(BUILD)/flat
	@status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner FLAT_OUT=$(BUILD)/flat $(STA) scripts/port_margins.tcl > $(BUILD)/flat/port_margins_$$corner.log 2>&1 || status=1; \
	  grep -E '^(ERROR|MISS|PORT MARGINS)' $(BUILD)/flat/port_margins_$$corner.log; \
	done; exit $$status

targets: $(BUILD)/lire_top/final.odb $(BUILD)/lire_port/final.odb
	@mkdir -p $(BUILD)/flat
	TARGETS_OUT=$(BUILD)/flat $(OPENROAD) scripts/targets.tcl 2>&1 | tee $(BUILD)/flat/targets.log

# Each bad input must stop the flat timing, and for its own reason.
flat-timing-fails:
	@mkdir -p $(BUILD)/flat/cases
	@for case in $(FLAT_CASES); do \
	  if FLAT_CASE=tests/cases/$$case.tcl FLAT_OUT=$(BUILD)/flat/cases/$$case \
	      FLAT_DOC=$(BUILD)/flat/cases/$$case/port_budgets.rst $(STA) scripts/flat_timing.tcl \
	      > $(BUILD)/flat/cases/$$case.log 2>&1; then \
	    echo "flat_timing passed the bad input $$case"; exit 1; \
	  fi; \
	done
	grep "^ERROR .* loaded nets without parasitics, first driver u_port2/" $(BUILD)/flat/cases/flat_spef_wrong_instance.log
	grep "^ERROR .* loaded nets without parasitics, first driver u_port3/" $(BUILD)/flat/cases/flat_spef_missing.log
	grep "^ERROR u_port0 is not linked to the partition's netlist" $(BUILD)/flat/cases/flat_partition_missing.log
	grep "^MISS u_port1 rx_setup: " $(BUILD)/flat/cases/flat_rx_budget_late.log
	grep "^MISS u_port2 north_in_setup: " $(BUILD)/flat/cases/flat_north_budget_short.log
	@if FLAT_CORNER=typical FLAT_CASE=tests/cases/flat_tx_centre_late.tcl FLAT_OUT=$(BUILD)/flat/cases/flat_tx_centre_late \
	    FLAT_DOC=$(BUILD)/flat/cases/flat_tx_centre_late/port_budgets.rst $(STA) scripts/flat_timing.tcl \
	    > $(BUILD)/flat/cases/flat_tx_centre_late.log 2>&1; then \
	  echo "flat_timing passed the bad input flat_tx_centre_late"; exit 1; \
	fi
	grep "^MISS u_port2 tx_centre_offset: " $(BUILD)/flat/cases/flat_tx_centre_late.log
	! grep -E "^MISS u_port[013] " $(BUILD)/flat/cases/flat_tx_centre_late.log

# A receive window that opens before the clock leaves no margin for a late
# rx_fclk, and the margins must say so for that port.
port-margins-fails:
	@mkdir -p $(BUILD)/flat/cases
	@for case in $(MARGIN_CASES); do \
	  if FLAT_CASE=tests/cases/$$case.tcl FLAT_OUT=$(BUILD)/flat/cases/$$case \
	      MARGIN_DOC=$(BUILD)/flat/cases/$$case/port_margins.rst $(STA) scripts/port_margins.tcl \
	      > $(BUILD)/flat/cases/$$case.log 2>&1; then \
	    echo "port_margins passed the bad input $$case"; exit 1; \
	  fi; \
	done
	grep "^MISS u_port1 rx_later: " $(BUILD)/flat/cases/margins_rx_window_early.log

targets-fails:
	@mkdir -p $(BUILD)/flat/cases
	@for case in $(TARGETS_CASES); do \
	  if TARGETS_CASE=tests/cases/$$case.tcl TARGETS_OUT=$(BUILD)/flat/cases/$$case \
	      $(OPENROAD) scripts/targets.tcl > $(BUILD)/flat/cases/$$case.log 2>&1; then \
	    echo "targets passed the bad input $$case"; exit 1; \
	  fi; \
	done
	grep "^MISS lire_port SLVT share" $(BUILD)/flat/cases/targets_slvt_swap.log
	grep "^ERROR lire_top has no starting_utilisation property" $(BUILD)/flat/cases/targets_no_utilisation.log

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks. Run it with -k to see every result.
signoff-lire_port: $(BUILD)/lire_port/final.gds
	signoff run signoff/lire_port.toml

# The top reads the partition's run of the same GDS (levels, and each copy's
# power), so that run must have ended first: run in parallel, the top's power
# left the partitions out (make run of top-route-7, 156.4 mW against 236.6).
signoff-lire_top: $(BUILD)/lire_top/final.gds $(BUILD)/lire_port/lire_port.lef signoff-lire_port
	signoff run signoff/lire_top.toml

# The flat timing reads the sign-off extraction when it is newer than the
# flow's, so the own checks wait for both sign-off runs.
signoff: signoff-lire_port signoff-lire_top .WAIT xcheck scan-shift flat-timing port-margins targets reset-skew bench-long

# Driver sizes for the top's tree stage (flow/lire_top/cts/driver_sizes.tcl),
# from the sign-off slew reports of the routed top in the build folder and
# that run's database and extraction. A new list restarts the top from its
# tree.
slew-drivers:
	LEVEL=lire_top BUILD_DIR=$(BUILD)/lire_top SDC=constraints/lire_top.sdc \
	  SLEW_REPORTS="$(foreach corner,SS TT FF,$(BUILD)/signoff/lire_top/timing/func/$(corner)/max_slew.rpt)" \
	  SLEW_DB=$(BUILD)/lire_top/final.odb SLEW_SPEF=$(BUILD)/lire_top/final.spef \
	  SLEW_OUT=flow/lire_top/cts/driver_sizes_list.tcl SLEW_KEEP=flow/lire_top/cts/driver_sizes_list.tcl SLEW_RUN=$(RUN_lire_top) \
	  $(OPENROAD) scripts/slew_drivers.tcl

ci: ci-place ci-floorplan check-floorplan-fails ci-signoff xcheck-lire_port xcheck-fails reset-skew

model:
	$(MAKE) -C model

# Loss budget of the replay buffer: the top's bench with counters bound into
# it, on the workload run. A run that prints no budget has not measured.
REPLAY_BUDGET := $(BUILD)/replay_budget
REPLAY_BENCH := $(REPLAY_BUDGET)/obj/bench
REPLAY_SOURCES = models/fakeram_256x128.v models/fakeregfile_64x64.v $(call rtl_files,lire_top) \
  tb/lire_ref_pkg.sv tb/lire_tb.sv tb/lire_replay_budget.sv
$(REPLAY_BENCH): $(REPLAY_SOURCES) designs/lire_top.json
	@mkdir -p $(REPLAY_BUDGET)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module lire_tb --Mdir $(REPLAY_BUDGET)/obj -j 3 -o bench \
	  $(REPLAY_SOURCES) > $(REPLAY_BUDGET)/build.log 2>&1
replay-budget: $(REPLAY_BENCH)
	$(REPLAY_BENCH) +verilator+seed+1 +test=workload +period_ns=0.941 $(REPLAY_ARGS) > $(REPLAY_BUDGET)/workload.log
	@grep -E "^(FIGURE|BUDGET)" $(REPLAY_BUDGET)/workload.log
	@grep -q "^BUDGET window_cycles" $(REPLAY_BUDGET)/workload.log && grep -q "^BENCH PASS" $(REPLAY_BUDGET)/workload.log

# Replay throughput on the workload run over seeds 1 to 24 and receive clock
# offsets across +/-200 ppm at four phases, four runs at a time. It prints the
# worst figure and fails if a run is under 3.5 or did not measure.
replay-sweep: $(REPLAY_BENCH)
	scripts/replay_sweep.py $(REPLAY_BENCH) $(BUILD)/replay_sweep

# Runs of the top's bench too long for the sign-off's twelve, on port 0 with
# its receive clock at 0 ppm: a held frame behind 32,968 later live frames,
# then three held frames with copies queued behind them, each about 141,000
# core cycles. Each run must end with BENCH PASS.
BENCH_LONG := $(BUILD)/bench_long
BENCH_LONG_BENCH := $(BENCH_LONG)/obj/bench
BENCH_LONG_SOURCES = models/fakeram_256x128.v models/fakeregfile_64x64.v $(call rtl_files,lire_top) \
  tb/lire_ref_pkg.sv tb/lire_tb.sv
$(BENCH_LONG_BENCH): $(BENCH_LONG_SOURCES) designs/lire_top.json
	@mkdir -p $(BENCH_LONG)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module lire_tb --Mdir $(BENCH_LONG)/obj -j 3 -o bench \
	  $(BENCH_LONG_SOURCES) > $(BENCH_LONG)/build.log 2>&1 || { tail -20 $(BENCH_LONG)/build.log; exit 1; }
bench-long: $(BENCH_LONG_BENCH)
	@for test in hold_wrap hold_wrap_queue; do \
	  $(BENCH_LONG_BENCH) +verilator+seed+1 +verilator+quiet +test=$$test +rx_ppm=0 +period_ns=0.941 \
	    > $(BENCH_LONG)/$$test.log 2>&1; \
	  grep -E "^(ERROR|test )" $(BENCH_LONG)/$$test.log; \
	  grep -v "^- " $(BENCH_LONG)/$$test.log | tail -1 | grep -qx "BENCH PASS" || exit 1; \
	done

# OWN CHECKS
# Four-state reset check of each level's netlist, and scan shift through
# every chain of each stitched level.
xcheck-lire_port: $(BUILD)/lire_port/synth.v
	scripts/xcheck.py lire_port
xcheck-lire_top: $(BUILD)/lire_top/synth.v $(BUILD)/lire_port/synth.v
	scripts/xcheck.py lire_top
xcheck: xcheck-lire_port xcheck-lire_top

scan-shift-lire_port: $(BUILD)/lire_port/final.odb
	scripts/scan_shift.py lire_port --netlist $(BUILD)/lire_port/final.v
scan-shift-lire_top: $(BUILD)/lire_top/final.odb $(BUILD)/lire_port/final.odb
	scripts/scan_shift.py lire_top --netlist $(BUILD)/lire_top/final.v \
	  --partition-netlist $(BUILD)/lire_port/final.v
scan-shift: scan-shift-lire_port scan-shift-lire_top

# Core reset release in the RTL, with the rising edge of core_rst_n delayed by
# one core cycle at each place where the pin enters the core_clk domain in
# turn. The places are read from the elaborated design, and every port's
# READ_STAMP must still match the top's TIME.
RESET_SKEW := $(BUILD)/reset_skew
reset-skew:
	@mkdir -p $(RESET_SKEW)
	scripts/reset_skew_places.py --build $(RESET_SKEW)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --top-module lire_reset_skew_tb --Mdir $(RESET_SKEW)/obj -j 3 -o bench +incdir+$(RESET_SKEW) \
	  models/fakeram_256x128.v models/fakeregfile_64x64.v $(call rtl_files,lire_top) tb/lire_reset_skew_tb.sv \
	  > $(RESET_SKEW)/build.log 2>&1 || { tail -20 $(RESET_SKEW)/build.log; exit 1; }
	$(RESET_SKEW)/obj/bench > $(RESET_SKEW)/bench.log
	@grep -E "^(place|MISS|RESET SKEW)" $(RESET_SKEW)/bench.log
	@grep -q "^RESET SKEW PASS" $(RESET_SKEW)/bench.log

# The reset check must fail on a partition whose insert buffer head flag has
# no reset, and name that flag behind insert_take.
XCHECK_BAD := $(BUILD)/xchk/no_reset
xcheck-fails:
	@mkdir -p $(XCHECK_BAD)
	LEVEL=lire_port BUILD_DIR=$(XCHECK_BAD) \
	  RTL_FILES="$(subst rtl/lire_insert_buffer.sv,tests/cases/lire_insert_buffer_no_reset.sv,$(call rtl_files,lire_port))" \
	  $(YOSYS) -c flow/synth.tcl > $(XCHECK_BAD)/synth.log 2>&1
	@if scripts/xcheck.py lire_port --netlist $(XCHECK_BAD)/synth.v --build $(XCHECK_BAD) \
	    > $(XCHECK_BAD)/xcheck.log 2>&1; then \
	  echo "xcheck passed a bad input"; exit 1; \
	fi
	grep -A2 "^X insert_take\[0\]" $(XCHECK_BAD)/xcheck.log | grep "left unknown by the reset: .*u_insert_buffer\.head_valid\b"

# The scan shift must fail on the partition's chains with two cells of one
# chain swapped and another chain's length one too long.
SCAN_BAD := $(BUILD)/xchk/scan_broken
scan-shift-fails: $(BUILD)/lire_port/final.odb
	@mkdir -p $(SCAN_BAD)
	tests/cases/scan_chains_broken.py $(BUILD)/lire_port/scan_chains.json $(SCAN_BAD)/scan_chains.json
	@if scripts/scan_shift.py lire_port --netlist $(BUILD)/lire_port/final.v \
	    --chains $(SCAN_BAD)/scan_chains.json --build $(SCAN_BAD) \
	    > $(SCAN_BAD)/scan_shift.log 2>&1; then \
	  echo "scan_shift passed a bad input"; exit 1; \
	fi
	grep "^MISS chain .*: [0-9]* of [0-9]* flops hold the wrong bit" $(SCAN_BAD)/scan_shift.log
	grep "^MISS chain .*: scan_out\[[0-9]*\] differs in" $(SCAN_BAD)/scan_shift.log

FORCE:

# BUMPS
# The top's [power] sources in signoff/lire_top.toml are these lines.
bumps: $(BUILD)/lire_top/floorplan.odb
	DATABASE=$< BUMPS_OUT=$(BUILD)/lire_top/bumps.toml $(OPENROAD) scripts/bumps.tcl
	@cat $(BUILD)/lire_top/bumps.toml
.PHONY: bumps

# LAYOUT PICTURES
# runs/img/LEVEL_routed_N.png are copies of these.
# Explicit rules, since make searches no pattern rule for a phony target.
define image_rule
layout-image-$(1): $(BUILD)/$(1)/final.gds
	$(PYTHON_EXE) scripts/layout_image.py $$< $(BUILD)/$(1)/layout.png 800
endef
$(foreach level,$(LEVELS),$(eval $(call image_rule,$(level))))
.PHONY: layout-image-lire_port layout-image-lire_top

# HAND-OFF
# The views of both levels for chip integration, written from the routed
# databases into build/handoff, with a manifest of every file. Each view
# stage runs one OpenROAD session a corner (three threads), and the top's
# timing model is held to flat timing of the same database at each corner.
# RUN_NAMES are the runs that built the present databases, which the
# manifest and the timing table name.
HANDOFF := $(BUILD)/handoff
RUN_NAMES ?= lire_port=$(RUN_lire_port) lire_top=$(RUN_lire_top)
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo "-modified")
HANDOFF_CODES := slow:SS typical:TT fast:FF
corner_of = $(firstword $(subst :, ,$(1)))
code_of = $(lastword $(subst :, ,$(1)))

.PHONY: handoff timing-table model-check-fails spares-fails timing-table-fails

# $(call handoff_level,LEVEL,VIEW PREREQUISITES)
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

$(HANDOFF)/$(1)/$(1).func.sdc: $(BUILD)/$(1)/final.odb $(HANDOFF)/$(1)/$(1)_SS.spef flow/handoff_sdc.tcl $(CONSTRAINTS)
	$$(call run,$(1),handoff_sdc_func,MODE=func HANDOFF_DIR=$(HANDOFF)/$(1) $(OPENROAD) flow/handoff_sdc.tcl)
$(HANDOFF)/$(1)/$(1).shift.sdc $(HANDOFF)/$(1)/$(1).scan.json &: $(BUILD)/$(1)/final.odb $(HANDOFF)/$(1)/$(1)_SS.spef \
    flow/handoff_sdc.tcl $(CONSTRAINTS) $(BUILD)/$(1)/scan_chains.json $(BUILD)/lire_port/scan_chains.json
	$$(call run,$(1),handoff_sdc_shift,MODE=shift SDC=constraints/$(1).shift.sdc HANDOFF_DIR=$(HANDOFF)/$(1) \
	  $(OPENROAD) flow/handoff_sdc.tcl)

$(HANDOFF)/$(1)/$(1).spares.tsv: $(BUILD)/$(1)/final.odb scripts/spare_cells.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) DATABASE=$$< HANDOFF_DIR=$$(@D) $(OPENROAD) scripts/spare_cells.tcl

$(HANDOFF)/$(1)/$(1).power.csv $(HANDOFF)/$(1)/$(1).ir.csv $(HANDOFF)/$(1)/$(1).ir.png \
    $(if $(filter lire_top,$(1)),$(HANDOFF)/lire_top/lire_top.bumps.csv) &: \
    $(BUILD)/signoff/$(1)/report.json $(BUILD)/signoff/lire_port/report.json scripts/handoff_power.py \
    $(if $(filter lire_top,$(1)),signoff/lire_top.toml)
	$(PYTHON_EXE) scripts/handoff_power.py $(1) --signoff $(BUILD)/signoff --output $(HANDOFF)

$(foreach pair,$(HANDOFF_CODES),$(eval $(call handoff_corner,$(1),$(call corner_of,$(pair)),$(call code_of,$(pair)),$(2))))
endef

# $(call handoff_corner,LEVEL,CORNER,CODE,VIEW PREREQUISITES): the corner's
# extraction, and at the top its early and late timing models and, at the
# slow corner, its abstract. The models are written from flat timing of both
# levels' netlists with the hand-off parasitics, in sta. The partition's
# Liberty and abstract are its flow's own views.
define handoff_corner
ifeq ($(1),lire_top)
$(HANDOFF)/lire_top/lire_top_$(3).spef $(if $(filter slow,$(2)),$(HANDOFF)/lire_top/lire_top.lef) &: \
    $(BUILD)/lire_top/final.odb flow/handoff_views.tcl flow/load.tcl $(CONSTRAINTS) $(4)
	$$(call run,lire_top,handoff_views_$(2),CORNER=$(2) HANDOFF_DIR=$(HANDOFF)/lire_top $(OPENROAD) flow/handoff_views.tcl)

$(HANDOFF)/lire_top/lire_top_$(3)_early.lib $(HANDOFF)/lire_top/lire_top_$(3)_late.lib &: \
    $(HANDOFF)/lire_top/lire_top_$(3).spef $(HANDOFF)/lire_port/lire_port_$(3).spef \
    $(BUILD)/lire_top/final.odb $(BUILD)/lire_port/final.odb flow/handoff_model.tcl flow/asap7.tcl $(CONSTRAINTS)
	$$(call run,lire_top,handoff_model_$(2),CORNER=$(2) HANDOFF_DIR=$(HANDOFF) TOP_DIR=$(BUILD)/lire_top \
	  PORT_DIR=$(BUILD)/lire_port $(STA_CHECK) flow/handoff_model.tcl)

$(HANDOFF)/checks/model_check_model_$(3).tsv: $(HANDOFF)/lire_top/lire_top_$(3)_early.lib \
    $(HANDOFF)/lire_top/lire_top_$(3)_late.lib $(BUILD)/lire_top/final.odb scripts/model_check.tcl constraints/lire_top.sdc
	@mkdir -p $$(@D)
	CHECK_CORNER=$(2) CHECK_SIDE=model HANDOFF_DIR=$(HANDOFF) TOP_DIR=$(BUILD)/lire_top PORT_DIR=$(BUILD)/lire_port \
	  $(STA_CHECK) scripts/model_check.tcl > $(HANDOFF)/checks/model_$(3).log 2>&1 \
	  || { tail -5 $(HANDOFF)/checks/model_$(3).log; exit 1; }
$(HANDOFF)/checks/model_check_flat_$(3).tsv: $(HANDOFF)/lire_top/lire_top_$(3).spef $(HANDOFF)/lire_port/lire_port_$(3).spef \
    $(BUILD)/lire_top/final.odb $(BUILD)/lire_port/final.odb scripts/model_check.tcl constraints/lire_top.sdc
	@mkdir -p $$(@D)
	CHECK_CORNER=$(2) CHECK_SIDE=flat HANDOFF_DIR=$(HANDOFF) TOP_DIR=$(BUILD)/lire_top PORT_DIR=$(BUILD)/lire_port \
	  $(STA_CHECK) scripts/model_check.tcl > $(HANDOFF)/checks/flat_$(3).log 2>&1 \
	  || { tail -5 $(HANDOFF)/checks/flat_$(3).log; exit 1; }
$(HANDOFF)/checks/model_check_$(3).pass: $(HANDOFF)/checks/model_check_model_$(3).tsv $(HANDOFF)/checks/model_check_flat_$(3).tsv
	CHECK_CORNER=$(2) CHECK_SIDE=compare HANDOFF_DIR=$(HANDOFF) $(STA_CHECK) scripts/model_check.tcl > $(HANDOFF)/checks/compare_$(3).log 2>&1; \
	  status=$$$$?; grep -E '^MODEL CHECK' $(HANDOFF)/checks/compare_$(3).log; exit $$$$status
	touch $$@
$(HANDOFF)/lire_top/model_check_$(3).tsv: $(HANDOFF)/checks/model_check_$(3).pass
else
$(HANDOFF)/$(1)/$(1)_$(3).spef: $(BUILD)/$(1)/final.odb flow/handoff_views.tcl flow/load.tcl
	$$(call run,$(1),handoff_views_$(2),CORNER=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) $(OPENROAD) flow/handoff_views.tcl)

$(HANDOFF)/$(1)/$(1)_$(3).lib: $(BUILD)/$(1)/lire_port.lef
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/lire_port_$(2).lib $$@
endif
endef

STA_CHECK := sta -no_init -no_splash -threads 3 -exit

$(HANDOFF)/lire_port/lire_port.lef: $(BUILD)/lire_port/lire_port.lef
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call handoff_level,lire_port,))
$(eval $(call handoff_level,lire_top,$(BUILD)/lire_port/lire_port.lef))

HANDOFF_FILES = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .v .lef .func.sdc .shift.sdc \
  .scan.json .spares.tsv .power.csv .ir.csv .ir.png $(foreach pair,$(HANDOFF_CODES),_$(call code_of,$(pair)).spef \
  $(if $(filter lire_top,$(level)),_$(call code_of,$(pair))_early.lib _$(call code_of,$(pair))_late.lib,_$(call code_of,$(pair)).lib)))) \
  $(HANDOFF)/lire_top/lire_top.bumps.csv \
  $(foreach pair,$(HANDOFF_CODES),$(HANDOFF)/checks/model_check_$(call code_of,$(pair)).pass)

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(PYTHON_EXE) scripts/handoff_manifest.py --handoff $(HANDOFF) --commit "$(HANDOFF_COMMIT)" \
	  $(addprefix --run ,$(RUN_NAMES))

handoff: $(HANDOFF)/MANIFEST.tsv doc/signoff_timing.rst

# SIGN-OFF TIMING TABLE
# doc/signoff_timing.rst, from the sign-off command's timing reports of
# both levels.
doc/signoff_timing.rst: $(BUILD)/signoff/lire_port/report.json $(BUILD)/signoff/lire_top/report.json scripts/timing_table.py
	$(PYTHON_EXE) scripts/timing_table.py --signoff $(BUILD)/signoff --output $@ $(addprefix --run ,$(RUN_NAMES))
timing-table: doc/signoff_timing.rst

# Each bad input must stop its check, and for its own reason: the top's model
# without the arcs of one pin, a partition whose spare cells are taken out,
# and sign-off reports without the top's shift-mode FF session.
HANDOFF_CASES := $(HANDOFF)/cases
model-check-fails: $(HANDOFF)/checks/model_check_flat_SS.tsv $(HANDOFF)/lire_top/lire_top_SS_early.lib \
    $(HANDOFF)/lire_top/lire_top_SS_late.lib
	@mkdir -p $(HANDOFF_CASES)/model
	cp $(HANDOFF)/checks/model_check_flat_SS.tsv $(HANDOFF_CASES)/model/
	CHECK_CORNER=slow CHECK_SIDE=model HANDOFF_DIR=$(HANDOFF) TOP_DIR=$(BUILD)/lire_top \
	  CHECK_WORK=$(HANDOFF_CASES)/model CHECK_OUT=$(HANDOFF_CASES)/model \
	  CHECK_CASE=tests/cases/model_check_pin_without_arcs.tcl $(STA_CHECK) scripts/model_check.tcl \
	  > $(HANDOFF_CASES)/model/model.log 2>&1
	@if CHECK_CORNER=slow CHECK_SIDE=compare HANDOFF_DIR=$(HANDOFF) CHECK_WORK=$(HANDOFF_CASES)/model \
	    CHECK_OUT=$(HANDOFF_CASES)/model $(STA_CHECK) scripts/model_check.tcl > $(HANDOFF_CASES)/model/compare.log 2>&1; then \
	  echo "model_check passed a model without the arcs of rx0_data[0]"; exit 1; \
	fi
	grep "^MISS SS rx0_data\[0\] max: model none, flat " $(HANDOFF_CASES)/model/compare.log

spares-fails: $(BUILD)/lire_port/final.odb
	@mkdir -p $(HANDOFF_CASES)/spares
	@if LEVEL=lire_port DATABASE=$< HANDOFF_DIR=$(HANDOFF_CASES)/spares SPARE_CASE=tests/cases/spares_removed.tcl \
	    $(OPENROAD) scripts/spare_cells.tcl > $(HANDOFF_CASES)/spares/spare_cells.log 2>&1; then \
	  echo "spare_cells passed a database without spare cells"; exit 1; \
	fi
	grep "^ERROR lire_port has no spare cells" $(HANDOFF_CASES)/spares/spare_cells.log
	test ! -e $(HANDOFF_CASES)/spares/lire_port.spares.tsv

timing-table-fails: $(BUILD)/signoff/lire_port/report.json $(BUILD)/signoff/lire_top/report.json
	tests/cases/signoff_without_corner.py $(BUILD)/signoff $(HANDOFF_CASES)/signoff
	@if $(PYTHON_EXE) scripts/timing_table.py --signoff $(HANDOFF_CASES)/signoff --output $(HANDOFF_CASES)/signoff_timing.rst \
	    > $(HANDOFF_CASES)/timing_table.log 2>&1; then \
	  echo "timing_table passed reports without a corner"; exit 1; \
	fi
	grep "^ERROR lire_top shift FF: no timing report" $(HANDOFF_CASES)/timing_table.log
	test ! -e $(HANDOFF_CASES)/signoff_timing.rst
# FLOORPLAN PICTURES
# Cells by unit, the clock tree with its leaves by latency at SS, and the
# usage of the route stage's first global route, drawn from each level's
# routed database. The copies in runs/img/ are named by RUN_lire_port and
# RUN_lire_top.
IMAGE_WIDTH_lire_port := 640
IMAGE_WIDTH_lire_top := 900
define floorplan_image_rule
$(BUILD)/images/$(1).data: $(BUILD)/$(1)/final.odb
	@mkdir -p $(BUILD)/images
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=constraints/$(1).sdc IMAGE_DATA=$$@ \
	  $(OPENROAD) scripts/image_data.tcl > $(BUILD)/images/$(1)_data.log 2>&1 || { tail -5 $(BUILD)/images/$(1)_data.log; exit 1; }
	@tail -1 $(BUILD)/images/$(1)_data.log

$(BUILD)/images/$(1)_congestion.csv: $(BUILD)/$(1)/post_cts.odb
	@mkdir -p $(BUILD)/images
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=constraints/$(1).sdc IMAGE_CONGESTION=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/image_congestion.tcl > $(BUILD)/images/$(1)_congestion.log 2>&1 || { tail -5 $(BUILD)/images/$(1)_congestion.log; exit 1; }

floorplan-images-$(1): $(BUILD)/images/$(1).data $(BUILD)/images/$(1)_congestion.csv
	$(PYTHON_EXE) scripts/floorplan_images.py $$^ $(BUILD)/images/$(1) $(IMAGE_WIDTH_$(1))
	@for picture in placement clock congestion; do \
	  cp $(BUILD)/images/$(1)_$$$$picture.png runs/img/$(RUN_$(1))-$$$$picture.png; \
	done
	@ls -l runs/img/$(RUN_$(1))-*.png
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_image_rule,$(level))))
floorplan-images: $(foreach level,$(LEVELS),floorplan-images-$(level))
.PHONY: $(foreach level,$(LEVELS),floorplan-images-$(level))

# CHIP PINS
# The top's pins by edge, its partitions and supply straps, from its routed database.
chip-pins: $(BUILD)/lire_top/final.odb
	DATABASE=$< RUN=$(RUN_lire_top) PINS_DOC=doc/chip_pins.rst $(OPENROAD) scripts/chip_pins.tcl
