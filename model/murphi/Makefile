BUILD ?= $(abspath ../../build/murphi)
THREADS ?= 4
TIMEOUT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16 -pthread
RUMUR_FLAGS ?= --threads $(THREADS) --set-capacity 1000000000 --colour off

# RUNS

# Each run is a model, a set of constants to change and the error it must
# find. A run with no expected error must pass.
PASS_RUNS := pipe_main pipe_parity msg_spill msg_responses
ERROR_RUNS := pipe_old_stop pipe_store_clear pipe_idle_pair msg_old_stop msg_stamp
RUNS := $(PASS_RUNS) $(ERROR_RUNS)

pipe_main_MODEL := stc_bank_pipe

pipe_parity_MODEL := stc_bank_pipe
pipe_parity_SET := PACKET_FIELD=2 BYTE_FIELD=2 INJECTION=true

pipe_old_stop_MODEL := stc_bank_pipe
pipe_old_stop_SET := PACKET_FIELD=2 OLD_SPILL_STOP=true
pipe_old_stop_EXPECT := spill record lost at a full spill queue

pipe_store_clear_MODEL := stc_bank_pipe
pipe_store_clear_SET := PACKET_FIELD=2 CHECK_STORE_CLEAR=true
pipe_store_clear_EXPECT := read-clear response leaves ahead of a spill record

pipe_idle_pair_MODEL := stc_bank_pipe
pipe_idle_pair_SET := PACKET_FIELD=2 IDLE_WITHOUT_PORTS=true
pipe_idle_pair_EXPECT := second entry of a pair to an idle bank read the word

msg_spill_MODEL := stc_messages

msg_responses_MODEL := stc_messages
msg_responses_SET := WRAPS=false RESP_DEPTH=2 STAMP_MOD=8

msg_old_stop_MODEL := stc_messages
msg_old_stop_SET := OLD_SPILL_STOP=true
msg_old_stop_EXPECT := spill record arrives at a full spill queue

msg_stamp_MODEL := stc_messages
msg_stamp_SET := WRAPS=false RESP_DEPTH=2 STAMP_MOD=4
msg_stamp_EXPECT := response sent ahead of an older one

# TARGETS

.PHONY: all clean
.NOTPARALLEL:
.SECONDEXPANSION:

all: $(BUILD)/summary.txt
	@cat $<

$(BUILD)/summary.txt: $(RUNS:%=$(BUILD)/%.result)
	@cat $^ > $@

# The verifier exits 0 when it finds no error and 1 when it finds one. A
# time-out or any other exit fails the run.
$(BUILD)/%.result: $$($$*_MODEL).m Makefile
	@mkdir -p $(BUILD)
	@set -e; \
	model=$(BUILD)/$*.m; \
	cp $< $$model; \
	for pair in $($*_SET); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name: " $$model || { echo "$*: no constant $$name in $<"; exit 1; }; \
	  sed -i "s/^\(  $$name: \)[^;]*;/\1$$value;/" $$model; \
	done; \
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $$model; \
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c; \
	start=$$(date +%s); \
	rc=0; timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log | tail -1); \
	expect='$($*_EXPECT)'; \
	if [ -z "$$expect" ]; then \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	    echo "$*: FAILED (exit $$rc), see $(BUILD)/$*.log"; exit 1; \
	  fi; \
	  verdict="no error"; \
	else \
	  if [ $$rc -ne 1 ] || ! grep -qF "$$expect" $(BUILD)/$*.log; then \
	    echo "$*: expected error not found (exit $$rc), see $(BUILD)/$*.log"; exit 1; \
	  fi; \
	  verdict="found: $$expect"; \
	fi; \
	printf '%-18s %10s states %5s s  %s\n' $* "$$states" $$seconds "$$verdict" > $@; \
	cat $@

clean:
	rm -rf $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.log $(BUILD)/*.result $(BUILD)/summary.txt \
	  $(addprefix $(BUILD)/,$(RUNS))
