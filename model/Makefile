here := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
out := $(abspath $(here)/../build/model)

RUMUR ?= rumur
CC ?= cc
threads := 3
cflags := -std=c11 -O2 -mcx16

models := messages walk queue

.PHONY: model faults clean $(models)
.SECONDARY:

model: $(models)

$(out):
	mkdir -p $@

# the walk model with two queue entries, without HOLD and RELEASE
queue_settings := -e 's/^  QUEUE : 1;/  QUEUE : 2;/' -e 's/^  HOLDS : 1;/  HOLDS : 0;/'

source_messages := $(here)/murphi/messages.m
source_walk := $(here)/murphi/walk.m
source_queue := $(out)/queue.m

$(out)/queue.m: $(here)/murphi/walk.m | $(out)
	sed $(queue_settings) $< > $@
	grep -q '^  QUEUE : 2;' $@
	grep -q '^  HOLDS : 0;' $@

$(out)/%.c: $(here)/murphi/%.m | $(out)
	$(RUMUR) --threads $(threads) --colour off --output $@ $<

$(out)/queue.c: $(out)/queue.m
	$(RUMUR) --threads $(threads) --colour off --output $@ $<

$(out)/%: $(out)/%.c
	$(CC) $(cflags) -o $@ $< -lpthread

$(models): %: $(out)/%
	@echo "running $*"
	@timeout 900 $< > $(out)/$*.log 2>&1 || { grep -v 'states explored in' $(out)/$*.log | tail -n 80; echo "$*: FAILED"; exit 1; }
	@grep -q 'No error found' $(out)/$*.log
	@echo "$*: $$(grep -E '^[[:space:]]+[0-9]+ states,' $(out)/$*.log | sed 's/^[[:space:]]*//')"

# fault variants, the check each one must trip, and any other setting it needs
faults := messages_1 messages_2 messages_3 messages_4 messages_5 messages_6 messages_7 messages_8 \
  messages_9 messages_10 messages_11 walk_1 walk_2 walk_3 walk_4 walk_5 walk_7 walk_8 walk_9 \
  walk_10 walk_11 walk_14 queue_6 queue_7 queue_9 queue_14
expect_messages_1 := allocated descriptor freed
expect_messages_2 := every accepted acknowledgment is queued or walking
expect_messages_3 := acknowledgment queued before an open acts on the opened connection
expect_messages_4 := acknowledgment queued before an open acts on the opened connection
expect_messages_5 := POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation
expect_messages_6 := waiting register operation passed by at most one reservation
expect_messages_7 := POST waits for at most TAKE_LIMIT waiters
expect_messages_8 := POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation
expect_messages_9 := POST takes the connection of a waiter that has held its reservation
expect_messages_10 := waiting acknowledgment passed by at most RESERVE_LIMIT reservations
expect_messages_11 := POST waits for at most TAKE_LIMIT waiters
expect_walk_1 := descriptor is exactly one of free, listed, held, being posted
expect_walk_2 := connection words agree with the list
expect_walk_3 := allocated descriptor freed
expect_walk_4 := free stack used twice in a cycle
expect_walk_5 := register operation passed an acknowledgment accepted before its request
expect_walk_7 := waiting register operation passed by at most one reservation
expect_walk_8 := reserved connection has a waiter
expect_walk_9 := POST waits for at most TAKE_LIMIT waiters and one POST of the other channel
expect_walk_10 := POST waits for at most TAKE_LIMIT waiters and one POST of the other channel
expect_walk_11 := POST takes the connection of a waiter that has held its reservation
expect_walk_14 := POST waits for at most TAKE_LIMIT waiters and one POST of the other channel
expect_queue_6 := POSTs take a waiter's connection at most OVERTAKE_LIMIT times before its reservation
expect_queue_7 := waiting acknowledgment passed by at most RESERVE_LIMIT reservations
expect_queue_9 := POST waits for at most TAKE_LIMIT waiters and one POST of the other channel
expect_queue_14 := POST waits for at most TAKE_LIMIT waiters and one POST of the other channel

# HOLD is left out of the message model's run. The queue case of the old
# waiter rule needs a third block (so NOSPACE) and no READ, and the POST
# count, which that rule also fails, is lifted so the reservation count trips
settings_messages_1 := -e 's/^  HOLDS : 0;/  HOLDS : 1;/'
settings_queue_7 := -e 's/^  READS : 1;/  READS : 0;/' -e 's/^  BLOCKS : 2;/  BLOCKS : 3;/' \
  -e 's/^  OVERTAKE_LIMIT : CHANNELS;/  OVERTAKE_LIMIT : 8;/'

.PHONY: $(addprefix fault_,$(faults))

faults: $(addprefix fault_,$(faults))

$(addprefix fault_,$(filter queue_%,$(faults))): $(out)/queue.m

$(addprefix fault_,$(faults)): fault_%: | $(out)
	sed -e 's/^  FAULT : 0;/  FAULT : $(lastword $(subst _, ,$*));/' $(settings_$*) \
	  $(source_$(firstword $(subst _, ,$*))) > $(out)/fault_$*.m
	grep -q '^  FAULT : [1-9][0-9]*;' $(out)/fault_$*.m
	$(RUMUR) --threads $(threads) --colour off --output $(out)/fault_$*.c $(out)/fault_$*.m
	$(CC) $(cflags) -o $(out)/fault_$* $(out)/fault_$*.c -lpthread
	! timeout 900 $(out)/fault_$* > $(out)/fault_$*.log 2>&1
	grep -qF "$(expect_$*)" $(out)/fault_$*.log
	@echo "fault_$*: caught ($(expect_$*))"

clean:
	rm -rf $(out)
