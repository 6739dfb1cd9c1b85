# Protocol models

BUILD ?= $(CURDIR)/../build/model
export BUILD

CHECK = ./check.sh
TRANSPORT = transport.m
PIPELINE = rx_pipeline.m
RESET = lane_reset.m
RESET_BUILD = $(CURDIR)/../build/model-reset

.PHONY: all transport pipeline reset reset-long reset-margins mutants clean

all: transport pipeline reset

# each model must finish within five minutes, compiles included
MODEL_LIMIT = 300
START = @mkdir -p $(BUILD) && date +%s > $(BUILD)/$@.start
FINISH = @elapsed=$$(( $$(date +%s) - $$(cat $(BUILD)/$@.start) )); \
	echo "$@ model: $$elapsed s"; \
	test $$elapsed -le $(MODEL_LIMIT) || { echo "$@ model took over $(MODEL_LIMIT) s"; exit 1; }

# message level, one scenario per pair of events
transport:
	$(START)
	$(CHECK) $(TRANSPORT) transport_restart pass ETH_RESET=false STREAM_RESTART=false
	$(CHECK) $(TRANSPORT) transport_lane pass HOST_RESTART=false ETH_RESET=false
	$(CHECK) $(TRANSPORT) transport_eth pass HOST_RESTART=false STREAM_RESTART=false
	$(CHECK) $(TRANSPORT) transport_restart_lane pass ETH_RESET=false SECOND_STREAM=false
	$(CHECK) $(TRANSPORT) transport_restart_eth pass STREAM_RESTART=false SECOND_STREAM=false
	$(CHECK) $(TRANSPORT) transport_lane_eth pass HOST_RESTART=false SECOND_STREAM=false
	$(FINISH)

# receive pipeline, cycle by cycle
pipeline:
	$(START)
	$(CHECK) $(PIPELINE) pipeline_rx pass ETH_RESET=false LANE_RESET=false LANE_STOP=false
	$(CHECK) $(PIPELINE) pipeline_rx_eth pass LANE_RESET=false LANE_STOP=false REGISTER_FRAMES=false
	$(CHECK) $(PIPELINE) pipeline_lane pass ETH_RESET=false RX_RESET=false REGISTER_FRAMES=false
	$(CHECK) $(PIPELINE) pipeline_lane_eth pass RX_RESET=false LANE_STOP=false REGISTER_FRAMES=false
	$(CHECK) $(PIPELINE) pipeline_eth_data pass RX_RESET=false LANE_RESET=false REGISTER_FRAMES=false
	$(CHECK) $(PIPELINE) pipeline_eth_register pass RX_RESET=false LANE_RESET=false LANE_STOP=false DATA_FRAMES=false
	$(FINISH)

# lane reset as built, one scenario per domain reset
reset: export BUILD = $(RESET_BUILD)
reset:
	$(START)
	$(CHECK) $(RESET) reset_lane pass ETH_RESET=false SDRAM_RESET=false
	$(CHECK) $(RESET) reset_lane_eth pass SDRAM_RESET=false RESETS=1
	$(CHECK) $(RESET) reset_lane_sdram pass ETH_RESET=false
	$(FINISH)

# two lane resets with an eth reset, safety only, because the progress
# check of this scenario alone runs past the limit
reset-long: export BUILD = $(RESET_BUILD)
reset-long:
	$(START)
	$(CHECK) $(RESET) reset_lane_eth_two pass SDRAM_RESET=false PROGRESS=false
	$(FINISH)

# each timing margin that the RTL relies on, dropped one at a time
reset-margins: export BUILD = $(RESET_BUILD)
reset-margins: export THREADS = 1
reset-margins:
	$(CHECK) $(RESET) margin_commit "fail:another stream was written" \
	  ETH_RESET=false SDRAM_RESET=false MARGIN_COMMIT=false
	$(CHECK) $(RESET) margin_crossing "fail:another stream was written" \
	  SDRAM_RESET=false MARGIN_CROSSING=false
	$(CHECK) $(RESET) margin_ack "fail:liveness property" \
	  SDRAM_RESET=false RESETS=1 MARGIN_ACK=false
	$(CHECK) $(RESET) margin_sdram_ack "fail:current stream was dropped" \
	  ETH_RESET=false MARGIN_SDRAM_ACK=false
	$(CHECK) $(RESET) margin_init "fail:not its own stream" \
	  ETH_RESET=false MARGIN_INIT=false
	@echo "every margin is needed"

