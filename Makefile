include tools/tools.mk

# parts
# PART names the level. It sets the number of outputs, the build folder, the interface list that
# holds the outline, pins and supply taps, and with them the design file and sign-off
# configurations of its name. Both parts take the same RTL, constraints and scripts, and each
# builds in a folder of its own, so that the two can build side by side.
#   vychegda_rpt_170   five outputs, 18 macros, release 1.0's outline and pins
#   vychegda_rpt4_170  four outputs, 15 macros, its own outline and pins (flow/interface_rpt4_170.tsv)
PART ?= vychegda_rpt_170
ifeq ($(PART),vychegda_rpt_170)
NUM_OUTPUTS := 5
BUILD := build/170
INTERFACE_REF := flow/interface_1.0.tsv
PICTURE_FILE := doc/layout.png
STEP_PREFIX :=
else ifeq ($(PART),vychegda_rpt4_170)
NUM_OUTPUTS := 4
BUILD := build/rpt4_170
INTERFACE_REF := flow/interface_rpt4_170.tsv
PICTURE_FILE := doc/layout_rpt4_170.png
STEP_PREFIX := rpt4_
else
$(error PART $(PART) is neither vychegda_rpt_170 nor vychegda_rpt4_170)
endif
FUNC_SDC := constraints/func_170.sdc
SHIFT_SDC := constraints/shift.sdc
DESIGN_FILE := designs/$(PART).json

.PHONY: FORCE

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so a stage
# that depends on it reruns after an edit and not after a touch or a checkout
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# synthesis
RTL_LIST := rtl/sources.f
RTL_FILES = $(wildcard $(shell cat $(RTL_LIST)))
SYNTH_DIR := $(BUILD)/synth
UNIT_MODULES := rx_frontend pkt_capture delay_line csr reg_if mbist tx_editor reset_gen pipe_bus

.PHONY: synth synth-units
synth: $(SYNTH_DIR)/vychegda_rpt.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_FILES),NUM_OUTPUTS=$(NUM_OUTPUTS) $(SYNTH) $(SLOW_LIBS))

$(SYNTH_DIR)/vychegda_rpt.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_SDC=$(FUNC_SDC) $(SYNTH) $(RTL_LIST) $(NUM_OUTPUTS) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(SYNTH_DIR)/vychegda_rpt.sdc
	cat $(SYNTH_DIR)/cells.rpt

synth-units: $(SYNTH_DIR)/units/cells.rpt

$(SYNTH_DIR)/units/cells.rpt: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(@D)
	SYNTH_SDC=$(FUNC_SDC) $(SYNTH) $(RTL_LIST) $(NUM_OUTPUTS) $(@D) $(THREADS) "$(UNIT_MODULES)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $@

# equivalence
EQ_DIR := $(BUILD)/eq

.PHONY: equiv
equiv: $(EQ_DIR)/passed

$(EQ_DIR)/reference.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(EQUIV_FILES),NUM_OUTPUTS=$(NUM_OUTPUTS) $(SLOW_LIBS))

$(EQ_DIR)/in/reference.v: $(EQ_DIR)/reference.sha256
	mkdir -p $(@D)
	$(call REFERENCE,$(RTL_LIST),$(NUM_OUTPUTS),$@) > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }

$(EQ_DIR)/inputs.sha256: $(SYNTH_DIR)/vychegda_rpt.v $(EQ_DIR)/in/reference.v FORCE
	$(call content_stamp,$(SYNTH_DIR)/vychegda_rpt.v $(EQ_DIR)/in/reference.v $(EQUIV_FILES),$(EQUIV))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -f $@
	rm -rf $(EQ_DIR)/in/hints
	cp $(SYNTH_DIR)/vychegda_rpt.v $(EQ_DIR)/in/
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	$(EQUIV_JOB) > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQUIV)
	touch $@

# layout
# a stage's stamp hashes the stamp of the stage before with its own script,
# so an edit reruns that stage and every stage after it
FLOW_DIR := $(BUILD)/flow
NETLIST = $(SYNTH_DIR)/vychegda_rpt.v
FLOW_SDC := $(FUNC_SDC)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_COMMON := flow/settings.tcl flow/common.tcl
# The outline and pins come from the part's interface list. make derive_interface writes that list
# once, from the part's first netlist, in a flow folder of its own: the outline from the area by
# the rule of flow/settings.tcl, the pins by the rules of flow/pins_derive.tcl and the supply taps
# from the power grid. Every later run is held to it by check_interface.
FLOW_DERIVE :=
INTERFACE = $(if $(FLOW_DERIVE),,$(INTERFACE_REF))
DERIVE_DIR := $(BUILD)/derive
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	PART=$(PART) INTERFACE=$(INTERFACE) FLOW_DERIVE=$(FLOW_DERIVE)

.PHONY: floorplan place groute_trial check_floorplan
floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/spares.odb
groute_trial: $(FLOW_DIR)/groute_trial.odb

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.sha256
	$(FLOW_ENV) $(PNR) flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1 || { rm -f $@; tail -30 $(FLOW_DIR)/$*.log; exit 1; }

$(FLOW_DIR)/floorplan.sha256: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl $(INTERFACE),$(PNR) $(FLOW_DERIVE))

$(FLOW_DIR)/macros.sha256: $(FLOW_DIR)/floorplan.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/floorplan.sha256 flow/macros.tcl)

$(FLOW_DIR)/pins.sha256: $(FLOW_DIR)/macros.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/macros.sha256 flow/pins.tcl $(if $(FLOW_DERIVE),flow/pins_derive.tcl))

$(FLOW_DIR)/scan_swap.sha256: $(FLOW_DIR)/pins.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/pins.sha256 flow/scan_swap.tcl)

$(FLOW_DIR)/pdn.sha256: $(FLOW_DIR)/scan_swap.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/scan_swap.sha256 flow/pdn.tcl)

$(FLOW_DIR)/decap_pattern.sha256: $(FLOW_DIR)/pdn.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/pdn.sha256 flow/decap_pattern.tcl)

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/decap_pattern.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/decap_pattern.sha256 flow/place.tcl $(FLOW_SDC))

$(FLOW_DIR)/spares.sha256: $(FLOW_DIR)/place.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/place.sha256 flow/spares.tcl)

$(FLOW_DIR)/groute_trial.sha256: $(FLOW_DIR)/pdn.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/pdn.sha256 flow/groute_trial.tcl)

