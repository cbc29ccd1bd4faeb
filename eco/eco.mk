# ECO sources and bench

ECO1_DIR ?= build/eco1
ECO2_DIR ?= build/eco2
ECO3_DIR ?= build/eco3
ECO1_PATCHES = eco/eco1.patch
ECO2_PATCHES = eco/eco1.patch eco/eco2.patch
ECO3_PATCHES = eco/eco1.patch eco/eco2.patch eco/eco3.patch
ECO_COPIED = rtl tb model doc tests/cases design.json
ECO_TOOLS = eco/eco.mk eco/design_file.py

# Copy the sources into $(1)/src, apply the patches $(2) and regenerate the cases there
# The stamp holds a hash of the inputs' contents, so the copy is only redone when a source,
# a patch or this recipe changes. Generated caches of the model are left out of the hash.
define eco_src
	@mkdir -p $(1)
	@hash=$$(find $(ECO_COPIED) $(2) $(ECO_TOOLS) -type f ! -path '*/__pycache__/*' | sort | \
	  xargs sha256sum | sha256sum | cut -c1-64); \
	if [ -f $(1)/src.stamp ] && [ "$$(cat $(1)/src.stamp)" = "$$hash" ]; then \
	  echo "$(1)/src: inputs unchanged, kept"; \
	else \
	  echo "$(1)/src: copying the sources"; \
	  rm -rf $(1)/src $(1)/src.stamp && \
	  mkdir -p $(1)/src/tests && \
	  cp -r rtl tb model doc design.json $(1)/src/ && \
	  cp -r tests/cases $(1)/src/tests/ && \
	  rm -rf $(1)/src/model/__pycache__ && \
	  for patch in $(2); do \
	    echo "$(1)/src: applying $$patch"; \
	    patch -p1 -s -d $(1)/src < $$patch || exit 1; \
	  done && \
	  echo "$(1)/src: regenerating the cases" && \
	  (cd $(1)/src && python3 model/gen_cases.py) && \
	  echo "$(1)/src: checking the cases" && \
	  (cd $(1)/src && python3 model/gen_cases.py --check) && \
	  python3 eco/design_file.py $(1)/src $(1)/design.json && \
	  echo "$$hash" > $(1)/src.stamp; \
	fi
endef

eco1-src:
	$(call eco_src,$(ECO1_DIR),$(ECO1_PATCHES))

eco2-src:
	$(call eco_src,$(ECO2_DIR),$(ECO2_PATCHES))

eco3-src:
	$(call eco_src,$(ECO3_DIR),$(ECO3_PATCHES))

# Run the bench on the patched RTL and cases
eco1-bench: eco1-src
	BUILD_DIR=$(CURDIR)/$(ECO1_DIR)/tb sh $(ECO1_DIR)/src/tb/run.sh

eco2-bench: eco2-src
	BUILD_DIR=$(CURDIR)/$(ECO2_DIR)/tb sh $(ECO2_DIR)/src/tb/run.sh

eco3-bench: eco3-src
	BUILD_DIR=$(CURDIR)/$(ECO3_DIR)/tb sh $(ECO3_DIR)/src/tb/run.sh

# Run the bench with status bit 18 tied to 0, then to 1, in copies of the ECO 3 sources
# Each run must end with failed cases. A build failure or a missed edit does not count.
eco3-bench-stuck: eco3-src
	@for value in 0 1; do \
	  copy=$(ECO3_DIR)/stuck$$value; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO3_DIR)/src $$copy/ || exit 1; \
	  sed -i "s/passed, tb_pass, att_eq_max/passed, 1'b$$value, att_eq_max/" $$copy/src/rtl/pchd_seq.sv; \
	  ! cmp -s $(ECO3_DIR)/src/rtl/pchd_seq.sv $$copy/src/rtl/pchd_seq.sv || \
	    { echo "eco3-bench-stuck: status line not found in $$copy/src/rtl/pchd_seq.sv"; exit 1; }; \
	  echo "eco3-bench-stuck: bench with status bit 18 stuck at $$value"; \
	  BUILD_DIR=$(CURDIR)/$$copy/tb sh $$copy/src/tb/run.sh > $$copy/bench.log 2>&1; \
	  grep -q '^[a-z_]*: BENCH FAIL' $$copy/bench.log || \
	    { cat $$copy/bench.log; echo "eco3-bench-stuck: no case failed with bit 18 stuck at $$value"; exit 1; }; \
	  for name in $$(sed -n 's/^\([a-z_]*\): BENCH FAIL.*/\1/p' $$copy/bench.log); do \
	    echo "  $$name caught it: $$(grep -m 1 '^ERROR' $$copy/tb/$$name.log)"; \
	  done; \
	  tail -1 $$copy/bench.log; \
	done; \
	echo "eco3-bench-stuck: the bench fails with bit 18 stuck at 0 and at 1"

# Check the design file and the bench of each ECO with the sign-off command
# Stop when the configuration does not read the variant's file, because the run would then
# judge the base design under the ECO's name.
ECO_VARIANT_READ = grep -q 'signoff/$$variant.toml' signoff/pchd.toml || \
  { echo "signoff/pchd.toml does not include signoff/\$$variant.toml"; exit 1; }

eco1-check: eco1-src
	@$(ECO_VARIANT_READ)
	signoff run signoff/pchd.toml -D variant=eco1 --only lock,design,bench -j 4 --out build/signoff/eco1-function

eco2-check: eco2-src
	@$(ECO_VARIANT_READ)
	signoff run signoff/pchd.toml -D variant=eco2 --only lock,design,bench -j 4 --out build/signoff/eco2-function

eco3-check: eco3-src
	@$(ECO_VARIANT_READ)
	signoff run signoff/pchd.toml -D variant=eco3 --only lock,design,bench -j 4 --out build/signoff/eco3-function

.PHONY: eco1-src eco2-src eco3-src eco1-bench eco2-bench eco3-bench eco3-bench-stuck eco1-check eco2-check \
  eco3-check