# every planted fault must be reported, searched on one thread so that the
# first error found is always the same
mutants: export THREADS = 1
mutants:
	$(CHECK) $(TRANSPORT) mutant_no_periodic_ack "fail:liveness property" \
	  HOST_RESTART=false STREAM_RESTART=false ETH_RESET=false VARIANT_NO_PERIODIC_ACK=true
	$(CHECK) $(TRANSPORT) mutant_sequence_only "fail:reply without execution" \
	  ETH_RESET=false STREAM_RESTART=false VARIANT_SEQUENCE_ONLY=true
	$(CHECK) $(TRANSPORT) mutant_no_quiet_time "fail:request of a replaced station executed" \
	  ETH_RESET=false STREAM_RESTART=false VARIANT_NO_QUIET_TIME=true
	$(CHECK) $(TRANSPORT) mutant_no_tag_check "fail:ACK beyond the data sent|not the station's byte" \
	  HOST_RESTART=false ETH_RESET=false VARIANT_NO_TAG_CHECK=true
	$(CHECK) $(TRANSPORT) mutant_reload_before_clear "fail:write offset never passes the expected offset" \
	  HOST_RESTART=false STREAM_RESTART=false VARIANT_RELOAD_BEFORE_CLEAR=true
	$(CHECK) $(TRANSPORT) mutant_host_forward_only "fail:liveness property" \
	  HOST_RESTART=false STREAM_RESTART=false VARIANT_HOST_FORWARD_ONLY=true
	$(CHECK) $(PIPELINE) mutant_rollback_to_read_pointer "fail:frame FIFO" \
	  ETH_RESET=false LANE_RESET=false LANE_STOP=false VARIANT_ROLLBACK_TO_READ_POINTER=true
	$(CHECK) $(PIPELINE) mutant_clear_read_sync "fail:frame FIFO" \
	  ETH_RESET=false LANE_RESET=false LANE_STOP=false VARIANT_CLEAR_READ_SYNC_ON_RX_RESET=true
	$(CHECK) $(PIPELINE) mutant_no_table_lock "fail:queued payloads|ring-write FIFO overflow|old epoch" \
	  ETH_RESET=false RX_RESET=false REGISTER_FRAMES=false VARIANT_NO_TABLE_LOCK=true
	$(CHECK) $(PIPELINE) mutant_ack_clear_wins "fail:followed by an ACK" \
	  ETH_RESET=false LANE_RESET=false LANE_STOP=false VARIANT_ACK_CLEAR_WINS=true
	BUILD=$(RESET_BUILD) $(CHECK) $(RESET) mutant_first_snapshot "fail:published offset of an older stream" \
	  ETH_RESET=false SDRAM_RESET=false VARIANT_FIRST_SNAPSHOT=true
	BUILD=$(RESET_BUILD) $(CHECK) $(RESET) mutant_no_epoch_filter "fail:another stream was written" \
	  ETH_RESET=false SDRAM_RESET=false VARIANT_NO_EPOCH_FILTER=true
	BUILD=$(RESET_BUILD) $(CHECK) $(RESET) mutant_keep_write_offset "fail:current stream was dropped" \
	  ETH_RESET=false SDRAM_RESET=false VARIANT_KEEP_WRITE_OFFSET=true
	BUILD=$(RESET_BUILD) $(CHECK) $(RESET) mutant_no_published_limit "fail:not its own stream" \
	  ETH_RESET=false SDRAM_RESET=false VARIANT_NO_PUBLISHED_LIMIT=true
	BUILD=$(RESET_BUILD) $(CHECK) $(RESET) mutant_ack_held "fail:liveness property" \
	  ETH_RESET=false SDRAM_RESET=false VARIANT_ACK_HELD=true
	BUILD=$(RESET_BUILD) $(CHECK) $(RESET) mutant_no_ring_valid "fail:a ring lost after the lane reset is reported" \
	  ETH_RESET=false FIX_RING_VALID=false
	@echo "all 16 planted faults caught"

clean:
	rm -rf $(BUILD) $(RESET_BUILD)