# the list is written only where it does not exist yet: an outline derived again from a later
# netlist could round to another row count and move every pin under a chip integration
.PHONY: derive_interface
derive_interface:
	@test ! -e $(INTERFACE_REF) || { echo "derive_interface: $(INTERFACE_REF) exists; the part's interface is fixed"; exit 1; }
	$(MAKE) $(DERIVE_DIR)/pdn.odb FLOW_DIR=$(DERIVE_DIR) FLOW_DERIVE=1
	python3 scripts/interface.py write $(DERIVE_DIR)/pdn.def $(INTERFACE_REF)

check_floorplan: $(FLOW_DIR)/spares.odb
	CHECK_DEF=$(FLOW_DIR)/spares.def $(PNR) scripts/check_floorplan.tcl

# outline, pins and supply taps against the part's interface list, where the chip top expects
# the part; check_interface_bad moves one pin of a copy of the list by a track, which must fail
INTERFACE_STAGE := spares

.PHONY: check_interface check_interface_bad
check_interface: $(FLOW_DIR)/$(INTERFACE_STAGE).odb
	python3 scripts/interface.py compare $(FLOW_DIR)/$(INTERFACE_STAGE).def $(INTERFACE_REF)

check_interface_bad: $(FLOW_DIR)/$(INTERFACE_STAGE).odb
	awk -F '\t' -v OFS='\t' '$$2 == "rx_data[0]" { $$7 += 0.42; $$9 += 0.42 } { print }' $(INTERFACE_REF) \
		> $(FLOW_DIR)/interface_bad.tsv
	! cmp -s $(INTERFACE_REF) $(FLOW_DIR)/interface_bad.tsv
	! python3 scripts/interface.py compare $(FLOW_DIR)/$(INTERFACE_STAGE).def $(FLOW_DIR)/interface_bad.tsv

# clock tree and routing
# scan_sim simulates the database of SCAN_STAGE, so a later stage can be checked with
# make scan_sim SCAN_STAGE=cts
SCAN_STAGE := scan_stitch
SCAN_SIM_DIR = $(FLOW_DIR)/scan_sim/$(SCAN_STAGE)
SCAN_SIM_FILES := scripts/scan_shift_sim.sh scripts/scan_shift_sim.py scripts/scan_shift_sim.tcl

.PHONY: scan_stitch scan_sim cts decap groute route
scan_stitch: $(FLOW_DIR)/scan_stitch.odb
scan_sim: $(SCAN_SIM_DIR)/passed
cts: $(FLOW_DIR)/cts.odb
decap: $(FLOW_DIR)/decap.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb

$(FLOW_DIR)/scan_stitch.sha256: $(FLOW_DIR)/spares.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/spares.sha256 flow/scan_stitch.tcl $(FLOW_SDC))

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/scan_stitch.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/scan_stitch.sha256 flow/cts.tcl flow/clock_trunk.tcl $(FLOW_SDC),$(PNR_CTS_OPTIONS))

$(FLOW_DIR)/decap.sha256: $(FLOW_DIR)/cts.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/cts.sha256 flow/decap.tcl)

$(FLOW_DIR)/groute.sha256: $(FLOW_DIR)/decap.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/decap.sha256 flow/groute.tcl)

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/groute.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/groute.sha256 flow/route.tcl,$(PNR_HOLD_REPAIR_OPTIONS))

$(SCAN_SIM_DIR)/inputs.sha256: $(FLOW_DIR)/$(SCAN_STAGE).odb FORCE
	$(call content_stamp,$(FLOW_DIR)/$(SCAN_STAGE).sha256 $(FLOW_DIR)/scan_chains.txt $(SCAN_SIM_FILES),$(SCAN_SIM))

$(SCAN_SIM_DIR)/passed: $(SCAN_SIM_DIR)/inputs.sha256
	rm -f $@
	PNR="$(PNR)" SCAN_SIM="$(SCAN_SIM)" scripts/scan_shift_sim.sh $(FLOW_DIR)/$(SCAN_STAGE).odb $(FLOW_DIR)/scan_chains.txt $(@D)
	touch $@

# layout checks
# check_decap reads the DEF of DECAP_STAGE, so the routed layout can be checked with
# make check_decap DECAP_STAGE=route. check_clocks times each corner and mode in a session
# of its own, as sign-off does.
DECAP_STAGE := decap
CLOCK_CORNERS := slow fast
CLOCK_MODES := func shift
BAD_INPUTS_DIR = $(FLOW_DIR)/bad_inputs

.PHONY: check_decap check_clocks check_bad_inputs
check_decap: $(FLOW_DIR)/$(DECAP_STAGE).odb
	CHECK_DEF=$(FLOW_DIR)/$(DECAP_STAGE).def $(PNR) scripts/check_decap.tcl

check_clocks: $(FLOW_DIR)/route.odb
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		CHECK_DB=$(FLOW_DIR)/route.odb CHECK_SPEF=$(FLOW_DIR)/route.spef CHECK_CORNER=$$corner \
		CHECK_SDC=$$(case $$mode in func) echo $(FUNC_SDC);; shift) echo $(SHIFT_SDC);; esac) $(PNR) scripts/check_clocks.tcl || status=1; \
	done; done; exit $$status

check_bad_inputs: $(FLOW_DIR)/route.odb
	PNR="$(PNR)" FUNC_SDC=$(FUNC_SDC) scripts/check_bad_inputs.sh $(FLOW_DIR) $(BAD_INPUTS_DIR)

# clock lead and read slack of every SRAM at the slow corner on the routed layout, against the
# floors of flow/settings.tcl; sram_leads_bad raises both floors by 0.5 ns, which must fail
LEADS_STAGE := route
LEADS_ENV = CHECK_DB=$(FLOW_DIR)/$(LEADS_STAGE).odb CHECK_SPEF=$(FLOW_DIR)/$(LEADS_STAGE).spef CHECK_SDC=$(FUNC_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: sram_leads sram_leads_bad
sram_leads: $(FLOW_DIR)/$(LEADS_STAGE).odb
	$(LEADS_ENV) $(PNR) scripts/sram_leads.tcl

sram_leads_bad: $(FLOW_DIR)/$(LEADS_STAGE).odb
	! $(LEADS_ENV) CHECK_FLOOR_RAISE=0.5 $(PNR) scripts/sram_leads.tcl > $(FLOW_DIR)/sram_leads_bad.log 2>&1
	grep 'lead under floor' $(FLOW_DIR)/sram_leads_bad.log | head -3

# failing and near endpoints of a routed layout by class, one corner a session
# (runs/T170.rst); CLASSES_FLOW may name another flow folder
CLASSES_FLOW ?= $(FLOW_DIR)
CLASSES_STAGE ?= finish

.PHONY: endpoint_classes
endpoint_classes: $(CLASSES_FLOW)/$(CLASSES_STAGE).odb
	@for corner in slow fast; do \
		DB=$(CLASSES_FLOW)/$(CLASSES_STAGE).odb SPEF=$(CLASSES_FLOW)/$(CLASSES_STAGE).spef SDC=$(FUNC_SDC) CORNER=$$corner \
		OUT=$(CLASSES_FLOW)/classes_$$corner.txt THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PNR) scripts/endpoint_classes.tcl > $(CLASSES_FLOW)/classes_$$corner.log 2>&1 || { tail -5 $(CLASSES_FLOW)/classes_$$corner.log; exit 1; }; \
		sed -n '/^## /,/^$$/p' $(CLASSES_FLOW)/classes_$$corner.txt; \
	done

