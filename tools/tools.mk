SYNTH := gatesyn
PNR := laypnr -exit
PNR_HOOKS := tools/pnr_hooks.tcl
SIM := poppy sim
EQUIV := eqcheck

EQUIV_LIBS = $(shell cat build/platform/cells_SS.list) \
	$(realpath build/platform/lib/fakeram_256x64.lib) \
	$(realpath build/platform/lib/fakeram7_256x32.lib)
tools_comma := ,
tools_space := $(subst x, ,x)
EQUIV_LIB_LIST = $(subst $(tools_space),$(tools_comma) ,$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

# SYNTHESIS
# $(call synthesize,TOP,SDC,OUT_DIR,RTL_FILES[,BLACKBOX])
synthesize = $(SYNTH) tools/synth.tcl top $(1) sdc $(2) out $(3) rtl "$(4)" \
	$(if $(5),blackbox $(5)) threads 4

# EQUIVALENCE
# The job compares the RTL with a netlist of the layout. Scan is held off and
# the scan outputs are taken off both sides, since the RTL ties them.
# $(call equivalence_job,TOP,CLOCKS,EQ_DIR)
# Where the reference holds x or undriven nets, any value of the netlist
# must be let pass there, or no design with such RTL can be proved.
define equivalence_job
	mkdir -p $(3)/in
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@GOLDEN_X@|$$(if grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/reference.findings; then echo dont_care; else echo free; fi)|" \
	    -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" \
	    -e "s|@CLOCKS@|$(2)|" \
	    tools/eqcheck_job.yaml.in > $(3)/job.yaml
endef

# $(call equivalence_reference,TOP,EQ_DIR,RTL_FILES)
equivalence_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	--remove-port scan_out --findings $(2)/reference.findings -o $(2)/in/reference.v $(3)

# Runs in the real folder, because the checker refuses a path through a link.
# $(call equivalence_run,EQ_DIR)
equivalence_run = cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml

# For a bad case: passes only where the checker finds a difference (exit 1).
# Equivalent, and no answer (exit 2), both fail it.
# $(call equivalence_run_unequal,EQ_DIR)
equivalence_run_unequal = cd "$$(realpath $(1))" && status=0 && { $(EQUIV) --config job.yaml || status=$$?; } && \
	if [ $$status -ne 1 ]; then echo "$(1): exit $$status, where a difference must be found" >&2; exit 1; fi

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) -f $(1) --top $(2) --seed $(3)

# Netlists run in four states with the timing paths and checks of the cell
# models off. The tests take the same command from SIMULATE_NETLIST.
SIMULATE_NETLIST := $(SIM) -nospecify --threads 2
# $(call simulate_netlist,FILE_LIST,TOP)
simulate_netlist = $(SIMULATE_NETLIST) -f $(1) --top $(2) --seed 1

# VERSIONS
# One command a tool, each printing its version on its first line.
TOOL_VERSION_COMMANDS := "$(SYNTH) --version" "$(firstword $(PNR)) --version" "$(firstword $(SIM)) --version" \
	"$(EQUIV) --version"
