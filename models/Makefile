# Protocol models

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
BUILD ?= ../build/models

MODELS := iecc_messages iecc_pipeline

deadlock_iecc_messages := stuck
deadlock_iecc_pipeline := stuttering

# Run the broken pipeline variants with two requests, enough for each to fail
size_iecc_messages :=
size_iecc_pipeline := s/^  REQUESTS: 3;/  REQUESTS: 2;/

all: $(MODELS)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "models: $(RUMUR) is not installed (apt-get install rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "models: $(CC) is not installed"; exit 1; }
	@mkdir -p $(BUILD)/broken

$(MODELS): tools
	@echo "model $@: generating the checker"
	@$(RUMUR) -q --threads $(THREADS) --deadlock-detection $(deadlock_$@) --output $(BUILD)/$@.c $@.m
	@echo "model $@: compiling"
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model $@: checking"
	@{ $(BUILD)/$@ --colour off; echo $$? > $(BUILD)/$@.rc; } 2>&1 | tee $(BUILD)/$@.log | grep -E "00000 states explored|states, " || true
	@test "$$(cat $(BUILD)/$@.rc)" = 0 && grep -q "No error found" $(BUILD)/$@.log || { grep -A3 "error trace for the error" $(BUILD)/$@.log; echo "model $@: FAILED (trace in $(BUILD)/$@.log)"; exit 1; }
	@echo "model $@: passed"

BROKEN := \
  messages-writeback-wait \
  messages-resident-slot \
  messages-dirty-bit \
  messages-parity-order \
  messages-victim-writeback \
  messages-fill-mask \
  messages-written-mask \
  messages-pin-wait \
  messages-written-slot \
  messages-old-read-order \
  messages-column-order \
  messages-write-sector-wait \
  messages-hold-on-pin \
  messages-fill-wait \
  messages-older-parity-only \
  pipeline-writeback-wait \
  pipeline-victim-buffer \
  pipeline-drain-drop \
  pipeline-dirty-bit \
  pipeline-state-bypass \
  pipeline-tag-bypass \
  pipeline-written-mask \
  pipeline-victim-writeback \
  pipeline-fill-mask \
  pipeline-capture-forward \
  pipeline-dispatch-forward \
  pipeline-write-dispatch-forward \
  pipeline-pin-wait \
  pipeline-written-slot \
  pipeline-sector-wait \
  pipeline-partial-written-slot \
  pipeline-write-sector-wait \
  pipeline-youngest-pick \
  pipeline-merge-waits \
  pipeline-tag-port \
  pipeline-register-port \
  pipeline-dirty-halves \
  pipeline-fill-wait \
  pipeline-index-wait \
  pipeline-older-parity-only \
  pipeline-early-free

# broken variants

messages-writeback-wait.sed := s/^  WRITEBACK_WAIT: true;/  WRITEBACK_WAIT: false;/
messages-writeback-wait.expect := ownership: one owner of a line's newest copy

messages-resident-slot.sed := s/^  cache.slot\[k\] := v;/  if cache.fill then cache.slot[k] := v; endif;/
messages-resident-slot.expect := ownership: a resident line holds the newest copy

messages-dirty-bit.sed := s/^  cache.dirty := true;/  cache.dirty := false;/
messages-dirty-bit.expect := ownership: a clean line matches the DRAM

messages-parity-order.sed := s/^  WRITEBACK_WAIT: true;/  WRITEBACK_WAIT: false;/;s/^    return is_parity(b) \& a.group = b.group;/    return false;/;s/^  forall g: group_id do owners(g) <= 1 end;/  true;/
messages-parity-order.expect := ownership: a fill reads the newest copy

messages-victim-writeback.sed := s/^        queue_parity(parity_write, cache.tag);/        cache.dirty := false;/
messages-victim-writeback.expect := data: every sector ends with its newest write

messages-fill-mask.sed := s/^  FILL_MASK: true;/  FILL_MASK: false;/
messages-fill-mask.expect := data: a slot written under a fill survives

messages-written-mask.sed := s/^    cache.written\[k\] := true;/    cache.written[k] := false;/
messages-written-mask.expect := ownership: a fill reads the newest copy

messages-pin-wait.sed := s/^  PIN_WAIT: true;/  PIN_WAIT: false;/
messages-pin-wait.expect := data: a merged slot lands in its own line

messages-written-slot.sed := s/^  WRITTEN_FROM_LINE: true;/  WRITTEN_FROM_LINE: false;/
messages-written-slot.expect := data: a read returns the newest write

