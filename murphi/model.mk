# Murphi models of the register handshake and the sketch row pipeline, run by `make model`.
# Each run passes or fails with the expected property, and each stops after MURPHI_LIMIT seconds.

MURPHI_BUILD ?= build/murphi
MURPHI_LIMIT ?= 300
MURPHI_RUN    = MURPHI_BUILD=$(MURPHI_BUILD) MURPHI_LIMIT=$(MURPHI_LIMIT) sh murphi/check.sh

HANDSHAKE = murphi/reg_handshake.m
ROW       = murphi/sketch_row.m
ROW_TRAFFIC = COUNTERS=1 KEYS=2 TICKS=false
ROW_MERGE   = WORDS=1 ADDRS=1 COUNTERS=2 KEYS=2 TICKS=false DRAIN_CHECK=false
ROW_EPOCH   = WORDS=1 ADDRS=1 COUNTERS=1 KEYS=1 DRAIN_CHECK=false
ROW_SPLIT   = COUNTERS=1 KEYS=2 LANE_SPLIT=true DRAIN_CHECK=false
ROW_FOUR    = WORDS=4 ADDRS=4 COUNTERS=1 KEYS=4 TICKS=false LANE_SPLIT=true DRAIN_CHECK=false

.PHONY: model model-handshake model-row

model: model-handshake model-row

model-handshake:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	$(MURPHI_RUN) handshake $(HANDSHAKE) pass
	$(MURPHI_RUN) handshake_window $(HANDSHAKE) "request not performed exactly once" WINDOW=1
	$(MURPHI_RUN) handshake_latency $(HANDSHAKE) "request not completed within the latency bound" LATENCY_BOUND=12
	$(MURPHI_RUN) handshake_no_gate $(HANDSHAKE) "request not performed exactly once" GATE_ON_FLAG=false
	$(MURPHI_RUN) handshake_payload_reset $(HANDSHAKE) "core performs a request that was never made" HOLD_PAYLOAD=false
	$(MURPHI_RUN) handshake_rdata_reset $(HANDSHAKE) "read returns a value the register did not hold" HOLD_RDATA=false
	$(MURPHI_RUN) handshake_short_core_reset $(HANDSHAKE) "completed on an acknowledge raised after the core reset asserted" CORE_RESET_MIN_REG=2
	$(MURPHI_RUN) handshake_late_core_reset $(HANDSHAKE) "completed on an acknowledge raised after the core reset asserted" CORE_RESET_LAG=3 ACK_STAGES=0

model-row:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	$(MURPHI_RUN) row_traffic $(ROW) pass $(ROW_TRAFFIC)
	$(MURPHI_RUN) row_merge $(ROW) pass $(ROW_MERGE)
	$(MURPHI_RUN) row_epoch $(ROW) pass $(ROW_EPOCH)
	$(MURPHI_RUN) row_split $(ROW) pass $(ROW_SPLIT)
	$(MURPHI_RUN) row_split_word1 $(ROW) pass $(ROW_SPLIT) WATCH=1
	$(MURPHI_RUN) row_four $(ROW) pass $(ROW_FOUR)
	$(MURPHI_RUN) row_no_merge $(ROW) "update computes a value other than the reference" $(ROW_MERGE) MERGE_SAME_WORD=false
	$(MURPHI_RUN) row_no_history $(ROW) "update computes a value other than the reference" $(ROW_TRAFFIC) FORWARD_HISTORY=false
	$(MURPHI_RUN) row_no_read_clash $(ROW) "update admitted without its bank read" $(ROW_TRAFFIC) READ_CLASH=false
	$(MURPHI_RUN) row_no_buffer_clash $(ROW) "posted write buffer overflows" $(ROW_FOUR) BUFFER_CLASH=false
	$(MURPHI_RUN) row_no_sweep_wait $(ROW) "sweep read of a word written on the same edge" $(ROW_EPOCH) SWEEP_WAIT=0
