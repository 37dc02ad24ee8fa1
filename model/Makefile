here := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
out := $(abspath $(here)/../build/model)

RUMUR ?= rumur
CC ?= cc
threads := 3
cflags := -std=c11 -O2 -mcx16

models := messages walk

.PHONY: model faults clean $(models)
.SECONDARY:

model: $(models)

$(out):
	mkdir -p $@

$(out)/%.c: $(here)/murphi/%.m | $(out)
	$(RUMUR) --threads $(threads) --colour off --output $@ $<

$(out)/%: $(out)/%.c
	$(CC) $(cflags) -o $@ $< -lpthread

$(models): %: $(out)/%
	@echo "running $*"
	@timeout 900 $< > $(out)/$*.log 2>&1 || { grep -v 'states explored in' $(out)/$*.log | tail -n 80; echo "$*: FAILED"; exit 1; }
	@grep -q 'No error found' $(out)/$*.log
	@echo "$*: $$(grep -E '^[[:space:]]+[0-9]+ states,' $(out)/$*.log | sed 's/^[[:space:]]*//')"

# fault variants and the check each one must trip
faults := messages_1 messages_2 messages_3 messages_4 messages_5 \
  walk_1 walk_2 walk_3 walk_4 walk_5 walk_6
expect_messages_1 := allocated descriptor freed
expect_messages_2 := every accepted acknowledgment is queued or walking
expect_messages_3 := acknowledgment queued before an open acts on the opened connection
expect_messages_4 := acknowledgment queued before an open acts on the opened connection
expect_messages_5 := POSTs pass a waiting acknowledgment or register operation at most once
expect_walk_1 := descriptor is exactly one of free, listed, held, being posted
expect_walk_2 := connection words agree with the list
expect_walk_3 := allocated descriptor freed
expect_walk_4 := free stack used twice in a cycle
expect_walk_5 := register operation passed an acknowledgment accepted before its request
expect_walk_6 := POSTs pass a waiting acknowledgment or register operation at most once

.PHONY: $(addprefix fault_,$(faults))

faults: $(addprefix fault_,$(faults))

$(addprefix fault_,$(faults)): fault_%: | $(out)
	sed 's/^  FAULT : 0;/  FAULT : $(lastword $(subst _, ,$*));/' \
	  $(here)/murphi/$(firstword $(subst _, ,$*)).m > $(out)/fault_$*.m
	grep -q '^  FAULT : [1-9];' $(out)/fault_$*.m
	$(RUMUR) --threads $(threads) --colour off --output $(out)/fault_$*.c $(out)/fault_$*.m
	$(CC) $(cflags) -o $(out)/fault_$* $(out)/fault_$*.c -lpthread
	! timeout 900 $(out)/fault_$* > $(out)/fault_$*.log 2>&1
	grep -q '$(expect_$*)' $(out)/fault_$*.log
	@echo "fault_$*: caught ($(expect_$*))"

clean:
	rm -rf $(out)