# fill and GDS
# the merge runs in KLayout's Python module, which the kit's DRC also uses
LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
GDS_FILES := scripts/gds_merge.py
FILL_FILES := scripts/metal_fill.py scripts/gds_merge.py
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(SRAM_MASTERS:%=$(KIT_REF)/sg13g2_sram/lef/%.lef)
GDS_LIBRARIES = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_MASTERS:%=$(KIT_REF)/sg13g2_sram/gds/%.gds)

.PHONY: finish gds
finish: $(FLOW_DIR)/finish.odb
gds: $(FLOW_DIR)/vychegda_rpt.gds

# the finish stage draws the lower metal fill with scripts/metal_fill.py in KLayout's Python
$(FLOW_DIR)/finish.odb: FLOW_ENV += LAYOUT_PYTHON=$(LAYOUT_PYTHON)

$(FLOW_DIR)/finish.sha256: $(FLOW_DIR)/route.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/route.sha256 flow/finish.tcl $(FLOW_SDC) $(FILL_FILES),$(LAYOUT_PYTHON))

$(FLOW_DIR)/gds.sha256: $(FLOW_DIR)/finish.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/finish.sha256 $(GDS_FILES))

$(FLOW_DIR)/vychegda_rpt.gds: $(FLOW_DIR)/gds.sha256
	$(LAYOUT_PYTHON) scripts/gds_merge.py --def $(FLOW_DIR)/finish.def --platform $(PLATFORM_DIR) \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --densities --out $@ \
		> $(FLOW_DIR)/gds.log 2>&1 || { rm -f $@; tail -30 $(FLOW_DIR)/gds.log; exit 1; }

# wells of the merged layout
# sign-off reads the kit's SRAMs as black boxes, whose wells then lose their ties, so the kit's
# n-well and n-buried-layer tables also run on the whole merged layout. check_wells_bad adds an
# unconnected n-well beside an SRAM, which must fail.
.PHONY: check_wells check_wells_bad
check_wells: $(FLOW_DIR)/vychegda_rpt.gds
	LAYOUT_PYTHON=$(LAYOUT_PYTHON) scripts/check_wells.sh $< $(FLOW_DIR)/wells

check_wells_bad: $(FLOW_DIR)/vychegda_rpt.gds
	$(LAYOUT_PYTHON) scripts/wells_bad_input.py $< $(FLOW_DIR)/wells_bad.gds
	! LAYOUT_PYTHON=$(LAYOUT_PYTHON) scripts/check_wells.sh $(FLOW_DIR)/wells_bad.gds $(FLOW_DIR)/wells_bad

# whole-layout comparison of two GDS files, every layer of every cell (make compare_gds
# REFERENCE_GDS=...); it shows that a released GDS is the very layout an earlier run judged.
# compare_gds_bad compares the layout with the well check's bad input, which must differ.
REFERENCE_GDS ?=
CANDIDATE_GDS ?= $(FLOW_DIR)/vychegda_rpt.gds
.PHONY: compare_gds compare_gds_bad
compare_gds:
	@test -n "$(REFERENCE_GDS)" || { echo "compare_gds: set REFERENCE_GDS"; exit 1; }
	$(LAYOUT_PYTHON) scripts/compare_gds.py $(REFERENCE_GDS) $(CANDIDATE_GDS)

compare_gds_bad: $(FLOW_DIR)/vychegda_rpt.gds
	$(LAYOUT_PYTHON) scripts/wells_bad_input.py $< $(FLOW_DIR)/compare_bad.gds
	$(LAYOUT_PYTHON) scripts/compare_gds.py $< $(FLOW_DIR)/compare_bad.gds; test $$? -eq 1

# equivalence of the routed netlist
# EQ_STAGE names the stage database that is checked, so the finish stage is checked with
# make equiv_routed EQ_STAGE=finish. EQ_ROUTED_EDIT is a sed script for the checked copy, which
# shows that a changed gate fails the check (tools/README.rst).
EQ_STAGE := route
EQ_ROUTED_DIR := $(BUILD)/eq_routed
EQ_ROUTED_PORTS := scan_out
EQ_ROUTED_EDIT :=
EQ_ROUTED_SCRIPT := scripts/write_netlist.tcl
EQ_ROUTED_NETLIST = $(EQ_ROUTED_DIR)/$(EQ_STAGE).v
EQ_ROUTED_CUT = $(EQ_ROUTED_DIR)/$(EQ_STAGE)_cut.v

.PHONY: equiv_routed
equiv_routed: $(EQ_ROUTED_DIR)/passed

$(EQ_ROUTED_DIR)/reference.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(EQUIV_ROUTED_FILES),NUM_OUTPUTS=$(NUM_OUTPUTS) $(SLOW_LIBS) $(EQ_ROUTED_PORTS))

$(EQ_ROUTED_DIR)/in/reference.v: $(EQ_ROUTED_DIR)/reference.sha256
	mkdir -p $(@D)
	$(call REFERENCE_CUT,$(RTL_LIST),$(NUM_OUTPUTS),$@,$(EQ_ROUTED_PORTS)) > $(EQ_ROUTED_DIR)/reference.log 2>&1 || { tail -20 $(EQ_ROUTED_DIR)/reference.log; exit 1; }

$(EQ_ROUTED_DIR)/netlist.sha256: $(FLOW_DIR)/$(EQ_STAGE).odb FORCE
	$(call content_stamp,$(FLOW_DIR)/$(EQ_STAGE).odb $(EQ_ROUTED_SCRIPT),$(EQ_ROUTED_PORTS) $(PNR))

