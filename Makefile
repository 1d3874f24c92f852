# Wabash-TMR build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

# Thread count for every tool run; runs repeat exactly at a fixed count
THREADS ?= 8

HASHDIR := build/hash

# Content stamps: a stamp is rewritten only when the content of its inputs
# changes, so a fresh checkout with new file dates reruns nothing. Each check
# writes a file of its own (the shell's process number), so two makes that
# run side by side in one build folder can check the same stamp.
define content_stamp
$(HASHDIR)/$(1).sha: FORCE
	@mkdir -p $(HASHDIR)
	@new=$$@.$$$$$$$$.new; cat $(2) | sha256sum > $$$$new && \
		if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE all test model signoff signoff-design signoff-eco signoff-eco2 clean
FORCE:

all: test

include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard model/*.mk)

# CI test command
test:
	THREADS=$(THREADS) scripts/ci_test.sh

# Murphi models, outside CI
model:
	$(MAKE) -C model model

model-variants:
	$(MAKE) -C model model-variants

# Every level to GDS, the frozen design and both ECOs, their sign-off runs,
# flat timing, the own checks and the hand-off package, outside CI. It takes
# hours and writes build/signoff/summary.txt. The scopes run alone as
# signoff-design (the frozen design), signoff-eco (E1) and signoff-eco2
# (E2), each with a summary of its own. The recipes leave make's own
# variable out, so make -n starts nothing.
signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh all

signoff-design:
	THREADS=$(THREADS) scripts/signoff_all.sh design

signoff-eco:
	THREADS=$(THREADS) scripts/signoff_all.sh eco

signoff-eco2:
	THREADS=$(THREADS) scripts/signoff_all.sh eco2

clean:
	rm -rf build/*
