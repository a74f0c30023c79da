# Deep-range derivative's bench: the locked bench with tests/deep/bench.patch, copied to build/deep/tb

DEEP_BENCH_PATCH = tests/deep/bench.patch
DEEP_TB_DIR = build/deep/tb
DEEP_TB_LOCKED = tb/axil_master.sv tb/stream_source.sv tb/stream_sink.sv tb/psoct_engine_tb.sv
DEEP_TB_FILES = $(DEEP_TB_LOCKED:tb/%=$(DEEP_TB_DIR)/%)
DEEP_TB_SCRATCH = $(DEEP_TB_DIR).scratch

.PHONY: deep-bench-source deep-bench

deep-bench-source: $(DEEP_TB_FILES)

# The old copies go first, and the new ones are patched in a scratch folder and moved in only when
# every hunk applies where it stands, without offset or fuzz. A patch that no longer fits the locked
# files therefore leaves no bench behind for a run to pick up.
$(DEEP_TB_FILES) &: $(DEEP_TB_LOCKED) $(DEEP_BENCH_PATCH)
	rm -rf $(DEEP_TB_DIR) $(DEEP_TB_SCRATCH)
	mkdir -p $(DEEP_TB_SCRATCH)/tb
	cp $(DEEP_TB_LOCKED) $(DEEP_TB_SCRATCH)/tb/
	patch -p1 -d $(DEEP_TB_SCRATCH) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    < $(DEEP_BENCH_PATCH) > $(DEEP_TB_SCRATCH)/patch.log \
	    || { cat $(DEEP_TB_SCRATCH)/patch.log; echo "$(DEEP_BENCH_PATCH) does not apply"; exit 1; }
	if grep -E 'offset|fuzz' $(DEEP_TB_SCRATCH)/patch.log; then \
	    echo "$(DEEP_BENCH_PATCH) does not apply exactly"; exit 1; fi
	mv $(DEEP_TB_SCRATCH)/tb $(DEEP_TB_DIR)
	rm -rf $(DEEP_TB_SCRATCH)

# bench, coverage and mutants of the derivative through the sign-off command, with the mirror and
# threshold runs as its extra bench
DEEP_BENCH_CHECKS ?= design,bench,coverage,mutants
DEEP_BENCH_OUT ?= build/signoff/deep_bench

deep-bench: deep-bench-source
	signoff run signoff/psoct_engine_150_deep.toml --only $(DEEP_BENCH_CHECKS) --out $(DEEP_BENCH_OUT) -j 4
