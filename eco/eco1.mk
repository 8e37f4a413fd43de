# -----------------------------------------------------------------------------
# eco1.mk  ECO 1 sources, patched copies of the frozen design
# -----------------------------------------------------------------------------

ECO1_DIR     ?= build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch eco/eco1/tests.patch)
ECO1_TREES   := rtl model tb tests/switch tests/scan tests/fourstate tests/power

# =============================================================================
# Patched copy
# =============================================================================
# The released sources stay as they are. ECO 1 works on a copy of them with
# its patches applied in order, which is made again whenever the content of
# a source or a patch changes.
ECO1_SOURCES = $(shell find $(ECO1_TREES) -type f 2> /dev/null | sort)

$(ECO1_DIR)/inputs.sha256: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES),$(ECO1_TREES))

$(ECO1_SRC)/applied: $(ECO1_DIR)/inputs.sha256
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@tar -cf - $(ECO1_TREES) | tar -xf - -C $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	  echo "eco1: applied $$patch"; \
	done
	@touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied
