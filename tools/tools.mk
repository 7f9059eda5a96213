ASAP7_LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib)

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version)

# The script's top is ddc_slice unless the level's module is named after it.
SYNTH_TOP := $(filter-out ddc_slice,$(DESIGN))

define SYNTHESIZE
gatesyn $(SYNTH_SCRIPT) $(SYNTH_DIR) $(RTL_LIST) $(FUNC_SDC)$(if $(SYNTH_TOP), $(SYNTH_TOP)) 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# LAYOUT
PNR = laypnr -no_init -no_splash -threads 4 -exit
PNR_VERSION = $(shell laypnr -version)
export THREADS := 4
export HOOK_DIR := tools/hooks

# SIMULATION
SIM = poppy sim

# EQUIVALENCE
# The scan outputs carry the chains once they are stitched, so they are left
# out of the reference and of the checked copy of the netlist. The job holds
# scan_en at 0. Registers that a metal-only patch placed on spare flip-flops
# take their RTL names in the checked copy (EQ_REGISTERS), so that the
# checker pairs them by name.
EQ_REMOVED_OUTPUTS := scan_out
EQ_JOB := tools/eqcheck.yaml
EQ_VERSION = $(shell eqcheck --version)

# The job names ddc_slice as both tops, and a level with a module of its own
# gets a copy with that module's name.
ifeq ($(DESIGN),ddc_slice)
EQ_JOB_COPY = cp $(EQ_JOB) $(EQ_RUN)/job.yaml
else
EQ_JOB_COPY = sed -e "s/'ddc_slice'/'$(DESIGN)'/" $(EQ_JOB) > $(EQ_RUN)/job.yaml
endif

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
define CHECK_EQUIVALENCE
rm -rf $(EQ_RUN)/in $(EQ_RUN)/report.json
mkdir -p $(EQ_RUN)/in
gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	$(addprefix --remove-port ,$(EQ_REMOVED_OUTPUTS)) --findings $(EQ_RUN)/in/reference.findings \
	-o $(EQ_RUN)/in/reference.v -f $(RTL_LIST) 2>&1 | tee $(EQ_RUN)/reference.log
python3 tools/drop_outputs.py $(EQ_NETLIST) $(EQ_REMOVED_OUTPUTS) \
	$(if $(EQ_REGISTERS),| python3 scripts/rename_instances.py - $(EQ_REGISTERS)) > $(EQ_RUN)/in/netlist.v
cp -r $(SYNTH_DIR)/stages $(EQ_RUN)/in/stages
$(EQ_JOB_COPY)
cd "$$(readlink -f $(EQ_RUN))" && eqcheck --config job.yaml
endef

# Release 1.1's netlist against the grade's, register by register.
define CHECK_NETLIST_EQUIVALENCE
rm -rf $(RELEASE_EQ_RUN)
mkdir -p $(RELEASE_EQ_RUN)/in
python3 tools/drop_outputs.py $(RELEASE_RTL_NETLIST) $(EQ_REMOVED_OUTPUTS) > $(RELEASE_EQ_RUN)/in/release.v
python3 tools/drop_outputs.py $(RELEASE_EQ_NETLIST) $(EQ_REMOVED_OUTPUTS) > $(RELEASE_EQ_RUN)/in/grade.v
cp tools/eqcheck_netlists.yaml $(RELEASE_EQ_RUN)/job.yaml
cd "$$(readlink -f $(RELEASE_EQ_RUN))" && eqcheck --config job.yaml
endef

# LAYOUT LOG FAULTS
# A constraint that names an object the layout tool cannot find is only a
# warning there, so the logs are searched for it after each stage.
LAYOUT_LOG_FAULTS := \[WARNING STA-[0-9]+\] .* not found
define CHECK_LAYOUT_LOG
! grep -E '$(LAYOUT_LOG_FAULTS)' $1
endef

# COMMANDS THE FLOW NEEDS
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck verilator

# PATCH MAPPING
# The logic of a metal-only patch is mapped onto the spare cells' kinds
# (PATCH_CELLS) alone, so every other RVT cell of the slow libraries is
# barred. The patch module has no registers, and its constraints give each
# input the arrival of its tap in the base layout.
PATCH_LIBS := $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)
PATCH_BARRED = $(filter-out $(PATCH_CELLS),$(shell zcat -f $(PATCH_LIBS) | grep -oP '^\s*cell\s*\x28\s*"?\K\w+'))

define MAP_PATCH
gatesyn --top eco_patch $(addprefix --lib ,$(PATCH_LIBS)) $(addprefix --dont-use ,$(PATCH_BARRED)) \
	--sdc $(PATCH_DIR)/patch.sdc -o $(PATCH_DIR)/mapped.v $(PATCH_DIR)/patch.v 2>&1 | tee $(PATCH_DIR)/map.log
endef