$(EQ_ROUTED_CUT): $(EQ_ROUTED_DIR)/netlist.sha256
	NETLIST_DB=$(FLOW_DIR)/$(EQ_STAGE).odb NETLIST=$(EQ_ROUTED_NETLIST) NETLIST_CUT=$@ NETLIST_CUT_PORTS="$(EQ_ROUTED_PORTS)" \
		PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) $(EQ_ROUTED_SCRIPT) > $(EQ_ROUTED_DIR)/netlist.log 2>&1 || { rm -f $@; tail -20 $(EQ_ROUTED_DIR)/netlist.log; exit 1; }
	grep '^netlist:' $(EQ_ROUTED_DIR)/netlist.log

$(EQ_ROUTED_DIR)/inputs.sha256: $(EQ_ROUTED_CUT) $(EQ_ROUTED_DIR)/in/reference.v FORCE
	$(call content_stamp,$(EQ_ROUTED_CUT) $(EQ_ROUTED_DIR)/in/reference.v $(EQUIV_ROUTED_FILES),$(EQUIV) $(EQ_ROUTED_EDIT))

# an edit that matches nothing would check the netlist unchanged, so it stops the run
$(EQ_ROUTED_DIR)/passed: $(EQ_ROUTED_DIR)/inputs.sha256
	rm -f $@
	sed -e '$(EQ_ROUTED_EDIT)' $(EQ_ROUTED_CUT) > $(EQ_ROUTED_DIR)/in/vychegda_rpt.v
	$(if $(EQ_ROUTED_EDIT),! cmp -s $(EQ_ROUTED_CUT) $(EQ_ROUTED_DIR)/in/vychegda_rpt.v)
	$(EQUIV_ROUTED_JOB) > $(EQ_ROUTED_DIR)/job.yaml
	cd "$$(realpath $(EQ_ROUTED_DIR))" && $(EQUIV)
	touch $@

# power estimate at a layout stage
# scripts/cts_power.sh simulates the stage's netlist on the workload, dumps its power window and
# has the router report power at the typical corner with placement parasitics and propagated
# clocks. POWER_DB on the command line names a database, such as a copy, that is read as it is,
# without the stage rules. POWER_WINDOW gives the window's start and end in ns in place of a first
# run that finds them. cts_power_bad gives a window of no length, which must fail.
POWER_STAGE ?= cts
POWER_DB ?= $(FLOW_DIR)/$(POWER_STAGE).odb
POWER_DIR ?= $(FLOW_DIR)/power_$(POWER_STAGE)
POWER_WINDOW ?=
POWER_ENV = PNR="$(PNR)" POWER_SIM="$(POWER_SIM)" SDC=$(FUNC_SDC) DESIGN_FILE=$(DESIGN_FILE) NUM_OUTPUTS=$(NUM_OUTPUTS) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

ifeq ($(origin POWER_DB),command line)
$(POWER_DB): ;
endif

.PHONY: cts_power cts_power_bad
cts_power: $(POWER_DB)
	$(POWER_ENV) scripts/cts_power.sh $(POWER_DB) $(POWER_DIR) $(POWER_WINDOW)

cts_power_bad: $(POWER_DB)
	@mkdir -p $(POWER_DIR)
	! $(POWER_ENV) scripts/cts_power.sh $(POWER_DB) $(POWER_DIR)/bad 100000 100000 > $(POWER_DIR)/bad.log 2>&1
	grep 'cts_power: FAIL, the window from 100000 to 100000 ns holds no time' $(POWER_DIR)/bad.log

# landing checks
.PHONY: ci
ci:
	scripts/ci.sh

# protocol models, outside CI
.PHONY: model
model:
	model/murphi/run.sh

# every command that tools.mk names must be installed
.PHONY: check_tools
check_tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# four-state reset simulation
# another copy of the RTL runs with RESET_SIM_LIST and RESET_SIM_DIR set
RESET_SIM_LIST ?= $(RTL_LIST)
RESET_SIM_DIR ?= $(BUILD)/reset_sim

.PHONY: reset_sim
reset_sim:
	RESET_SIM="$(RESET_SIM)" scripts/reset_sim.sh $(RESET_SIM_LIST) $(RESET_SIM_DIR)

# sign-off
# scripts/signoff.sh runs the sequence: the part's layout and its GDS, its sign-off run in the
# background beside its project checks and views, the eco and its checks, then the eco's sign-off
# run beside the eco's views. The two sign-off runs go one after the other. Each run's peak memory
# lands in $(BUILD)/signoff/NAME.memory and the whole sequence's in $(BUILD)/signoff/signoff.memory.
# make signoff RELEASE=1 is the release run: both sign-off runs with --release and no --record,
# so that the record check compares their figures with runs/signoff.csv. Failed steps listed in
# signoff/pending do not fail the target; the last line counts passed, failed and listed steps.
# make signoff PART=vychegda_rpt4_170 runs the same sequence on the four-output part.
SIGNOFF_CONFIG := signoff/$(PART).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(PART)
SIGNOFF_JOBS := 6
RELEASE ?=
SIGNOFF_MODE_FLAGS := $(if $(RELEASE),--release,--record)

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff
	MAKE="$(MAKE)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_MODE_FLAGS="$(SIGNOFF_MODE_FLAGS)" \
	SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_OUT=$(SIGNOFF_OUT) VIEWS_CHECKS="$(VIEWS_CHECKS)" \
	ECO_SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) ECO_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) ECO_SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS)" \
	ECO_VIEWS="$(ECO_VIEWS)" PART=$(PART) STEP_PREFIX=$(STEP_PREFIX) \
	python3 scripts/mem_watch.py $(BUILD)/signoff/signoff.memory -- scripts/signoff.sh

# layout picture
PICTURE_STAGE := finish

