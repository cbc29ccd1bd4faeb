# ECO sources and bench

ECO1_DIR ?= build/eco1
ECO2_DIR ?= build/eco2
ECO1_PATCHES = eco/eco1.patch
ECO2_PATCHES = eco/eco1.patch eco/eco2.patch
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

# Run the bench on the patched RTL and cases
eco1-bench: eco1-src
	BUILD_DIR=$(CURDIR)/$(ECO1_DIR)/tb sh $(ECO1_DIR)/src/tb/run.sh

eco2-bench: eco2-src
	BUILD_DIR=$(CURDIR)/$(ECO2_DIR)/tb sh $(ECO2_DIR)/src/tb/run.sh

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

.PHONY: eco1-src eco2-src eco1-bench eco2-bench eco1-check eco2-check
