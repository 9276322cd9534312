# Synthesis, place and route: the programs behind the generic steps of the Makefile.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr

SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_THREADS    ?= 8

# Synthesis aims at the 1.1 GHz grade's 909 ps, and the layout's repairs close 800 ps. Aimed at 800 ps,
# synthesis gave 2% more area and 0.5 mW more logic power at global route for 4 ps more slack (run r35).
SYNTH_GRADE      ?= 1100

# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC[,TOP,SOURCES]): the slice, or the named module alone
define synthesize
	mkdir -p $(1)
	SYNTH_TOP=$(or $(3),$(DESIGN)) SYNTH_FILES="$(or $(4),$(RTL))" SYNTH_SDC=$(2) SYNTH_OUT=$(1) SYNTH_LANES=$(LANES) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SDC_GRADE=$(SYNTH_GRADE) FLOW_HOME=$(FLOW_HOME) \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# LAYOUT STAGES
# The layout tool's own options, which flow/ asks for by command.
LAYOUT_OPTIONS := tools/layout_options.tcl

# $(call layout_stage,SCRIPT,LOG,EXTRA_ENVIRONMENT)
define layout_stage
	mkdir -p $(PNR_DIR)/logs
	DESIGN=$(DESIGN) RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_DIR)/reports FLOW_HOME=$(FLOW_HOME) \
	NETLIST=$(NETLIST) SDC_FILE=$(SDC) SDC_GRADE=$(LAYOUT_GRADE) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) OUTLINE=$(OUTLINE) $(3) \
	$(LAYPNR) -exit $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 || { tail -20 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version

# $(call place_summary,LOG): the wire of the global route after placement and its first-pass overflow,
# from the layout tool's log of that stage.
place_summary = grep -h 'GRT-0018' $(1) | tail -1 | sed 's/.*: //'; \
    grep -h 'GRT-9038' $(1) | head -1 | sed 's/.*routes: /first-pass overflow /'