.PHONY: picture
picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE).def PICTURE=$(PICTURE_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# mutant proof
# MUTANT names the island_scheduler register whose reset is removed in the compared copy.
# MUTANT_SCOPE=ports leaves every input free, and MUTANT_SCOPE=editor holds stream_live and
# host_pending_slot at zero until the first clock after reset, as tx_editor drives them.
MUTANT := armed
MUTANT_SCOPE := editor
MUTANT_DIR = $(BUILD)/formal/$(MUTANT_SCOPE)_$(MUTANT)

.PHONY: prove_mutant
prove_mutant:
	scripts/prove_mutant.sh $(MUTANT_SCOPE) "/^ *$(MUTANT) <= [0-9]*'s\{0,1\}[bd]0;$$/d" $(MUTANT_DIR)

# the scheduler's cancelled-copy branch can no longer be reached (doc/spec.rst): the proof passes
# on the RTL and must fail on a copy with release 1.0's host store
.PHONY: prove_host_cancel prove_host_cancel_bad
prove_host_cancel:
	scripts/prove_host_cancel.sh $(RTL_LIST) $(BUILD)/formal/host_cancel

prove_host_cancel_bad:
	rm -rf $(BUILD)/formal/host_cancel_bad
	mkdir -p $(BUILD)/formal/host_cancel_bad/release_1.0
	cp -r rtl $(BUILD)/formal/host_cancel_bad/release_1.0/
	patch -p1 -d $(BUILD)/formal/host_cancel_bad/release_1.0 < tb/formal/host_store_1.0.patch
	scripts/prove_host_cancel.sh $(BUILD)/formal/host_cancel_bad/release_1.0/rtl $(BUILD)/formal/host_cancel_bad; test $$? -eq 1

# hand-off views
# make views writes the views of one finished layout into VIEWS_DIR and builds nothing before it.
# The eco's views, for example: make views $(ECO_VIEWS), with the variables that ECO_VIEWS sets.
VIEWS_DB := $(FLOW_DIR)/finish.odb
VIEWS_DEF := $(FLOW_DIR)/finish.def
VIEWS_GDS := $(FLOW_DIR)/vychegda_rpt.gds
VIEWS_NAME := $(PART)
VIEWS_DIR = $(BUILD)/views/$(VIEWS_NAME)
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_SCRIPT := scripts/write_views.tcl
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CHECKS := check_liberty_model check_lef_pins check_views_sdc_bad check_liberty_model_bad check_lef_pins_bad

.PHONY: views check_liberty_model check_liberty_model_bad check_lef_pins check_lef_pins_bad check_views_sdc_bad
views: $(VIEWS_DIR)/done

$(VIEWS_DIR)/inputs.sha256: FORCE
	@for file in $(VIEWS_DB) $(VIEWS_DEF) $(VIEWS_GDS); do [ -s $$file ] || { echo "views: $$file missing"; exit 1; }; done
	$(call content_stamp,$(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_SCRIPT) $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),$(PNR) $(VIEWS_CORNERS) $(VIEWS_MODES))

# each step runs in a session of its own, every Liberty model with one corner loaded, and the
# written constraints are read back on the written netlist and parasitics
$(VIEWS_DIR)/done: $(VIEWS_DIR)/inputs.sha256
	rm -rf $@ $(VIEWS_LOGS)
	mkdir -p $(VIEWS_LOGS)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/vychegda_rpt.gds
	$(VIEWS_ENV) VIEWS_STEP=layout $(PNR) $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/layout.log 2>&1 || { tail -20 $(VIEWS_LOGS)/layout.log; exit 1; }
	@for mode in $(VIEWS_MODES); do \
		$(VIEWS_ENV) VIEWS_STEP=sdc VIEWS_MODE=$$mode $(PNR) $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS_LOGS)/sdc_$$mode.log; exit 1; }; \
		for corner in $(VIEWS_CORNERS); do \
			log=$(VIEWS_LOGS)/liberty_$${mode}_$$corner.log; \
			$(VIEWS_ENV) VIEWS_STEP=liberty VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(PNR) $(VIEWS_SCRIPT) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		done; \
		$(VIEWS_ENV) VIEWS_STEP=readback VIEWS_MODE=$$mode $(PNR) $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/readback_$$mode.log 2>&1 || { tail -20 $(VIEWS_LOGS)/readback_$$mode.log; exit 1; }; \
	done
	@grep -h '^views:' $(VIEWS_LOGS)/layout.log $(VIEWS_MODES:%=$(VIEWS_LOGS)/readback_%.log)
	touch $@

# the read-back must refuse constraints with one budget changed
check_views_sdc_bad: $(VIEWS_DIR)/done
	sed -e '/\[get_ports {rx_data\[0\]}\]$$/s/^set_input_delay 3\.0000 /set_input_delay 3.5000 /' \
		$(VIEWS_DIR)/vychegda_rpt_func.sdc > $(VIEWS_LOGS)/func_bad.sdc
	! cmp -s $(VIEWS_DIR)/vychegda_rpt_func.sdc $(VIEWS_LOGS)/func_bad.sdc
	! $(VIEWS_ENV) VIEWS_STEP=readback VIEWS_MODE=func VIEWS_SDC=$(VIEWS_LOGS)/func_bad.sdc $(PNR) $(VIEWS_SCRIPT) \
		> $(VIEWS_LOGS)/readback_bad.log 2>&1
	grep 'FAIL, .* differs from the constraints' $(VIEWS_LOGS)/readback_bad.log

# Liberty models against the routed block
# words of liberty_check: mode, corner, model, work folder
LIBERTY_CHECK_DIR = $(VIEWS_LOGS)/check_liberty_model
define liberty_check
CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$(4) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_STEP=block CHECK_DB=$(VIEWS_DB) \
	CHECK_SPEF=$(VIEWS_DIR)/vychegda_rpt_$(2).spef CHECK_SDC=$(VIEWS_DIR)/vychegda_rpt_$(1).sdc \
	$(PNR) scripts/check_liberty_model.tcl > $(4)/block.log 2>&1 && \
CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$(4) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_STEP=model CHECK_MODEL=$(3) \
	$(PNR) scripts/check_liberty_model.tcl > $(4)/model.log 2>&1; \
code=$$?; grep -h -E ' (pass|FAIL|info) |^check_liberty_model: .*miss|^  ' $(4)/block.log $(4)/model.log; [ $$code -eq 0 ]
endef

check_liberty_model: $(VIEWS_DIR)/done
	@status=0; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		work=$(LIBERTY_CHECK_DIR)/$${mode}_$$corner; mkdir -p $$work; \
		{ $(call liberty_check,$$mode,$$corner,$(VIEWS_DIR)/vychegda_rpt_$${mode}_$$corner.lib,$$work); } || status=1; \
	done; done; exit $$status

# bad models: the fast one timed at the slow corner, and the slow one with both rising setup
# tables of LIBERTY_BAD_PIN raised by 0.1 ns
LIBERTY_BAD_PIN := rx_data[0]
LIBERTY_BAD_EDIT = index($$0, "pin(\"$(LIBERTY_BAD_PIN)\")") { pin = 1 } \
	pin && /timing_type : setup_rising/ { arc = 1 } \
	arc && /(rise|fall)_constraint/ { rows = 1; print; next } \
	rows && /}/ { rows = 0; if (++tables == 2) arc = pin = 0 } \
	rows { line = $$0; out = ""; while (match(line, /-?[0-9]+\.[0-9]+/)) { out = out substr(line, 1, RSTART - 1) \
		sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.1); line = substr(line, RSTART + RLENGTH) } $$0 = out line } \
	{ print }