messages-old-read-order.sed := s/^     (is_write(queue\[q\]) | is_write(queue\[p\])) then/     (is_write(queue[q]) | is_write(queue[p])) \& queue[p].kind != old_read then/
messages-old-read-order.expect := data: a partial write merges the newest old sector

messages-column-order.sed := s/^  COLUMN_ORDER: true;/  COLUMN_ORDER: false;/
messages-column-order.expect := order: data writes follow acceptance

messages-write-sector-wait.sed := s/^    !(SECTOR_WAIT \& merge_pending(s)) \&/    !(SECTOR_WAIT \& op != full_write \& merge_pending(s)) \&/
messages-write-sector-wait.expect := order: slot updates follow acceptance

messages-hold-on-pin.sed := s/^      cache.tag = group_of(queue\[p\].sector) \& cache.fill) \&/      cache.tag = group_of(queue[p].sector) \& cache.pins > 0) \&/
messages-hold-on-pin.expect := deadlock

messages-fill-wait.sed := s/^  FILL_WAIT: true;/  FILL_WAIT: false;/
messages-fill-wait.expect := unexpected parity fill

messages-older-parity-only.sed := s/^  PARITY_DEPENDENCY: 2;/  PARITY_DEPENDENCY: 1;/
messages-older-parity-only.expect := read data before its parity fill

pipeline-writeback-wait.sed := s/^  WRITEBACK_WAIT: true;/  WRITEBACK_WAIT: false;/
pipeline-writeback-wait.expect := ownership: one owner of a line's newest copy

pipeline-victim-buffer.sed := s/^  VICTIM_EMPTIES_BUFFER: true;/  VICTIM_EMPTIES_BUFFER: false;/
pipeline-victim-buffer.expect := ownership: buffers hold resident lines

pipeline-drain-drop.sed := s/^          st.parity_ram\[o.writeback.index\]\[j\] := o.writeback.slot\[j\];/          half_write[j] := true;/
pipeline-drain-drop.expect := ownership: a resident line holds the newest copy

pipeline-dirty-bit.sed := s/^          st.dirty\[i\] := true;/          st.dirty[i] := false;/
pipeline-dirty-bit.expect := ownership: a clean line matches the DRAM

pipeline-state-bypass.sed := s/^  STATE_BYPASS: true;/  STATE_BYPASS: false;/
pipeline-state-bypass.expect := ownership: a line is allocated once

pipeline-tag-bypass.sed := s/^  TAG_BYPASS: true;/  TAG_BYPASS: false;/
pipeline-tag-bypass.expect := ownership: a line is allocated once

pipeline-written-mask.sed := s/^            st.table\[x.flight_entry\].written\[k\] := true;/            st.table[x.flight_entry].written[k] := false;/
pipeline-written-mask.expect := ownership: a fill reads the newest copy

pipeline-victim-writeback.sed := s/^            queue_parity(parity_write, group_at(i, x.line_tag), d);/            st.dirty[i] := false;/
pipeline-victim-writeback.expect := data: every sector ends with its newest write

pipeline-fill-mask.sed := s/^  FILL_MASK: true;/  FILL_MASK: false;/
pipeline-fill-mask.expect := data: a slot written under a fill survives

pipeline-capture-forward.sed := s/^  CAPTURE_FORWARD: true;/  CAPTURE_FORWARD: false;/
pipeline-capture-forward.expect := data: a slot written under a fill survives

pipeline-dispatch-forward.sed := s/^  DISPATCH_FORWARD: true;/  DISPATCH_FORWARD: false;/
pipeline-dispatch-forward.expect := data: a read returns the newest write

pipeline-write-dispatch-forward.sed := s/^          if DISPATCH_FORWARD \& holds(o.buffer, i, x.line_tag) then/          if DISPATCH_FORWARD \& x.kind != full_write \& holds(o.buffer, i, x.line_tag) then/;s/^          elsif DISPATCH_FORWARD \& holds(o.writeback, i, x.line_tag) then/          elsif DISPATCH_FORWARD \& x.kind != full_write \& holds(o.writeback, i, x.line_tag) then/
pipeline-write-dispatch-forward.expect := data: a write loads the newest line

pipeline-pin-wait.sed := s/^  PIN_WAIT: true;/  PIN_WAIT: false;/;s/^          if x.line_valid \& (x.in_flight | pinned(o, i, x.line_tag)) then/          if x.line_valid \& x.in_flight then/
pipeline-pin-wait.expect := data: a merged slot lands in its own line

