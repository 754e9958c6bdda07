SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
PYTHON_EXE  ?= python3
DESIGN_JSON ?= design.json
NUM_CORES   ?= 8

# FLOW
# Each stage starts from the previous stage's saved database and runs again
# only when the content of its inputs changes. A stage's hash takes in the
# previous stage's hash, so a change flows down to every later stage.
FLOW_BUILD := build/flow
STAMPS     := $(FLOW_BUILD)/stamps
RESULTS    := $(FLOW_BUILD)/results/asap7/dasyure_eq/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is added because it has no scan twin. Synthesis maps to LVT
# and RVT only, and timing repair swaps cells on failing paths to SLVT, which
# keeps SLVT well under a quarter of the cells.
DONT_USE_CELLS       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) *_ASAP7_75t_SL

# The flow's tools run with address-space randomization off. Their databases
# keep some objects in address order, and two builds of one checkout differed
# from global placement on while randomization was on; the run record of r17
# gives the test, and the run record of r18 the repeat of the whole flow.
# Where the system refuses it, the flow runs with randomization on and says so.
NO_ASLR := $(shell setarch $$(uname -m) -R true 2>/dev/null && echo setarch $$(uname -m) -R)
ifeq ($(NO_ASLR),)
$(warning address-space randomization stays on: setarch -R is refused here, so two builds may not repeat)
endif

orfs = $(NO_ASLR) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(1)'
ORFS = $(call orfs,$(DONT_USE_CELLS))

RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC       := constraints/dasyure_eq.sdc constraints/derates.sdc

