# Tool commands

# Synthesis: script, output folder, NUM_SIMD_REGS, SDC, RTL files
SYNTH_CMD = gatesyn tools/synth.tcl

# Lint, with the clock gate cell and the SRAMs as black boxes
LINT_CMD = gatesyn lint --rules chip --top $(TOP) -G NUM_SIMD_REGS=$(NUM_SIMD_REGS) $(addprefix --ours ,$(KIT_MODELS)) \
	--blackbox sg13g2_slgcp_1 --blackbox RM_IHPSG13_1P_512x64_c2_bm_bist --blackbox RM_IHPSG13_1P_256x32_c2_bm_bist

# Simulation of the testbench with the kit's models, in four states
SIM_CMD = poppy sim --threads 4 --seed $(SEED) $(KIT_MODELS)

# Simulation of a layout netlist from X, without delays: top, then files and plusargs
gate_sim = poppy sim --threads 4 --seed $(SEED) -nospecify --top $(1) $(KIT_MODELS) $(2)

# Placement and routing: OpenROAD's command line and Tcl
PNR_CMD = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# Equivalence of a netlist with the RTL
EQUIV_CMD = eqcheck --config

# Version commands of the installed tools
TOOL_VERSION_CMDS := "gatesyn --version" "laypnr -version" "poppy --version" "eqcheck --version"
