# Release 1.4: clear of LOST_COUNT by a metal-only ECO on the routed release 1.3 top
# The RTL and testbench changes are patches in eco/, applied to a copy under build/eco/src, so that
# rtl/, tb/ and the release 1.3 flow stay as they are and rebuild the same base layouts.
# Use: make eco-src, make eco-synth, make eco-layout RUN=main.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SHARD_SOURCES))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/ags_shard.v

.PHONY: eco-src eco-synth

# Patched copy of the RTL and the testbench
# The copy is made again only when the content of rtl/, tb/ or a patch changes. A patch that does
# not apply cleanly stops the build.
ECO_SRC_INPUTS = $(sort $(wildcard rtl/*.sv) $(shell find tb -type f | sort)) $(ECO_PATCHES)

eco-src: $(ECO_BUILD)/sums/src.sum

$(ECO_BUILD)/sums/src.sum: flow-always
	@mkdir -p $(ECO_BUILD)/sums
	@{ echo $(ECO_SRC_INPUTS); cat $(ECO_SRC_INPUTS); } | md5sum > $@.new; \
	if cmp -s $@.new $@ && [ -d $(ECO_SRC)/rtl ]; then rm $@.new; exit 0; fi; \
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	for p in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$p || { echo "eco-src: $$p does not apply"; rm -f $@.new; exit 1; }; \
	done; \
	mv $@.new $@; echo "eco-src: $(ECO_PATCHES) applied to $(ECO_SRC)"

# Synthesis of the patched RTL, as the release 1.3 top was synthesized
# Sign-off proves the ECO's netlist equivalent to this one.
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): SYNTH_UNIT_PATHS = 1
$(ECO_SYNTH_NETLIST): SLOW_LIBS += $(SRAM_LIB)
$(ECO_SYNTH_NETLIST): CELL_LEFS += $(SRAM_LEF)
$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/sums/src.sum $(SHARD_SDC) tools/synth.tcl
	@$(call synthesize,ags_shard,$(ECO_SYNTH_DIR),$(ECO_SOURCES),,ags_tile,$(SHARD_SDC),rst_n axi_rst_n)
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_SYNTH_DIR)/results.txt
