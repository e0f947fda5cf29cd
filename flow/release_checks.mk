# Own checks of the release build

TX_LATENCY_OUT ?= $(CHECK_OUT)/tx_latency
TX_LATENCY_TABLE ?= runs/tx_latency.rst
TX_LATENCY_SOURCES = $(CHECK_OUT)/models/cells.v scripts/icg_sim_model.v tb/models/pgen_tb_trace_pkg.sv \
	tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $(CHECK_OUT)/netlists/lane_routed.v \
	$(CHECK_OUT)/netlists/top_routed.v scripts/tx_latency_tb.sv

.PHONY: tx_latency

# Transmit latency, by simulation of the routed top with the routed lane in every lane copy.
# We time each program word from the SRAM edge that reads it to the tx_data pins, because a
# count of register stages would not see when the fetch and the encoder's disparity chain act.
tx_latency: $(CHECK_OUT)/netlists/lane_routed.v $(CHECK_OUT)/netlists/top_routed.v $(CHECK_OUT)/models/cells.v
	@rm -f $(TX_LATENCY_OUT)/simulation.log
	@python3 scripts/tx_latency.py files --out $(TX_LATENCY_OUT)/files.f $(TX_LATENCY_SOURCES)
	@status=0; \
	$(call simulate,$(TX_LATENCY_OUT)/files.f,tx_latency_tb,1) > $(TX_LATENCY_OUT)/simulation.log 2>&1 || status=$$?; \
	python3 scripts/tx_latency.py report --log $(TX_LATENCY_OUT)/simulation.log --status $$status \
		--lanes 8 --limit 9 --table $(TX_LATENCY_TABLE)

OWN_CHECKS += tx_latency