pipeline-written-slot.sed := s/^  WRITTEN_FROM_LINE: true;/  WRITTEN_FROM_LINE: false;/
pipeline-written-slot.expect := data: a read returns the newest write

pipeline-sector-wait.sed := s/^  SECTOR_WAIT: true;/  SECTOR_WAIT: false;/
pipeline-sector-wait.expect := data: a read returns the newest write

pipeline-partial-written-slot.sed := s/^          if x.in_flight \& !(WRITTEN_FROM_LINE \& x.written\[k\]) then/          if x.in_flight \& !(WRITTEN_FROM_LINE \& x.kind = read \& x.written[k]) then/
pipeline-partial-written-slot.expect := data: a partial write merges the newest old sector

pipeline-write-sector-wait.sed := s/^            if SECTOR_WAIT \& merge_pending(o, p) |/            if SECTOR_WAIT \& y.kind != full_write \& merge_pending(o, p) |/
pipeline-write-sector-wait.expect := order: slot updates follow acceptance

pipeline-youngest-pick.sed := s/^  COLUMN_ORDER: true;/  COLUMN_ORDER: false;/;s/^  PICK_OLDEST: true;/  PICK_OLDEST: false;/;s/^        assert b.data = o.requests\[r\].expect \& v = b.data "data: a read returns the newest write";/        r := r;/
pipeline-youngest-pick.expect := order: data writes follow acceptance

pipeline-merge-waits.sed := s/^          if o.merger.valid then/          if o.merger.valid \& !merge_pending(o, o.requests[o.merger.owner].sector) then/
pipeline-merge-waits.expect := deadlock

pipeline-tag-port.sed := s/^  TAG_PORT_WAIT: true;/  TAG_PORT_WAIT: false;/
pipeline-tag-port.expect := tag macro port conflict

pipeline-register-port.sed := s/^  REGISTER_PORT_WAIT: true;/  REGISTER_PORT_WAIT: false;/
pipeline-register-port.expect := parity macro port conflict

pipeline-dirty-halves.sed := s/^  DIRTY_BOTH_HALVES: true;/  DIRTY_BOTH_HALVES: false;/
pipeline-dirty-halves.expect := victim half not read

pipeline-fill-wait.sed := s/^  FILL_WAIT: true;/  FILL_WAIT: false;/
pipeline-fill-wait.expect := a victim is in flight or pinned

pipeline-index-wait.sed := s/^  INDEX_WAIT: true;/  INDEX_WAIT: false;/
pipeline-index-wait.expect := a victim is in flight or pinned

pipeline-older-parity-only.sed := s/^  PARITY_DEPENDENCY: 2;/  PARITY_DEPENDENCY: 1;/
pipeline-older-parity-only.expect := read data before its fill

pipeline-early-free.sed := s/^      if st.table\[e2\].valid \& !st.table\[e2\].in_flight \& st.table\[e2\].waiters = 0 then/      if st.table[e2].valid \& !st.table[e2].in_flight then/
pipeline-early-free.expect := fill buffer freed while a read waits on it

.PHONY: all broken tools $(MODELS) $(BROKEN)

broken: $(BROKEN)
	@echo "broken: all $(words $(BROKEN)) variants fail as expected"

$(BROKEN): tools
	@echo "broken $@: expecting \"$($@.expect)\""
	@sed -e '$($@.sed)' -e '$(size_iecc_$(firstword $(subst -, ,$@)))' iecc_$(firstword $(subst -, ,$@)).m > $(BUILD)/broken/$@.m
	@! cmp -s $(BUILD)/broken/$@.m iecc_$(firstword $(subst -, ,$@)).m || { echo "broken $@: the change did not apply"; exit 1; }
	@$(RUMUR) -q --threads 1 --deadlock-detection $(deadlock_iecc_$(firstword $(subst -, ,$@))) --output $(BUILD)/broken/$@.c $(BUILD)/broken/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/broken/$@ $(BUILD)/broken/$@.c -lpthread
	@if $(BUILD)/broken/$@ --colour off > $(BUILD)/broken/$@.log 2>&1; then echo "broken $@: passed, but it must fail"; exit 1; fi
	@grep -qF -e "$($@.expect)" $(BUILD)/broken/$@.log || { grep -A3 "error trace for the error" $(BUILD)/broken/$@.log; echo "broken $@: failed on another property"; exit 1; }
	@echo "broken $@: fails as expected"
