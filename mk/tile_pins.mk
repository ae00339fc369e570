# Die positions of the tiles' west and east pins
# Use: make tile-pin-positions RUN=name TILE_RUN=name. The top's DEF of run RUN (TILE_PINS_STAGE
# final or placed) and the tile's abstract of run TILE_RUN must put every west and east pin of
# u_tile_0 to u_tile_7 where release 1.4 had it on the die, as TILE_PINS_TABLE lists them. Nothing
# is built here, so a missing file stops the check.

TILE_PINS_TABLE := signoff/pins/ags_tile_die_positions.csv
TILE_PINS_STAGE ?= final
TILE_PINS_DEF ?= $(SHARD_DIR)/ags_shard.$(TILE_PINS_STAGE).def
tile_pins_check = $(PYTHON) scripts/tile_pin_positions.py check --table $(1) --abstract $(2) --layout $(3)

.PHONY: tile-pin-positions tile-pin-positions-table tile-pin-positions-test

tile-pin-positions:
	@$(call tile_pins_check,$(TILE_PINS_TABLE),$(TILE_LEF),$(TILE_PINS_DEF)) --instances 8 \
	  --report $(SHARD_DIR)/tile_pin_positions.txt

# Table of release 1.4's positions, from that release's tile abstract and top layout
# The release 1.4 top is release 1.3's placement, so its DEF gives the places of the tiles.
TILE_PINS_RELEASE ?= /var/cache/yucca-ags/release14_build
TILE_PINS_RELEASE_LEF ?= $(TILE_PINS_RELEASE)/flow/ags_tile/main/ags_tile.lef
TILE_PINS_RELEASE_DEF ?= $(TILE_PINS_RELEASE)/flow_shard/main/ags_shard.final.def

tile-pin-positions-table:
	$(PYTHON) scripts/tile_pin_positions.py write $(TILE_PINS_RELEASE_LEF) $(TILE_PINS_RELEASE_DEF) \
	  --output $(TILE_PINS_TABLE) --label "release 1.4"

# The check on small cases, each of which must pass or fail for its own reason, and on release
# 1.4's layout where that build is present
TILE_PINS_CASES := tests/cases/tile_pins
TILE_PINS_TEST ?= build/tile_pins/test

# $(call tile_pins_good,NAME,ABSTRACT,LAYOUT,TABLE,COUNT): the check must pass with COUNT tile instances
tile_pins_good = $(call tile_pins_check,$(4),$(2),$(3)) --instances $(5) --report $(TILE_PINS_TEST)/$(1).txt > /dev/null && \
  echo "tile-pin-positions-test: $(1): $$(tail -1 $(TILE_PINS_TEST)/$(1).txt)" || \
  { echo "tile-pin-positions-test: $(1) did not pass"; cat $(TILE_PINS_TEST)/$(1).txt; exit 1; }

# $(call tile_pins_bad,NAME,ABSTRACT,LAYOUT,TABLE,REASON): the check must fail for REASON alone
tile_pins_bad = status=0; $(call tile_pins_check,$(4),$(2),$(3)) --report $(TILE_PINS_TEST)/$(1).txt > /dev/null || status=$$?; \
  test $$status -eq 1 || { echo "tile-pin-positions-test: $(1) gave exit status $$status, not 1"; exit 1; }; \
  grep -qx "FAIL: $(5) [0-9]*" $(TILE_PINS_TEST)/$(1).txt || \
    { echo "tile-pin-positions-test: $(1) did not fail for $(5) alone"; cat $(TILE_PINS_TEST)/$(1).txt; exit 1; }; \
  echo "tile-pin-positions-test: $(1) fails for $(5), as it must"

# $(call tile_pins_unreadable,NAME,ABSTRACT,LAYOUT,TABLE): the check must stop, unable to read its inputs
tile_pins_unreadable = status=0; $(call tile_pins_check,$(4),$(2),$(3)) > /dev/null || status=$$?; \
  test $$status -eq 2 || { echo "tile-pin-positions-test: $(1) gave exit status $$status, not 2"; exit 1; }; \
  echo "tile-pin-positions-test: $(1) cannot be checked, as it must"