YOSYS_INPUTS     = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/cells/clock_gate.v
SYNTH_INPUTS     = $(SDC) flow/parasitics.tcl
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(SDC) flow/config.mk flow/floorplan.mk $(wildcard flow/floorplan/*.tcl) flow/pin_order.txt
PLACE_INPUTS     = flow/place.mk $(wildcard flow/place/*.tcl)
CTS_INPUTS       = flow/cts.mk $(wildcard flow/cts/*.tcl)
ROUTE_INPUTS     = flow/route.mk $(wildcard flow/route/*.tcl)

# $(call hash_stamp,STAGE,PREREQUISITE,INPUTS,EXTRA TEXT)
# The stamp is rewritten only when the hash differs, so make's dates follow content.
define hash_stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(4)'; cat $$(filter-out FORCE,$$^) $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call hash_stamp,yosys,,$(YOSYS_INPUTS),$(SYNTH_DONT_USE_CELLS)))
$(eval $(call hash_stamp,synth,$(STAMPS)/yosys.hash,$(SYNTH_INPUTS)))
$(eval $(call hash_stamp,floorplan,$(STAMPS)/synth.done,$(FLOORPLAN_INPUTS)))
$(eval $(call hash_stamp,place,$(STAMPS)/floorplan.hash,$(PLACE_INPUTS)))
$(eval $(call hash_stamp,cts,$(STAMPS)/place.hash,$(CTS_INPUTS)))
$(eval $(call hash_stamp,route,$(STAMPS)/cts.hash,$(ROUTE_INPUTS)))
$(eval $(call hash_stamp,final,$(STAMPS)/route.hash,))

$(STAMPS)/yosys.done: $(STAMPS)/yosys.hash
	$(call orfs,$(SYNTH_DONT_USE_CELLS)) do-yosys-canonicalize do-yosys
	touch $@

# The SDC is copied in here, so a constraint change does not rerun Yosys.
$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/yosys.done
	cp constraints/derates.sdc $(RESULTS)/derates.sdc
	cp constraints/dasyure_eq.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The tree is reported at typical for clock pin slew and at SS for port skew.
TREE_REPORT = FLOW_VARS=$(FLOW_VARS) TREE_ODB=$(RESULTS)/4_cts.odb DASYURE_SDC=constraints/dasyure_eq.sdc \
  LAYER_PARASITICS_FILE=flow/parasitics.tcl DASYURE_DERATES=constraints/derates.sdc \
  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/cts/report_tree.tcl

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	$(ORFS) vars > /dev/null
	TREE_CORNER=TT TREE_LIBS=TC_NLDM_LIB_FILES $(TREE_REPORT) > $(FLOW_BUILD)/logs/asap7/dasyure_eq/base/4_2_tree_tt.log
	TREE_CORNER=SS TREE_LIBS=WC_NLDM_LIB_FILES $(TREE_REPORT) > $(FLOW_BUILD)/logs/asap7/dasyure_eq/base/4_2_tree_ss.log
	grep -h "^Clock pin slew\|^Port skew\|^  " $(FLOW_BUILD)/logs/asap7/dasyure_eq/base/4_2_tree_*.log
	touch $@

$(STAMPS)/global_route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/global_route.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/route.done
	$(ORFS) do-finish do-gds
	touch $@

# ECO
# The ECO works on a copy of the final database in a flow variant of its own,
# and the flow's last steps then report it and write its GDS.
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/dasyure_eq/eco

# The first round moves clock arrivals, and the second repairs timing on them.
$(eval $(call hash_stamp,eco,$(STAMPS)/final.hash,$(wildcard flow/eco/*.tcl)))

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/final.done
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco/clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

.PHONY: synth floorplan place cts global_route route final eco
synth floorplan place cts global_route route final eco: %: $(STAMPS)/%.done

# CI FLOW
# Synthesis through global placement with scan stitched, then the flow's own
# checks of the placed database.
CHECKS    := $(FLOW_BUILD)/checks
FLOW_VARS := $(FLOW_BUILD)/objects/asap7/dasyure_eq/base/vars.tcl

.PHONY: flow-ci
flow-ci: $(STAMPS)/global_place.done
	@mkdir -p $(CHECKS)
	$(ORFS) vars > /dev/null
	for mode in flow func shift; do \
	  SIGNOFF_MODE=$$mode FLOW_VARS=$(FLOW_VARS) CHECK_ODB=$(RESULTS)/3_3_place_gp.odb \
	    openroad -no_init -no_splash -exit scripts/flow/check_placed.tcl > $(CHECKS)/check_placed_$$mode.log 2>&1 \
	    || { grep -h "FAIL\|Error" $(CHECKS)/check_placed_$$mode.log; exit 1; }; \
	  tail -1 $(CHECKS)/check_placed_$$mode.log; \
	done
	openroad -python -no_splash -exit scripts/flow/check_floorplan.py $(RESULTS)/3_3_place_gp.odb \
	  $(RESULTS)/1_synth.odb flow/pin_order.txt $(FLOW_VARS) 2>&1 | grep -v "^swig" | tee $(CHECKS)/check_floorplan.log

# EARLY SIGN-OFF
# Constraints, exceptions and taps of the placed design in every mode and corner.
.PHONY: signoff-early
signoff-early: $(STAMPS)/global_place.done
	signoff run signoff/dasyure_eq.toml --early $(RESULTS)/3_3_place_gp.odb

.PHONY: FORCE
FORCE:

# MODEL
.PHONY: model
model:
	bash tests/model/run.sh

# SIGN-OFF
# The whole run from a clean checkout: the flow to GDS, the ECO, the hand-off
# views, the sign-off command over every check, mode and corner (which compares
# the committed views with the new ones), its power and IR drop again with the
# top's bumps at the other phase, the project's own checks, the power
# table and the views' accuracy, all on the ECO's database. Every verdict is
# printed before make stops on any.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: $(STAMPS)/eco.done
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/dasyure_eq.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/dasyure_eq_swapped.toml --only power,ir -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory power-table views-accuracy || status=1; \
	exit $$status

# CI
# Function checks with mutants and coverage on release 1.0.1 and on the
# release 1.1 patched copy, the model self-checks, the flow through global
# placement with its own checks, and the early sign-off run on the placed
# database. The flow and the function checks run side by side, since the
# flow's synthesis and placement are mostly single-threaded.
CI_FUNCTION_CORES ?= 6

.PHONY: ci ci-flow ci-functions ci-function ci-eco-function ci-early
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-flow ci-functions

ci-flow:
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory ci-early

ci-functions:
	$(MAKE) --no-print-directory model
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory eco-model
	$(MAKE) --no-print-directory ci-eco-function

ci-function:
	signoff run signoff/dasyure_eq.toml --only lock,design,bench,coverage,mutants --out build/ci/function \
	  -j $(CI_FUNCTION_CORES)

# The patched copy has no lock folder beside it, so the lock is compared by ci-function alone.
ci-eco-function: eco-source
	cd $(ECO_SOURCE) && signoff run signoff/dasyure_eq.toml --only design,bench,coverage,mutants \
	  --out $(CURDIR)/build/ci/eco_function -j $(CI_FUNCTION_CORES)

ci-early: $(STAMPS)/global_place.done
	signoff run signoff/dasyure_eq.toml --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early -j $(NUM_CORES)

# OWN CHECKS
# The project's checks of what sign-off does not measure. Each reads the
# flow's results and works under build/checks. Another database is given by
# CHECK_ODB, and POWER_SPEF= with a placed one estimates its parasitics.
CHECKS_WORK   := build/checks
CHECK_THREADS ?= 4
CHECK_ODB     ?= $(ECO_RESULTS)/6_final.odb
POWER_SPEF    ?= $(ECO_RESULTS)/6_final.spef
SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v

.PHONY: checks check-floorplan check-scan check-reset-x check-power check-gating check-isolation
checks: check-floorplan check-gating check-reset-x check-isolation check-scan check-power

check-floorplan:
	$(ORFS) vars > /dev/null
	openroad -python -no_splash -exit scripts/flow/check_floorplan.py $(CHECK_ODB) \
	  $(RESULTS)/1_synth.odb flow/pin_order.txt $(FLOW_VARS) 2>&1 | grep -v "^swig"

check-scan:
	$(PYTHON_EXE) scripts/checks/scan_shift.py --odb $(CHECK_ODB) --work $(CHECKS_WORK)/scan

check-reset-x:
	$(PYTHON_EXE) scripts/checks/reset_x.py --work $(CHECKS_WORK)/reset_x
	$(PYTHON_EXE) scripts/checks/reset_x.py --work $(CHECKS_WORK)/reset_x_synth --netlist $(SYNTH_NETLIST)

check-power:
	$(PYTHON_EXE) scripts/checks/power_ratio.py --odb $(CHECK_ODB) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --work $(CHECKS_WORK)/power --threads $(CHECK_THREADS)

check-gating:
	CHECK_ODB=$(CHECK_ODB) timeout 600 openroad -no_splash -no_init -exit scripts/checks/clock_gating.tcl

check-isolation:
	$(PYTHON_EXE) scripts/checks/operand_isolation.py --work $(CHECKS_WORK)/isolation --threads $(CHECK_THREADS)
	$(PYTHON_EXE) scripts/checks/operand_isolation.py --odb $(CHECK_ODB) --work $(CHECKS_WORK)/isolation_netlist \
	  --threads $(CHECK_THREADS)

# CHECKS ON BAD INPUTS
# Each check is run once on an input made wrong on purpose, and this target
# passes only when every one of them fails.
BAD := $(CHECKS_WORK)/bad

.PHONY: checks-bad-inputs
checks-bad-inputs:
	@mkdir -p $(BAD)
	$(PYTHON_EXE) tests/checks/replace_text.py rtl/intake.sv $(BAD)/intake.sv "position  <= 8'd0;" ""
	! $(PYTHON_EXE) scripts/checks/reset_x.py --work $(BAD)/reset_x --replace rtl/intake.sv=$(BAD)/intake.sv
	$(PYTHON_EXE) tests/checks/replace_text.py rtl/lane.sv $(BAD)/lane.sv ".enable(ctrl.op_b | rst)," ".enable(1'b1),"
	! $(PYTHON_EXE) scripts/checks/operand_isolation.py --work $(BAD)/isolation --threads $(CHECK_THREADS) \
	  --replace rtl/lane.sv=$(BAD)/lane.sv
	CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(BAD)/open_operand.odb openroad -no_splash -no_init -exit tests/checks/open_operand_gates.tcl
	! $(PYTHON_EXE) scripts/checks/operand_isolation.py --odb $(BAD)/open_operand.odb --work $(BAD)/isolation_netlist \
	  --threads $(CHECK_THREADS) > $(BAD)/isolation_netlist.out
	cat $(BAD)/isolation_netlist.out
	grep -q "^PENDING: operand_isolation" $(BAD)/isolation_netlist.out
	CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(BAD)/ungated.odb openroad -no_splash -no_init -exit tests/checks/ungated_database.tcl
	! CHECK_ODB=$(BAD)/ungated.odb timeout 600 openroad -no_splash -no_init -exit scripts/checks/clock_gating.tcl
	CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(BAD)/slvt.odb openroad -no_splash -no_init -exit tests/checks/slvt_database.tcl
	! $(PYTHON_EXE) scripts/checks/power_ratio.py --odb $(BAD)/slvt.odb $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --work $(BAD)/power --threads $(CHECK_THREADS)
	$(PYTHON_EXE) scripts/checks/scan_shift.py --odb $(CHECK_ODB) --work $(CHECKS_WORK)/scan
	$(PYTHON_EXE) tests/checks/cut_scan_chain.py $(CHECKS_WORK)/scan/netlist.v $(BAD)/cut_netlist.v
	! $(PYTHON_EXE) scripts/checks/scan_shift.py --odb $(CHECK_ODB) --work $(BAD)/scan --netlist $(BAD)/cut_netlist.v
	$(ORFS) vars > /dev/null
	CHECK_ODB=$(CHECK_ODB) BAD_ODB=$(BAD)/loose_port_buffer.odb openroad -no_splash -no_init -exit tests/checks/loose_port_buffer.tcl
	! openroad -python -no_splash -exit scripts/flow/check_floorplan.py $(BAD)/loose_port_buffer.odb \
	  $(RESULTS)/1_synth.odb flow/pin_order.txt $(FLOW_VARS) 2>&1 | grep -v "^swig" > $(BAD)/loose_port_buffer.out
	cat $(BAD)/loose_port_buffer.out
	grep -q "FAIL: port buffer .* of reg_wdata\[3\] lies" $(BAD)/loose_port_buffer.out

# HAND-OFF VIEWS
# The views for the modem's top level, written from the final database into
# build/views. Each session runs again only when the content of its inputs
# changes, and one runs at a time. Another database is given by VIEWS_ODB and
# VIEWS_GDS. VIEWS_PARASITICS=estimate takes the parasitics of a database
# without detailed routes from its global routes.
VIEWS            ?= build/views
VIEWS_WORK       ?= build/views_work
VIEWS_ODB        ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS        ?= $(ECO_RESULTS)/6_final.gds
VIEWS_PARASITICS ?= extract
VIEWS_THREADS    ?= 4
VIEWS_STAMPS     := $(VIEWS_WORK)/stamps
VIEWS_LOGS       := $(VIEWS_WORK)/logs
VIEWS_VARS       := $(VIEWS_WORK)/objects/asap7/dasyure_eq/base/vars.tcl
VIEWS_SESSION     = FLOW_HOME=$(FLOW_HOME) FLOW_VARS=$(VIEWS_VARS) VIEWS=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) \
  VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_MODEL_SDC=$(VIEWS_WORK)/model.sdc \
  timeout 3600 $(NO_ASLR) openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit

.PHONY: views
views: $(addprefix $(VIEWS)/dasyure_eq,.lef _pins.txt .v _ss.lib _ff.lib _ss.spef _ff.spef .sdc .gds _scan.txt _area.csv)
.NOTPARALLEL: views

# $(call views_stamp,NAME,PREREQUISITE,INPUTS,EXTRA TEXT), as hash_stamp above
define views_stamp
$(VIEWS_STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(4)'; cat $$(filter-out FORCE,$$^) $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views $(1): inputs changed"; fi
endef

# $(call views_run,SCRIPT,OUTPUTS,ENVIRONMENT)
# A failed or empty output is removed, so that the next run starts it again.
define views_run
@mkdir -p $(VIEWS) $(VIEWS_LOGS)
rm -f $(2)
$(3) $(VIEWS_SESSION) flow/views/$(1).tcl > $(VIEWS_LOGS)/$(notdir $(firstword $(2))).log 2>&1 \
  $(foreach file,$(2),&& test -s $(file)) \
  || { tail -20 $(VIEWS_LOGS)/$(notdir $(firstword $(2))).log; rm -f $(2); exit 1; }
endef

$(VIEWS_VARS): flow/config.mk $(wildcard flow/*.mk)
	$(ORFS) WORK_HOME=$(abspath $(VIEWS_WORK)) vars > /dev/null

# The models read a copy of the SDC without set_driving_cell, whose delay write_timing_model adds into every arc.
$(VIEWS_WORK)/model.sdc: constraints/dasyure_eq.sdc constraints/derates.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' constraints/dasyure_eq.sdc > $@.new
	! grep -n set_driving_cell $@.new
	cp constraints/derates.sdc $(@D)/derates.sdc
	mv $@.new $@

$(eval $(call views_stamp,database,$(VIEWS_ODB)))
$(eval $(call views_stamp,abstract,$(VIEWS_STAMPS)/database.hash,flow/views/abstract.tcl))
$(eval $(call views_stamp,netlist,$(VIEWS_STAMPS)/database.hash $(VIEWS_VARS),flow/views/netlist.tcl))
$(foreach corner,ss ff,$(eval $(call views_stamp,$(corner),$(VIEWS_STAMPS)/database.hash $(VIEWS_VARS) $(VIEWS_WORK)/model.sdc,\
  flow/views/timing.tcl flow/parasitics.tcl constraints/derates.sdc /opt/signoff/sdc.tcl,$(VIEWS_PARASITICS))))
$(eval $(call views_stamp,constraints,$(VIEWS)/dasyure_eq_ss.spef $(VIEWS)/dasyure_eq_ff.spef $(VIEWS_VARS),\
  flow/views/constraints.tcl $(SDC) /opt/signoff/sdc.tcl))

$(VIEWS)/dasyure_eq.lef $(VIEWS)/dasyure_eq_pins.txt &: $(VIEWS_STAMPS)/abstract.hash
	$(call views_run,abstract,$(VIEWS)/dasyure_eq.lef $(VIEWS)/dasyure_eq_pins.txt)

$(VIEWS)/dasyure_eq.v: $(VIEWS_STAMPS)/netlist.hash
	$(call views_run,netlist,$@)

$(VIEWS)/dasyure_eq_%.lib $(VIEWS)/dasyure_eq_%.spef: $(VIEWS_STAMPS)/%.hash
	$(call views_run,timing,$(VIEWS)/dasyure_eq_$*.lib $(VIEWS)/dasyure_eq_$*.spef,VIEWS_CORNER=$*)

$(VIEWS)/dasyure_eq.sdc: $(VIEWS_STAMPS)/constraints.hash
	$(call views_run,constraints,$@)

$(VIEWS)/dasyure_eq.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@.new
	test -s $@.new
	mv $@.new $@

# The scan description and the area table are written by scripts/views. The
# area table also reads the frozen netlist of the same flow build.
VIEWS_FROZEN_ODB ?= $(RESULTS)/1_synth.odb

# $(call views_report,SCRIPT,OUTPUTS,ENVIRONMENT), as views_run for a script in scripts/views
define views_report
@mkdir -p $(VIEWS) $(VIEWS_LOGS)
rm -f $(2)
$(3) $(VIEWS_SESSION) scripts/views/$(1).tcl > $(VIEWS_LOGS)/$(notdir $(firstword $(2))).log 2>&1 \
  $(foreach file,$(2),&& test -s $(file)) \
  || { tail -20 $(VIEWS_LOGS)/$(notdir $(firstword $(2))).log; rm -f $(2); exit 1; }
endef

$(eval $(call views_stamp,frozen,$(VIEWS_FROZEN_ODB)))
$(eval $(call views_stamp,scan,$(VIEWS_STAMPS)/database.hash $(VIEWS_VARS),\
  scripts/views/scan_description.tcl $(SDC) /opt/signoff/sdc.tcl))
$(eval $(call views_stamp,area,$(VIEWS_STAMPS)/database.hash $(VIEWS_STAMPS)/frozen.hash,scripts/views/area_by_unit.tcl))

$(VIEWS)/dasyure_eq_scan.txt: $(VIEWS_STAMPS)/scan.hash
	$(call views_report,scan_description,$@)

$(VIEWS)/dasyure_eq_area.csv: $(VIEWS_STAMPS)/area.hash
	$(call views_report,area_by_unit,$@,VIEWS_FROZEN_ODB=$(VIEWS_FROZEN_ODB))

# POWER TABLE
# Power and IR drop figures for the top level, gathered from the reports of
# the own power check and of the sign-off run on the same database. Neither
# runs here, so make checks and the sign-off run come first.
POWER_WORK  ?= $(CHECKS_WORK)/power
SIGNOFF_OUT ?= build/signoff/dasyure_eq
POWER_TABLE := $(addprefix $(VIEWS)/dasyure_eq,_power.csv _ir.csv _supply_points.csv)

.PHONY: power-table
power-table: $(POWER_TABLE)

$(POWER_TABLE) &: $(VIEWS_ODB) $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)_swapped/report.json \
  $(wildcard $(POWER_WORK)/power_*.json) signoff/dasyure_eq.toml signoff/dasyure_eq_swapped.toml \
  scripts/views/power_table.py scripts/flow/bump_sources.py
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) scripts/views/power_table.py --odb $(VIEWS_ODB) --power $(POWER_WORK) --signoff $(SIGNOFF_OUT) \
	  --swapped-signoff $(SIGNOFF_OUT)_swapped --out $(VIEWS)

# VIEW ACCURACY
# The flat block and the wrapper around each Liberty model are timed under the
# same port budgets, one corner and one side per session. The table is written
# to $(VIEWS_WORK)/accuracy/accuracy.txt.
.PHONY: views-accuracy
views-accuracy: $(addprefix $(VIEWS)/dasyure_eq,.lef _ss.lib _ff.lib _ss.spef _ff.spef) $(VIEWS_WORK)/model.sdc $(VIEWS_VARS)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/views/compare_models.py --views $(VIEWS) --odb $(VIEWS_ODB) \
	  --model-sdc $(VIEWS_WORK)/model.sdc --flow-vars $(VIEWS_VARS) --work $(VIEWS_WORK)/accuracy \
	  --threads $(VIEWS_THREADS)
.NOTPARALLEL: views-accuracy

# ROUTE REPEAT
# The detailed route does not repeat across machines, and the views follow
# its differences (r22: the clock tree's insertion moved by up to 10.5 ps).
# This target measures how far. It
# routes the global route of the build again with another seed of the
# router's net order, in a flow folder of its own, takes it through the ECO to
# views beside the first, and gives the largest Liberty differences and the
# sign-off command's rebuilt verdict of the committed views against the
# repeat's, by port and entry kind, and the nets' capacitance differences of
# the SS parasitics. Another thread count is not enough: in r20 the first pass at 6
# threads ended with exactly the 8-thread count. The router takes the seed
# only with OR_K set; on the platform's gcd design the seed alone left the
# route as it was.
REPEAT_BUILD ?= build/route_repeat
REPEAT_CORES ?= 8
REPEAT_SEED  ?= 7
REPEAT_BASE  := $(REPEAT_BUILD)/flow/results/asap7/dasyure_eq/base

.PHONY: route-repeat
route-repeat: $(STAMPS)/global_route.done
	rm -rf $(REPEAT_BUILD)
	mkdir -p $(REPEAT_BUILD)
	cp -a $(FLOW_BUILD) $(REPEAT_BUILD)/flow
	rm -rf $(REPEAT_BUILD)/flow/results/asap7/dasyure_eq/eco $(REPEAT_BUILD)/flow/checks
	rm -f $(REPEAT_BUILD)/flow/stamps/{route,final,eco}.done $(REPEAT_BASE)/{5_2,5_3,5_route,6_}*
	test -s $(REPEAT_BASE)/5_1_grt.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(REPEAT_BUILD)/flow NUM_CORES=$(REPEAT_CORES) OR_SEED=$(REPEAT_SEED) OR_K=1 eco
	$(MAKE) --no-print-directory FLOW_BUILD=$(REPEAT_BUILD)/flow VIEWS=$(REPEAT_BUILD)/views \
	  VIEWS_WORK=$(REPEAT_BUILD)/views_work views
	$(PYTHON_EXE) scripts/views/liberty_difference.py $(VIEWS) $(REPEAT_BUILD)/views --by-port 16 \
	  | tee $(REPEAT_BUILD)/liberty_difference.txt
	$(PYTHON_EXE) scripts/repeat/spef_difference.py $(VIEWS)/dasyure_eq_ss.spef $(REPEAT_BUILD)/views/dasyure_eq_ss.spef \
	  | tee $(REPEAT_BUILD)/spef_difference.txt
	signoff run signoff/dasyure_eq.toml --only rebuilt -D flow=$(REPEAT_BUILD)/flow -D views=$(REPEAT_BUILD)/views \
	  --out $(REPEAT_BUILD)/signoff

# RELEASE 1.1 ECO
# The release 1.1 changes are patches under eco/patches, applied to a copy of the committed tree in
# build/eco/source. The patched model check runs inside that copy and writes its own build folder there.
ECO_SOURCE := build/eco/source

.PHONY: eco-source eco-model
eco-source:
	bash eco/apply.sh $(ECO_SOURCE)

eco-model: eco-source
	cd $(ECO_SOURCE) && bash tests/model/run.sh

# RELEASE 1.1 LAYOUT ECO
# The patched copy is synthesized with the frozen settings in a flow folder
# outside the copy, which eco-source renews. The edit is derived from the two
# synthesized netlists and applied as an ECO round on release 1.0.1's final
# database, followed by the timing rounds, the report and the GDS.
GUARD_FLOW    := build/eco/flow
GUARD_SYNTH   := $(GUARD_FLOW)/results/asap7/dasyure_eq/base/1_2_yosys.v
GUARD_WORK    := $(FLOW_BUILD)/guard
GUARD_RESULTS := $(FLOW_BUILD)/results/asap7/dasyure_eq/guard
LIBERTY_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco-synth guard-edit guard
eco-synth: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) FLOW_BUILD=$(abspath $(GUARD_FLOW)) NUM_CORES=$(NUM_CORES) synth

guard-edit: $(GUARD_WORK)/guard_edit.txt

$(GUARD_WORK)/guard_edit.txt: eco/layout/patch_netlist.py $(STAMPS)/synth.done eco-synth
	$(PYTHON_EXE) eco/layout/patch_netlist.py --old $(RESULTS)/1_2_yosys.v --new $(GUARD_SYNTH) \
	  --liberty $(LIBERTY_DIR) --work $(GUARD_WORK)

guard: $(STAMPS)/guard.done

# The edit is derived again on every call, and the round runs again only when its content changes.
$(eval $(call hash_stamp,guard,$(STAMPS)/eco.hash $(GUARD_WORK)/guard_edit.txt,$(wildcard eco/layout/*.tcl)))

$(STAMPS)/guard.done: $(STAMPS)/guard.hash $(STAMPS)/eco.done
	mkdir -p $(GUARD_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(GUARD_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/6_final.sdc $(GUARD_RESULTS)/5_route.sdc
	GUARD_EDIT=$(abspath $(GUARD_WORK)/guard_edit.txt) $(ORFS) FLOW_VARIANT=guard run \
	  RUN_SCRIPT=$(CURDIR)/eco/layout/guard.tcl RUN_LOG_NAME_STEM=6_0_eco_guard
	$(ORFS) FLOW_VARIANT=guard run RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing
	$(ORFS) FLOW_VARIANT=guard do-6_report do-gds
	touch $@

# CROSSINGS OF THE PATCHED DESIGN
# Until release 1.1 has a layout, sign-off's crossings check reads the patched
# copy's floorplan database, whose flops are scan flops with no chain stitched.
ECO_CROSSINGS := $(GUARD_FLOW)/results/asap7/dasyure_eq/crossings

.PHONY: eco-crossings
eco-crossings: eco-synth
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) FLOW_BUILD=$(abspath $(GUARD_FLOW)) NUM_CORES=$(NUM_CORES) floorplan
	mkdir -p $(ECO_CROSSINGS)
	cp $(GUARD_FLOW)/results/asap7/dasyure_eq/base/2_floorplan.odb $(ECO_CROSSINGS)/6_final.odb
	cd $(ECO_SOURCE) && signoff run signoff/dasyure_eq.toml --only crossings -D flow=$(abspath $(GUARD_FLOW)) \
	  -D variant=crossings --out $(CURDIR)/build/eco/crossings
