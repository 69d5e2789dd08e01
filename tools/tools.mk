THREADS := 4

KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_VIEWS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_VIEWS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_VIEWS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
# words: source list, NUM_OUTPUTS, output folder, threads; SYNTH_SDC names the constraints
SYNTH_FILES := tools/synth.tcl
SYNTH = gatesyn tools/synth.tcl

# reference for equivalence
# words: source list, NUM_OUTPUTS, output file
REFERENCE = gatesyn ref --top vychegda_rpt $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) \
	--findings $(3).found -G NUM_OUTPUTS=$(2) -o $(3) -f $(1)

# equivalence
# the job file is filled in from a template. the checker refuses a path
# through a symbolic link, so it runs in the real folder of build/eq
EQUIV_FILES := tools/eqcheck.job.in
EQUIV_JOB = sed -e 's|@KIT_VIEWS@|$(KIT_VIEWS)|g' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.job.in
EQUIV = eqcheck --config job.yaml

# place and route, simulation
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM = poppy sim --threads $(THREADS)

# clock tree options beyond OpenROAD's, for every tree that the builder makes in flow/cts.tcl and
# flow/clock_trunk.tcl: a skew limit of 0.3 ns
export PNR_CTS_OPTIONS = -max_skew 0.3

# scan shift simulation
# words: file list of cell models, netlist and testbench
SCAN_SIM = $(SIM) --timescale 1ns/1ps --top scan_shift_tb -f

# commands the flow cannot run without
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# the router's own hold repair options for the post-route hold fix
export PNR_HOLD_REPAIR_OPTIONS = -hold_missed_only -skip_cell_moves

# four-state reset simulation
# words: file list. no initial-value option is given, because every register
# and memory must start unknown
RESET_SIM = $(SIM) --timescale 1ns/1ps --top reset_x_tb --seed 1 -nospecify -G NUM_OUTPUTS=$(NUM_OUTPUTS) -f

# equivalence of the routed netlist
# words of REFERENCE_CUT: those of REFERENCE, then the output ports that the
# layout netlist is checked without
REFERENCE_CUT = $(call REFERENCE,$(1),$(2),$(3)) $(addprefix --remove-port ,$(4))
EQUIV_ROUTED_FILES := tools/eqcheck_routed.job.in
EQUIV_ROUTED_JOB = sed -e 's|@KIT_VIEWS@|$(KIT_VIEWS)|g' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_routed.job.in

# metal-only eco
# the router's own option that cures antennas on the eco's routes with metal bridges alone, read
# by flow/eco.tcl, so that no diode is added to the frozen layout
export PNR_ECO_ROUTE_OPTIONS = -bridge_antennas

# netlist simulation of the power estimate
# words: Verilator's options and files; at most THREADS threads build and simulate
POWER_SIM = poppy verilate --threads $(THREADS) -j $(THREADS)
