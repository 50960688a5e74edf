BUILD ?= ../build/models
THREADS ?= 4
TIMEOUT ?= 600
export THREADS TIMEOUT

messages := csa_messages.m
pipeline := csa_filter_pipeline.m

# name, model and constants of each configuration
checks := \
  messages:$(messages): \
  messages_two_ways:$(messages):WAY_COUNT=2 \
  messages_strict_host:$(messages):HOST_STRICT=true \
  messages_strict_host_two_ways:$(messages):HOST_STRICT=true,WAY_COUNT=2 \
  messages_link_reset:$(messages):LINK_RESET=true,HOST_OPS=1 \
  messages_link_reset_strict_host:$(messages):LINK_RESET=true,HOST_OPS=1,HOST_STRICT=true \
  pipeline:$(pipeline): \
  pipeline_two_sets:$(pipeline):SET_COUNT=2 \
  pipeline_two_ways:$(pipeline):WAY_COUNT=2

recovery_replay := LINK_RESET=true,HOST_OPS=1

# each replay switches one rule back to a superseded form and must fail
findings := \
  r1_request_overtakes_response:$(messages):RULE_REQUEST_WAITS=false \
  r1_eviction_overtakes_response:$(messages):RULE_EVICTION_WAITS=false \
  r2_no_leaving_state:$(messages):RULE_LEAVING_STATE=false \
  r3_request_not_held:$(messages):RULE_HOLD_REQUEST=false \
  r4_snoop_passes_grant:$(messages):RULE_SNOOP_BEHIND_RESPONSE=false \
  case1_no_recovery:$(messages):RULE_RECOVERY=false,LINK_RESET=true,HOST_OPS=1 \
  case2_leaving_snoop_waits:$(messages):RULE_LEAVING_ANSWER=false,HOST_STRICT=true,WAY_COUNT=2 \
  case3_no_tracker:$(messages):RULE_TRACKER=false \
  response_overtakes_write_back:$(messages):RULE_ANSWER_FROM_EVICTION=false \
  write_back_after_answer:$(messages):RULE_LATE_EVICTION_CLEAN=false \
  back_inval_overtakes_write_back:$(messages):RULE_BI_ACK_FROM_EVICTION=false \
  write_back_data_answered_twice:$(messages):RULE_ANSWER_DATA_ONCE=false \
  recovery_write_back_after_answer:$(messages):$(recovery_replay),RULE_RECOVERY_DATA_SENT=false \
  recovery_answer_after_write_back:$(messages):$(recovery_replay),RULE_RECOVERY_LEAVING_UNTIL_GO_WB=false \
  recovery_marks_for_every_answer:$(messages):$(recovery_replay),MARKS_FOR_WAITING_EVICTIONS=false \
  recovery_marks_for_every_answer_strict_host:$(messages):$(recovery_replay),HOST_STRICT=true,MARKS_FOR_WAITING_EVICTIONS=false \
  response_on_leaving_line:$(messages):RULE_LEAVING_RESPONSE=false \
  snoop_on_back_invalidated_line:$(messages):RULE_BACK_INVAL_FORWARD=false \
  pipeline_no_bypass_into_f1:$(pipeline):BYPASS_INTO_F1=false \
  pipeline_no_bypass_into_f2:$(pipeline):BYPASS_INTO_F2=false \
  pipeline_no_bypass_into_f3:$(pipeline):BYPASS_INTO_F3=false \
  pipeline_no_squash:$(pipeline):SQUASH_YOUNGER_REQUESTS=false \
  pipeline_retry_reads_macro:$(pipeline):RETRY_TAKES_WRITTEN_ROW=false

.PHONY: model findings
.NOTPARALLEL:

model:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@failed=0; \
	for check in $(checks); do \
	  name=$${check%%:*}; rest=$${check#*:}; source=$${rest%%:*}; settings=$${rest#*:}; \
	  ./run_model.sh $(BUILD) $$name $$source pass $$(echo $$settings | tr ',' ' ') || failed=1; \
	done; \
	exit $$failed

findings:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	@failed=0; \
	for check in $(findings); do \
	  name=$${check%%:*}; rest=$${check#*:}; source=$${rest%%:*}; settings=$${rest#*:}; \
	  ./run_model.sh $(BUILD) $$name $$source fail $$(echo $$settings | tr ',' ' ') || failed=1; \
	done; \
	exit $$failed