check_liberty_model_bad: $(VIEWS_DIR)/done
	mkdir -p $(LIBERTY_CHECK_DIR)/bad_corner $(LIBERTY_CHECK_DIR)/bad_arc
	! { $(call liberty_check,func,slow,$(VIEWS_DIR)/vychegda_rpt_func_fast.lib,$(LIBERTY_CHECK_DIR)/bad_corner); }
	grep -q '^port_slacks_over .* FAIL' $(LIBERTY_CHECK_DIR)/bad_corner/model.log
	awk '$(LIBERTY_BAD_EDIT)' $(VIEWS_DIR)/vychegda_rpt_func_slow.lib > $(LIBERTY_CHECK_DIR)/bad_arc/edited.lib
	! cmp -s $(VIEWS_DIR)/vychegda_rpt_func_slow.lib $(LIBERTY_CHECK_DIR)/bad_arc/edited.lib
	! { $(call liberty_check,func,slow,$(LIBERTY_CHECK_DIR)/bad_arc/edited.lib,$(LIBERTY_CHECK_DIR)/bad_arc); }
	grep -q '^port_slacks_over .* FAIL' $(LIBERTY_CHECK_DIR)/bad_arc/model.log

# LEF pins against the GDS and the DEF
check_lef_pins: $(VIEWS_DIR)/done
	$(LAYOUT_PYTHON) scripts/check_lef_pins.py --lef $(VIEWS_DIR)/vychegda_rpt.lef --gds $(VIEWS_DIR)/vychegda_rpt.gds --def $(VIEWS_DEF)

# bad abstracts: one pin moved 0.2 um off the west edge, and one pin renamed
check_lef_pins_bad: $(VIEWS_DIR)/done
	sed -e '/^  PIN rx_data\[0\]$$/,/^  END rx_data\[0\]$$/s/RECT  0 /RECT  0.2 /' $(VIEWS_DIR)/vychegda_rpt.lef > $(VIEWS_LOGS)/moved.lef
	sed -e 's/^\(  PIN\|  END\) tx_data\[0\]$$/\1 tx_data_renamed[0]/' $(VIEWS_DIR)/vychegda_rpt.lef > $(VIEWS_LOGS)/renamed.lef
	@for lef in moved renamed; do \
		! cmp -s $(VIEWS_DIR)/vychegda_rpt.lef $(VIEWS_LOGS)/$$lef.lef || { echo "check_lef_pins_bad: the $$lef copy is unchanged"; exit 1; }; \
		if $(LAYOUT_PYTHON) scripts/check_lef_pins.py --lef $(VIEWS_LOGS)/$$lef.lef --gds $(VIEWS_DIR)/vychegda_rpt.gds \
			--def $(VIEWS_DEF) > $(VIEWS_LOGS)/lef_pins_$$lef.log 2>&1; then \
			echo "check_lef_pins_bad: the $$lef copy passes"; exit 1; fi; \
		grep FAIL $(VIEWS_LOGS)/lef_pins_$$lef.log; \
		grep -q '^signal_shapes .* FAIL' $(VIEWS_LOGS)/lef_pins_$$lef.log || { echo "check_lef_pins_bad: the $$lef copy fails for another reason"; exit 1; }; \
	done

