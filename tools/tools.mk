# Tool commands of the implementation flow
# mk/flow.mk includes this file and calls the tools only through the names below.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
EQUIV_JOB := tools/eqcheck.yaml
SIGNOFF_SDC_DIR ?= /opt/signoff

# Synthesis of one level
# SYNTH_UNIT_PATHS = 1 names every cell after its unit, for layout regions.
# $(call synthesize,TOP,FOLDER,SOURCES,PARAMETERS,BLACKBOXES,SDC,RESETS)
synthesize = mkdir -p $(2) && env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SOURCES="$(3)" SYNTH_UNIT_PATHS="$(SYNTH_UNIT_PATHS)" \
  SYNTH_PARAMETERS="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_SDC=$(6) SYNTH_RESETS="$(7)" SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TIE_HIGH="$(TIE_HIGH)" SYNTH_TIE_LOW="$(TIE_LOW)" \
  SYNTH_EFFORT=$(SYNTH_EFFORT) NUM_CORES=$(NUM_CORES) SPEED_GRADE=$(FLOW_GRADE) \
  $(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }

# Place and route tool for the stock flow and for the project's own Tcl steps
# $(call pnr_script,SCRIPT,LOG,ENVIRONMENT)
pnr_script = $(3) $(PNR_EXE) -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# Equivalence of a netlist with the RTL
# The scan output comes off both sides, and scan_en is held at 0, as in functional mode. The
# checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder with its inputs in in/.
# $(call equivalence,TOP,FOLDER,SOURCES,PARAMETERS,NETLIST,STAGES,JOB)
comma := ,
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
  $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach parameter,$(4),-G $(parameter)) \
    --remove-port scan_out -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }; \
  $(PYTHON) tools/remove_port.py $(5) scan_out $(2)/in/net.v && \
  cp -r $(6) $(2)/in/stages && \
  sed -e 's|@TOP@|$(1)|g' -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
    $(7) > $(2)/job.yaml && \
  folder=$$(realpath $(2)) && cd $$folder && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -15 $$folder/eqcheck.log; exit $$status
