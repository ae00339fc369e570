# Ring hop latency at the ring ports

RINGHOP_BUILD ?= $(BUILD)/ringhop
RINGHOP_MODELS := $(RINGHOP_BUILD)/signoff/bench/models.sv

.PHONY: ring-hop

# Run the bench once through the sign-off command, for its models and its own verdict
$(RINGHOP_MODELS):
	signoff run signoff/ags_shard.toml --only lock,design,bench -j 4 --out $(RINGHOP_BUILD)/signoff

# Time every ring message of the forward and late_stats runs, seed 1 as the bench runs them
ring-hop: $(RINGHOP_MODELS)
	python3 scripts/ring_hop.py --out $(RINGHOP_BUILD)/forward --models $(RINGHOP_MODELS) --threads 4 \
	  --plusargs "+verilator+seed+1 +test=forward"
	python3 scripts/ring_hop.py --out $(RINGHOP_BUILD)/late_stats --binary $(RINGHOP_BUILD)/forward/obj/hop \
	  --models $(RINGHOP_MODELS) --plusargs "+verilator+seed+1 +test=late_stats +phase=1 +stats_delay=2600 +watchdog=120000"