# metal-only eco
# The eco changes one reset value of output 3's rule table on the routed and filled database in
# ECO_FROZEN_DIR. The RTL, bench and model are copied to ECO_DIR and patched there, so the frozen
# design still builds from its own files.
ECO_DIR := $(BUILD)/eco
ECO_FROZEN_DIR := $(FLOW_DIR)
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_COPIES = $(wildcard rtl/*.v tb/*.sv tb/*.svh model/*.sv) $(RTL_LIST) $(DESIGN_FILE)
ECO_LIST = $(ECO_DIR)/rtl/sources.f
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_EQ_DIR = $(ECO_DIR)/eq

.PHONY: eco_sources eco_synth eco_equiv
eco_sources: $(ECO_DIR)/design.json
eco_synth: $(ECO_SYNTH_DIR)/vychegda_rpt.v
eco_equiv: $(ECO_EQ_DIR)/passed

$(ECO_DIR)/sources.sha256: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_COPIES),$(ECO_DIR))

# the bench includes its own files by their path from the repository root, so the copies are
# pointed at each other, and the design file of the copies is written for sign-off
$(ECO_DIR)/design.json: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model
	mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model
	cp rtl/*.v $(RTL_LIST) $(ECO_DIR)/rtl/
	cp tb/*.sv tb/*.svh $(ECO_DIR)/tb/
	cp model/*.sv $(ECO_DIR)/model/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_DIR) < $$patch || exit 1; done
	sed -i 's|^rtl/|$(ECO_DIR)/rtl/|' $(ECO_LIST)
	sed -i 's|`include "tb/|`include "$(ECO_DIR)/tb/|' $(ECO_DIR)/tb/*.sv
	sed -e 's|"rtl/|"$(ECO_DIR)/rtl/|' -e 's|"model/|"$(ECO_DIR)/model/|' -e 's|"tb/|"$(ECO_DIR)/tb/|' \
		-e 's|"tb"|"$(ECO_DIR)/tb"|' $(DESIGN_FILE) > $@

# synthesis of the patched RTL, with the command of make synth
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/design.json FORCE
	$(call content_stamp,$(ECO_DIR)/rtl/*.v $(ECO_LIST) $(FUNC_SDC) $(SYNTH_FILES),NUM_OUTPUTS=$(NUM_OUTPUTS) $(SYNTH) $(SLOW_LIBS))

$(ECO_SYNTH_DIR)/vychegda_rpt.v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints
	SYNTH_SDC=$(FUNC_SDC) $(SYNTH) $(ECO_LIST) $(NUM_OUTPUTS) $(ECO_SYNTH_DIR) $(THREADS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cp $(FUNC_SDC) $(ECO_SYNTH_DIR)/vychegda_rpt.sdc
	cat $(ECO_SYNTH_DIR)/cells.rpt

# reference netlist for the sign-off equivalence: the synthesized netlist with each rewired
# flip-flop named as the frozen layout names it, since synthesis names a flip-flop after its
# reset value and the eco keeps the frozen flip-flop (scripts/eco_reference.py). eco_reference
# proves that the copy differs from the synthesized netlist in those names alone, and
# eco_reference_bad sees that proof fail on a copy with one connection changed.
ECO_REF_DIR = $(ECO_DIR)/reference
ECO_REF_SCRIPT := scripts/eco_reference.py

.PHONY: eco_reference eco_reference_bad
eco_reference: $(ECO_REF_DIR)/passed

$(ECO_REF_DIR)/inputs.sha256: $(ECO_SYNTH_DIR)/vychegda_rpt.v FORCE
	$(call content_stamp,$(ECO_SYNTH_DIR)/vychegda_rpt.v $(ECO_SYNTH_DIR)/registers.tsv $(ECO_SYNTH_DIR)/hints/* $(SYNTH_DIR)/registers.tsv $(ECO_REF_SCRIPT),)

$(ECO_REF_DIR)/vychegda_rpt.v: $(ECO_REF_DIR)/inputs.sha256
	rm -f $(ECO_REF_DIR)/passed
	python3 $(ECO_REF_SCRIPT) write --netlist $(ECO_SYNTH_DIR)/vychegda_rpt.v --hints $(ECO_SYNTH_DIR)/hints \
		--eco-registers $(ECO_SYNTH_DIR)/registers.tsv --frozen-registers $(SYNTH_DIR)/registers.tsv --out $(ECO_REF_DIR)

$(ECO_REF_DIR)/passed: $(ECO_REF_DIR)/vychegda_rpt.v
	python3 $(ECO_REF_SCRIPT) check --netlist $(ECO_SYNTH_DIR)/vychegda_rpt.v --renamed $< --list $(ECO_REF_DIR)/renamed.tsv
	touch $@

eco_reference_bad: $(ECO_REF_DIR)/vychegda_rpt.v
	sed '0,/\.D(/s/\.D(/.D(!/' $< > $(ECO_REF_DIR)/bad.v
	! cmp -s $< $(ECO_REF_DIR)/bad.v
	! python3 $(ECO_REF_SCRIPT) check --netlist $(ECO_SYNTH_DIR)/vychegda_rpt.v --renamed $(ECO_REF_DIR)/bad.v \
		--list $(ECO_REF_DIR)/renamed.tsv

# equivalence of that reference with the patched RTL, as make equiv
$(ECO_EQ_DIR)/in/reference.v: $(ECO_DIR)/design.json
	mkdir -p $(@D)
	$(call REFERENCE,$(ECO_LIST),$(NUM_OUTPUTS),$@) > $(ECO_EQ_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQ_DIR)/reference.log; exit 1; }

$(ECO_EQ_DIR)/inputs.sha256: $(ECO_REF_DIR)/passed $(ECO_EQ_DIR)/in/reference.v FORCE
	$(call content_stamp,$(ECO_REF_DIR)/vychegda_rpt.v $(ECO_REF_DIR)/hints/* $(ECO_EQ_DIR)/in/reference.v $(EQUIV_FILES),$(EQUIV))

$(ECO_EQ_DIR)/passed: $(ECO_EQ_DIR)/inputs.sha256
	rm -f $@
	rm -rf $(ECO_EQ_DIR)/in/hints
	cp $(ECO_REF_DIR)/vychegda_rpt.v $(ECO_EQ_DIR)/in/
	cp -r $(ECO_REF_DIR)/hints $(ECO_EQ_DIR)/in/hints
	$(EQUIV_JOB) > $(ECO_EQ_DIR)/job.yaml
	cd "$$(realpath $(ECO_EQ_DIR))" && $(EQUIV)
	touch $@

# eco layout
# flow/eco.tcl rewires spare gates on the frozen database and routes the touched nets again, and
# the GDS is merged as make gds does
ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_FROZEN_DIR)/finish.odb ECO_START_SPEF=$(ECO_FROZEN_DIR)/finish.spef \
	ECO_REGISTERS=$(ECO_SYNTH_DIR)/registers.tsv SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	LAYOUT_PYTHON=$(LAYOUT_PYTHON)
ECO_FILES := flow/eco.tcl eco/metal_fill_tiles.py

.PHONY: eco eco_gds
eco: $(ECO_DIR)/eco.odb
eco_gds: $(ECO_DIR)/vychegda_rpt.gds

$(ECO_DIR)/eco.sha256: $(ECO_FROZEN_DIR)/finish.odb $(ECO_SYNTH_DIR)/vychegda_rpt.v FORCE
	$(call content_stamp,$(ECO_FROZEN_DIR)/finish.odb $(ECO_SYNTH_DIR)/registers.tsv $(ECO_FILES) $(FLOW_COMMON) $(FILL_FILES) $(FLOW_SDC),$(PNR) $(PNR_ECO_ROUTE_OPTIONS) $(LAYOUT_PYTHON))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sha256
	$(ECO_ENV) $(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { rm -f $@; tail -30 $(ECO_DIR)/eco.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/eco.log

$(ECO_DIR)/vychegda_rpt.gds: $(ECO_DIR)/eco.odb $(GDS_FILES)
	$(LAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO_DIR)/eco.def --platform $(PLATFORM_DIR) \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) --densities --out $@ \
		> $(ECO_DIR)/gds.log 2>&1 || { rm -f $@; tail -30 $(ECO_DIR)/gds.log; exit 1; }

# checks of the eco layout
# The routed netlist is checked against the patched RTL as make equiv_routed does, the chains of
# the frozen layout are shifted through the eco database, and the wells are checked as make
# check_wells does. check_base_layers compares every layer below Metal1 of the eco GDS with the
# frozen GDS, and check_base_layers_bad moves one cell of a copy, which must fail.
ECO_EQ_ROUTED_DIR = $(ECO_DIR)/eq_routed
ECO_SCAN_SIM_DIR = $(ECO_DIR)/scan_sim
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_LAYERS_CHECK = $(LAYOUT_PYTHON) scripts/check_base_layers.py compare --layer-names $(KIT_LAYERS)

.PHONY: eco_equiv_routed eco_scan_sim eco_reset_sim eco_check_wells check_base_layers check_base_layers_bad
eco_equiv_routed: $(ECO_EQ_ROUTED_DIR)/passed
eco_scan_sim: $(ECO_SCAN_SIM_DIR)/passed

$(ECO_EQ_ROUTED_DIR)/in/reference.v: $(ECO_DIR)/design.json
	mkdir -p $(@D)
	$(call REFERENCE_CUT,$(ECO_LIST),$(NUM_OUTPUTS),$@,$(EQ_ROUTED_PORTS)) > $(ECO_EQ_ROUTED_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQ_ROUTED_DIR)/reference.log; exit 1; }

$(ECO_EQ_ROUTED_DIR)/eco_cut.v: $(ECO_DIR)/eco.odb $(EQ_ROUTED_SCRIPT)
	mkdir -p $(@D)
	NETLIST_DB=$(ECO_DIR)/eco.odb NETLIST=$(ECO_EQ_ROUTED_DIR)/eco.v NETLIST_CUT=$@ NETLIST_CUT_PORTS="$(EQ_ROUTED_PORTS)" \
		PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) $(EQ_ROUTED_SCRIPT) > $(ECO_EQ_ROUTED_DIR)/netlist.log 2>&1 || { rm -f $@; tail -20 $(ECO_EQ_ROUTED_DIR)/netlist.log; exit 1; }
	grep '^netlist:' $(ECO_EQ_ROUTED_DIR)/netlist.log

$(ECO_EQ_ROUTED_DIR)/inputs.sha256: $(ECO_EQ_ROUTED_DIR)/eco_cut.v $(ECO_EQ_ROUTED_DIR)/in/reference.v FORCE
	$(call content_stamp,$(ECO_EQ_ROUTED_DIR)/eco_cut.v $(ECO_EQ_ROUTED_DIR)/in/reference.v $(EQUIV_ROUTED_FILES),$(EQUIV))

$(ECO_EQ_ROUTED_DIR)/passed: $(ECO_EQ_ROUTED_DIR)/inputs.sha256
	rm -f $@
	cp $(ECO_EQ_ROUTED_DIR)/eco_cut.v $(ECO_EQ_ROUTED_DIR)/in/vychegda_rpt.v
	$(EQUIV_ROUTED_JOB) > $(ECO_EQ_ROUTED_DIR)/job.yaml
	cd "$$(realpath $(ECO_EQ_ROUTED_DIR))" && $(EQUIV)
	touch $@

$(ECO_SCAN_SIM_DIR)/passed: $(ECO_DIR)/eco.odb $(ECO_FROZEN_DIR)/scan_chains.txt $(SCAN_SIM_FILES)
	rm -f $@
	PNR="$(PNR)" SCAN_SIM="$(SCAN_SIM)" scripts/scan_shift_sim.sh $(ECO_DIR)/eco.odb $(ECO_FROZEN_DIR)/scan_chains.txt $(@D)
	touch $@

eco_reset_sim: $(ECO_DIR)/design.json
	$(MAKE) reset_sim RESET_SIM_LIST=$(ECO_LIST) RESET_SIM_DIR=$(ECO_DIR)/reset_sim

eco_check_wells: $(ECO_DIR)/vychegda_rpt.gds
	LAYOUT_PYTHON=$(LAYOUT_PYTHON) scripts/check_wells.sh $< $(ECO_DIR)/wells

check_base_layers: $(ECO_DIR)/vychegda_rpt.gds $(ECO_FROZEN_DIR)/vychegda_rpt.gds
	$(BASE_LAYERS_CHECK) $(ECO_FROZEN_DIR)/vychegda_rpt.gds $(ECO_DIR)/vychegda_rpt.gds

# only a found difference counts, so a check that cannot run fails here too
check_base_layers_bad: $(ECO_DIR)/vychegda_rpt.gds $(ECO_FROZEN_DIR)/vychegda_rpt.gds
	$(LAYOUT_PYTHON) scripts/check_base_layers.py move $(ECO_DIR)/vychegda_rpt.gds $(ECO_DIR)/base_layers_bad.gds
	$(BASE_LAYERS_CHECK) $(ECO_FROZEN_DIR)/vychegda_rpt.gds $(ECO_DIR)/base_layers_bad.gds; test $$? -eq 1

# sign-off of the eco (scripts/signoff.sh lists the eco's checks) and its views
ECO_SIGNOFF_CONFIG := signoff/$(PART)_eco.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(PART)_eco
ECO_SIGNOFF_FLAGS = -D eco=$(ECO_DIR) -D frozen=$(ECO_FROZEN_DIR) -D design=$(ECO_DIR)/design.json
ECO_VIEWS = VIEWS_DB=$(ECO_DIR)/eco.odb VIEWS_DEF=$(ECO_DIR)/eco.def VIEWS_GDS=$(ECO_DIR)/vychegda_rpt.gds \
	VIEWS_NAME=$(PART)_eco

# slack of the rewired paths, one corner and mode a session (scripts/eco_paths.tcl); the table
# lands in $(ECO_DIR)/paths.tsv, and eco_paths_bad sees the script fail on a copy of the
# constraints with 10 ns of setup uncertainty
ECO_PATHS_ENV = ECO_DB=$(ECO_DIR)/eco.odb ECO_SPEF=$(ECO_DIR)/eco.spef REWIRED=$(ECO_DIR)/rewired.tsv \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: eco_paths eco_paths_bad
eco_paths: $(ECO_DIR)/eco.odb
	@rm -f $(ECO_DIR)/paths.tsv
	@status=0; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		sdc=$$(case $$mode in func) echo $(FUNC_SDC);; shift) echo $(SHIFT_SDC);; esac); \
		$(ECO_PATHS_ENV) CORNER=$$corner MODE=$$mode SDC=$$sdc OUT=$(ECO_DIR)/paths_$${mode}_$$corner.tsv \
			$(PNR) scripts/eco_paths.tcl > $(ECO_DIR)/paths_$${mode}_$$corner.log 2>&1 || status=1; \
		grep '^eco_paths: [a-z]* [a-z]*,\|FAIL' $(ECO_DIR)/paths_$${mode}_$$corner.log || { echo "eco_paths: $$mode $$corner gave no result"; status=1; }; \
		grep -hv '^#' $(ECO_DIR)/paths_$${mode}_$$corner.tsv >> $(ECO_DIR)/paths.tsv 2>/dev/null; \
	done; done; \
	awk -F'\t' '$$6 != "none" && (s == "" || $$6 < s) {s = $$6; sp = $$1 " " $$2 " " $$3 " " $$4} \
		$$7 != "none" && (h == "" || $$7 < h) {h = $$7; hp = $$1 " " $$2 " " $$3 " " $$4} \
		END {printf "eco_paths: worst setup %s ns (%s), worst hold %s ns (%s)\n", s, sp, h, hp}' $(ECO_DIR)/paths.tsv; \
	exit $$status

eco_paths_bad: $(ECO_DIR)/eco.odb
	{ cat $(FUNC_SDC); echo "set_clock_uncertainty -setup 10 [all_clocks]"; } > $(ECO_DIR)/paths_bad.sdc
	! $(ECO_PATHS_ENV) CORNER=slow MODE=func SDC=$(ECO_DIR)/paths_bad.sdc OUT=$(ECO_DIR)/paths_bad.tsv \
		$(PNR) scripts/eco_paths.tcl > $(ECO_DIR)/paths_bad.log 2>&1
	grep 'eco_paths: FAIL, [0-9]* negative' $(ECO_DIR)/paths_bad.log
