# Team tools and their command lines

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Every tool gets the same thread count, so runs repeat exactly.
TOOL_THREADS ?= 8

# Layout runs OpenROAD-flow-scripts on the team's router.
export OPENROAD_EXE := $(LAYPNR)

# Synthesis of one level, $(call synthesize_level,TOP,OUTPUT_DIR)
# Sources, constraints and cell lists reach the script as SYNTH_* variables.
synthesize_level = SYNTH_THREADS=$(TOOL_THREADS) \
	$(GATESYN) --run-record $(2)/run.json $(TOOLS_DIR)/synth.tcl $(1) $(2) \
	> $(2)/synth.log 2>&1 || { tail -n 40 $(2)/synth.log; exit 1; }

# Simulation, $(SIMULATE) -f FILES.f --top TOP --seed N
SIMULATE = $(POPPY) sim

# Thread cap for a simulation, $(SIMULATE) $(call simulator_threads,N) ...
simulator_threads = --threads $(1) --build-threads $(1)
# A macro definition on the simulator's command line, $(call simulator_define,NAME=VALUE)
simulator_define = '+define+$(1)'
# Netlists run with the kit's cell models and without their timing blocks.
SIMULATE_GATES = $(SIMULATE) -nospecify

# Equivalence of a netlist with the RTL of its level,
# $(call prove_level,TOP,SYNTH_DIR,NETLIST,WORK_DIR,LIBERTY,CONSTANTS,LAYOUT_OUTPUTS)
# Outputs that only the layout drives (scan_out) are taken off both designs.
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved work folder with the inputs one below.
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]
define prove_level
rm -rf $(4)
mkdir -p $(4)/in
cp -r $(2)/reference.v $(2)/reference.v.boxes $(2)/stages $(4)/in/
cp $(3) $(4)/in/netlist.v
$(if $(7),$(PYTHON) $(PROJECT_ROOT)/scripts/drop_outputs.py $(addprefix --port ,$(7)) $(4)/in/reference.v $(4)/in/netlist.v)
printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/netlist.v', 'in/reference.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: $(call yaml_list,$(5))" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk']" \
	"hints: ['in/stages']" \
	"constants: {$(6)}" \
	"budget_wall_s: 900" \
	"report_json: 'report.json'" \
	"log_file: 'eqcheck.log'" > $(4)/job.yaml
cd "$$(realpath $(4))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -n 3 eqcheck.out; exit 1; }
tail -n 1 $(4)/eqcheck.out
touch $(4)/proved
endef

# Every team tool must be installed; a missing one fails the build.
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

include $(TOOLS_DIR)/mutants.mk
