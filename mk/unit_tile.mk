# Tile unit benches and lint

BUILD ?= build
TILE_BUILD := $(BUILD)/tile
TILE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TILE_VERILATOR := verilator --timescale 1ns/1ps
TILE_PYTHON := PYTHONPYCACHEPREFIX=$(abspath $(TILE_BUILD))/pycache python3

TILE_ARITH := rtl/ags_pkg.sv rtl/ags_fp_add.sv rtl/ags_fp_mul.sv rtl/ags_exp2.sv
TILE_CHUNK := rtl/ags_pkg.sv rtl/ags_tile_lanes.sv rtl/ags_chunk_sum.sv
TILE_RTL := $(TILE_ARITH) rtl/ags_clock_gate.sv rtl/ags_pair_merge.sv rtl/ags_tile_lanes.sv rtl/ags_chunk_sum.sv \
  rtl/ags_acc_ring.sv rtl/ags_local_buffer.sv rtl/ags_tile_stats.sv rtl/ags_col_chain.sv rtl/ags_row_records.sv \
  rtl/ags_tile.sv

# The kit's cell model is read for the clock gate; its own warnings are waived here.
TILE_WAIVER := $(TILE_BUILD)/cells.vlt
TILE_MODEL := $(TILE_WAIVER) $(TILE_CELLS) -Wno-SPECIFYIGN

.PHONY: tile-unit tile-chain tile-lint tile-build tile-table tile-check tile-vectors tile-vectors-check

$(TILE_WAIVER):
	mkdir -p $(dir $@)
	printf '`verilator_config\nlint_off -file "*/$(notdir $(TILE_CELLS))"\n' > $@

# build one unit bench: $(1) name, $(2) top, $(3) sources, $(4) extra options
define tile_bench
$(TILE_BUILD)/unit/$(1)/tb: $(3) | $(TILE_BUILD)/unit
	$(TILE_VERILATOR) --binary --timing -Wno-fatal $(4) -Mdir $(TILE_BUILD)/unit/$(1) --top-module $(2) \
	  -o tb $(3) > $(TILE_BUILD)/unit/$(1).build.log 2>&1 || (tail -20 $(TILE_BUILD)/unit/$(1).build.log; false)
endef

$(TILE_BUILD)/unit:
	mkdir -p $@

$(eval $(call tile_bench,fp_add,tb_fp_add,$(TILE_ARITH) tests/unit/tb_fp_add.sv,))
$(eval $(call tile_bench,fp_mul,tb_fp_mul,$(TILE_ARITH) tests/unit/tb_fp_mul.sv,))
$(eval $(call tile_bench,exp2,tb_exp2,$(TILE_ARITH) tests/unit/tb_exp2.sv,))
$(eval $(call tile_bench,pair_merge,tb_pair_merge,$(TILE_ARITH) rtl/ags_clock_gate.sv rtl/ags_pair_merge.sv \
  tests/unit/tb_pair_merge.sv,$(TILE_MODEL)))
$(eval $(call tile_bench,chunk4,tb_chunk,$(TILE_CHUNK) tests/unit/tb_chunk.sv,-GLANES=4))
$(eval $(call tile_bench,chunk8,tb_chunk,$(TILE_CHUNK) tests/unit/tb_chunk.sv,-GLANES=8))
$(eval $(call tile_bench,chunk16,tb_chunk,$(TILE_CHUNK) tests/unit/tb_chunk.sv,-GLANES=16))
$(foreach lanes,4 8 16,$(eval $(call tile_bench,tile$(lanes),tb_tile_chain,$(TILE_RTL) tests/unit/tb_tile_chain.sv,\
  --assert -GLANES=$(lanes) $(TILE_MODEL))))

$(foreach lanes,4 8 16,$(TILE_BUILD)/unit/tile$(lanes)/tb) $(TILE_BUILD)/unit/pair_merge/tb: $(TILE_WAIVER)

TILE_UNIT_BENCHES := fp_add fp_mul exp2 pair_merge chunk4 chunk8 chunk16

# run every unit bench on its committed vectors
tile-unit: $(foreach b,$(TILE_UNIT_BENCHES),$(TILE_BUILD)/unit/$(b)/tb)
	$(TILE_BUILD)/unit/fp_add/tb +vectors=tests/cases/unit_fp_add/vectors.hex
	$(TILE_BUILD)/unit/fp_mul/tb +vectors=tests/cases/unit_fp_mul/vectors.hex
	$(TILE_BUILD)/unit/exp2/tb +vectors=tests/cases/unit_exp2/vectors.hex
	$(TILE_BUILD)/unit/pair_merge/tb +vectors=tests/cases/unit_pair_merge/vectors.hex
	$(TILE_BUILD)/unit/chunk4/tb +vectors=tests/cases/unit_chunk/lanes4.hex
	$(TILE_BUILD)/unit/chunk8/tb +vectors=tests/cases/unit_chunk/lanes8.hex
	$(TILE_BUILD)/unit/chunk16/tb +vectors=tests/cases/unit_chunk/lanes16.hex
	@echo "tile-unit: every unit bench passed"

# run eight chained tiles on the committed cases, two passes each, at every lane count
tile-chain: $(foreach lanes,4 8 16,$(TILE_BUILD)/unit/tile$(lanes)/tb)
	$(TILE_BUILD)/unit/tile4/tb +case=tests/cases/unit_tile/lanes4
	$(TILE_BUILD)/unit/tile8/tb +case=tests/cases/unit_tile/lanes8
	$(TILE_BUILD)/unit/tile16/tb +case=tests/cases/unit_tile/lanes16
	@echo "tile-chain: every lane count passed"

# lint the tile at every lane count
tile-lint: $(TILE_WAIVER)
	for lanes in 4 8 16; do \
	  echo "tile-lint: LANES $$lanes"; \
	  $(TILE_VERILATOR) --lint-only -Wall -GLANES=$$lanes --top-module ags_tile $(TILE_MODEL) $(TILE_RTL) || exit 1; \
	done
	@echo "tile-lint: clean"

# build the tile alone as a simulation binary
tile-build: $(TILE_WAIVER)
	$(TILE_VERILATOR) --binary --timing -Mdir $(TILE_BUILD)/binary --top-module ags_tile $(TILE_MODEL) $(TILE_RTL) \
	  > $(TILE_BUILD)/binary.log 2>&1 || (tail -20 $(TILE_BUILD)/binary.log; false)
	@echo "tile-build: $(TILE_BUILD)/binary/Vags_tile"

# compare the exp2 table typed into the RTL with the model's
tile-table:
	$(TILE_PYTHON) tests/unit/check_exp2_table.py --rtl rtl/ags_exp2.sv

tile-check: tile-lint tile-build tile-table tile-vectors-check tile-unit tile-chain

# rewrite the committed vectors and cases from the reference model
tile-vectors:
	$(TILE_PYTHON) tests/unit/gen_unit_vectors.py --out tests/cases
	$(TILE_PYTHON) tests/unit/gen_tile_case.py --out tests/cases

# fail when the committed vectors differ from the generator's
tile-vectors-check:
	rm -rf $(TILE_BUILD)/cases
	$(TILE_PYTHON) tests/unit/gen_unit_vectors.py --out $(TILE_BUILD)/cases
	$(TILE_PYTHON) tests/unit/gen_tile_case.py --out $(TILE_BUILD)/cases
	for unit in $(notdir $(wildcard $(TILE_BUILD)/cases/unit_*)); do diff -r -q tests/cases/$$unit $(TILE_BUILD)/cases/$$unit || exit 1; done
	@echo "tile-vectors-check: committed vectors match the generator"