tile-pin-positions-test:
	@rm -rf $(TILE_PINS_TEST) && mkdir -p $(TILE_PINS_TEST)

	@echo "tile-pin-positions-test: the case's table is written again and equal"
	@$(PYTHON) scripts/tile_pin_positions.py write $(TILE_PINS_CASES)/small_tile.lef $(TILE_PINS_CASES)/small_top.def \
	  --output $(TILE_PINS_TEST)/small_positions.csv --label "small case" > /dev/null
	@diff $(TILE_PINS_CASES)/small_positions.csv $(TILE_PINS_TEST)/small_positions.csv

	@echo "tile-pin-positions-test: the case, and the tile grown south on a lower origin, pass"
	@$(call tile_pins_good,small,$(TILE_PINS_CASES)/small_tile.lef,$(TILE_PINS_CASES)/small_top.def,$(TILE_PINS_CASES)/small_positions.csv,2)
	@$(call tile_pins_good,grown,$(TILE_PINS_CASES)/small_tile_grown.lef,$(TILE_PINS_CASES)/small_top_grown.def,$(TILE_PINS_CASES)/small_positions.csv,2)

	@echo "tile-pin-positions-test: bad cases"
	@$(call tile_pins_bad,moved_pin,$(TILE_PINS_CASES)/moved_pin.lef,$(TILE_PINS_CASES)/small_top_grown.def,$(TILE_PINS_CASES)/small_positions.csv,moved)
	@$(call tile_pins_bad,moved_tile,$(TILE_PINS_CASES)/small_tile_grown.lef,$(TILE_PINS_CASES)/moved_tile.def,$(TILE_PINS_CASES)/small_positions.csv,moved)
	@$(call tile_pins_bad,missing_pin,$(TILE_PINS_CASES)/missing_pin.lef,$(TILE_PINS_CASES)/small_top_grown.def,$(TILE_PINS_CASES)/small_positions.csv,missing)
	@$(call tile_pins_bad,missing_tile,$(TILE_PINS_CASES)/small_tile_grown.lef,$(TILE_PINS_CASES)/missing_tile.def,$(TILE_PINS_CASES)/small_positions.csv,instance)
	@$(call tile_pins_bad,origin_kept,$(TILE_PINS_CASES)/small_tile_grown.lef,$(TILE_PINS_CASES)/small_top.def,$(TILE_PINS_CASES)/small_positions.csv,moved)

	@echo "tile-pin-positions-test: inputs that cannot be read"
	@head -n 10 $(TILE_PINS_CASES)/small_top.def > $(TILE_PINS_TEST)/cut.def
	@$(call tile_pins_unreadable,a layout cut short,$(TILE_PINS_CASES)/small_tile.lef,$(TILE_PINS_TEST)/cut.def,$(TILE_PINS_CASES)/small_positions.csv)
	@$(call tile_pins_unreadable,a missing abstract,$(TILE_PINS_TEST)/absent.lef,$(TILE_PINS_CASES)/small_top.def,$(TILE_PINS_CASES)/small_positions.csv)
	@$(call tile_pins_unreadable,a missing table,$(TILE_PINS_CASES)/small_tile.lef,$(TILE_PINS_CASES)/small_top.def,$(TILE_PINS_TEST)/absent.csv)
	@sed 's/^u_tile_1,data_in\[2\],M4,36.864,/u_tile_1,data_in[2],M4,36.8G4,/' $(TILE_PINS_CASES)/small_positions.csv > $(TILE_PINS_TEST)/typo.csv
	@$(call tile_pins_unreadable,a table with a row it cannot parse,$(TILE_PINS_CASES)/small_tile.lef,$(TILE_PINS_CASES)/small_top.def,$(TILE_PINS_TEST)/typo.csv)

	@if [ -f $(TILE_PINS_RELEASE_LEF) ] && [ -f $(TILE_PINS_RELEASE_DEF) ]; then \
	  echo "tile-pin-positions-test: release 1.4's layout in $(TILE_PINS_RELEASE)"; \
	  $(call tile_pins_good,release_1.4,$(TILE_PINS_RELEASE_LEF),$(TILE_PINS_RELEASE_DEF),$(TILE_PINS_TABLE),8) && \
	  awk '/^COMPONENTS/ { inside = 1; print; next } /^END COMPONENTS/ { print; exit } !inside || /^ *- u_tile_[0-7] ags_tile /' \
	    $(TILE_PINS_RELEASE_DEF) | sed -E 's/^( *- u_tile_[0-7] ags_tile \+ FIXED \( [0-9]+ )108096 /\1106176 /' \
	    > $(TILE_PINS_TEST)/lowered.def && \
	  { $(call tile_pins_bad,lowered,$(TILE_PINS_RELEASE_LEF),$(TILE_PINS_TEST)/lowered.def,$(TILE_PINS_TABLE),moved); } || exit 1; \
	else \
	  echo "tile-pin-positions-test: no release 1.4 layout in $(TILE_PINS_RELEASE), so it was not checked"; \
	fi
	@echo "tile-pin-positions-test: passed"
